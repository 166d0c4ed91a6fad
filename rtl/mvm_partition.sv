module mvm_partition
  import mvm_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   ctl_reset,
  input  logic                   ctl_frame_start,
  input  logic                   ctl_step,
  input  logic                   ctl_product,
  input  logic [5:0]             ctl_pol_shift,

  input  logic                   mat_valid,
  input  logic [SLICE_BITS-1:0]  mat_data,

  input  logic                   vec_valid,
  input  logic                   vec_slope,
  input  logic [6:0]             vec_addr,
  input  logic [127:0]           vec_data,
  output logic                   vec_slope_ready,

  output logic                   psum_valid,
  output logic [SUM_BITS-1:0]    psum_data,

  input  logic                   bist_run,
  output logic                   bist_done,
  output logic [9:0]             bist_fail,

  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);

  localparam int LANE_GROUPS = (LANES + 3) / 4;

  logic ctrl_clk;
  logic mat_clk;
  logic vec_clk;
  logic drain_clk;
  logic bist_clk;
  logic ctrl_enable;
  logic lane_enable;
  logic mat_enable;
  logic vec_enable;
  logic drain_enable;
  logic bist_enable;

  logic [8:0] write_position;
  logic [8:0] step_column;
  logic       read_valid;
  logic       read_product;
  logic       read_bank;
  logic [1:0] read_element;
  logic       partial_valid;
  logic       product_valid;
  logic       sum_valid;
  logic       sum_first;
  logic       capture;
  logic       capture_product;
  logic       capture_last_group;
  logic [5:0] pol_shift;

  logic                      mat_active;
  logic                      vec_active;
  logic                      drain_active;
  logic                      bist_active;
  logic [16*LANES-1:0]       lane_matrix;
  logic [15:0]               lane_vector;
  logic [SUM_BITS*LANES-1:0] lane_sums;

  logic        da_request;
  logic [6:0]  da_word;
  logic [63:0] da_data;
  logic        da_grant;

  logic            bist_select;
  logic            bist_large_enable;
  logic            bist_small_enable;
  logic            bist_write;
  logic [7:0]      bist_address;
  logic            bist_data;
  logic [8*64-1:0] bist_large_data;
  logic [2*64-1:0] bist_small_data;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // unit clock gates
  clock_gate u_gate_ctrl (
    .clk        (core_clk),
    .enable     (ctrl_enable),
    .test_enable(test_mode),
    .gclk       (ctrl_clk)
  );

  clock_gate u_gate_mat (
    .clk        (core_clk),
    .enable     (mat_enable),
    .test_enable(test_mode),
    .gclk       (mat_clk)
  );

  clock_gate u_gate_vec (
    .clk        (core_clk),
    .enable     (vec_enable),
    .test_enable(test_mode),
    .gclk       (vec_clk)
  );

  clock_gate u_gate_drain (
    .clk        (core_clk),
    .enable     (drain_enable),
    .test_enable(test_mode),
    .gclk       (drain_clk)
  );

  clock_gate u_gate_bist (
    .clk        (core_clk),
    .enable     (bist_enable),
    .test_enable(test_mode),
    .gclk       (bist_clk)
  );

  part_ctrl u_ctrl (
    .clk               (ctrl_clk),
    .ctl_reset         (ctl_reset),
    .ctl_frame_start   (ctl_frame_start),
    .ctl_step          (ctl_step),
    .ctl_product       (ctl_product),
    .ctl_pol_shift     (ctl_pol_shift),
    .mat_valid         (mat_valid),
    .vec_valid         (vec_valid),
    .mat_active        (mat_active),
    .vec_active        (vec_active),
    .drain_active      (drain_active),
    .bist_active       (bist_active),
    .write_position    (write_position),
    .step_column       (step_column),
    .read_valid        (read_valid),
    .read_product      (read_product),
    .read_bank         (read_bank),
    .read_element      (read_element),
    .partial_valid     (partial_valid),
    .product_valid     (product_valid),
    .sum_valid         (sum_valid),
    .sum_first         (sum_first),
    .capture           (capture),
    .capture_product   (capture_product),
    .capture_last_group(capture_last_group),
    .pol_shift         (pol_shift),
    .ctrl_enable       (ctrl_enable),
    .lane_enable       (lane_enable),
    .mat_enable        (mat_enable),
    .vec_enable        (vec_enable),
    .drain_enable      (drain_enable),
    .bist_enable       (bist_enable)
  );

  mat_buf u_mat (
    .clk           (mat_clk),
    .core_clk      (core_clk),
    .ctl_reset     (ctl_reset),
    .mat_valid     (mat_valid),
    .mat_data      (mat_data),
    .write_position(write_position),
    .ctl_step      (ctl_step),
    .step_column   (step_column),
    .read_bank     (read_bank),
    .lane_matrix   (lane_matrix),
    .active        (mat_active),
    .bist_select   (bist_select),
    .bist_enable   (bist_large_enable),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_read_data(bist_large_data)
  );

  vec_mem u_vec (
    .clk            (vec_clk),
    .core_clk       (core_clk),
    .ctl_reset      (ctl_reset),
    .ctl_frame_start(ctl_frame_start),
    .vec_valid      (vec_valid),
    .vec_slope      (vec_slope),
    .vec_addr       (vec_addr),
    .vec_data       (vec_data),
    .vec_slope_ready(vec_slope_ready),
    .ctl_step       (ctl_step),
    .ctl_product    (ctl_product),
    .step_column    (step_column),
    .read_valid     (read_valid),
    .read_product   (read_product),
    .read_element   (read_element),
    .lane_vector    (lane_vector),
    .da_request     (da_request),
    .da_word        (da_word),
    .da_data        (da_data),
    .da_grant       (da_grant),
    .active         (vec_active),
    .bist_select    (bist_select),
    .bist_enable    (bist_small_enable),
    .bist_write     (bist_write),
    .bist_address   (bist_address[6:0]),
    .bist_data      (bist_data),
    .bist_read_data (bist_small_data)
  );

  // lanes, one clock gate for every group of four
  for (genvar group = 0; group < LANE_GROUPS; group++) begin : g_group
    localparam int FIRST = 4 * group;
    localparam int COUNT = LANES - FIRST < 4 ? LANES - FIRST : 4;

    logic group_clk;

    clock_gate u_gate (
      .clk        (core_clk),
      .enable     (lane_enable),
      .test_enable(test_mode),
      .gclk       (group_clk)
    );

    for (genvar member = 0; member < COUNT; member++) begin : g_lane
      localparam int LANE = FIRST + member;

      mac_lane u_lane (
        .clk           (group_clk),
        .load_input    (read_valid),
        .load_partial  (partial_valid),
        .load_product  (product_valid),
        .load_sum      (sum_valid),
        .sum_first     (sum_first),
        .matrix_element(lane_matrix[16*LANE +: 16]),
        .vector_element(lane_vector),
        .sum           (lane_sums[SUM_BITS*LANE +: SUM_BITS])
      );
    end
  end

  lane_drain u_drain (
    .clk               (drain_clk),
    .ctl_reset         (ctl_reset),
    .ctl_frame_start   (ctl_frame_start),
    .capture           (capture),
    .capture_product   (capture_product),
    .capture_last_group(capture_last_group),
    .pol_shift         (pol_shift),
    .lane_sums         (lane_sums),
    .psum_valid        (psum_valid),
    .psum_data         (psum_data),
    .da_request        (da_request),
    .da_word           (da_word),
    .da_data           (da_data),
    .da_grant          (da_grant),
    .active            (drain_active)
  );

  mbist_engine u_mbist (
    .clk            (bist_clk),
    .ctl_reset      (ctl_reset),
    .bist_run       (bist_run),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_select    (bist_select),
    .large_enable   (bist_large_enable),
    .small_enable   (bist_small_enable),
    .write          (bist_write),
    .address        (bist_address),
    .data           (bist_data),
    .large_read_data(bist_large_data),
    .small_read_data(bist_small_data),
    .active         (bist_active)
  );

endmodule
