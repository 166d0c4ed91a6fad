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
  logic running_seen;
  logic done_seen;
  logic [3:0] done_age_q;
  logic done_shown;
  logic fail_tck_clk;
  logic [10*PARTITIONS-1:0] fail_tck_q;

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

  // Flags to the TAP, each from a register of its own into a two-stage
  // synchronizer on tck. running is registered, so that its synchronizer
  // sees one signal and no glitch.
  always_ff @(posedge core_clk) begin
    running_q <= hold_q & ~done_q;
  end

  sync_cell #(.ASYNC_CLEAR(1'b0)) u_running_sync (
    .clk(tck),
    .clear_n(1'b1),
    .d(running_q),
    .q(running_seen)
  );

  sync_cell #(.ASYNC_CLEAR(1'b0)) u_done_sync (
    .clk(tck),
    .clear_n(1'b1),
    .d(done_q),
    .q(done_seen)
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

  // The fail bits in the tck domain. done_q and fail_q are set at one core
  // edge and are cleared together, only by a core reset. fail_tck_q copies
  // fail_q at the first tck edge at which done_seen reads 1, when fail_q has
  // been steady for a tck period or more. done_age_q counts the tck edges
  // since then, and done is shown only once done_seen has also read 1 at
  // the third edge after the copy: done_seen then reports done_q as it
  // stood one tck period after the copy, so no core reset can have changed
  // fail_q while it was copied. A copy that met a reset is cleared with
  // done_age_q at the first edge at which done_seen reads 0, before it is
  // shown. done and the fail bits shown to the TAP therefore always belong
  // to one state: the run's results, or the cleared state with every bit 0.
  always_ff @(posedge tck) begin
    if (!done_seen) begin
      done_age_q <= '0;
    end else begin
      done_age_q <= {done_age_q[2:0], 1'b1};
    end
  end

  clock_gate u_fail_tck_gate (
    .clk(tck),
    .enable(~(done_seen & done_age_q[0])),
    .test_enable(test_mode),
    .gclk(fail_tck_clk)
  );

  always_ff @(posedge fail_tck_clk) begin
    if (!done_seen) begin
      fail_tck_q <= '0;
    end else begin
      fail_tck_q <= fail_q;
    end
  end

  assign done_shown = done_seen & done_age_q[3];

  // running is shown until done is, so that BIST_STATUS never reads
  // running 0 and done 0 between them in a hold
  assign status_flags[0] = running_seen | (done_seen & ~done_age_q[3]);
  assign status_flags[1] = done_shown;
  assign fail_bits = done_shown ? fail_tck_q : '0;

endmodule
