`timescale 1ns/1ps

module scan_shift_tb;
  import mvm_pkg::*;

  // SCAN_TOP puts the top in place of the partition
`ifdef SCAN_TOP
  localparam int CHAINS = SCAN_CHAINS;
`else
  localparam int CHAINS = PART_CHAINS;
`endif
  localparam int MAX_LENGTH = 500;
  localparam real PERIOD = 10.0;

  // flush with zeros, then ones, then the pattern for two chain lengths
  localparam int PHASE = MAX_LENGTH + 16;
  localparam int EDGES = 4 * PHASE;

  logic clk = 0;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  logic [63:0] cmd_data;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_bresp;
  logic [1:0] s_axi_rresp;
  logic stream_ready, slope_ready, applied_ready, cmd_valid;
  logic s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  logic tdo;

  // every clock shifts together at the shift period
  levanzo_mvm dut (
    .core_clk(clk), .core_rst_n(1'b1),
    .stream_data('0), .stream_valid(1'b0), .stream_ready,
    .slope_data('0), .slope_valid(1'b0), .slope_ready,
    .applied_data('0), .applied_valid(1'b0), .applied_ready,
    .cmd_data, .cmd_valid, .cmd_ready(1'b0),
    .axi_clk(clk), .axi_rst_n(1'b1),
    .s_axi_awaddr('0), .s_axi_awvalid(1'b0), .s_axi_awready,
    .s_axi_wdata('0), .s_axi_wstrb('0), .s_axi_wvalid(1'b0), .s_axi_wready,
    .s_axi_bresp, .s_axi_bvalid, .s_axi_bready(1'b0),
    .s_axi_araddr('0), .s_axi_arvalid(1'b0), .s_axi_arready,
    .s_axi_rdata, .s_axi_rresp, .s_axi_rvalid, .s_axi_rready(1'b0),
    .tck(clk), .tms(1'b1), .tdi(1'b0), .tdo, .trst_n(1'b1),
    .test_mode, .scan_en, .scan_in, .scan_out
  );
`else
  logic vec_slope_ready;
  logic psum_valid;
  logic [47:0] psum_data;
  logic bist_done;
  logic [9:0] bist_fail;

  mvm_partition dut (
    .core_clk(clk), .ctl_reset(1'b0), .ctl_frame_start(1'b0), .ctl_step(1'b0), .ctl_product(1'b0),
    .ctl_pol_shift('0), .mat_valid(1'b0), .mat_data('0),
    .vec_valid(1'b0), .vec_slope(1'b0), .vec_addr('0), .vec_data('0), .vec_slope_ready,
    .psum_valid, .psum_data, .bist_run(1'b0), .bist_done, .bist_fail,
    .test_mode, .scan_en, .scan_in, .scan_out
  );
`endif

  int length [CHAINS];
  bit inversion [CHAINS];
  int measured [CHAINS];
  bit presented [CHAINS][EDGES + 1];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int unsigned pattern [CHAINS];

  // one "chain length inversion" line a chain, from the level's scan description
  task automatic read_lengths(output bit ok);
    string path;
    int file;
    int chain;
    int value;
    int inverted;
    ok = 1;
    foreach (length[c]) length[c] = -1;
    if (!$value$plusargs("lengths=%s", path)) begin
      $display("SCAN ERROR: +lengths=FILE is needed");
      ok = 0;
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN ERROR: cannot open %s", path);
      ok = 0;
      return;
    end
    while ($fscanf(file, "%d %d %d", chain, value, inverted) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain] = value;
        inversion[chain] = inverted != 0;
      end
    end
    $fclose(file);
    foreach (length[c]) begin
      if (length[c] < 1 || length[c] > MAX_LENGTH) begin
        $display("SCAN ERROR: chain %0d has no length from 1 to %0d in %s", c, MAX_LENGTH, path);
        ok = 0;
      end
    end
  endtask

  function automatic bit next_bit(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[0];
  endfunction

  function automatic bit stimulus(int chain, int edge_number);
    if (edge_number <= PHASE) return 1'b0;
    if (edge_number <= 2 * PHASE) return 1'b1;
    return next_bit(pattern[chain]);
  endfunction

  initial begin
    bit ok;
    int failures;
    int flops;
    read_lengths(ok);
    if (!ok) begin
      $display("SCAN SHIFT FAIL: chain lengths missing");
      $finish;
    end
    foreach (pattern[c]) pattern[c] = 32'h9E37_79B9 * (c + 1) | 1;
    foreach (measured[c]) measured[c] = -1;

    // inputs change mid-period, outputs are sampled just before each rising edge
    for (int edge_number = 1; edge_number <= EDGES; edge_number++) begin
      for (int c = 0; c < CHAINS; c++) begin
        presented[c][edge_number] = stimulus(c, edge_number);
        scan_in[c] = presented[c][edge_number];
      end
      #(PERIOD / 2 - 0.5);
      for (int c = 0; c < CHAINS; c++) check(c, edge_number, scan_out[c]);
      #0.5 clk = 1;
      #(PERIOD / 2) clk = 0;
    end

    failures = 0;
    flops = 0;
    for (int c = 0; c < CHAINS; c++) begin
      flops += length[c];
      if (mismatches[c] != 0 || unknowns[c] != 0 || measured[c] != length[c]) begin
        failures++;
        $display("SCAN chain %0d: length %0d, measured %0d, %0d mismatches, %0d unknown", c, length[c],
                 measured[c], mismatches[c], unknowns[c]);
      end else begin
        $display("SCAN chain %0d: length %0d, measured %0d, ok", c, length[c], measured[c]);
      end
    end
    if (failures == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAINS, flops);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

  // The description gives each chain's inversion from scan_in to scan_out. The value sampled
  // before edge e left the scan input at edge e - length.
  task automatic check(int chain, int edge_number, logic seen);
    int source;
    logic expected;
    source = edge_number - length[chain];
    if (measured[chain] < 0 && edge_number > PHASE + 1 && edge_number <= 2 * PHASE &&
        seen === (1'b1 ^ inversion[chain]))
      measured[chain] = edge_number - PHASE - 1;
    if (source < 1) return;
    expected = presented[chain][source] ^ inversion[chain];
    if ($isunknown(seen)) begin
      unknowns[chain]++;
      if (unknowns[chain] <= 3) $display("SCAN ERROR: chain %0d unknown before edge %0d", chain, edge_number);
    end else if (seen !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= 3)
        $display("SCAN ERROR: chain %0d before edge %0d: expected %b, seen %b", chain, edge_number, expected, seen);
    end
  endtask

endmodule
