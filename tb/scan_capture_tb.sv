`timescale 1ns/1ps

module scan_capture_tb;
  import mvm_pkg::*;

  // SCAN_TOP puts the top in place of the partition
`ifdef SCAN_TOP
  localparam int CHAINS = SCAN_CHAINS;
`else
  localparam int CHAINS = PART_CHAINS;
`endif
  localparam int MAX_LENGTH = 500;
  localparam int MAX_GATES = 1024;
  localparam int MAX_PATTERNS = 64;
  localparam real PERIOD = 10.0;

  logic clk = 0;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // The data and control inputs are 0 while the chains shift and random in the capture cycle,
  // so that more flops change in capture. The resets stay released.
  function automatic logic [2047:0] draw();
    for (int word = 0; word < 64; word++) draw[32 * word +: 32] = $urandom;
  endfunction

`ifdef SCAN_TOP
  logic [2047:0] stream_data = '0;
  logic [127:0] slope_data = '0;
  logic [63:0] applied_data = '0;
  logic stream_valid = 0, slope_valid = 0, applied_valid = 0, cmd_ready = 0;
  logic [7:0] s_axi_awaddr = '0, s_axi_araddr = '0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_awvalid = 0, s_axi_wvalid = 0, s_axi_bready = 0, s_axi_arvalid = 0, s_axi_rready = 0;
  logic tms = 1, tdi = 0;

  logic [63:0] cmd_data;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_bresp;
  logic [1:0] s_axi_rresp;
  logic stream_ready, slope_ready, applied_ready, cmd_valid;
  logic s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  logic tdo;

  // every clock pulses together, in shift and in capture
  levanzo_mvm dut (
    .core_clk(clk), .core_rst_n(1'b1),
    .stream_data, .stream_valid, .stream_ready,
    .slope_data, .slope_valid, .slope_ready,
    .applied_data, .applied_valid, .applied_ready,
    .cmd_data, .cmd_valid, .cmd_ready,
    .axi_clk(clk), .axi_rst_n(1'b1),
    .s_axi_awaddr, .s_axi_awvalid, .s_axi_awready,
    .s_axi_wdata, .s_axi_wstrb, .s_axi_wvalid, .s_axi_wready,
    .s_axi_bresp, .s_axi_bvalid, .s_axi_bready,
    .s_axi_araddr, .s_axi_arvalid, .s_axi_arready,
    .s_axi_rdata, .s_axi_rresp, .s_axi_rvalid, .s_axi_rready,
    .tck(clk), .tms, .tdi, .tdo, .trst_n(1'b1),
    .test_mode, .scan_en, .scan_in, .scan_out
  );

  task automatic drive_inputs(bit random);
    stream_data = random ? draw() : '0;
    slope_data = random ? draw() : '0;
    applied_data = random ? draw() : '0;
    {stream_valid, slope_valid, applied_valid, cmd_ready} = random ? draw() : '0;
    {s_axi_awaddr, s_axi_araddr, s_axi_wdata, s_axi_wstrb} = random ? draw() : '0;
    {s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready} = random ? draw() : '0;
    {tms, tdi} = random ? draw() : 2'b10;

    // A capture with a write offered, to CTRL on every other draw, since the register gate
    // opens only on an accepted write and random handshakes rarely make one.
    if (random) begin
      {s_axi_awvalid, s_axi_wvalid} = 2'b11;
      s_axi_wstrb = 4'hf;
      if (draw() & 1) s_axi_awaddr = '0;
    end
  endtask
`else
  logic ctl_reset = 0, ctl_frame_start = 0, ctl_step = 0, ctl_product = 0;
  logic [5:0] ctl_pol_shift = '0;
  logic mat_valid = 0, vec_valid = 0, vec_slope = 0, bist_run = 0;
  logic [255:0] mat_data = '0;
  logic [6:0] vec_addr = '0;
  logic [127:0] vec_data = '0;

  logic vec_slope_ready;
  logic psum_valid;
  logic [47:0] psum_data;
  logic bist_done;
  logic [9:0] bist_fail;

  mvm_partition dut (
    .core_clk(clk), .ctl_reset, .ctl_frame_start, .ctl_step, .ctl_product,
    .ctl_pol_shift, .mat_valid, .mat_data,
    .vec_valid, .vec_slope, .vec_addr, .vec_data, .vec_slope_ready,
    .psum_valid, .psum_data, .bist_run, .bist_done, .bist_fail,
    .test_mode, .scan_en, .scan_in, .scan_out
  );

  task automatic drive_inputs(bit random);
    {ctl_reset, ctl_frame_start, ctl_step, ctl_product, ctl_pol_shift} = random ? draw() : '0;
    {mat_valid, vec_valid, vec_slope, bist_run, vec_addr} = random ? draw() : '0;
    mat_data = random ? draw() : '0;
    vec_data = random ? draw() : '0;
  endtask
`endif

  // FLOPS, d_pin, qn_pin, sample_d and sample_qn, written from the netlists
  `include "scan_capture_probes.svh"

  int chain_of [FLOPS];
  int position_of [FLOPS];
  bit load_parity [FLOPS];
  bit unload_parity [FLOPS];
  int gate_of [FLOPS];
  bit target [FLOPS];
  bit loaded [FLOPS];
  logic reference [FLOPS];
  int length [CHAINS];
  int flop_at [CHAINS][MAX_LENGTH];
  string gate_name [MAX_GATES];
  int gate_flops [MAX_GATES];
  int gate_above [MAX_GATES];
  int gate_compared [MAX_GATES];
  int gate_changed [MAX_GATES];
  int gate_mismatches [MAX_GATES];
  int gates;

  int load_errors [CHAINS];
  int compared [CHAINS];
  int unknown_d [CHAINS];
  int unknown_out [CHAINS];
  int mismatches [CHAINS];
  int changed [CHAINS];
  bit two_state;
  int patterns;
  int unloading;
  int pattern_compared [MAX_PATTERNS];
  int pattern_unknown [MAX_PATTERNS];
  int pattern_changed [MAX_PATTERNS];

  // one "chain position load-parity unload-parity gate" row a flop, in probe order
  task automatic read_flops(output bit ok);
    string path;
    int file;
    int chain, position, load, unload, gate;
    int rows;
    ok = 1;
    foreach (length[c]) length[c] = 0;
    foreach (flop_at[c, p]) flop_at[c][p] = -1;
    if (!$value$plusargs("flops=%s", path)) begin
      $display("SCAN ERROR: +flops=FILE is needed");
      ok = 0;
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN ERROR: cannot open %s", path);
      ok = 0;
      return;
    end
    rows = 0;
    while ($fscanf(file, "%d %d %d %d %d", chain, position, load, unload, gate) == 5) begin
      if (rows >= FLOPS || chain < 0 || chain >= CHAINS || position < 0 || position >= MAX_LENGTH ||
          gate >= MAX_GATES || flop_at[chain][position] >= 0) begin
        $display("SCAN ERROR: %s row %0d out of range or repeated", path, rows + 1);
        ok = 0;
        break;
      end
      chain_of[rows] = chain;
      position_of[rows] = position;
      load_parity[rows] = load[0];
      unload_parity[rows] = unload[0];
      gate_of[rows] = gate;
      flop_at[chain][position] = rows;
      if (position + 1 > length[chain]) length[chain] = position + 1;
      rows++;
    end
    $fclose(file);
    if (ok && rows != FLOPS) begin
      $display("SCAN ERROR: %s has %0d rows for %0d probes", path, rows, FLOPS);
      ok = 0;
    end
    foreach (length[c]) begin
      if (length[c] < 1) begin
        $display("SCAN ERROR: chain %0d has no flops in %s", c, path);
        ok = 0;
      end
      for (int p = 0; p < length[c]; p++) begin
        if (flop_at[c][p] < 0) begin
          $display("SCAN ERROR: chain %0d has no flop at position %0d in %s", c, p, path);
          ok = 0;
          break;
        end
      end
    end
  endtask

  // one "index name flops above" row a clock gate, above being the gate that clocks it or -1
  task automatic read_gates(output bit ok);
    string path;
    int file;
    int index, count, above;
    string name;
    ok = 1;
    gates = 0;
    if (!$value$plusargs("gates=%s", path)) begin
      $display("SCAN ERROR: +gates=FILE is needed");
      ok = 0;
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN ERROR: cannot open %s", path);
      ok = 0;
      return;
    end
    while ($fscanf(file, "%d %s %d %d", index, name, count, above) == 4) begin
      if (index < 0 || index >= MAX_GATES || above >= MAX_GATES || above == index) begin
        $display("SCAN ERROR: gate row %0d out of range in %s", index, path);
        ok = 0;
        break;
      end
      gate_name[index] = name;
      gate_flops[index] = count;
      gate_above[index] = above;
      if (index + 1 > gates) gates = index + 1;
    end
    $fclose(file);
    for (int g = 0; g < gates; g++) begin
      if (gate_above[g] >= gates) begin
        $display("SCAN ERROR: gate %s sits below gate %0d, which %s does not name", gate_name[g], gate_above[g],
                 path);
        ok = 0;
      end
    end
    foreach (gate_of[f]) begin
      if (gate_of[f] >= gates) begin
        $display("SCAN ERROR: flop %0d has gate %0d, which %s does not name", f, gate_of[f], path);
        ok = 0;
        break;
      end
    end
  endtask

  function automatic bit next_bit(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[0];
  endfunction

  // one unloaded bit against the D that its flop saw at capture
  task automatic unload(int chain, int flop, logic seen);
    logic expected;
    bit wrong;
    if ($isunknown(reference[flop])) begin
      unknown_d[chain]++;
      pattern_unknown[unloading]++;
      return;
    end
    compared[chain]++;
    pattern_compared[unloading]++;
    if (reference[flop] !== loaded[flop]) begin
      changed[chain]++;
      pattern_changed[unloading]++;
    end
    expected = reference[flop] ^ unload_parity[flop];
    wrong = seen !== expected;
    if ($isunknown(seen)) begin
      unknown_out[chain]++;
    end else if (wrong) begin
      mismatches[chain]++;
      if (mismatches[chain] <= 3)
        $display("SCAN ERROR: chain %0d position %0d unloaded %b, D was %b at capture", chain, position_of[flop],
                 seen ^ unload_parity[flop], reference[flop]);
    end
    count_gates(gate_of[flop], reference[flop] !== loaded[flop], wrong);
  endtask

  // a result of one flop, for its gate and every gate above
  task automatic count_gates(int gate, bit changed_here, bit wrong);
    for (int g = gate, step = 0; g >= 0 && step < MAX_GATES; g = gate_above[g], step++) begin
      gate_compared[g]++;
      gate_changed[g] += changed_here;
      gate_mismatches[g] += wrong;
    end
  endtask

  initial begin
    bit ok, gates_ok;
    int unsigned state [CHAINS];
    int unsigned seed;
    int longest;
    int flop;
    int failures, total_compared, total_unknown, total_mismatches, total_load, total_out, total_changed;
    int ones;
    int unexercised;

    two_state = $test$plusargs("two_state");
    read_flops(ok);
    read_gates(gates_ok);
    if (!ok || !gates_ok) begin
      $display("SCAN CAPTURE FAIL: chain table missing or malformed");
      $finish;
    end
    if (!$value$plusargs("pattern_seed=%d", seed)) seed = 1;
    if (!$value$plusargs("patterns=%d", patterns)) patterns = 8;
    if (patterns < 1 || patterns > MAX_PATTERNS) begin
      $display("SCAN CAPTURE FAIL: %0d patterns asked, 1 to %0d run", patterns, MAX_PATTERNS);
      $finish;
    end
    longest = 0;
    foreach (length[c]) if (length[c] > longest) longest = length[c];
    foreach (state[c]) state[c] = (32'h9E37_79B9 * (c + 1) + seed * 32'h85EB_CA6B) | 1;
    ones = 0;

    // Each pattern is loaded while the one before is unloaded. After the longest chain's
    // length in edges, position p holds the bit given p edges before the last, and scan_out
    // has shown position length - 1 - k before the k-th edge.
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      foreach (target[f]) loaded[f] = target[f];
      unloading = pattern - 1;
      if (pattern < patterns) begin
        for (int c = 0; c < CHAINS; c++) begin
          for (int p = 0; p < length[c]; p++) begin
            target[flop_at[c][p]] = next_bit(state[c]);
            ones += target[flop_at[c][p]];
          end
        end
      end

      for (int k = 0; k < longest; k++) begin
        for (int c = 0; c < CHAINS; c++) begin
          int position;
          position = longest - 1 - k;
          scan_in[c] = 1'b0;
          if (pattern < patterns && position < length[c]) begin
            flop = flop_at[c][position];
            scan_in[c] = target[flop] ^ load_parity[flop];
          end
        end
        #(PERIOD / 2 - 0.5);
        if (pattern > 0) begin
          for (int c = 0; c < CHAINS; c++) begin
            if (k < length[c]) unload(c, flop_at[c][length[c] - 1 - k], scan_out[c]);
          end
        end
        #0.5 clk = 1;
        #(PERIOD / 2) clk = 0;
      end
      scan_in = '0;
      if (pattern == patterns) break;

      sample_qn();
      foreach (target[f]) begin
        if (qn_pin[f] !== ~target[f]) begin
          load_errors[chain_of[f]]++;
          if (load_errors[chain_of[f]] <= 3)
            $display("SCAN ERROR: pattern %0d chain %0d position %0d loaded QN %b, expected %b", pattern,
                     chain_of[f], position_of[f], qn_pin[f], ~target[f]);
        end
      end

      // one capture pulse, the D pins sampled just before it with every input settled
      scan_en = 0;
      drive_inputs(1);
      #(PERIOD / 2 - 0.5);
      sample_d();
      foreach (reference[f]) reference[f] = d_pin[f];
      #0.5 clk = 1;
      #(PERIOD / 2) clk = 0;
      scan_en = 1;
      drive_inputs(0);
    end

    // A four-state run leaves out the flops whose D is unknown at capture, because memories
    // and non-scan flops start unknown. Two states leave no unknown value, so any there fails.
    failures = 0;
    total_compared = 0;
    total_unknown = 0;
    total_mismatches = 0;
    total_load = 0;
    total_out = 0;
    total_changed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      bit bad;
      bad = load_errors[c] != 0 || mismatches[c] != 0 || unknown_out[c] != 0 || (two_state && unknown_d[c] != 0);
      failures += bad;
      total_compared += compared[c];
      total_unknown += unknown_d[c];
      total_mismatches += mismatches[c];
      total_load += load_errors[c];
      total_out += unknown_out[c];
      total_changed += changed[c];
      $display("SCAN chain %0d: length %0d, %0d compared, %0d with D unknown, %0d mismatches, %0d unloaded unknown, %0d load errors, %0d changed by the capture%s",
               c, length[c], compared[c], unknown_d[c], mismatches[c], unknown_out[c], load_errors[c], changed[c],
               bad ? ", FAIL" : "");
    end
    // A gate held closed in capture shows only where a flop behind it would have changed, so
    // a gate whose flops all keep their loaded values is left unchecked and fails the run.
    unexercised = 0;
    for (int g = 0; g < gates; g++) begin
      $display("SCAN gate %s: %0d flops, %0d compared, %0d changed by the capture, %0d unloaded wrong%s",
               gate_name[g], gate_flops[g], gate_compared[g], gate_changed[g], gate_mismatches[g],
               gate_changed[g] == 0 ? ", unchecked" : "");
      unexercised += gate_changed[g] == 0;
    end
    for (int pattern = 0; pattern < patterns; pattern++)
      $display("SCAN pattern %0d: %0d compared, %0d with D unknown, %0d changed by the capture", pattern,
               pattern_compared[pattern], pattern_unknown[pattern], pattern_changed[pattern]);
    $display("SCAN load: %0d patterns, %0d ones in %0d bits", patterns, ones, patterns * FLOPS);
    $display("SCAN capture: %0d captures compared, %0d with D unknown, %0d changed by the capture, %s",
             total_compared, total_unknown, total_changed, two_state ? "two states" : "four states");
    if (failures == 0 && unexercised == 0)
      $display("SCAN CAPTURE PASS: %0d chains, %0d flops, %0d patterns, %0d captures compared, %0d with D unknown, %0d clock gates",
               CHAINS, FLOPS, patterns, total_compared, total_unknown, gates);
    else
      $display("SCAN CAPTURE FAIL: %0d of %0d chains, %0d mismatches, %0d unloaded unknown, %0d load errors, %0d with D unknown, %0d of %0d clock gates unchecked",
               failures, CHAINS, total_mismatches, total_out, total_load, total_unknown, unexercised, gates);
    $finish;
  end

endmodule
