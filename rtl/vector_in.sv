module vector_in
  import mvm_pkg::PARTITIONS;
  import top_pkg::*;
(
  input  logic core_clk,
  input  logic core_reset_n_sync,
  input  logic test_mode,

  input  logic [127:0] slope_data,
  input  logic slope_valid,
  output logic slope_ready,
  input  logic [63:0] applied_data,
  input  logic applied_valid,
  output logic applied_ready,

  // frame_seq
  input  logic sequence_request,
  input  logic boundary,
  input  logic frame_fresh,
  input  logic frame_active,
  input  logic held,
  input  logic two_sensor,
  input  logic [PARTITIONS-1:0] partition_active,
  input  logic product_started,

  output logic applied_done,
  output logic last_slope_accept,
  output logic [7:0] applied_beats,
  output logic [9:0] slope_beats,

  // partitions
  input  logic [PARTITIONS-1:0] vec_slope_ready,
  output logic [PARTITIONS-1:0] vec_valid,
  output logic [PARTITIONS-1:0] vec_slope,
  output logic [PARTITIONS-1:0][6:0] vec_addr,
  output logic [PARTITIONS-1:0][127:0] vec_data
);

  localparam int HOLDOFF_BITS = bits_for(SLOPE_HOLDOFF);
  localparam int VECTOR_BITS = 1 + 7 + 128;

  logic sequence_clk;
  logic slope_port_clk;
  logic applied_port_clk;
  logic vector_clk;

  logic applied_accept;
  logic slope_accept;
  logic [7:0] applied_count_q;
  logic [9:0] slope_count_q;
  logic [7:0] applied_count;
  logic [9:0] slope_count;
  logic [7:0] applied_count_next;
  logic [9:0] slope_count_next;
  logic [HOLDOFF_BITS-1:0] holdoff_q;
  logic applied_ready_q;
  logic slope_ready_q;
  logic [PARTITIONS-1:0] seen_ready_stage [1:RETURN_DEPTH];
  logic [PARTITIONS-1:0] seen_ready;
  logic [9:0] slope_total;
  logic [2:0] slope_target;
  logic slope_ready_next;
  logic applied_ready_next;

  logic [127:0] slope_port_q;
  logic [63:0] applied_port_q;
  logic [PARTITIONS-1:0] valid_first_q;
  logic slope_first_q;
  logic [6:0] addr_first_q;
  logic [PARTITIONS-1:0] valid_forward;
  logic vector_enable;

  assign applied_accept = applied_valid & applied_ready;
  assign slope_accept = slope_valid & slope_ready;

  // own copy of the core reset, placed beside this unit's clock gates
  logic reset_q;

  always_ff @(posedge core_clk) begin
    reset_q <= ~core_reset_n_sync;
  end

  clock_gate u_sequence_gate (
    .clk(core_clk),
    .enable(reset_q | sequence_request),
    .test_enable(test_mode),
    .gclk(sequence_clk)
  );

  // The counts clear in the cycle after the boundary and read as 0 in that cycle, which keeps
  // applied_valid off their clear path.
  assign applied_count = frame_fresh ? '0 : applied_count_q;
  assign slope_count = frame_fresh ? '0 : slope_count_q;
  assign applied_count_next = applied_count + 1'b1;
  assign slope_count_next = slope_count + 1'b1;

  always_ff @(posedge sequence_clk) begin
    if (reset_q) begin
      applied_count_q <= '0;
      slope_count_q <= '0;
    end else begin
      applied_count_q <= applied_accept ? applied_count_next : applied_count;
      slope_count_q <= slope_accept ? slope_count_next : slope_count;
    end
  end

  assign applied_done = applied_count == 8'(APPLIED_BEATS);

  assign slope_total = two_sensor ? 10'(SLOPE_BEATS / 2) : 10'(SLOPE_BEATS);

  assign last_slope_accept = slope_accept & (slope_count == slope_total - 10'd1);

  // applied command handshake
  assign applied_ready_next = ~held & (boundary | (frame_active & ~applied_done & ~(applied_accept & applied_count == 8'(APPLIED_BEATS - 1))));

  // slope pacing
  always_ff @(posedge sequence_clk) begin
    seen_ready_stage[1] <= vec_slope_ready;
    for (int s = 2; s <= RETURN_DEPTH; s++) begin
      seen_ready_stage[s] <= seen_ready_stage[s-1];
    end
  end

  assign seen_ready = seen_ready_stage[RETURN_DEPTH];

  always_ff @(posedge sequence_clk) begin
    if (reset_q) begin
      holdoff_q <= '0;
    end else if (slope_accept) begin
      holdoff_q <= HOLDOFF_BITS'(SLOPE_HOLDOFF - 1);
    end else if (holdoff_q != '0) begin
      holdoff_q <= holdoff_q - 1'b1;
    end
  end

  assign slope_target = 3'(slope_count / 10'(PARTITION_SLOPE_BEATS));

  assign slope_ready_next = ~held & frame_active & product_started & ~slope_accept & (holdoff_q == '0) & (slope_count < slope_total) & seen_ready[slope_target];

  always_ff @(posedge sequence_clk) begin
    if (reset_q) begin
      applied_ready_q <= 1'b0;
      slope_ready_q <= 1'b0;
    end else begin
      applied_ready_q <= applied_ready_next;
      slope_ready_q <= slope_ready_next;
    end
  end

  assign applied_ready = applied_ready_q & core_reset_n_sync;
  assign slope_ready = slope_ready_q & core_reset_n_sync;

  // port registers
  clock_gate u_slope_port_gate (
    .clk(core_clk),
    .enable(reset_q | slope_ready_q),
    .test_enable(test_mode),
    .gclk(slope_port_clk)
  );

  always_ff @(posedge slope_port_clk) begin
    slope_port_q <= slope_data;
  end

  clock_gate u_applied_port_gate (
    .clk(core_clk),
    .enable(reset_q | applied_ready_q),
    .test_enable(test_mode),
    .gclk(applied_port_clk)
  );

  always_ff @(posedge applied_port_clk) begin
    applied_port_q <= applied_data;
  end

  // slope and applied routing
  // The readys before the reset mask open the gate a little more often than
  // needed, which keeps the reset synchronizer off the enable.
  assign vector_enable = reset_q | slope_ready_q | applied_ready_q | (|valid_first_q) | (|valid_forward);

  clock_gate u_vector_gate (
    .clk(core_clk),
    .enable(vector_enable),
    .test_enable(test_mode),
    .gclk(vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    if (slope_accept) begin
      valid_first_q <= PARTITIONS'(1) << slope_target;
      slope_first_q <= 1'b1;
      addr_first_q <= {slope_count[5:0], 1'b0};
    end else if (applied_accept) begin
      valid_first_q <= partition_active;
      slope_first_q <= 1'b0;
      addr_first_q <= applied_count[6:0];
    end else begin
      valid_first_q <= '0;
    end
  end

  // Every partition takes the same word, and only the valids differ. One
  // copy leaves the port registers, so that a single bus runs each way along
  // the band, and each partition's last stages are its own.
  logic [VECTOR_BITS-1:0] vector_shared_q;

  always_ff @(posedge vector_clk) begin
    vector_shared_q <= {slope_first_q, addr_first_q, slope_first_q ? slope_port_q : {64'd0, applied_port_q}};
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : forward
    logic [VECTOR_BITS-1:0] vector_stage [3:FORWARD_DEPTH];
    logic [FORWARD_DEPTH:2] valid_stage;

    always_ff @(posedge vector_clk) begin
      valid_stage[2] <= valid_first_q[p];
      vector_stage[3] <= vector_shared_q;
      valid_stage[3] <= valid_stage[2];
      for (int s = 4; s <= FORWARD_DEPTH; s++) begin
        valid_stage[s] <= valid_stage[s-1];
        vector_stage[s] <= vector_stage[s-1];
      end
    end

    assign valid_forward[p] = |valid_stage;
    assign vec_valid[p] = valid_stage[FORWARD_DEPTH];
    assign vec_slope[p] = vector_stage[FORWARD_DEPTH][135];
    assign vec_addr[p] = vector_stage[FORWARD_DEPTH][134:128];
    assign vec_data[p] = vector_stage[FORWARD_DEPTH][127:0];
  end

  assign applied_beats = applied_count;
  assign slope_beats = slope_count;

  single_vector_beat : assert property (@(posedge core_clk) disable iff (reset_q !== 1'b0 || core_reset_n_sync !== 1'b1)
    !(slope_accept && applied_accept));

  no_vector_beat_in_reset : assert property (@(posedge core_clk)
    !((reset_q !== 1'b0 || core_reset_n_sync !== 1'b1) && (slope_accept === 1'b1 || applied_accept === 1'b1)));

endmodule
