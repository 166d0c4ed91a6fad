module mbist_ctrl
  import mvm_pkg::PARTITIONS;
  import top_pkg::*;
(
  input  logic core_clk,
  input  logic core_reset,
  input  logic tck,
  input  logic test_mode,

  // tck domain
  input  logic bist_request,

  // partitions
  input  logic [PARTITIONS-1:0] bist_done,
  input  logic [PARTITIONS-1:0][9:0] bist_fail,

  output logic hold,
  output logic hold_enter,
  output logic bist_run,
  output logic bist_open,

  // STATUS
  output logic running,
  output logic done,
  output logic failure,
  output logic refused,

  // BIST_STATUS in the tck domain
  output logic [3:0] status_flags,
  output logic [10*PARTITIONS-1:0] fail_bits
);

  localparam int DELAY_BITS = bits_for(BIST_START_DELAY);

  logic request_seen;
  logic armed_q;
  logic hold_q;
  logic refused_q;
  logic [DELAY_BITS-1:0] delay_q;
  logic bist_run_q;
  logic done_q;
  logic done_set;
  logic [10*PARTITIONS-1:0] fail_q;
  logic running_q;
  logic result_clk;
  logic capture_clk;
  logic [PARTITIONS-1:0] done_return [1:RETURN_DEPTH];
  logic [PARTITIONS-1:0][9:0] fail_return [1:RETURN_DEPTH];

  // request from the TAP
  sync_cell #(.ASYNC_CLEAR(1'b0)) u_request_sync (
    .clk(core_clk),
    .clear_n(1'b1),
    .d(bist_request),
    .q(request_seen)
  );

  // arming and hold
  assign hold_enter = armed_q & request_seen & ~hold_q & ~core_reset;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      armed_q <= 1'b0;
      hold_q <= 1'b0;
      refused_q <= 1'b0;
    end else begin
      armed_q <= ~request_seen;
      hold_q <= hold_q | hold_enter;
      refused_q <= refused_q | (armed_q & request_seen & hold_q);
    end
  end

  // The engines start once the partition pipelines have drained.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      delay_q <= '0;
      bist_run_q <= 1'b0;
    end else if (hold_q && !bist_run_q) begin
      delay_q <= delay_q + 1'b1;
      bist_run_q <= delay_q == DELAY_BITS'(BIST_START_DELAY - 1);
    end
  end

  // results
  clock_gate u_result_gate (
    .clk(core_clk),
    .enable(core_reset | bist_run_q),
    .test_enable(test_mode),
    .gclk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    done_return[1] <= bist_done;
    fail_return[1] <= bist_fail;
    for (int s = 2; s <= RETURN_DEPTH; s++) begin
      done_return[s] <= done_return[s-1];
      fail_return[s] <= fail_return[s-1];
    end
  end

  assign done_set = bist_run_q & ~done_q & (&done_return[RETURN_DEPTH]);

  always_ff @(posedge result_clk) begin
    if (core_reset) begin
      done_q <= 1'b0;
    end else if (done_set) begin
      done_q <= 1'b1;
    end
  end

  clock_gate u_capture_gate (
    .clk(core_clk),
    .enable(core_reset | done_set),
    .test_enable(test_mode),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (core_reset) begin
      fail_q <= '0;
    end else begin
      fail_q <= fail_return[RETURN_DEPTH];
    end
  end

  assign hold = hold_q;
  assign bist_run = bist_run_q;
  assign bist_open = hold_q & ~done_q;
  assign running = hold_q & ~done_q;
  assign done = done_q;
  assign failure = |fail_q;
  assign refused = refused_q;
  assign fail_bits = fail_q;

  // Flags to the TAP, each from a register of its own. running is
  // registered, so that its synchronizer sees one signal and no glitch.
  always_ff @(posedge core_clk) begin
    running_q <= hold_q & ~done_q;
  end

  sync_cell #(.ASYNC_CLEAR(1'b0)) u_running_sync (
    .clk(tck),
    .clear_n(1'b1),
    .d(running_q),
    .q(status_flags[0])
  );

  sync_cell #(.ASYNC_CLEAR(1'b0)) u_done_sync (
    .clk(tck),
    .clear_n(1'b1),
    .d(done_q),
    .q(status_flags[1])
  );

  sync_cell #(.ASYNC_CLEAR(1'b0)) u_hold_sync (
    .clk(tck),
    .clear_n(1'b1),
    .d(hold_q),
    .q(status_flags[2])
  );

  sync_cell #(.ASYNC_CLEAR(1'b0)) u_refused_sync (
    .clk(tck),
    .clear_n(1'b1),
    .d(refused_q),
    .q(status_flags[3])
  );

endmodule
