module stream_in
  import mvm_pkg::PARTITIONS;
  import mvm_pkg::SLICE_BITS;
  import mvm_pkg::STREAM_BITS;
  import top_pkg::FORWARD_DEPTH;
(
  input  logic core_clk,
  input  logic core_reset,
  input  logic test_mode,

  input  logic [STREAM_BITS-1:0] stream_data,
  input  logic stream_accept,
  input  logic stream_ready,
  input  logic [PARTITIONS-1:0] partition_active,

  output logic [PARTITIONS-1:0] mat_valid,
  output logic [PARTITIONS-1:0][SLICE_BITS-1:0] mat_data
);

  for (genvar p = 0; p < PARTITIONS; p++) begin : slice
    logic slice_accept;
    logic slice_enable;
    logic slice_clk;
    logic [FORWARD_DEPTH:1] valid_stage;
    logic [SLICE_BITS-1:0] data_stage [1:FORWARD_DEPTH];

    assign slice_accept = stream_accept & partition_active[p];

    // slice clock gate
    assign slice_enable = core_reset | (stream_ready & partition_active[p]) | (|valid_stage);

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
