module stream_in
  import mvm_pkg::PARTITIONS;
  import mvm_pkg::SLICE_BITS;
  import mvm_pkg::STREAM_BITS;
  import top_pkg::FORWARD_DEPTH;
(
  input  logic core_clk,
  input  logic core_reset_n_sync,
  input  logic test_mode,

  input  logic [STREAM_BITS-1:0] stream_data,
  input  logic stream_accept,
  input  logic [PARTITIONS-1:0] partition_active,
  input  logic [PARTITIONS-1:0] partition_active_next,
  input  logic stream_ready_ahead,

  output logic [PARTITIONS-1:0] mat_valid,
  output logic [PARTITIONS-1:0][SLICE_BITS-1:0] mat_data
);

  for (genvar p = 0; p < PARTITIONS; p++) begin : slice
    logic slice_accept;
    logic slice_open_q;
    logic slice_enable;
    logic slice_clk;
    logic [FORWARD_DEPTH:1] valid_stage;
    logic [SLICE_BITS-1:0] data_stage [1:FORWARD_DEPTH];

    assign slice_accept = stream_accept & partition_active[p];

    // The gate's request for the next cycle is registered beside it: a reset,
    // or a ready for an active slice. The request may be set in a cycle without
    // a ready, which only clocks the slice once more.
    always_ff @(posedge core_clk) begin
      slice_open_q <= ~core_reset_n_sync | (stream_ready_ahead & partition_active_next[p]);
    end

    assign slice_enable = slice_open_q | (|valid_stage);

    clock_gate u_slice_gate (
      .clk(core_clk),
      .enable(slice_enable),
      .test_enable(test_mode),
      .gclk(slice_clk)
    );

    // port register and forwarding stages
    always_ff @(posedge slice_clk) begin
      valid_stage <= {valid_stage[FORWARD_DEPTH-1:1], slice_accept};
    end

    always_ff @(posedge slice_clk) begin
      data_stage[1] <= stream_data[SLICE_BITS*p +: SLICE_BITS];
      for (int s = 2; s <= FORWARD_DEPTH; s++) begin
        data_stage[s] <= data_stage[s-1];
      end
    end

    assign mat_valid[p] = valid_stage[FORWARD_DEPTH];
    assign mat_data[p] = data_stage[FORWARD_DEPTH];
  end

endmodule
