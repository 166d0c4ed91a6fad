`timescale 1ns/1ps

module levanzo_mvm_tb;
  import mvm_pkg::*;

  // frame pool layout, written by model/make_cases.py
  localparam int POOL_FRAMES = 16;
  localparam int FRAME_WORDS = 16 + 512 + 4096 + 512;
  localparam int A_BASE = 16;
  localparam int S_BASE = 16 + 512;
  localparam int C_BASE = 16 + 512 + 4096;
  localparam logic [15:0] RECORD_MAGIC = 16'hC0DE;
  localparam int MAX_ORDINALS = 64;

  // register map
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_ACTIVE = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_FRAMES = 8'h0C;
  localparam logic [7:0] ADDR_STREAM_BEATS = 8'h10;
  localparam logic [7:0] ADDR_VECTOR_BEATS = 8'h14;
  localparam logic [7:0] ADDR_CMD_BEATS = 8'h18;
  localparam logic [7:0] ADDR_CONFIG = 8'h1C;
  localparam logic [7:0] ADDR_SAT_COMMANDS = 8'h20;
  localparam logic [31:0] CTRL_FIELDS = 32'h003F_3F03;
  localparam logic [31:0] COPY_FIELDS = 32'h003F_3F02;
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int LOST = -1;
  localparam int TIMED_OUT = -2;
  localparam int AXI_TIMEOUT = 400;

  // inputs reach the design this long after the clock edge, so that flops behind its own
  // clock gates, which switch a delta later, still take the old value
  localparam real DRIVE_SKEW = 0.1;

  // slope pacing: beats a partition, and the cycles that slope_ready stays 0 after a beat
  localparam int PARTITION_SLOPE_BEATS = 64;
  localparam int SLOPE_CLOSED_SAME = 12;
  localparam int SLOPE_CLOSED_NEXT = 6;

  // STATUS bits
  localparam int ST_HOLD = 1;
  localparam int ST_RUNNING = 2;
  localparam int ST_DONE = 3;
  localparam int ST_REFUSED = 5;

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h1000_0001;
  localparam int BIST_STATUS_BITS = 84;

  typedef enum int {
    TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPD_DR,
    SEL_IR, CAP_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPD_IR
  } tap_state_t;

  // ports
  logic core_clk = 0;
  logic core_rst_n = 1;
  logic [STREAM_BITS-1:0] stream_data = '0;
  logic stream_valid = 0;
  logic stream_ready;
  logic [127:0] slope_data = '0;
  logic slope_valid = 0;
  logic slope_ready;
  logic [63:0] applied_data = '0;
  logic applied_valid = 0;
  logic applied_ready;
  logic [63:0] cmd_data;
  logic cmd_valid;
  logic cmd_ready = 0;
  logic axi_clk = 0;
  logic axi_rst_n = 1;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 0;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 0;
  logic tck = 0;
  logic tms = 1;
  logic tdi = 0;
  logic tdo;
  logic trst_n = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // skewed copies of the inputs driven on clock edges
  wire [STREAM_BITS-1:0] skewed_stream_data;
  wire skewed_stream_valid;
  wire [127:0] skewed_slope_data;
  wire skewed_slope_valid;
  wire [63:0] skewed_applied_data;
  wire skewed_applied_valid;
  wire skewed_cmd_ready;
  wire [7:0] skewed_s_axi_awaddr;
  wire skewed_s_axi_awvalid;
  wire [31:0] skewed_s_axi_wdata;
  wire [3:0] skewed_s_axi_wstrb;
  wire skewed_s_axi_wvalid;
  wire skewed_s_axi_bready;
  wire [7:0] skewed_s_axi_araddr;
  wire skewed_s_axi_arvalid;
  wire skewed_s_axi_rready;
  assign #(DRIVE_SKEW) skewed_stream_data = stream_data;
  assign #(DRIVE_SKEW) skewed_stream_valid = stream_valid;
  assign #(DRIVE_SKEW) skewed_slope_data = slope_data;
  assign #(DRIVE_SKEW) skewed_slope_valid = slope_valid;
  assign #(DRIVE_SKEW) skewed_applied_data = applied_data;
  assign #(DRIVE_SKEW) skewed_applied_valid = applied_valid;
  assign #(DRIVE_SKEW) skewed_cmd_ready = cmd_ready;
  assign #(DRIVE_SKEW) skewed_s_axi_awaddr = s_axi_awaddr;
  assign #(DRIVE_SKEW) skewed_s_axi_awvalid = s_axi_awvalid;
  assign #(DRIVE_SKEW) skewed_s_axi_wdata = s_axi_wdata;
  assign #(DRIVE_SKEW) skewed_s_axi_wstrb = s_axi_wstrb;
  assign #(DRIVE_SKEW) skewed_s_axi_wvalid = s_axi_wvalid;
  assign #(DRIVE_SKEW) skewed_s_axi_bready = s_axi_bready;
  assign #(DRIVE_SKEW) skewed_s_axi_araddr = s_axi_araddr;
  assign #(DRIVE_SKEW) skewed_s_axi_arvalid = s_axi_arvalid;
  assign #(DRIVE_SKEW) skewed_s_axi_rready = s_axi_rready;

  levanzo_mvm dut (
    .core_clk, .core_rst_n,
    .stream_data(skewed_stream_data), .stream_valid(skewed_stream_valid), .stream_ready,
    .slope_data(skewed_slope_data), .slope_valid(skewed_slope_valid), .slope_ready,
    .applied_data(skewed_applied_data), .applied_valid(skewed_applied_valid), .applied_ready,
    .cmd_data, .cmd_valid, .cmd_ready(skewed_cmd_ready),
    .axi_clk, .axi_rst_n,
    .s_axi_awaddr(skewed_s_axi_awaddr), .s_axi_awvalid(skewed_s_axi_awvalid), .s_axi_awready,
    .s_axi_wdata(skewed_s_axi_wdata), .s_axi_wstrb(skewed_s_axi_wstrb), .s_axi_wvalid(skewed_s_axi_wvalid),
    .s_axi_wready,
    .s_axi_bresp, .s_axi_bvalid, .s_axi_bready(skewed_s_axi_bready),
    .s_axi_araddr(skewed_s_axi_araddr), .s_axi_arvalid(skewed_s_axi_arvalid), .s_axi_arready,
    .s_axi_rdata, .s_axi_rresp, .s_axi_rvalid, .s_axi_rready(skewed_s_axi_rready),
    .tck, .tms, .tdi, .tdo, .trst_n,
    .test_mode, .scan_en, .scan_in, .scan_out
  );

  // run state
  string test_name = "workload";
  int unsigned run_seed = 1;
  int errors = 0;
  bit finished = 0;
  bit monitors_on = 0;
  longint cycle = 0;
  longint axi_cycle = 0;
  int lanes = 0;
  int groups = 0;
  int product_beats = 0;
  real period_ns = 0.7407;

  // clocks

  initial begin : core_clock
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      core_clk = 1;
      axi_clk = ~axi_clk;
      #(high_ns);
      core_clk = 0;
    end
  end

  bit tck_running = 0;

  // tck keeps a phase of its own, well away from any multiple of the core period
  initial begin : test_clock
    #7.3;
    forever begin
      wait (tck_running);
      #10 tck = 1;
      #10 tck = 0;
    end
  end

  // frame pool

  logic [15:0] pool [POOL_FRAMES * FRAME_WORDS];
  logic [31:0] seed_product [POOL_FRAMES];

  function automatic logic [15:0] word(int frame, int offset);
    return pool[frame * FRAME_WORDS + offset];
  endfunction

  function automatic int two_sensor(int frame);
    return int'(word(frame, 2));
  endfunction

  function automatic logic [31:0] ctrl_for(int frame);
    return {10'd0, word(frame, 4)[5:0], 2'd0, word(frame, 3)[5:0], 6'd0, word(frame, 2)[0], 1'b1};
  endfunction

  function automatic int clipped_of(int frame);
    return int'(word(frame, 7));
  endfunction

  function automatic int slope_total(int frame);
    return two_sensor(frame) != 0 ? 256 : 512;
  endfunction

  // element hash, the same as hash16 in model/mvm_model.py
  function automatic logic [15:0] hash16(logic [31:0] seed_mix, logic [1:0] matrix,
                                         logic [13:0] row, logic [15:0] column);
    logic [31:0] x;
    x = seed_mix ^ {matrix, row, column};
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x[15:0];
  endfunction

  function automatic logic [STREAM_BITS-1:0] stream_beat(int frame, int index);
    logic [STREAM_BITS-1:0] beat;
    logic signed [15:0] value;
    logic [31:0] mix;
    int product;
    int local_index;
    int group;
    int column;
    int row;
    int scale;
    mix = seed_product[frame];
    product = index >= product_beats ? 1 : 0;
    local_index = index - product * product_beats;
    group = local_index / 512;
    column = local_index % 512;
    scale = int'(word(frame, 5 + product));
    for (int p = 0; p < 8; p++) begin
      for (int j = 0; j < 16; j++) begin
        row = group * lanes + j;
        if (j < lanes && row < 512) begin
          if (product == 0)
            value = hash16(mix, 2'd0, 14'(512 * p + row), 16'(column));
          else
            value = hash16(mix, 2'd1, 14'(row), 16'(512 * p + column));
          value = value >>> scale;
        end else begin
          value = hash16(mix, 2'(2 + product), 14'(group), 16'((16 * p + j) * 512 + column));
        end
        beat[256 * p + 16 * j +: 16] = value;
      end
    end
    return beat;
  endfunction

  function automatic logic [63:0] applied_beat(int frame, int index);
    logic [63:0] beat;
    for (int m = 0; m < 4; m++) beat[16 * m +: 16] = word(frame, A_BASE + 4 * index + m);
    return beat;
  endfunction

  function automatic logic [127:0] slope_beat(int frame, int index);
    logic [127:0] beat;
    for (int m = 0; m < 8; m++) beat[16 * m +: 16] = word(frame, S_BASE + 8 * index + m);
    return beat;
  endfunction

  function automatic logic [63:0] cmd_beat(int frame, int index);
    logic [63:0] beat;
    for (int m = 0; m < 4; m++) beat[16 * m +: 16] = word(frame, C_BASE + 4 * index + m);
    return beat;
  endfunction

  // error reporting

  function automatic void report(string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (errors == 40) $display("ERROR further errors are counted only");
  endfunction

  task automatic end_run();
    if (finished) return;
    finished = 1;
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("test %s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic expect_value(string what, logic [63:0] seen, logic [63:0] expected);
    if (seen !== expected) report($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
  endtask

  // pseudo-random streams, one per source
  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  int unsigned random_stream = 1;
  int unsigned random_applied = 2;
  int unsigned random_slope = 3;
  int unsigned random_cmd = 4;

  // frame plan and port progress

  int plan[$];
  int started_last = -1;
  longint last_progress = 0;

  int ordinal_stream = 0;
  int beat_stream = 0;
  int ordinal_applied = 0;
  int beat_applied = 0;
  int ordinal_slope = 0;
  int beat_slope = 0;
  int ordinal_cmd = 0;
  int beat_cmd = 0;

  int stream_count [MAX_ORDINALS];
  int applied_count [MAX_ORDINALS];
  int slope_count [MAX_ORDINALS];
  int cmd_count [MAX_ORDINALS];
  longint slope_done_cycle [MAX_ORDINALS];
  longint cmd_done_cycle [MAX_ORDINALS];
  realtime slope_done_ns [MAX_ORDINALS];
  realtime cmd_done_ns [MAX_ORDINALS];
  longint update_cycle [MAX_ORDINALS];

  // source controls
  int stream_bubble = 0;
  int applied_bubble = 0;
  int slope_bubble = 0;
  int cmd_stall = 0;
  bit cmd_block = 0;
  int stream_pause_ordinal = -1;
  int stream_pause_beat = 0;
  int applied_pause_ordinal = -1;
  int applied_pause_beat = 0;
  int slope_pause_ordinal = -1;
  int slope_pause_beat = 0;

  // checker state
  bit in_core_reset = 0;
  int core_resets = 0;
  bit await_boundary = 0;
  longint hold_from = -1;
  bit bist_requested = 0;
  int applied_closed = -1;
  int stream_closed = -1;
  int slope_closed = -1;
  longint slope_paced_from = -1;
  bit slope_paced_same = 0;
  bit slope_paced_exact = 0;
  bit cmd_hold_check = 0;
  logic [63:0] cmd_last_data = '0;
  int started_queue[$];
  logic [31:0] ctrl_model = '0;
  bit cmd_was_valid = 0;
  int axi_grid_parity = 0;
  int sat_base = 0;
  int sat_queue[$];
  bit sat_busy = 0;

  function automatic void clear_records();
    for (int o = 0; o < MAX_ORDINALS; o++) begin
      stream_count[o] = 0;
      applied_count[o] = 0;
      slope_count[o] = 0;
      cmd_count[o] = 0;
      slope_done_cycle[o] = -1;
      cmd_done_cycle[o] = -1;
      slope_done_ns[o] = 0;
      cmd_done_ns[o] = 0;
      update_cycle[o] = -1;
    end
  endfunction

  function automatic bit planned(int ordinal);
    return ordinal < plan.size() && ordinal < MAX_ORDINALS;
  endfunction

  function automatic void note_started(int ordinal);
    if (ordinal > started_last) started_last = ordinal;
    last_progress = cycle;
  endfunction

  function automatic bit percent(inout int unsigned state, int chance);
    if (chance <= 0) return 0;
    return (next_random(state) % 100) < chance;
  endfunction

  // a closed port stays closed at least until the second product has run P cycles
  function automatic bit closed(int ordinal);
    if (ordinal < 0) return 0;
    return slope_done_cycle[ordinal] < 0 || cycle <= slope_done_cycle[ordinal] + product_beats;
  endfunction

  function automatic bit stream_offer(bit random_bubble);
    if (!planned(ordinal_stream)) return 0;
    if (ordinal_stream == stream_pause_ordinal && beat_stream >= stream_pause_beat) return 0;
    return !(random_bubble && percent(random_stream, stream_bubble));
  endfunction

  function automatic bit applied_offer(bit random_bubble);
    if (!planned(ordinal_applied)) return 0;
    if (ordinal_applied == applied_pause_ordinal && beat_applied >= applied_pause_beat) return 0;
    return !(random_bubble && percent(random_applied, applied_bubble));
  endfunction

  function automatic bit slope_offer(bit random_bubble);
    if (!planned(ordinal_slope)) return 0;
    if (ordinal_slope == slope_pause_ordinal && beat_slope >= slope_pause_beat) return 0;
    return !(random_bubble && percent(random_slope, slope_bubble));
  endfunction

  function automatic bit core_outputs_quiet();
    return stream_ready === 1'b0 && slope_ready === 1'b0 && applied_ready === 1'b0 && cmd_valid === 1'b0;
  endfunction

  function automatic string core_outputs();
    return $sformatf("stream_ready=%b slope_ready=%b applied_ready=%b cmd_valid=%b",
                     stream_ready, slope_ready, applied_ready, cmd_valid);
  endfunction

  // core ports: sources, command checker and monitors

  always @(posedge core_clk) begin : core_ports
    bit took_stream;
    bit took_applied;
    bit took_slope;
    int pacing_gap;
    int pacing_closed;
    int ordinal;
    int restart;
    logic [63:0] expected;

    cycle = cycle + 1;
    if (axi_clk === 1'b1) axi_grid_parity = int'(cycle % 2);
    took_stream = 0;
    took_applied = 0;
    took_slope = 0;

    if (monitors_on && !core_rst_n) begin
      if (!core_outputs_quiet()) report($sformatf("core reset: readys and cmd_valid must be 0, %s", core_outputs()));

      // every port restarts at a frame boundary after the last frame that any port touched
      if (!in_core_reset) begin
        in_core_reset = 1;
        core_resets++;
        restart = started_last + 1;
        sat_base = restart;
        cmd_was_valid = 0;
        ordinal_stream = restart;
        ordinal_applied = restart;
        ordinal_slope = restart;
        ordinal_cmd = restart;
        beat_stream = 0;
        beat_applied = 0;
        beat_slope = 0;
        beat_cmd = 0;
        applied_closed = -1;
        stream_closed = -1;
        slope_closed = -1;
        slope_paced_from = -1;
        hold_from = -1;
        bist_requested = 0;
        cmd_hold_check = 0;
        await_boundary = 1;
        if (stream_offer(0)) begin
          stream_valid <= 1;
          stream_data <= stream_beat(plan[ordinal_stream], 0);
        end else begin
          stream_valid <= 0;
        end
        if (applied_offer(0)) begin
          applied_valid <= 1;
          applied_data <= applied_beat(plan[ordinal_applied], 0);
        end else begin
          applied_valid <= 0;
        end
        if (slope_offer(0)) begin
          slope_valid <= 1;
          slope_data <= slope_beat(plan[ordinal_slope], 0);
        end else begin
          slope_valid <= 0;
        end
      end
    end else if (monitors_on) begin
      in_core_reset = 0;

      // port rules
      if (await_boundary) begin
        if (!core_outputs_quiet())
          report($sformatf("no boundary since the core reset, yet %s", core_outputs()));
        if (ctrl_model[0] && applied_valid) await_boundary = 0;
      end
      if (hold_from >= 0 && cycle >= hold_from && !core_outputs_quiet())
        report($sformatf("BIST hold: readys and cmd_valid must be 0, %s", core_outputs()));
      if (closed(applied_closed) && applied_ready !== 1'b0)
        report($sformatf("applied_ready=%b after the 128th applied beat of frame %0d", applied_ready, applied_closed));
      if (closed(stream_closed) && stream_ready !== 1'b0)
        report($sformatf("stream_ready=%b after the last stream beat of frame %0d", stream_ready, stream_closed));
      if (slope_closed >= 0 && cycle <= slope_done_cycle[slope_closed] + product_beats && slope_ready !== 1'b0)
        report($sformatf("slope_ready=%b after the last slope beat of frame %0d", slope_ready, slope_closed));
      if (cmd_hold_check && !bist_requested && (cmd_valid !== 1'b1 || cmd_data !== cmd_last_data))
        report($sformatf("cmd_valid or cmd_data changed before the transfer: cmd_valid=%b cmd_data=0x%h, held 0x%h",
                         cmd_valid, cmd_data, cmd_last_data));
      if ($isunknown({stream_ready, slope_ready, applied_ready, cmd_valid}))
        report($sformatf("unknown handshake output: %s", core_outputs()));

      // slope pacing from the last slope beat accepted
      if (slope_paced_from >= 0 && !bist_requested) begin
        pacing_gap = int'(cycle - slope_paced_from);
        pacing_closed = slope_paced_same ? SLOPE_CLOSED_SAME : SLOPE_CLOSED_NEXT;
        if (pacing_gap <= pacing_closed && slope_ready !== 1'b0)
          report($sformatf("slope_ready=%b %0d cycles after slope beat %0d, closed for %0d cycles", slope_ready,
                           pacing_gap, beat_slope - 1, pacing_closed));
        if (pacing_gap == pacing_closed + 1 && slope_paced_exact && slope_ready !== 1'b1)
          report($sformatf("slope_ready=%b %0d cycles after slope beat %0d, expected 1", slope_ready, pacing_gap,
                           beat_slope - 1));
      end

      // stream beat
      if (stream_valid && stream_ready === 1'b1) begin
        took_stream = 1;
        ordinal = ordinal_stream;
        if (beat_stream >= product_beats + 256 &&
            !(slope_done_cycle[ordinal] >= 0 && cycle > slope_done_cycle[ordinal]))
          report($sformatf("stream: R beat %0d of frame %0d accepted before the second product started",
                           beat_stream - product_beats, ordinal));
        stream_count[ordinal]++;
        note_started(ordinal);
        beat_stream++;
        if (beat_stream == 2 * product_beats) begin
          stream_closed = ordinal;
          ordinal_stream++;
          beat_stream = 0;
        end
      end

      // applied beat
      if (applied_valid && applied_ready === 1'b1) begin
        took_applied = 1;
        ordinal = ordinal_applied;
        if (beat_applied == 0) started_queue.push_back(ordinal);
        applied_count[ordinal]++;
        note_started(ordinal);
        beat_applied++;
        if (beat_applied == 128) begin
          applied_closed = ordinal;
          ordinal_applied++;
          beat_applied = 0;
        end
      end

      // slope beat
      if (slope_valid && slope_ready === 1'b1) begin
        took_slope = 1;
        ordinal = ordinal_slope;
        slope_count[ordinal]++;
        note_started(ordinal);
        beat_slope++;
        slope_paced_from = cycle;
        slope_paced_same = beat_slope % PARTITION_SLOPE_BEATS != 0;
        slope_paced_exact = beat_slope >= PARTITION_SLOPE_BEATS;
        if (beat_slope == slope_total(plan[ordinal])) begin
          slope_paced_from = -1;
          slope_done_cycle[ordinal] = cycle;
          slope_done_ns[ordinal] = $realtime;
          slope_closed = ordinal;
          ordinal_slope++;
          beat_slope = 0;
        end
      end

      // command beat
      if (cmd_valid === 1'b1 && cmd_ready) begin
        ordinal = ordinal_cmd;
        if (!planned(ordinal)) begin
          report($sformatf("cmd_data: unexpected command beat 0x%h", cmd_data));
        end else begin
          expected = cmd_beat(plan[ordinal], beat_cmd);
          if (cmd_data !== expected) begin
            for (int m = 0; m < 4; m++)
              if (cmd_data[16 * m +: 16] !== expected[16 * m +: 16])
                report($sformatf("cmd_data: frame %0d (pool %0d) beat %0d c[%0d] expected %0d, seen %0d",
                                 ordinal, plan[ordinal], beat_cmd, 4 * beat_cmd + m,
                                 $signed(expected[16 * m +: 16]), $signed(cmd_data[16 * m +: 16])));
          end
          cmd_count[ordinal]++;
          note_started(ordinal);
          beat_cmd++;
          if (beat_cmd == 128) begin
            cmd_done_cycle[ordinal] = cycle;
            cmd_done_ns[ordinal] = $realtime;

            // With the output register empty before it, the last beat was written, and the
            // frame counted, at the edge before the one that takes it.
            update_cycle[ordinal] = cmd_was_valid ? -1 : cycle - 1;
            sat_queue.push_back(ordinal);
            ordinal_cmd++;
            beat_cmd = 0;
          end
        end
      end
      cmd_hold_check = cmd_valid === 1'b1 && !cmd_ready;
      cmd_last_data = cmd_data;
      cmd_was_valid = cmd_valid === 1'b1;

      // next offers
      if (!stream_valid || took_stream) begin
        if (stream_offer(1)) begin
          stream_valid <= 1;
          stream_data <= stream_beat(plan[ordinal_stream], beat_stream);
        end else begin
          stream_valid <= 0;
        end
      end
      if (!applied_valid || took_applied) begin
        if (applied_offer(1)) begin
          applied_valid <= 1;
          applied_data <= applied_beat(plan[ordinal_applied], beat_applied);
        end else begin
          applied_valid <= 0;
        end
      end
      if (!slope_valid || took_slope) begin
        if (slope_offer(1)) begin
          slope_valid <= 1;
          slope_data <= slope_beat(plan[ordinal_slope], beat_slope);
        end else begin
          slope_valid <= 0;
        end
      end
    end
    cmd_ready <= !cmd_block && !percent(random_cmd, cmd_stall);
  end

  // readys fall with the reset itself, not at the next edge
  always @(negedge core_rst_n) begin
    if (monitors_on) begin
      #0.01;
      if (!core_outputs_quiet()) report($sformatf("core reset assertion: %s", core_outputs()));
    end
  end

  // AXI monitor

  int axi_since_release = 99;
  bit b_hold_check = 0;
  bit r_hold_check = 0;
  logic [1:0] b_last_response = '0;
  logic [1:0] r_last_response = '0;
  logic [31:0] r_last_data = '0;

  function automatic bit axi_outputs_quiet();
    return s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_arready === 1'b0 &&
           s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0;
  endfunction

  function automatic string axi_outputs();
    return $sformatf("awready=%b wready=%b arready=%b bvalid=%b rvalid=%b",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid);
  endfunction

  bit trace_axi = 0;

  always @(posedge axi_clk) begin : axi_monitor
    axi_cycle = axi_cycle + 1;
    if (trace_axi)
      $display("axi %0d: rst_n=%b aw %b%b w %b%b b %b%b/%0d ar %b%b r %b%b/%0d data 0x%h", cycle, axi_rst_n,
               skewed_s_axi_awvalid, s_axi_awready, skewed_s_axi_wvalid, s_axi_wready, s_axi_bvalid, skewed_s_axi_bready, s_axi_bresp,
               skewed_s_axi_arvalid, s_axi_arready, s_axi_rvalid, skewed_s_axi_rready, s_axi_rresp, s_axi_rdata);
    if (monitors_on) begin
      if (!axi_rst_n) begin
        axi_since_release = 0;
        b_hold_check = 0;
        r_hold_check = 0;
        if (!axi_outputs_quiet()) report($sformatf("AXI reset: %s", axi_outputs()));
      end else begin
        if (axi_since_release < 3) begin
          axi_since_release++;
          if (!axi_outputs_quiet())
            report($sformatf("AXI handshake outputs within 3 cycles of the reset release: %s", axi_outputs()));
        end
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
          report($sformatf("unknown AXI handshake output: %s", axi_outputs()));
        if (s_axi_awready !== s_axi_wready)
          report($sformatf("s_axi_awready=%b and s_axi_wready=%b differ", s_axi_awready, s_axi_wready));
        if (b_hold_check && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_last_response))
          report("s_axi_bvalid or s_axi_bresp changed before skewed_s_axi_bready");
        if (r_hold_check && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_last_response || s_axi_rdata !== r_last_data))
          report("s_axi_rvalid, s_axi_rdata or s_axi_rresp changed before skewed_s_axi_rready");
        if (skewed_s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_bvalid === 1'b1 && !skewed_s_axi_bready)
          report("write accepted while s_axi_bvalid is 1");
        if (skewed_s_axi_arvalid && s_axi_arready === 1'b1 && s_axi_rvalid === 1'b1 && !skewed_s_axi_rready)
          report("read accepted while a read response is pending");
        b_hold_check = s_axi_bvalid === 1'b1 && !skewed_s_axi_bready;
        r_hold_check = s_axi_rvalid === 1'b1 && !skewed_s_axi_rready;
        b_last_response = s_axi_bresp;
        r_last_response = s_axi_rresp;
        r_last_data = s_axi_rdata;
      end
    end
  end

  always @(negedge axi_rst_n) begin
    ctrl_model = '0;
    if (monitors_on) begin
      #0.01;
      if (!axi_outputs_quiet()) report($sformatf("AXI reset assertion: %s", axi_outputs()));
    end
  end

  // AXI master

  bit axi_busy = 0;

  task automatic axi_lock();
    while (axi_busy) @(posedge axi_clk);
    axi_busy = 1;
  endtask

  function automatic logic [31:0] merge_strobes(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    value = old;
    for (int b = 0; b < 4; b++) if (strobe[b]) value[8 * b +: 8] = data[8 * b +: 8];
    return value & CTRL_FIELDS;
  endfunction

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output int response, input int b_delay = 0);
    int waited;
    axi_lock();
    @(posedge axi_clk);
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    s_axi_awvalid <= 1;
    s_axi_wvalid <= 1;
    waited = 0;
    response = TIMED_OUT;
    forever begin
      @(posedge axi_clk);
      if (axi_rst_n && s_axi_awready === 1'b1) break;
      if (++waited > AXI_TIMEOUT) begin
        report($sformatf("AXI write to 0x%02h: no s_axi_awready", address));
        s_axi_awvalid <= 0;
        s_axi_wvalid <= 0;
        axi_busy = 0;
        return;
      end
    end
    if (s_axi_wready !== 1'b1) report("AXI write: s_axi_wready not with s_axi_awready");
    if (address[7:2] == 0) ctrl_model = merge_strobes(ctrl_model, data, strobe);
    s_axi_awvalid <= 0;
    s_axi_wvalid <= 0;
    s_axi_bready <= b_delay == 0;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        response = LOST;
        break;
      end
      if (waited == 0 && s_axi_bvalid !== 1'b1)
        report($sformatf("AXI write to 0x%02h: s_axi_bvalid not in the cycle after the write", address));
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        response = int'(s_axi_bresp);
        break;
      end
      waited++;
      if (waited >= b_delay) s_axi_bready <= 1;
      if (waited > AXI_TIMEOUT) begin
        report($sformatf("AXI write to 0x%02h: no s_axi_bvalid", address));
        break;
      end
    end
    s_axi_bready <= 0;
    axi_busy = 0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output int response,
                          input int r_delay = 0);
    int waited;
    axi_lock();
    @(posedge axi_clk);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1;
    waited = 0;
    response = TIMED_OUT;
    data = 'x;
    forever begin
      @(posedge axi_clk);
      if (axi_rst_n && s_axi_arready === 1'b1) break;
      if (++waited > AXI_TIMEOUT) begin
        report($sformatf("AXI read of 0x%02h: no s_axi_arready", address));
        s_axi_arvalid <= 0;
        axi_busy = 0;
        return;
      end
    end
    s_axi_arvalid <= 0;
    s_axi_rready <= r_delay == 0;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        response = LOST;
        break;
      end
      if (waited == 0 && s_axi_rvalid !== 1'b1)
        report($sformatf("AXI read of 0x%02h: s_axi_rvalid not in the cycle after the read", address));
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        response = int'(s_axi_rresp);
        data = s_axi_rdata;
        break;
      end
      waited++;
      if (waited >= r_delay) s_axi_rready <= 1;
      if (waited > AXI_TIMEOUT) begin
        report($sformatf("AXI read of 0x%02h: no s_axi_rvalid", address));
        break;
      end
    end
    s_axi_rready <= 0;
    axi_busy = 0;
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input int expected = OKAY);
    int response;
    axi_write(address, data, strobe, response);
    if (response != expected)
      report($sformatf("AXI write to 0x%02h: s_axi_bresp expected %0d, seen %0d", address, expected, response));
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [31:0] data, input int expected = OKAY);
    int response;
    axi_read(address, data, response);
    if (response != expected)
      report($sformatf("AXI read of 0x%02h: s_axi_rresp expected %0d, seen %0d", address, expected, response));
  endtask

  task automatic check_reg(input string name, input logic [7:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = '1);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask))
      report($sformatf("%s (0x%02h): expected 0x%08h, seen 0x%08h (mask 0x%08h, seen %b)", name, address,
                       expected & mask, data & mask, mask, data & mask));
  endtask

  task automatic write_ctrl(input logic [31:0] value);
    write_reg(ADDR_CTRL, value);
  endtask

  // TAP monitor and driver

  tap_state_t tap_state = TLR;
  bit tap_checks = 0;

  function automatic tap_state_t tap_next(tap_state_t state, logic mode_select);
    case (state)
      TLR: return mode_select ? TLR : RTI;
      RTI: return mode_select ? SEL_DR : RTI;
      SEL_DR: return mode_select ? SEL_IR : CAP_DR;
      CAP_DR: return mode_select ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode_select ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode_select ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return mode_select ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode_select ? UPD_DR : SHIFT_DR;
      UPD_DR: return mode_select ? SEL_DR : RTI;
      SEL_IR: return mode_select ? TLR : CAP_IR;
      CAP_IR: return mode_select ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode_select ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode_select ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return mode_select ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode_select ? UPD_IR : SHIFT_IR;
      default: return mode_select ? SEL_DR : RTI;
    endcase
  endfunction

  // TAP reference, which follows the state, both shift registers, the instruction and the BIST
  // request, and predicts tdo at every rising tck edge
  logic [3:0] tap_ir_shift = '0;
  logic [3:0] tap_instruction_model = IR_IDCODE;
  logic [BIST_STATUS_BITS-1:0] tap_dr_shift = '0;
  logic [BIST_STATUS_BITS-1:0] tap_dr_known = '0;
  bit tap_ir_known = 0;
  logic tap_request = 0;
  bit tap_status_zero = 0;
  logic [31:0] tap_arcs = '0;

  function automatic int tap_dr_length(logic [3:0] code);
    case (code)
      IR_IDCODE: return 32;
      IR_BIST_STATUS: return BIST_STATUS_BITS;
      default: return 1;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin : tap_monitor
    int length;
    logic expected;
    bit known;
    if (!trst_n) begin
      tap_state = TLR;
      tap_instruction_model = IR_IDCODE;
      tap_request = 0;
    end else begin
      // tdo from the falling edge before
      known = 1;
      expected = 1'b0;
      if (tap_state == SHIFT_IR) begin
        known = tap_ir_known;
        expected = tap_ir_shift[0];
      end else if (tap_state == SHIFT_DR) begin
        known = tap_dr_known[0];
        expected = tap_dr_shift[0];
      end
      if (tap_checks && known && tdo !== expected)
        report($sformatf("tdo=%b in state %s, expected %b (instruction %04b)", tdo, tap_state.name(), expected,
                         tap_instruction_model));

      // registers
      length = tap_dr_length(tap_instruction_model);
      case (tap_state)
        TLR: begin
          tap_instruction_model = IR_IDCODE;
          tap_request = 0;
        end
        CAP_IR: begin
          tap_ir_shift = 4'b0001;
          tap_ir_known = 1;
        end
        SHIFT_IR: tap_ir_shift = {tdi, tap_ir_shift[3:1]};
        UPD_IR: tap_instruction_model = tap_ir_shift;
        CAP_DR: begin
          tap_dr_shift = '0;
          tap_dr_known = '1;
          case (tap_instruction_model)
            IR_IDCODE: tap_dr_shift[31:0] = IDCODE;
            IR_BIST_CTRL: tap_dr_shift[0] = tap_request;
            IR_BIST_STATUS: if (!tap_status_zero) tap_dr_known = '0;
            default: ;
          endcase
        end
        SHIFT_DR: begin
          for (int i = 0; i < length - 1; i++) begin
            tap_dr_shift[i] = tap_dr_shift[i + 1];
            tap_dr_known[i] = tap_dr_known[i + 1];
          end
          tap_dr_shift[length - 1] = tdi;
          tap_dr_known[length - 1] = 1;
        end
        UPD_DR: if (tap_instruction_model == IR_BIST_CTRL) tap_request = tap_dr_shift[0];
        default: ;
      endcase
      tap_arcs[2 * int'(tap_state) + int'(tms)] = 1'b1;
      tap_state = tap_next(tap_state, tms);
    end
  end

  always @(negedge trst_n) begin
    #0.01;
    if (tap_checks && tdo !== 1'b0) report($sformatf("tdo=%b while trst_n is asserted", tdo));
  end

  task automatic tap_step(input logic mode_select, input logic data_in, output logic data_out);
    @(negedge tck);
    tms <= mode_select;
    tdi <= data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_steps(input logic mode_select, input int count);
    logic ignored;
    repeat (count) tap_step(mode_select, 0, ignored);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic ignored;
    tap_steps(1, 2);
    tap_steps(0, 2);
    for (int i = 0; i < 4; i++) tap_step(i == 3, code[i], captured[i]);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  longint tap_update_cycle = 0;

  task automatic tap_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    logic ignored;
    data_out = '0;
    tap_steps(1, 1);
    tap_steps(0, 2);
    for (int i = 0; i < length; i++) tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1, 0, ignored);
    tap_update_cycle = cycle;
    tap_step(0, 0, ignored);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    expect_value("TAP instruction register capture", captured, 4'b0001);
  endtask

  task automatic tap_check_idcode(input string when);
    logic [127:0] data_out;
    tap_dr(32, '0, data_out);
    expect_value($sformatf("IDCODE %s", when), data_out[31:0], IDCODE);
  endtask

  // tms for the next step of a shortest path
  function automatic logic tap_toward(tap_state_t from, tap_state_t target);
    int distance [16];
    int through;
    foreach (distance[s]) distance[s] = s == int'(target) ? 0 : 99;
    repeat (16) begin
      for (int s = 0; s < 16; s++) begin
        for (int b = 0; b < 2; b++) begin
          through = distance[int'(tap_next(tap_state_t'(s), b[0]))] + 1;
          if (through < distance[s]) distance[s] = through;
        end
      end
    end
    return distance[int'(tap_next(from, 1'b0))] < distance[int'(from)] ? 1'b0 : 1'b1;
  endfunction

  int unsigned random_tdi = 5;

  // the reference state is read just after the rising edge that set it
  task automatic tap_go(input tap_state_t target);
    logic ignored;
    #1;
    while (tap_state != target) begin
      tap_step(tap_toward(tap_state, target), 1'b1, ignored);
      #1;
    end
  endtask

  // Every arc of the state machine with both tms values, each followed by a short scan that
  // shows where it led. tdi stays 1, so that both shift registers fill with ones and a scan
  // that lands in the wrong state shows on tdo.
  task automatic tap_walk();
    logic ignored;
    tap_arcs = '0;
    for (int source = 0; source < 16; source++) begin
      for (int mode_select = 0; mode_select < 2; mode_select++) begin
        tap_go(tap_state_t'(source));
        tap_step(mode_select[0], 1'b1, ignored);
        tap_go((source + mode_select) % 2 ? SHIFT_IR : SHIFT_DR);
        repeat (5) tap_step(0, 1'b1, ignored);
      end
    end
    #1;
    if (tap_arcs !== '1) report($sformatf("TAP walk: arcs not taken %b", ~tap_arcs));
  endtask

  // each data register shifted past its length
  logic [3:0] length_codes [5] = '{IR_IDCODE, IR_BIST_STATUS, IR_BIST_CTRL, IR_BYPASS, 4'b0100};

  task automatic tap_lengths();
    logic [127:0] data_in;
    logic [127:0] data_out;
    int length;
    tap_go(RTI);
    foreach (length_codes[i]) begin
      for (int word = 0; word < 4; word++) data_in[32 * word +: 32] = next_random(random_tdi);
      tap_instruction(length_codes[i]);
      length = tap_dr_length(length_codes[i]);
      tap_dr(length + 12, data_in, data_out);
      expect_value($sformatf("bits through the data register of instruction %04b", length_codes[i]),
                   data_out[length +: 12], data_in[11:0]);
    end
  endtask

  task automatic tck_stop();
    tck_running = 0;
    #25;
  endtask

  task automatic tck_start();
    tck_running = 1;
  endtask

  task automatic pulse_trst(input real width_ns);
    tck_stop();
    trst_n = 0;
    #(width_ns);
    trst_n = 1;
    #3;
  endtask

  // BIST request through the TAP; the hold is checked from a few core cycles after Update-DR
  task automatic bist_request(input logic value, input bit expect_hold);
    logic [127:0] ignored;
    tap_instruction(IR_BIST_CTRL);
    tap_dr(1, {127'd0, value}, ignored);
    if (value) begin
      bist_requested = 1;
      if (expect_hold && hold_from < 0) hold_from = tap_update_cycle + 40;
    end
  endtask

  task automatic bist_status_tap(output logic [BIST_STATUS_BITS-1:0] status);
    logic [127:0] data_out;
    tap_instruction(IR_BIST_STATUS);
    tap_dr(BIST_STATUS_BITS, '0, data_out);
    status = data_out[BIST_STATUS_BITS-1:0];
  endtask

  // waits

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic mid_cycle();
    @(posedge core_clk);
    #(period_ns * 0.3);
  endtask

  typedef enum int {COUNT_STREAM, COUNT_APPLIED, COUNT_SLOPE, COUNT_CMD} count_t;

  function automatic int count_of(count_t which, int ordinal);
    case (which)
      COUNT_STREAM: return stream_count[ordinal];
      COUNT_APPLIED: return applied_count[ordinal];
      COUNT_SLOPE: return slope_count[ordinal];
      default: return cmd_count[ordinal];
    endcase
  endfunction

  // waits for a count, failing the run if no port moves for 40,000 cycles
  task automatic wait_count(input count_t which, input int ordinal, input int target, input string what);
    last_progress = cycle;
    while (count_of(which, ordinal) < target) begin
      @(posedge core_clk);
      if (cycle - last_progress > 40000) begin
        report($sformatf("watchdog: %s of frame %0d stopped at %0d of %0d", what, ordinal,
                         count_of(which, ordinal), target));
        end_run();
      end
    end
  endtask

  task automatic wait_frame(input int ordinal);
    wait_count(COUNT_CMD, ordinal, 128, "command beats");
    while (sat_queue.size() != 0 || sat_busy) @(posedge core_clk);
  endtask

  task automatic wait_slopes(input int ordinal);
    wait_count(COUNT_SLOPE, ordinal, slope_total(plan[ordinal]), "slope beats");
  endtask

  task automatic expect_quiet(input int count, input string when);
    repeat (count) begin
      @(posedge core_clk);
      if (!core_outputs_quiet()) begin
        report($sformatf("%s: no frame may run, yet %s", when, core_outputs()));
        break;
      end
    end
  endtask

  task automatic core_reset(input int length);
    mid_cycle();
    core_rst_n = 0;
    repeat (length) @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1;
  endtask

  task automatic axi_reset(input int length);
    @(posedge axi_clk);
    #(period_ns * 0.4);
    axi_rst_n = 0;
    repeat (length) @(posedge axi_clk);
    #(period_ns * 0.4);
    axi_rst_n = 1;
  endtask

  // CTRL follower: writes the next frame's settings early in each frame and checks ACTIVE
  bit follow_ctrl = 0;

  initial begin : ctrl_follower
    int ordinal;
    int resets_then;
    logic [31:0] active;
    forever begin
      @(posedge core_clk);
      if (started_queue.size() != 0) begin
        ordinal = started_queue.pop_front();
        if (follow_ctrl) begin
          resets_then = core_resets;
          if (planned(ordinal + 1)) write_ctrl(ctrl_for(plan[ordinal + 1]));
          read_reg(ADDR_ACTIVE, active);
          if (core_resets == resets_then && cmd_count[ordinal] < 100)
            expect_value($sformatf("ACTIVE during frame %0d", ordinal), active, ctrl_for(plan[ordinal]));
        end
      end
    end
  end

  // SAT_COMMANDS follower: FRAMES, SAT_COMMANDS and FRAMES after every completed frame, again
  // while the two counts differ. Equal counts name the frame whose clipped commands the
  // register must hold.
  int sat_pairs = 0;

  function automatic int sat_after(int count);
    int ordinal;
    ordinal = sat_base + count - 1;
    if (count == 0) return 0;
    if (!planned(ordinal)) return -1;
    return clipped_of(plan[ordinal]);
  endfunction

  task automatic check_sat_pair();
    logic [31:0] first;
    logic [31:0] sat;
    logic [31:0] second;
    int resets_then;
    int expected;
    for (int attempt = 0; attempt < 4; attempt++) begin
      resets_then = core_resets;
      read_reg(ADDR_FRAMES, first);
      read_reg(ADDR_SAT_COMMANDS, sat);
      read_reg(ADDR_FRAMES, second);
      if (core_resets != resets_then) return;
      if (first === second) break;
    end
    if (first !== second) begin
      report($sformatf("FRAMES read %0d and %0d around SAT_COMMANDS four times over", first, second));
      return;
    end
    expected = sat_after(int'(first));
    if (expected < 0)
      report($sformatf("FRAMES reads %0d, more frames than planned since the core reset", first));
    else if (sat !== 32'(expected))
      report($sformatf("SAT_COMMANDS with FRAMES at %0d (frame %0d of the plan): expected %0d, seen %0d",
                       first, sat_base + int'(first) - 1, expected, sat));
    sat_pairs++;
  endtask

  initial begin : sat_follower
    forever begin
      @(posedge core_clk);
      if (sat_queue.size() != 0) begin
        sat_busy = 1;
        void'(sat_queue.pop_front());
        check_sat_pair();
        sat_busy = 0;
      end
    end
  end

  // A read accepted at the rising axi_clk edge that is core edge 'at'. The caller holds the
  // bus, and the handshake is driven just after core edges so that the edge is exact.
  task automatic read_at(input logic [7:0] address, input longint at, output logic [31:0] data,
                         output int response);
    data = 'x;
    response = TIMED_OUT;
    do begin
      @(posedge core_clk);
      #0.05;
    end while (cycle < at - 1);
    if (cycle != at - 1 || axi_clk !== 1'b0 || s_axi_rvalid !== 1'b0) begin
      report($sformatf("setup: read of 0x%02h cannot be accepted at core edge %0d (now %0d)", address, at, cycle));
      return;
    end
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    @(posedge core_clk);
    #0.05;
    s_axi_arvalid = 0;
    if (s_axi_rvalid !== 1'b1) begin
      report($sformatf("read of 0x%02h not accepted at core edge %0d", address, at));
      return;
    end
    data = s_axi_rdata;
    response = int'(s_axi_rresp);
    s_axi_rready = 1;
    @(posedge axi_clk);
    #0.05;
    s_axi_rready = 0;
  endtask

  // FRAMES, SAT_COMMANDS and FRAMES sampled 4 core cycles apart from first_sample, against
  // the update edge seen on the command port: a read at that edge returns the old values
  task automatic sat_reads_around(input int ordinal, input longint first_sample, input longint predicted);
    logic [7:0] address [3];
    logic [31:0] data [3];
    int response [3];
    longint sample [3];
    longint update;
    int old_frames;
    int old_sat;
    int new_sat;
    logic [31:0] expected;
    address = '{ADDR_FRAMES, ADDR_SAT_COMMANDS, ADDR_FRAMES};
    axi_lock();
    for (int i = 0; i < 3; i++) begin
      sample[i] = first_sample + 4 * i;
      read_at(address[i], sample[i], data[i], response[i]);
    end
    axi_busy = 0;
    wait_frame(ordinal);
    update = update_cycle[ordinal];
    if (update < 0) begin
      report($sformatf("frame %0d: update edge not seen on the command port", ordinal));
      return;
    end
    if (update != predicted)
      report($sformatf("frame %0d: update at core edge %0d, predicted %0d", ordinal, update, predicted));
    old_frames = ordinal - sat_base;
    old_sat = ordinal == sat_base ? 0 : clipped_of(plan[ordinal - 1]);
    new_sat = clipped_of(plan[ordinal]);
    for (int i = 0; i < 3; i++) begin
      if (address[i] == ADDR_FRAMES) expected = 32'(old_frames + (sample[i] > update ? 1 : 0));
      else expected = 32'(sample[i] > update ? new_sat : old_sat);
      if (response[i] != OKAY || data[i] !== expected)
        report($sformatf("%s read at update %0d of frame %0d: expected %0d, seen %0d (response %0d)",
                         address[i] == ADDR_FRAMES ? "FRAMES" : "SAT_COMMANDS", sample[i] - update, ordinal,
                         expected, data[i], response[i]));
    end
    $display("frame %0d: update at core edge %0d, reads at %0d, %0d and %0d: %0d %0d %0d", ordinal, update,
             sample[0] - update, sample[1] - update, sample[2] - update, data[0], data[1], data[2]);
  endtask

  // Releases the first applied beat of a frame at a core edge chosen so that the update edge,
  // a fixed distance from the release, falls on (or between) rising axi_clk edges.
  longint release_to_update = -1;

  task automatic release_aligned(input int ordinal, input bit on_grid, output longint predicted);
    do begin
      @(posedge core_clk);
      #0.05;
    end while ((int'((cycle + release_to_update) % 2) == axi_grid_parity) != on_grid);
    predicted = cycle + release_to_update;
    applied_pause_ordinal = ordinal + 1;
  endtask

  // run-wide watchdog
  realtime run_limit_ns = 400000.0;

  initial begin : watchdog
    #1;
    wait (cycle > 0);
    #(run_limit_ns);
    report($sformatf("watchdog: test %s still running after %0.0f ns", test_name, run_limit_ns));
    end_run();
  end

  initial begin : error_limit
    forever begin
      #1000;
      if (errors >= 200) begin
        $display("ERROR limit reached");
        end_run();
      end
    end
  end

  // start-up

  task automatic load_pool();
    $readmemh("tests/cases/frames.hex", pool);
    for (int f = 0; f < POOL_FRAMES; f++) begin
      if (word(f, 15) !== RECORD_MAGIC) begin
        report($sformatf("tests/cases/frames.hex: frame %0d has no record marker", f));
        end_run();
      end
      seed_product[f] = {word(f, 1), word(f, 0)} * 32'h9E37_79B1;
    end
    expect_value("hash16 check 0", hash16(32'h1001 * 32'h9E37_79B1, 0, 0, 0), 24538);
    expect_value("hash16 check 1", hash16(32'h1001 * 32'h9E37_79B1, 0, 5, 7), 12858);
    expect_value("hash16 check 2", hash16(32'h1001 * 32'h9E37_79B1, 0, 4095, 511), 13930);
    expect_value("hash16 check 3", hash16(32'hB00B * 32'h9E37_79B1, 3, 86, 65535), 39227);
  endtask

  task automatic read_config();
    logic [31:0] config_value;
    read_reg(ADDR_CONFIG, config_value);
    lanes = int'(config_value[7:0]);
    groups = int'(config_value[15:8]);
    if (lanes < 6 || lanes > 14 || groups != (512 + lanes - 1) / lanes) begin
      report($sformatf("CONFIG 0x%08h: lanes %0d and row groups %0d are not valid", config_value, lanes, groups));
      end_run();
    end
    expect_value("CONFIG lanes against mvm_pkg::LANES", lanes, LANES);
    expect_value("CONFIG unused bits", config_value[31:16], 0);
    product_beats = 512 * groups;
  endtask

  // all three resets from time zero, with tck stopped
  task automatic start_up(input bit run_tck);
    clear_records();
    random_stream = run_seed * 32'h9E37_79B1 | 1;
    random_applied = run_seed * 32'h85EB_CA6B | 1;
    random_slope = run_seed * 32'hC2B2_AE35 | 1;
    random_cmd = run_seed * 32'h27D4_EB2F | 1;
    load_pool();

    // The design's assertions are armed once the reset has reached every register. A
    // netlist run from a random state breaks them in the first cycles, before the top's
    // reset pipeline has carried the reset into the partitions.
    $assertoff(0, dut);

    // asserted with an edge before the first clock edge; flops with an asynchronous reset
    // need the edge, and a small delay keeps it clear of the start of every process
    #0.05;
    core_rst_n = 0;
    axi_rst_n = 0;
    trst_n = 0;
    #1.95;
    monitors_on = 1;
    tap_checks = 1;
    wait_cycles(32);
    $asserton(0, dut);
    if (tdo !== 1'b0) report($sformatf("tdo=%b while trst_n is asserted", tdo));
    trst_n = 1;
    #1;
    if (tdo !== 1'b0) report($sformatf("tdo=%b after trst_n, before any tck edge", tdo));
    mid_cycle();
    axi_rst_n = 1;
    mid_cycle();
    core_rst_n = 1;
    wait_cycles(12);
    read_config();
    if (run_tck) begin
      tck_start();
      tap_steps(0, 1);
    end
  endtask

  // latency of one frame: last slope beat accepted to last command beat sent
  function automatic int latency(int ordinal);
    return int'(cmd_done_cycle[ordinal] - slope_done_cycle[ordinal]);
  endfunction

  task automatic check_latency(input int ordinal);
    int cycles;
    cycles = latency(ordinal);
    if (cycles > product_beats + 64)
      report($sformatf("latency of frame %0d is %0d cycles, above 512 G + 64 = %0d", ordinal, cycles,
                       product_beats + 64));
    if (cycles < product_beats)
      report($sformatf("latency of frame %0d is %0d cycles, below P = %0d", ordinal, cycles, product_beats));
  endtask

  function automatic logic [31:0] vector_beats(int applied, int slopes);
    return (32'(slopes) << 16) | 32'(applied);
  endfunction

  // tests

  task automatic test_workload();
    int worst;
    start_up(1);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE row_groups %0d", groups);
    plan = '{0, 1, 2};
    follow_ctrl = 1;
    write_ctrl(ctrl_for(plan[0]));
    for (int o = 0; o < 3; o++) wait_frame(o);
    worst = 0;
    for (int o = 0; o < 3; o++) begin
      check_latency(o);
      $display("frame %0d: latency %0d cycles", o, latency(o));
      if (latency(o) > worst) worst = latency(o);
    end
    $display("FIGURE latency_cycles %0d", worst);
    $display("FIGURE power_start_ns %0.3f", slope_done_ns[1]);
    $display("FIGURE power_end_ns %0.3f", cmd_done_ns[1]);
    follow_ctrl = 0;
    wait_cycles(40);
    check_reg("FRAMES", ADDR_FRAMES, 3);
    check_reg("CMD_BEATS", ADDR_CMD_BEATS, 3 * 128);
    check_reg("STREAM_BEATS", ADDR_STREAM_BEATS, (2 * product_beats) & 32'hFFFF);
    check_reg("VECTOR_BEATS", ADDR_VECTOR_BEATS, vector_beats(128, 512));
    check_reg("STATUS", ADDR_STATUS, 0);
    check_reg("ACTIVE", ADDR_ACTIVE, ctrl_for(plan[2]) & COPY_FIELDS);
    check_reg("CTRL", ADDR_CTRL, ctrl_for(plan[2]));
    expect_quiet(200, "after the last frame");
  endtask

  task automatic test_half();
    start_up(1);
    plan = '{3, 4};
    follow_ctrl = 1;
    write_ctrl(ctrl_for(plan[0]));
    for (int o = 0; o < 2; o++) wait_frame(o);
    for (int o = 0; o < 2; o++) begin
      check_latency(o);
      $display("frame %0d: latency %0d cycles", o, latency(o));
    end
    $display("FIGURE half_latency_cycles %0d", latency(1));
    $display("FIGURE half_start_ns %0.3f", slope_done_ns[1]);
    $display("FIGURE half_end_ns %0.3f", cmd_done_ns[1]);
    follow_ctrl = 0;
    wait_cycles(40);
    check_reg("FRAMES", ADDR_FRAMES, 2);
    check_reg("VECTOR_BEATS", ADDR_VECTOR_BEATS, vector_beats(128, 256));
    check_reg("ACTIVE", ADDR_ACTIVE, ctrl_for(plan[1]) & COPY_FIELDS);
  endtask

  // the idle gap, also read by the activity recorder
  realtime idle_start_ns = 0;
  realtime idle_end_ns = 0;

  task automatic test_idle();
    start_up(1);
    plan = '{9};
    write_ctrl(ctrl_for(9));
    wait_frame(0);
    check_latency(0);
    wait_cycles(200);
    idle_start_ns = $realtime;
    expect_quiet(2000, "idle gap");
    check_reg("FRAMES", ADDR_FRAMES, 1);
    check_reg("STATUS", ADDR_STATUS, 0);
    expect_quiet(2000, "idle gap");
    idle_end_ns = $realtime;
    $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.3f", idle_end_ns);
    write_ctrl(ctrl_for(12));
    wait_cycles(400);
    plan.push_back(12);
    wait_frame(1);
    check_latency(1);
    check_reg("FRAMES", ADDR_FRAMES, 2);
    check_reg("ACTIVE", ADDR_ACTIVE, ctrl_for(12) & COPY_FIELDS);
  endtask

  task automatic test_stalls();
    int block;
    int stream_before;
    start_up(1);
    plan = '{5, 6};
    follow_ctrl = 1;
    stream_bubble = 30;
    applied_bubble = 50;
    slope_bubble = 0;
    cmd_stall = 40;
    write_ctrl(ctrl_for(plan[0]));

    // a stretch long enough to fill the output buffer: the products must stop and the stream with them
    block = ((68 + lanes - 1) / lanes + 2) * 1024 + 4000;
    wait_slopes(0);
    wait_cycles(200);
    cmd_block = 1;
    wait_cycles(block - 2000);
    stream_before = stream_count[0];
    wait_cycles(2000);
    if (stream_count[0] != stream_before)
      report($sformatf("cmd_ready low for %0d cycles: %0d stream beats accepted in the last 2,000",
                       block, stream_count[0] - stream_before));
    if (cmd_valid !== 1'b1) report("cmd_ready low for long: cmd_valid is not 1 with commands waiting");
    $display("cmd_ready low for %0d cycles: %0d command beats out, stream at beat %0d", block,
             cmd_count[0], stream_count[0]);
    cmd_block = 0;

    wait_count(COUNT_CMD, 1, 20, "command beats");
    cmd_block = 1;
    wait_cycles(3000);
    cmd_block = 0;
    wait_frame(0);
    wait_frame(1);
    follow_ctrl = 0;
    wait_cycles(40);
    check_reg("FRAMES", ADDR_FRAMES, 2);
    check_reg("CMD_BEATS", ADDR_CMD_BEATS, 256);
  endtask

  task automatic test_modes();
    longint released;
    longint predicted;
    start_up(1);
    plan = '{1, 10, 2, 6, 15, 14};
    write_ctrl(ctrl_for(plan[0]));

    // late in a four-sensor frame: switch to two sensors and new shifts
    wait_count(COUNT_CMD, 0, 120, "command beats");
    write_ctrl(ctrl_for(plan[1]));
    check_reg("ACTIVE late in frame 0", ADDR_ACTIVE, ctrl_for(plan[0]), COPY_FIELDS);
    applied_pause_ordinal = 2;
    applied_pause_beat = 0;
    wait_frame(0);

    // two-sensor frame: CTRL rewritten twice while it runs
    wait_count(COUNT_APPLIED, 1, 1, "applied beats");
    wait_cycles(100);
    check_reg("ACTIVE in frame 1", ADDR_ACTIVE, ctrl_for(plan[1]));
    write_ctrl(32'h003C_0301);
    wait_slopes(1);
    write_ctrl(32'h0000_3F03);
    check_reg("ACTIVE in frame 1 after CTRL writes", ADDR_ACTIVE, ctrl_for(plan[1]), COPY_FIELDS);
    wait_frame(1);
    check_latency(1);

    // between frames: back to four sensors
    expect_quiet(300, "between frames with no applied beat");
    write_ctrl(ctrl_for(plan[2]));
    @(posedge core_clk);
    #0.05;
    released = cycle;
    applied_pause_ordinal = 3;
    wait_count(COUNT_APPLIED, 2, 1, "applied beats");
    wait_cycles(50);
    check_reg("ACTIVE in frame 2", ADDR_ACTIVE, ctrl_for(plan[2]));
    wait_frame(2);
    wait_cycles(40);
    check_reg("FRAMES", ADDR_FRAMES, 3);
    check_reg("ACTIVE after frame 2", ADDR_ACTIVE, ctrl_for(plan[2]) & COPY_FIELDS);

    // update edges hit by reads: SAT_COMMANDS at the edge, FRAMES at the edge, and both one
    // core cycle after it, where they must be new
    if (update_cycle[2] < 0) begin
      report("frame 2: update edge not seen on the command port");
      end_run();
    end
    release_to_update = update_cycle[2] - released;
    write_ctrl(ctrl_for(plan[3]));
    release_aligned(3, 1, predicted);
    sat_reads_around(3, predicted - 4, predicted);
    write_ctrl(ctrl_for(plan[4]));
    release_aligned(4, 1, predicted);
    sat_reads_around(4, predicted, predicted);
    write_ctrl(ctrl_for(plan[5]));
    release_aligned(5, 0, predicted);
    sat_reads_around(5, predicted - 3, predicted);
    wait_cycles(40);
    check_reg("FRAMES", ADDR_FRAMES, 6);
    check_reg("SAT_COMMANDS after frame 5", ADDR_SAT_COMMANDS, clipped_of(plan[5]));
    if (sat_pairs != 6) report($sformatf("SAT_COMMANDS checked after %0d frames of 6", sat_pairs));
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int response;
    start_up(1);
    plan = '{4, 3, 6, 1};
    for (int i = 0; i < 11; i++) plan.push_back(2);
    write_ctrl(ctrl_for(plan[0]));

    // core reset alone, minimum length, while applied and stream beats flow
    wait_count(COUNT_APPLIED, 0, 40, "applied beats");
    if (!(applied_valid && applied_ready && stream_valid))
      report("setup: applied and stream beats are not flowing at the core reset");
    core_reset(16);
    check_reg("CTRL after a core reset", ADDR_CTRL, ctrl_for(plan[0]));

    // core reset alone in two-sensor mode while slopes flow, then a four-sensor frame
    wait_count(COUNT_SLOPE, 1, 20, "slope beats");
    write_ctrl(ctrl_for(plan[2]));
    check_reg("ACTIVE before the reset", ADDR_ACTIVE, ctrl_for(plan[1]));
    wait_count(COUNT_SLOPE, 1, 24, "slope beats");
    if (!slope_valid) report("setup: slope_valid is 0 at the core reset");
    core_reset(16);

    // trst_n alone in the first product
    wait_count(COUNT_SLOPE, 2, 10, "slope beats");
    pulse_trst(20.5);
    tck_start();
    tap_steps(0, 1);
    tap_check_idcode("after trst_n in a frame");

    // axi_rst_n alone in the second product, with a write waiting for its handshake
    wait_slopes(2);
    wait_cycles(product_beats / 2);
    fork
      begin
        axi_write(ADDR_CTRL, 32'h0007_0502, 4'hF, response);
        if (response != OKAY) report($sformatf("CTRL write across an AXI reset: response %0d", response));
      end
      begin
        @(posedge s_axi_awvalid);
        #(period_ns * 0.3);
        axi_rst_n = 0;
        repeat (8) @(posedge axi_clk);
        #(period_ns * 0.4);
        axi_rst_n = 1;
      end
    join
    check_reg("CTRL written across an AXI reset", ADDR_CTRL, 32'h0007_0502);
    wait_frame(2);
    check_latency(2);

    // axi_rst_n alone with a read of CTRL waiting: CTRL reads 0 and no frame starts
    fork
      begin
        axi_read(ADDR_CTRL, data, response);
        if (response != OKAY) report($sformatf("CTRL read across an AXI reset: response %0d", response));
        expect_value("CTRL after an AXI reset", data, 0);
      end
      begin
        @(posedge s_axi_arvalid);
        #(period_ns * 0.3);
        axi_rst_n = 0;
        repeat (8) @(posedge axi_clk);
        #(period_ns * 0.4);
        axi_rst_n = 1;
      end
    join
    if (!applied_valid) report("setup: applied_valid is 0 while CTRL.run is 0");
    expect_quiet(2000, "CTRL.run cleared by the AXI reset");
    check_reg("STATUS with run cleared", ADDR_STATUS, 0);
    check_reg("ACTIVE with run cleared", ADDR_ACTIVE, ctrl_for(plan[2]) & COPY_FIELDS);
    check_reg("FRAMES", ADDR_FRAMES, 1);
    check_reg("SAT_COMMANDS after the AXI resets", ADDR_SAT_COMMANDS, clipped_of(plan[2]));
    write_ctrl(ctrl_for(plan[3]));

    // all resets together in the second product, with commands flowing
    wait_slopes(3);
    wait_count(COUNT_CMD, 3, 8, "command beats");
    cmd_block = 1;
    wait_cycles(100);
    check_reg("FRAMES before the resets", ADDR_FRAMES, 1);
    check_reg("SAT_COMMANDS before the resets", ADDR_SAT_COMMANDS, clipped_of(plan[2]));
    check_reg("CMD_BEATS before the resets", ADDR_CMD_BEATS, 128 + cmd_count[3]);
    check_reg("STATUS before the resets", ADDR_STATUS, 1);
    check_reg("ACTIVE before the resets", ADDR_ACTIVE, ctrl_for(plan[3]));
    wait_cycles(2000);
    if (!cmd_valid) report("setup: cmd_valid is 0 at the resets");
    tck_stop();
    mid_cycle();
    core_rst_n = 0;
    axi_rst_n = 0;
    trst_n = 0;
    wait_cycles(30);
    cmd_block = 0;
    mid_cycle();
    axi_rst_n = 1;
    wait_cycles(3);
    core_rst_n = 1;
    #3.7;
    trst_n = 1;
    tck_start();
    tap_steps(0, 1);
    tap_check_idcode("after all resets");
    wait_cycles(10);
    check_reg("CTRL after all resets", ADDR_CTRL, 0);
    check_reg("FRAMES after all resets", ADDR_FRAMES, 0);
    check_reg("SAT_COMMANDS after all resets", ADDR_SAT_COMMANDS, 0);
    check_reg("CMD_BEATS after all resets", ADDR_CMD_BEATS, 0);
    check_reg("STATUS after all resets", ADDR_STATUS, 0);
    check_reg("ACTIVE after all resets", ADDR_ACTIVE, 0);

    // core reset at each cycle of a read of STREAM_BEATS
    write_ctrl(ctrl_for(plan[4]));
    for (int offset = 0; offset < 10; offset++) begin
      int ordinal;
      ordinal = 4 + offset;
      stream_pause_ordinal = ordinal;
      stream_pause_beat = 100;
      applied_pause_ordinal = ordinal;
      applied_pause_beat = 4;
      wait_count(COUNT_STREAM, ordinal, 100, "stream beats");
      wait_count(COUNT_APPLIED, ordinal, 4, "applied beats");
      wait_cycles(30);
      check_reg("STREAM_BEATS of a stalled frame", ADDR_STREAM_BEATS, 100);
      check_reg("VECTOR_BEATS of a stalled frame", ADDR_VECTOR_BEATS, vector_beats(4, 0));
      fork
        begin
          axi_read(ADDR_STREAM_BEATS, data, response, 2);
        end
        begin
          @(posedge s_axi_arvalid);
          #(period_ns * (offset + 0.3));
          core_rst_n = 0;
          repeat (16) @(posedge core_clk);
          #(period_ns * 0.3);
          core_rst_n = 1;
        end
      join
      if (response != OKAY || (data !== 100 && data !== 0))
        report($sformatf("STREAM_BEATS read with a core reset %0d cycles in: response %0d, data %0d",
                         offset, response, data));
      $display("core reset %0d cycles into a STREAM_BEATS read: read %0d", offset, data);
      stream_pause_ordinal = -1;
      applied_pause_ordinal = -1;
    end

    // the next frame is whole and correct
    wait_frame(14);
    wait_cycles(40);
    check_reg("FRAMES", ADDR_FRAMES, 1);
    check_reg("CMD_BEATS", ADDR_CMD_BEATS, 128);
  endtask

  task automatic test_boundary();
    start_up(1);
    plan = '{8, 7, 0, 0, 11, 11};

    // beats offered early, CTRL.run still 0
    expect_quiet(500, "CTRL.run is 0");
    if (!(applied_valid && stream_valid && slope_valid)) report("setup: beats are not offered early");
    check_reg("STATUS before run", ADDR_STATUS, 0);
    check_reg("ACTIVE before run", ADDR_ACTIVE, 0);
    write_ctrl(ctrl_for(plan[0]));
    wait_count(COUNT_APPLIED, 0, 1, "applied beats");
    wait_cycles(20);
    check_reg("ACTIVE of the first frame", ADDR_ACTIVE, ctrl_for(plan[0]));

    // extra beats of the next frame wait: counts are those of this frame
    wait_slopes(0);
    wait_cycles(100);
    check_reg("VECTOR_BEATS after the last slope", ADDR_VECTOR_BEATS, vector_beats(128, 512));
    stream_pause_ordinal = 1;
    stream_pause_beat = 0;
    slope_pause_ordinal = 1;
    slope_pause_beat = 0;
    write_ctrl(ctrl_for(plan[1]));
    wait_frame(0);
    applied_bubble = 90;

    // late beats: stream 2,000 cycles after the boundary, slopes well after the first product
    wait_count(COUNT_APPLIED, 1, 1, "applied beats");
    wait_cycles(2000);
    stream_pause_ordinal = -1;
    wait_count(COUNT_STREAM, 1, product_beats + 256, "stream beats");
    wait_cycles(1000);
    if (stream_count[1] != product_beats + 256)
      report($sformatf("stream: %0d beats accepted before any slope, expected P + 256 = %0d",
                       stream_count[1], product_beats + 256));
    slope_pause_ordinal = -1;
    applied_bubble = 0;
    write_ctrl(ctrl_for(plan[2]));
    applied_pause_ordinal = 2;
    applied_pause_beat = 127;
    wait_frame(1);

    // missing applied beat
    wait_count(COUNT_APPLIED, 2, 127, "applied beats");
    wait_cycles(3000);
    expect_value("command beats with an applied beat missing", cmd_count[2], 0);
    expect_value("slope beats with an applied beat missing", slope_count[2], 0);
    if (stream_count[2] < 256 || stream_count[2] > 512)
      report($sformatf("stream: %0d beats accepted with an applied beat missing", stream_count[2]));
    check_reg("STREAM_BEATS with an applied beat missing", ADDR_STREAM_BEATS, stream_count[2]);
    check_reg("VECTOR_BEATS with an applied beat missing", ADDR_VECTOR_BEATS, vector_beats(127, 0));
    check_reg("STATUS with an applied beat missing", ADDR_STATUS, 1);
    $display("applied beat missing: %0d stream beats taken", stream_count[2]);
    stream_pause_ordinal = 3;
    stream_pause_beat = 300;
    core_reset(16);
    applied_pause_ordinal = -1;

    // missing stream beat
    wait_count(COUNT_STREAM, 3, 300, "stream beats");
    wait_cycles(3000);
    expect_value("command beats with a stream beat missing", cmd_count[3], 0);
    check_reg("STREAM_BEATS with a stream beat missing", ADDR_STREAM_BEATS, 300);
    check_reg("VECTOR_BEATS with a stream beat missing", ADDR_VECTOR_BEATS, vector_beats(128, slope_count[3]));
    $display("stream beat missing: %0d slope beats taken", slope_count[3]);
    write_ctrl(ctrl_for(plan[4]));
    slope_pause_ordinal = 4;
    slope_pause_beat = 511;
    core_reset(16);
    stream_pause_ordinal = -1;

    // missing slope beat: the stream stops after the first 256 R beats
    wait_count(COUNT_SLOPE, 4, 511, "slope beats");
    wait_cycles(3000);
    expect_value("command beats with a slope beat missing", cmd_count[4], 0);
    expect_value("stream beats with a slope beat missing", stream_count[4], product_beats + 256);
    check_reg("STREAM_BEATS with a slope beat missing", ADDR_STREAM_BEATS, (product_beats + 256) & 32'hFFFF);
    check_reg("VECTOR_BEATS with a slope beat missing", ADDR_VECTOR_BEATS, vector_beats(128, 511));
    core_reset(16);
    slope_pause_ordinal = -1;

    // the next frame is correct
    wait_frame(5);
    wait_cycles(40);
    check_reg("FRAMES", ADDR_FRAMES, 1);
    check_reg("CMD_BEATS", ADDR_CMD_BEATS, 128);
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] read_data;
    int write_response;
    int read_response;
    int apart;
    bit same_cycle;
    start_up(1);

    // reset values, low address bits ignored
    check_reg("CTRL reset", ADDR_CTRL, 0);
    check_reg("ACTIVE reset", ADDR_ACTIVE, 0);
    check_reg("STATUS reset", ADDR_STATUS, 0);
    check_reg("FRAMES reset", ADDR_FRAMES, 0);
    check_reg("STREAM_BEATS reset", ADDR_STREAM_BEATS, 0);
    check_reg("VECTOR_BEATS reset", ADDR_VECTOR_BEATS, 0);
    check_reg("CMD_BEATS reset", ADDR_CMD_BEATS, 0);
    check_reg("SAT_COMMANDS reset", ADDR_SAT_COMMANDS, 0);
    check_reg("SAT_COMMANDS at 0x23", 8'h23, 0);
    check_reg("CONFIG", ADDR_CONFIG, (32'(groups) << 8) | 32'(lanes));
    check_reg("CONFIG at 0x1F", 8'h1F, (32'(groups) << 8) | 32'(lanes));

    // CTRL fields and byte strobes
    write_reg(ADDR_CTRL, 32'hFFFF_FFFF);
    check_reg("CTRL all ones", ADDR_CTRL, CTRL_FIELDS);
    write_reg(8'h03, 32'h0000_0000);
    check_reg("CTRL zero through 0x03", ADDR_CTRL, 0);
    for (int strobe = 1; strobe < 16; strobe++) begin
      write_reg(ADDR_CTRL, 0);
      write_reg(ADDR_CTRL, 32'hAAEA_CDEF, 4'(strobe));
      check_reg($sformatf("CTRL after strobes %04b", strobe), ADDR_CTRL,
                merge_strobes(0, 32'hAAEA_CDEF, 4'(strobe)));
    end
    write_reg(ADDR_CTRL, 32'h0015_2A02);
    write_reg(ADDR_CTRL, 32'hFFFF_FFFF, 4'h0);
    check_reg("CTRL after a write without strobes", ADDR_CTRL, 32'h0015_2A02);

    // read-only and unmapped addresses
    for (int address = 8'h04; address <= 8'h20; address += 4) begin
      write_reg(8'(address), 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    check_reg("STATUS after writes", ADDR_STATUS, 0);
    check_reg("FRAMES after writes", ADDR_FRAMES, 0);
    check_reg("CONFIG after writes", ADDR_CONFIG, (32'(groups) << 8) | 32'(lanes));
    check_reg("SAT_COMMANDS after writes", ADDR_SAT_COMMANDS, 0);
    write_reg(8'h23, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_reg(8'h24, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_reg(8'h80, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_reg(8'hFC, 32'hFFFF_FFFF, 4'hF, SLVERR);
    check_reg("CTRL after unmapped writes", ADDR_CTRL, 32'h0015_2A02);
    read_reg(8'h24, data, SLVERR);
    expect_value("data of an unmapped read at 0x24", data, 0);
    read_reg(8'h27, data, SLVERR);
    expect_value("data of an unmapped read at 0x27", data, 0);
    read_reg(8'h80, data, SLVERR);
    expect_value("data of an unmapped read at 0x80", data, 0);
    read_reg(8'hFC, data, SLVERR);
    expect_value("data of an unmapped read at 0xFC", data, 0);
    read_reg(8'hFF, data, SLVERR);
    expect_value("data of an unmapped read at 0xFF", data, 0);
    check_reg("SAT_COMMANDS after unmapped accesses", ADDR_SAT_COMMANDS, 0);

    // a read and a write of CTRL accepted in the same cycle; the read is offered later until they meet
    same_cycle = 0;
    for (int lag = 0; lag < 4 && !same_cycle; lag++) begin
      write_reg(ADDR_CTRL, 32'h0015_2A02);
      axi_write_read(ADDR_CTRL, 32'h0021_0B00, lag, write_response, read_data, read_response, apart);
      expect_value("write response with a read of the same address", write_response, OKAY);
      expect_value("read response with a write of the same address", read_response, OKAY);
      if (apart == 0) begin
        same_cycle = 1;
        $display("read and write of CTRL accepted in one cycle with the read offered %0d cycles later", lag);
        expect_value("CTRL read in the cycle of a write", read_data, 32'h0015_2A02);
      end else begin
        expect_value($sformatf("CTRL read %0d cycles from a write", apart), read_data,
                     apart < 0 ? 32'h0015_2A02 : 32'h0021_0B00);
      end
      check_reg("CTRL after the write", ADDR_CTRL, 32'h0021_0B00);
    end
    if (!same_cycle) report("no read and write of CTRL were accepted in the same cycle");

    // back-pressure on B and R
    axi_write(ADDR_CTRL, 32'h0001_0100, 4'hF, write_response, 7);
    expect_value("write response with bready late", write_response, OKAY);
    axi_read(ADDR_CTRL, read_data, read_response, 9);
    expect_value("read data with rready late", read_data, 32'h0001_0100);
    expect_value("read response with rready late", read_response, OKAY);
    axi_read(8'h44, read_data, read_response, 5);
    expect_value("SLVERR read with rready late", read_response, SLVERR);
    expect_value("SLVERR read data with rready late", read_data, 0);

    // no new write while the response waits, no new read while the data waits
    axi_pending_rules();

    // AXI reset with a response waiting on each channel
    axi_reset_with_responses();
    check_reg("CTRL after the AXI reset", ADDR_CTRL, 0);
    check_reg("CONFIG after the AXI reset", ADDR_CONFIG, (32'(groups) << 8) | 32'(lanes));
  endtask

  // a write, and a read of the same address offered read_lag cycles later
  task automatic axi_write_read(input logic [7:0] address, input logic [31:0] data, input int read_lag,
                                output int write_response, output logic [31:0] read_data,
                                output int read_response, output int apart);
    bit write_taken;
    bit read_taken;
    bit write_done;
    bit read_done;
    longint write_edge;
    longint read_edge;
    int waited;
    axi_lock();
    @(posedge axi_clk);
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_araddr <= address;
    s_axi_awvalid <= 1;
    s_axi_wvalid <= 1;
    s_axi_arvalid <= read_lag == 0;
    write_taken = 0;
    read_taken = 0;
    write_done = 0;
    read_done = 0;
    write_response = TIMED_OUT;
    read_response = TIMED_OUT;
    read_data = 'x;
    write_edge = 0;
    read_edge = 0;
    waited = 0;
    while (!(write_done && read_done) && waited < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      waited++;
      if (write_taken && !write_done && s_axi_bvalid === 1'b1 && s_axi_bready) begin
        write_done = 1;
        write_response = int'(s_axi_bresp);
        s_axi_bready <= 0;
      end
      if (read_taken && !read_done && s_axi_rvalid === 1'b1 && s_axi_rready) begin
        read_done = 1;
        read_response = int'(s_axi_rresp);
        read_data = s_axi_rdata;
        s_axi_rready <= 0;
      end
      if (!write_taken && s_axi_awready === 1'b1) begin
        write_taken = 1;
        write_edge = axi_cycle;
        ctrl_model = merge_strobes(ctrl_model, data, 4'hF);
        s_axi_awvalid <= 0;
        s_axi_wvalid <= 0;
        s_axi_bready <= 1;
      end
      if (!read_taken && s_axi_arvalid && s_axi_arready === 1'b1) begin
        read_taken = 1;
        read_edge = axi_cycle;
        s_axi_arvalid <= 0;
        s_axi_rready <= 1;
      end
      if (!read_taken && waited == read_lag) s_axi_arvalid <= 1;
    end
    if (!(write_done && read_done)) report("read and write of one address did not complete");
    apart = int'(read_edge - write_edge);
    axi_busy = 0;
  endtask

  task automatic axi_pending_rules();
    int waited;
    axi_lock();

    // write with its response held, then a second write offered
    @(posedge axi_clk);
    s_axi_awaddr <= ADDR_CTRL;
    s_axi_wdata <= 32'h0002_0200;
    s_axi_wstrb <= 4'hF;
    s_axi_awvalid <= 1;
    s_axi_wvalid <= 1;
    do @(posedge axi_clk); while (s_axi_awready !== 1'b1);
    ctrl_model = 32'h0002_0200;
    s_axi_wdata <= 32'h0003_0300;
    repeat (12) begin
      @(posedge axi_clk);
      if (s_axi_awready === 1'b1) report("second write accepted while s_axi_bvalid waits");
    end
    s_axi_bready <= 1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_awready !== 1'b1 && waited < 20);
    if (waited >= 20) report("second write not accepted after the first response");
    ctrl_model = 32'h0003_0300;
    s_axi_awvalid <= 0;
    s_axi_wvalid <= 0;
    s_axi_bready <= 1;
    @(posedge axi_clk);
    while (s_axi_bvalid === 1'b1) @(posedge axi_clk);
    s_axi_bready <= 0;

    // read with its data held, then a second read offered
    @(posedge axi_clk);
    s_axi_araddr <= ADDR_CTRL;
    s_axi_arvalid <= 1;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    s_axi_araddr <= ADDR_CONFIG;
    repeat (12) begin
      @(posedge axi_clk);
      if (s_axi_arready === 1'b1) report("second read accepted while s_axi_rvalid waits");
    end
    expect_value("first read data", s_axi_rdata, 32'h0003_0300);
    s_axi_rready <= 1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < 20);
    if (waited >= 20) report("second read not accepted after the first response");
    s_axi_arvalid <= 0;
    @(posedge axi_clk);
    while (s_axi_rvalid !== 1'b1) @(posedge axi_clk);
    expect_value("second read data", s_axi_rdata, (32'(groups) << 8) | 32'(lanes));
    @(posedge axi_clk);
    s_axi_rready <= 0;
    axi_busy = 0;
  endtask

  task automatic axi_reset_with_responses();
    logic [31:0] data;
    int response;
    axi_lock();

    // write response and read data both waiting
    @(posedge axi_clk);
    s_axi_awaddr <= ADDR_CTRL;
    s_axi_wdata <= 32'h0004_0400;
    s_axi_wstrb <= 4'hF;
    s_axi_awvalid <= 1;
    s_axi_wvalid <= 1;
    s_axi_araddr <= ADDR_CONFIG;
    s_axi_arvalid <= 1;
    repeat (2) @(posedge axi_clk);
    s_axi_awvalid <= 0;
    s_axi_wvalid <= 0;
    s_axi_arvalid <= 0;
    repeat (3) @(posedge axi_clk);
    if (s_axi_bvalid !== 1'b1 || s_axi_rvalid !== 1'b1) report("setup: responses are not both waiting");
    axi_busy = 0;
    axi_reset(8);

    // a write and a read offered in the first cycle after the release
    s_axi_awaddr <= ADDR_CTRL;
    s_axi_wdata <= 32'h0005_0500;
    s_axi_wstrb <= 4'hF;
    s_axi_awvalid <= 1;
    s_axi_wvalid <= 1;
    s_axi_bready <= 1;
    axi_lock();
    do @(posedge axi_clk); while (s_axi_awready !== 1'b1);
    ctrl_model = 32'h0005_0500;
    s_axi_awvalid <= 0;
    s_axi_wvalid <= 0;
    do @(posedge axi_clk); while (s_axi_bvalid !== 1'b1);
    expect_value("write response after the AXI reset", s_axi_bresp, 2'b00);
    s_axi_bready <= 0;
    axi_busy = 0;
    check_reg("CTRL written right after the AXI reset", ADDR_CTRL, 32'h0005_0500);

    // write waiting for its handshake when the reset comes
    fork
      begin
        axi_write(ADDR_CTRL, 32'h0006_0600, 4'hF, response);
        expect_value("write across the AXI reset", response, OKAY);
      end
      begin
        @(posedge s_axi_awvalid);
        #(period_ns * 0.3);
        axi_rst_n = 0;
        repeat (8) @(posedge axi_clk);
        #(period_ns * 0.4);
        axi_rst_n = 1;
      end
    join
    check_reg("CTRL written across the AXI reset", ADDR_CTRL, 32'h0006_0600);

    // read waiting for its handshake when the reset comes
    fork
      begin
        axi_read(ADDR_CTRL, data, response);
        expect_value("read across the AXI reset", response, OKAY);
        expect_value("CTRL read across the AXI reset", data, 0);
      end
      begin
        @(posedge s_axi_arvalid);
        #(period_ns * 0.3);
        axi_rst_n = 0;
        repeat (8) @(posedge axi_clk);
        #(period_ns * 0.4);
        axi_rst_n = 1;
      end
    join
  endtask

  // polls STATUS until BIST done; returns the cycles from the request
  task automatic wait_bist_done(input longint requested, output int cycles);
    logic [31:0] status;
    bit seen_running;
    seen_running = 0;
    cycles = -1;

    // the first poll waits for the request to cross into the core clock after Update-DR
    while (cycle < requested + 27 + 6) @(posedge core_clk);
    while (cycle - requested < 6000) begin
      read_reg(ADDR_STATUS, status);
      if (status[ST_RUNNING]) seen_running = 1;
      if (status[ST_DONE]) begin
        cycles = int'(cycle - requested);
        if (status[ST_RUNNING]) report("STATUS: BIST running and done both 1");
        break;
      end
      if (seen_running && !status[ST_RUNNING]) report("STATUS: BIST running fell before done");
      if (status[ST_HOLD] !== 1'b1) report($sformatf("STATUS 0x%08h: no BIST hold during the run", status));
    end
    if (cycles < 0) begin
      report("BIST done not seen within 6,000 cycles");
      end_run();
    end
    if (!seen_running) report("STATUS: BIST running never read 1");
    // Update-DR falls up to 27 cycles after its rising edge; add the synchronizer and the polling read
    if (cycles > 64 + 10 * 256 + 16 + 27 + 4 + 16)
      report($sformatf("BIST took %0d cycles from the request", cycles));
    // March C- makes ten passes over 256 words, one access a cycle
    if (cycles < 10 * 256)
      report($sformatf("BIST done only %0d cycles after the request", cycles));
    $display("BIST done %0d cycles after the request", cycles);
  endtask

  task automatic check_bist_result(input string when, input bit refused);
    logic [BIST_STATUS_BITS-1:0] status;
    logic [31:0] register;
    read_reg(ADDR_STATUS, register);
    expect_value({"STATUS ", when}, register & 32'h1F, 32'h0A);
    if (refused) expect_value({"STATUS refused ", when}, register[ST_REFUSED], 1);
    bist_status_tap(status);
    expect_value({"BIST_STATUS running ", when}, status[0], 0);
    expect_value({"BIST_STATUS done ", when}, status[1], 1);
    expect_value({"BIST_STATUS hold ", when}, status[2], 1);
    if (refused) expect_value({"BIST_STATUS refused ", when}, status[3], 1);
    if (status[BIST_STATUS_BITS-1:4] !== '0)
      report($sformatf("BIST_STATUS fail bits %s: expected 0, seen %b", when, status[BIST_STATUS_BITS-1:4]));
  endtask

  task automatic test_bist();
    int cycles;
    logic [31:0] register;
    start_up(1);
    plan = '{3, 10};
    write_ctrl(ctrl_for(plan[0]));

    // mid-frame in two-sensor mode
    wait_count(COUNT_SLOPE, 0, 10, "slope beats");
    bist_request(1, 1);
    wait_bist_done(tap_update_cycle, cycles);
    expect_value("commands of the abandoned frame", cmd_count[0], 0);
    read_reg(ADDR_STATUS, register);
    $display("STATUS after the first BIST run: 0x%08h (refused %0d)", register, register[ST_REFUSED]);
    check_bist_result("after a BIST run in a frame", 0);

    // a second request while held is refused
    bist_request(0, 0);
    bist_request(1, 0);
    wait_cycles(20);
    check_bist_result("after a second request", 1);
    bist_request(0, 0);
    write_ctrl(ctrl_for(plan[1]));
    core_reset(16);
    wait_cycles(4);
    check_reg("STATUS after the core reset", ADDR_STATUS, 0, 32'h3E);
    wait_frame(1);

    // between frames
    wait_cycles(100);
    bist_request(1, 1);
    wait_bist_done(tap_update_cycle, cycles);
    check_bist_result("after a BIST run between frames", 0);
    check_reg("FRAMES while held", ADDR_FRAMES, 1);
    check_reg("SAT_COMMANDS while held", ADDR_SAT_COMMANDS, clipped_of(plan[1]));
    bist_request(0, 0);
    write_ctrl(ctrl_for(6));
    plan.push_back(6);
    core_reset(16);
    wait_frame(2);
    wait_cycles(40);
    check_reg("FRAMES", ADDR_FRAMES, 1);
    check_reg("STATUS", ADDR_STATUS, 0);

    // in the second product of a frame whose every command clips, after 40 command beats
    write_ctrl(ctrl_for(14));
    plan.push_back(14);
    wait_count(COUNT_CMD, 3, 40, "command beats");
    bist_request(1, 1);
    wait_bist_done(tap_update_cycle, cycles);
    check_reg("FRAMES after a frame abandoned late", ADDR_FRAMES, 1);
    check_reg("SAT_COMMANDS after a frame abandoned late", ADDR_SAT_COMMANDS, clipped_of(plan[2]));
    bist_request(0, 0);
    write_ctrl(ctrl_for(15));
    plan.push_back(15);
    core_reset(16);
    wait_cycles(8);
    check_reg("FRAMES after the core reset", ADDR_FRAMES, 0);
    check_reg("SAT_COMMANDS after the core reset", ADDR_SAT_COMMANDS, 0);

    // the next frame counts its own clipped commands alone
    wait_frame(4);
    wait_cycles(40);
    check_reg("FRAMES after the next frame", ADDR_FRAMES, 1);
    check_reg("SAT_COMMANDS after the next frame", ADDR_SAT_COMMANDS, clipped_of(plan[4]));
  endtask

  // a single run with no frame before it, short enough for netlist simulation
  task automatic test_bist_once();
    int cycles;
    start_up(1);
    bist_request(1, 1);
    wait_bist_done(tap_update_cycle, cycles);
    check_bist_result("after a BIST run", 0);
  endtask

  // one faulty macro, numbered 10p + m in +fault_macro, while the SRAM models take the fault
  // itself from +sram_fault
  task automatic check_bist_fault(input string when, input int macro);
    logic [BIST_STATUS_BITS-1:0] status;
    logic [31:0] register;
    logic [10*PARTITIONS-1:0] expected;
    expected = '0;
    expected[macro] = 1'b1;
    read_reg(ADDR_STATUS, register);
    expect_value({"STATUS ", when}, register, 32'h1A);
    bist_status_tap(status);
    $display("BIST fault %s: STATUS 0x%08h, BIST_STATUS %b", when, register, status);
    expect_value({"BIST_STATUS flags ", when}, status[3:0], 4'b0110);
    if (status[BIST_STATUS_BITS-1:4] !== expected)
      report($sformatf("BIST_STATUS fail bits %s: expected macro %0d alone, seen %b", when, macro,
                       status[BIST_STATUS_BITS-1:4]));
  endtask

  task automatic read_fault_macro(output int macro);
    string given;
    macro = -1;

    // %d can read text such as 23x or abc as 0, so the digits are checked first
    void'($value$plusargs("fault_macro=%s", given));
    if (given.len() > 0 && given.len() <= 2) begin
      macro = given.atoi();
      foreach (given[i]) if (given[i] < "0" || given[i] > "9") macro = -1;
    end
    if (macro < 0 || macro >= 10 * PARTITIONS) begin
      report("+fault_macro=N with N from 0 to 79 is needed");
      end_run();
    end
  endtask

  task automatic bist_fault_runs(input int macro);
    int cycles;
    logic [BIST_STATUS_BITS-1:0] status;
    bist_request(1, 1);
    wait_bist_done(tap_update_cycle, cycles);
    check_bist_fault("after the first run", macro);

    // results clear with the core reset, and a second run finds the same macro
    bist_request(0, 0);
    core_reset(16);
    wait_cycles(8);
    check_reg("STATUS after the core reset", ADDR_STATUS, 0);
    bist_status_tap(status);
    if (status !== '0) report($sformatf("BIST_STATUS after the core reset: %b", status));
    bist_request(1, 1);
    wait_bist_done(tap_update_cycle, cycles);
    check_bist_fault("after the second run", macro);
  endtask

  task automatic test_bist_fault();
    int macro;
    read_fault_macro(macro);
    start_up(1);
    bist_fault_runs(macro);
  endtask

  // BIST_STATUS captures around a core reset

  typedef enum int {RESULTS, CLEARED, EITHER} capture_t;

  function automatic logic [BIST_STATUS_BITS-1:0] fault_status(int macro);
    logic [BIST_STATUS_BITS-1:0] status;
    status = '0;
    status[1] = 1'b1;
    status[2] = 1'b1;
    status[4 + macro] = 1'b1;
    return status;
  endfunction

  // every bit of a capture belongs to the run's results or to the cleared state
  task automatic check_capture(input string when, input logic [BIST_STATUS_BITS-1:0] status, input int macro,
                               input capture_t allowed);
    bit results;
    bit cleared;
    string seen;
    string expected;
    results = status === fault_status(macro);
    cleared = status === '0;
    seen = $sformatf("running %b done %b hold %b refused %b fail bits 0x%020h", status[0], status[1], status[2],
                     status[3], status[BIST_STATUS_BITS-1:4]);
    $display("BIST_STATUS %s: %s", when, seen);
    case (allowed)
      RESULTS: expected = $sformatf("done and hold 1 with macro %0d alone failing", macro);
      CLEARED: expected = "every bit 0";
      default: expected = $sformatf("done and hold 1 with macro %0d alone failing, or every bit 0", macro);
    endcase
    if (!((results && allowed != CLEARED) || (cleared && allowed != RESULTS)))
      report($sformatf("BIST_STATUS %s: %s, expected %s", when, seen, expected));
  endtask

  task automatic core_reset_at(input realtime at, input int length);
    #(at - $realtime);
    core_rst_n = 0;
    repeat (length) @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1;
  endtask

  // from the rising edge that leaves Capture-DR to Run-Test/Idle
  task automatic tap_status_shift(output logic [BIST_STATUS_BITS-1:0] status);
    logic ignored;
    for (int i = 0; i < BIST_STATUS_BITS; i++) tap_step(i == BIST_STATUS_BITS - 1, 1'b0, status[i]);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  // A BIST_STATUS scan from Run-Test/Idle with a core reset asserted lead_ns before the capture
  // edge, or after it for a negative lead. The capture edge is three tck edges on from Run-Test/Idle,
  // and idle edges come first when the lead is longer.
  task automatic status_capture_reset(input real lead_ns, output logic [BIST_STATUS_BITS-1:0] status);
    realtime capture_at;
    int idle;
    idle = 0;
    while (20.0 * idle + 60.0 < lead_ns) idle++;
    tap_steps(0, 1);
    capture_at = $realtime + 20.0 * idle + 60.0;
    fork
      core_reset_at(capture_at - lead_ns, 16);
    join_none
    tap_steps(0, idle);
    tap_steps(1, 1);
    tap_steps(0, 2);
    if ($realtime < capture_at - 0.001 || $realtime > capture_at + 0.001)
      report($sformatf("setup: capture edge at %0.3f ns, planned for %0.3f ns", $realtime, capture_at));
    tap_status_shift(status);
    wait (core_rst_n === 1'b1);
    wait_cycles(4);
  endtask

  // reset leads in ns, from after the capture edge to five tck periods before it
  real reset_leads [21] = '{-4.0, 0.5, 2.0, 4.5, 7.0, 9.5, 12.0, 14.5, 17.0, 19.5, 22.0, 24.5, 27.0, 29.5, 32.0,
                          34.5, 37.0, 39.5, 44.0, 60.0, 100.0};

  task automatic test_bist_reset_capture();
    int macro;
    int cycles;
    logic [BIST_STATUS_BITS-1:0] status;
    logic [127:0] data_out;
    capture_t allowed;
    read_fault_macro(macro);
    start_up(1);
    bist_fault_runs(macro);

    // a fresh run for each lead; the request stays 1 across the reset, so no run follows it
    foreach (reset_leads[i]) begin
      if (i > 0) begin
        bist_request(0, 0);
        bist_request(1, 1);
        wait_bist_done(tap_update_cycle, cycles);
        bist_status_tap(status);
        check_capture($sformatf("lead %0.1f ns, well before the core reset", reset_leads[i]), status, macro, RESULTS);
      end

      // The flags clear at the second core edge after the assertion, and a capture still may
      // show the results until the third tck edge after that.
      if (reset_leads[i] < period_ns) allowed = RESULTS;
      else if (reset_leads[i] > 40.0 + 2.0 * period_ns) allowed = CLEARED;
      else allowed = EITHER;
      status_capture_reset(reset_leads[i], status);
      check_capture($sformatf("lead %0.1f ns, core reset ahead of the capture edge", reset_leads[i]), status, macro,
                    allowed);

      tap_dr(BIST_STATUS_BITS, '0, data_out);
      check_capture($sformatf("lead %0.1f ns, well after the core reset", reset_leads[i]),
                    data_out[BIST_STATUS_BITS-1:0], macro, CLEARED);
    end
  endtask

  // A BIST_STATUS scan with tck stopped low in Run-Test/Idle, Select-DR or Capture-DR while the
  // core reset is asserted. With restart_held set, tck starts again before the reset is released.
  task automatic status_capture_stopped(input tap_state_t stop_state, input bit restart_held,
                                        output logic [BIST_STATUS_BITS-1:0] status);
    if (stop_state != RTI) tap_steps(1, 1);
    if (stop_state == CAP_DR) tap_steps(0, 1);
    tck_stop();

    // tms for the first edge after the restart, set while tck is low
    tms = stop_state == RTI;
    if (restart_held) begin
      fork
        core_reset_at($realtime, 64);
      join_none
      #20;
    end else begin
      core_reset(16);
      #100;
    end
    tck_start();

    // the first edge leaves the state that tck stopped in
    @(posedge tck);
    if (stop_state == RTI) tap_steps(0, 2);
    if (stop_state == SEL_DR) tap_steps(0, 1);
    tap_status_shift(status);
    wait (core_rst_n === 1'b1);
    wait_cycles(4);
  endtask

  // One stop of tck across a core reset, after a new run unless the last one is still shown.
  // The capture must hold the run's results or the cleared state, and the next one the
  // cleared state.
  task automatic stopped_reset_case(input int macro, input bit new_run, input tap_state_t stop_state,
                                    input bit restart_held, input string where, input capture_t allowed);
    int cycles;
    logic [BIST_STATUS_BITS-1:0] status;
    logic [127:0] data_out;
    if (new_run) begin
      bist_request(0, 0);
      bist_request(1, 1);
      wait_bist_done(tap_update_cycle, cycles);
      bist_status_tap(status);
      check_capture($sformatf("before tck stops in %s", where), status, macro, RESULTS);
    end
    status_capture_stopped(stop_state, restart_held, status);
    check_capture($sformatf("with tck stopped in %s across a core reset", where), status, macro, allowed);
    if (allowed != CLEARED) begin
      tap_dr(BIST_STATUS_BITS, '0, data_out);
      check_capture($sformatf("after tck stopped in %s", where), data_out[BIST_STATUS_BITS-1:0], macro,
                    CLEARED);
    end
  endtask

  task automatic test_bist_reset_stopped();
    int macro;
    read_fault_macro(macro);
    start_up(1);
    bist_fault_runs(macro);

    stopped_reset_case(macro, 0, CAP_DR, 0, "Capture-DR", EITHER);
    stopped_reset_case(macro, 1, SEL_DR, 0, "Select-DR", EITHER);
    stopped_reset_case(macro, 1, CAP_DR, 1, "Capture-DR, restarted during the reset", EITHER);

    // from Run-Test/Idle the capture edge is the third after the reset
    stopped_reset_case(macro, 1, RTI, 0, "Run-Test/Idle", CLEARED);
  endtask

  logic [3:0] bypass_codes [6] = '{IR_BYPASS, 4'b0000, 4'b0010, 4'b0111, 4'b1010, 4'b1110};

  task automatic test_tap_reset();
    logic [127:0] data_out;
    logic [BIST_STATUS_BITS-1:0] status;
    logic [31:0] register;
    int cycles;

    // trst_n at power-up with tck stopped, then DR shifted without an instruction
    start_up(0);
    tck_start();
    tap_steps(0, 1);
    tap_check_idcode("after trst_n at power-up");

    // every arc and register length, the core held in reset so that BIST_CTRL updates start nothing
    core_rst_n = 0;
    wait_cycles(8);
    tap_status_zero = 1;
    tap_walk();
    tap_lengths();
    tap_go(TLR);
    tap_steps(0, 1);
    tap_status_zero = 0;
    core_rst_n = 1;
    wait_cycles(200);
    check_reg("STATUS after the TAP walk", ADDR_STATUS, 0);

    // IDCODE shifts 32 bits, then the bits shifted in
    tap_instruction(IR_IDCODE);
    tap_dr(64, {64'd0, 32'hC3A5_5A3C, 32'h0}, data_out);
    expect_value("IDCODE register", data_out[31:0], IDCODE);
    expect_value("bits through the IDCODE register", data_out[63:32], 32'h0);
    tap_dr(64, {64'd0, 32'hC3A5_5A3C, 32'h1234_5678}, data_out);
    expect_value("IDCODE register again", data_out[31:0], IDCODE);
    expect_value("bits through the IDCODE register", data_out[63:32], 32'h1234_5678);

    // BYPASS for its own code and unlisted ones
    foreach (bypass_codes[i]) begin
      tap_instruction(bypass_codes[i]);
      tap_dr(17, {111'd0, 17'h1_6A5B}, data_out);
      expect_value($sformatf("BYPASS capture with IR %04b", bypass_codes[i]), data_out[0], 0);
      expect_value($sformatf("BYPASS delay with IR %04b", bypass_codes[i]), data_out[16:1], 16'h6A5B);
    end

    // BIST_STATUS at rest
    bist_status_tap(status);
    expect_value("BIST_STATUS at rest", status[3:0], 0);

    // Test-Logic-Reset by tms selects IDCODE
    tap_instruction(IR_BYPASS);
    tap_steps(1, 5);
    tap_steps(0, 1);
    tap_check_idcode("after Test-Logic-Reset by tms");

    // trst_n with tck stopped in Shift-DR of BYPASS
    tap_instruction(IR_BYPASS);
    tap_steps(1, 1);
    tap_steps(0, 2);
    pulse_trst(20.0);
    tck_start();
    tap_steps(0, 1);
    tap_check_idcode("after trst_n in Shift-DR");

    // trst_n clears the BIST request: no hold after the core reset, and a new request starts a run
    core_rst_n = 0;
    bist_request(1, 0);
    pulse_trst(20.0);
    wait_cycles(4);
    core_rst_n = 1;
    wait_cycles(200);
    read_reg(ADDR_STATUS, register);
    expect_value("STATUS after trst_n and a core reset", register, 0);
    tck_start();
    tap_steps(0, 1);
    bist_request(1, 1);
    wait_bist_done(tap_update_cycle, cycles);
    bist_request(0, 0);
    core_reset(16);

    // Test-Logic-Reset clears the BIST request in the same way
    core_rst_n = 0;
    bist_request(1, 0);
    tap_steps(1, 5);
    tap_steps(0, 1);
    wait_cycles(4);
    core_rst_n = 1;
    wait_cycles(200);
    read_reg(ADDR_STATUS, register);
    expect_value("STATUS after Test-Logic-Reset and a core reset", register, 0);
    bist_request(1, 1);
    wait_bist_done(tap_update_cycle, cycles);
    bist_request(0, 0);
    core_reset(16);
    wait_cycles(4);
    check_reg("STATUS after the core reset", ADDR_STATUS, 0);

    // a frame runs after all of it, with a command shift that clears every command
    plan = '{13};
    write_ctrl(ctrl_for(13));
    wait_frame(0);
    wait_cycles(40);
    check_reg("FRAMES", ADDR_FRAMES, 1);
  endtask

  // test selection

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    trace_axi = $test$plusargs("trace_axi");
    if (run_seed == 0) run_seed = 1;
    case (test_name)
      "workload": run_limit_ns = 200000.0;
      "half": run_limit_ns = 150000.0;
      "idle": run_limit_ns = 150000.0;
      "stalls": run_limit_ns = 250000.0;
      "modes": run_limit_ns = 400000.0;
      "resets": run_limit_ns = 250000.0;
      "boundary": run_limit_ns = 250000.0;
      "axi": run_limit_ns = 20000.0;
      "bist": run_limit_ns = 200000.0;
      "bist_fault": run_limit_ns = 40000.0;
      "bist_once": run_limit_ns = 20000.0;
      "bist_reset_capture": run_limit_ns = 250000.0;
      "bist_reset_stopped": run_limit_ns = 60000.0;
      "tap_reset": run_limit_ns = 150000.0;
      default: begin
        report($sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase
    $display("test %s seed %0d period %0.4f ns", test_name, run_seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "half": test_half();
      "idle": test_idle();
      "stalls": test_stalls();
      "modes": test_modes();
      "resets": test_resets();
      "boundary": test_boundary();
      "axi": test_axi();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "bist_once": test_bist_once();
      "bist_reset_capture": test_bist_reset_capture();
      "bist_reset_stopped": test_bist_reset_stopped();
      "tap_reset": test_tap_reset();
      default: ;
    endcase
    wait_cycles(20);
    end_run();
  end

endmodule
