module levanzo_mvm
  import mvm_pkg::*;
  import top_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic [STREAM_BITS-1:0] stream_data,
  input  logic stream_valid,
  output logic stream_ready,
  input  logic [127:0] slope_data,
  input  logic slope_valid,
  output logic slope_ready,
  input  logic [63:0] applied_data,
  input  logic applied_valid,
  output logic applied_ready,
  output logic [63:0] cmd_data,
  output logic cmd_valid,
  input  logic cmd_ready,

  input  logic axi_clk,
  input  logic axi_rst_n,
  input  logic [7:0] s_axi_awaddr,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  output logic [1:0] s_axi_bresp,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  input  logic [7:0] s_axi_araddr,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,

  input  logic tck,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  input  logic trst_n,

  input  logic test_mode,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // clocks and resets
  logic core_reset_n_sync;
  logic core_reset;
  logic axi_reset;
  logic [PARTITIONS-1:0] partition_clk;
  logic [PARTITIONS-1:0] root_request;

  // registers
  logic run;
  logic two_sensor_setting;
  logic [5:0] pol_shift_setting;
  logic [5:0] cmd_shift_setting;

  // frame state
  logic boundary;
  logic frame_fresh;
  logic frame_active;
  logic sequence_request;
  logic stream_ready_ahead;
  logic [PARTITIONS-1:0] partition_active_next;
  logic reduce_window;
  logic two_sensor;
  logic [5:0] pol_shift;
  logic [5:0] cmd_shift;
  logic [PARTITIONS-1:0] partition_active;
  logic product_started;
  logic stream_accept;
  logic [BEAT_BITS-1:0] stream_beats;
  logic [31:0] frames;
  logic applied_done;
  logic last_slope_accept;
  logic [7:0] applied_beats;
  logic [9:0] slope_beats;
  logic frame_done;
  logic cmd_pop;
  logic [31:0] cmd_beats;
  logic [9:0] sat_commands;

  // BIST
  logic bist_request;
  logic hold;
  logic hold_enter;
  logic held;
  logic bist_run;
  logic bist_open;
  logic bist_running;
  logic bist_done;
  logic bist_failure;
  logic bist_refused;
  logic [3:0] status_flags;
  logic [10*PARTITIONS-1:0] fail_bits;

  // partition ports
  logic [PARTITIONS-1:0] ctl_reset;
  logic [PARTITIONS-1:0] ctl_frame_start;
  logic [PARTITIONS-1:0] ctl_step;
  logic [PARTITIONS-1:0] ctl_product;
  logic [PARTITIONS-1:0][5:0] ctl_pol_shift;
  logic [PARTITIONS-1:0] mat_valid;
  logic [PARTITIONS-1:0][SLICE_BITS-1:0] mat_data;
  logic [PARTITIONS-1:0] vec_valid;
  logic [PARTITIONS-1:0] vec_slope;
  logic [PARTITIONS-1:0][6:0] vec_addr;
  logic [PARTITIONS-1:0][127:0] vec_data;
  logic [PARTITIONS-1:0] vec_slope_ready;
  logic [PARTITIONS-1:0] psum_valid;
  logic [PARTITIONS-1:0][SUM_BITS-1:0] psum_data;
  logic [PARTITIONS-1:0] part_bist_run;
  logic [PARTITIONS-1:0] part_bist_done;
  logic [PARTITIONS-1:0][9:0] part_bist_fail;

  assign held = hold | hold_enter;

  clock_reset u_clock_reset (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .test_mode(test_mode),
    .root_request(root_request),
    .core_reset_n_sync(core_reset_n_sync),
    .core_reset(core_reset),
    .axi_reset(axi_reset),
    .ctl_reset(ctl_reset),
    .partition_clk(partition_clk)
  );

  frame_seq u_frame_seq (
    .core_clk(core_clk),
    .core_reset_n_sync(core_reset_n_sync),
    .test_mode(test_mode),
    .run(run),
    .two_sensor_setting(two_sensor_setting),
    .pol_shift_setting(pol_shift_setting),
    .cmd_shift_setting(cmd_shift_setting),
    .applied_valid(applied_valid),
    .stream_valid(stream_valid),
    .stream_ready(stream_ready),
    .applied_done(applied_done),
    .last_slope_accept(last_slope_accept),
    .frame_done(frame_done),
    .cmd_pop(cmd_pop),
    .cmd_pending(cmd_valid),
    .hold(hold),
    .hold_enter(hold_enter),
    .bist_run(bist_run),
    .bist_open(bist_open),
    .boundary(boundary),
    .frame_fresh(frame_fresh),
    .frame_active(frame_active),
    .sequence_request(sequence_request),
    .reduce_window(reduce_window),
    .two_sensor(two_sensor),
    .pol_shift(pol_shift),
    .cmd_shift(cmd_shift),
    .partition_active(partition_active),
    .partition_active_next(partition_active_next),
    .stream_ready_ahead(stream_ready_ahead),
    .product_started(product_started),
    .stream_accept(stream_accept),
    .stream_beats(stream_beats),
    .frames(frames),
    .root_request(root_request),
    .ctl_frame_start(ctl_frame_start),
    .ctl_step(ctl_step),
    .ctl_product(ctl_product),
    .ctl_pol_shift(ctl_pol_shift),
    .part_bist_run(part_bist_run)
  );

  stream_in u_stream_in (
    .core_clk(core_clk),
    .core_reset_n_sync(core_reset_n_sync),
    .test_mode(test_mode),
    .stream_data(stream_data),
    .stream_accept(stream_accept),
    .partition_active(partition_active),
    .partition_active_next(partition_active_next),
    .stream_ready_ahead(stream_ready_ahead),
    .mat_valid(mat_valid),
    .mat_data(mat_data)
  );

  vector_in u_vector_in (
    .core_clk(core_clk),
    .core_reset_n_sync(core_reset_n_sync),
    .test_mode(test_mode),
    .slope_data(slope_data),
    .slope_valid(slope_valid),
    .slope_ready(slope_ready),
    .applied_data(applied_data),
    .applied_valid(applied_valid),
    .applied_ready(applied_ready),
    .sequence_request(sequence_request),
    .boundary(boundary),
    .frame_fresh(frame_fresh),
    .frame_active(frame_active),
    .held(held),
    .two_sensor(two_sensor),
    .partition_active(partition_active),
    .product_started(product_started),
    .applied_done(applied_done),
    .last_slope_accept(last_slope_accept),
    .applied_beats(applied_beats),
    .slope_beats(slope_beats),
    .vec_slope_ready(vec_slope_ready),
    .vec_valid(vec_valid),
    .vec_slope(vec_slope),
    .vec_addr(vec_addr),
    .vec_data(vec_data)
  );

  reduce_out u_reduce_out (
    .core_clk(core_clk),
    .core_reset_n_sync(core_reset_n_sync),
    .test_mode(test_mode),
    .psum_valid(psum_valid),
    .reduce_window(reduce_window),
    .psum_data(psum_data),
    .partition_active(partition_active),
    .cmd_shift(cmd_shift),
    .held(held),
    .frame_active(frame_active),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .frame_done(frame_done),
    .cmd_pop(cmd_pop),
    .cmd_beats(cmd_beats),
    .sat_commands(sat_commands)
  );

  axi_regs u_axi_regs (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .axi_reset(axi_reset),
    .test_mode(test_mode),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .run(run),
    .two_sensor(two_sensor_setting),
    .pol_shift(pol_shift_setting),
    .cmd_shift(cmd_shift_setting),
    .frame_active(frame_active),
    .active_two_sensor(two_sensor),
    .active_pol_shift(pol_shift),
    .active_cmd_shift(cmd_shift),
    .bist_hold(hold),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_failure(bist_failure),
    .bist_refused(bist_refused),
    .frames(frames),
    .stream_beats(stream_beats),
    .applied_beats(applied_beats),
    .slope_beats(slope_beats),
    .cmd_beats(cmd_beats),
    .sat_commands(sat_commands)
  );

  tap_ctrl u_tap_ctrl (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .status_flags(status_flags),
    .fail_bits(fail_bits),
    .bist_request(bist_request)
  );

  mbist_ctrl u_mbist_ctrl (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .tck(tck),
    .test_mode(test_mode),
    .bist_request(bist_request),
    .bist_done(part_bist_done),
    .bist_fail(part_bist_fail),
    .hold(hold),
    .hold_enter(hold_enter),
    .bist_run(bist_run),
    .bist_open(bist_open),
    .running(bist_running),
    .done(bist_done),
    .failure(bist_failure),
    .refused(bist_refused),
    .status_flags(status_flags),
    .fail_bits(fail_bits)
  );

  // partitions, two rows of four
  for (genvar p = 0; p < PARTITIONS; p++) begin : u_part
    mvm_partition u_partition (
      .core_clk(partition_clk[p]),
      .ctl_reset(ctl_reset[p]),
      .ctl_frame_start(ctl_frame_start[p]),
      .ctl_step(ctl_step[p]),
      .ctl_product(ctl_product[p]),
      .ctl_pol_shift(ctl_pol_shift[p]),
      .mat_valid(mat_valid[p]),
      .mat_data(mat_data[p]),
      .vec_valid(vec_valid[p]),
      .vec_slope(vec_slope[p]),
      .vec_addr(vec_addr[p]),
      .vec_data(vec_data[p]),
      .vec_slope_ready(vec_slope_ready[p]),
      .psum_valid(psum_valid[p]),
      .psum_data(psum_data[p]),
      .bist_run(part_bist_run[p]),
      .bist_done(part_bist_done[p]),
      .bist_fail(part_bist_fail[p]),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(scan_in[PART_CHAINS*p +: PART_CHAINS]),
      .scan_out(scan_out[PART_CHAINS*p +: PART_CHAINS])
    );
  end

  // top chains, tied until stitched
  assign scan_out[SCAN_CHAINS-1:PARTITIONS*PART_CHAINS] = '0;

endmodule
