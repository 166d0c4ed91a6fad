module clock_reset
  import mvm_pkg::PARTITIONS;
  import top_pkg::FORWARD_DEPTH;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic axi_clk,
  input  logic axi_rst_n,
  input  logic test_mode,

  // root gate requests, one cycle ahead of the partition ports
  input  logic [PARTITIONS-1:0] root_request,

  output logic core_reset_n_sync,
  output logic core_reset,
  output logic axi_reset,
  output logic [PARTITIONS-1:0] ctl_reset,
  output logic [PARTITIONS-1:0] partition_clk
);

  logic axi_reset_n_sync;
  logic core_reset_q;

  // core reset synchronizer
  sync_cell #(.ASYNC_CLEAR(1'b1)) u_core_reset_sync (
    .clk(core_clk),
    .clear_n(core_rst_n),
    .d(1'b1),
    .q(core_reset_n_sync)
  );

  // The logic takes the reset one cycle after the port readys, which keeps the
  // synchronizer's output light for the paths to the ports.
  always_ff @(posedge core_clk) begin
    core_reset_q <= ~core_reset_n_sync;
  end

  assign core_reset = core_reset_q;

  // axi reset synchronizer
  sync_cell #(.ASYNC_CLEAR(1'b0)) u_axi_reset_sync (
    .clk(axi_clk),
    .clear_n(1'b1),
    .d(axi_rst_n),
    .q(axi_reset_n_sync)
  );

  assign axi_reset = ~axi_reset_n_sync;

  for (genvar p = 0; p < PARTITIONS; p++) begin : partition
    logic [FORWARD_DEPTH:1] reset_stage;
    logic root_enable_q;

    // reset pipeline
    always_ff @(posedge core_clk) begin
      reset_stage <= {reset_stage[FORWARD_DEPTH-1:1], core_reset};
    end

    assign ctl_reset[p] = reset_stage[FORWARD_DEPTH];

    // The gate stays open for one cycle after ctl_reset falls at the partition.
    always_ff @(posedge core_clk) begin
      root_enable_q <= root_request[p] | reset_stage[FORWARD_DEPTH-1] | reset_stage[FORWARD_DEPTH];
    end

    clock_gate u_root_gate (
      .clk(core_clk),
      .enable(root_enable_q),
      .test_enable(test_mode),
      .gclk(partition_clk[p])
    );
  end

endmodule
