module axi_regs
  import mvm_pkg::LANES;
  import mvm_pkg::ROW_GROUPS;
  import top_pkg::BEAT_BITS;
(
  input  logic axi_clk,
  input  logic axi_rst_n,
  input  logic axi_reset,
  input  logic test_mode,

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

  // CTRL
  output logic run,
  output logic two_sensor,
  output logic [5:0] pol_shift,
  output logic [5:0] cmd_shift,

  // core_clk domain
  input  logic frame_active,
  input  logic active_two_sensor,
  input  logic [5:0] active_pol_shift,
  input  logic [5:0] active_cmd_shift,
  input  logic bist_hold,
  input  logic bist_running,
  input  logic bist_done,
  input  logic bist_failure,
  input  logic bist_refused,
  input  logic [31:0] frames,
  input  logic [BEAT_BITS-1:0] stream_beats,
  input  logic [7:0] applied_beats,
  input  logic [9:0] slope_beats,
  input  logic [31:0] cmd_beats,
  input  logic [9:0] sat_commands
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic register_clk;
  logic write_ready_q;
  logic bvalid_q;
  logic read_ready_q;
  logic rvalid_q;
  logic rvalid_next;
  logic write_accept;
  logic read_accept;

  logic run_q;
  logic two_sensor_q;
  logic [5:0] pol_shift_q;
  logic [5:0] cmd_shift_q;
  logic [1:0] bresp_q;
  logic [31:0] rdata_q;
  logic [1:0] rresp_q;
  logic [31:0] read_value;
  logic [15:0] stream_count;

  // The raw reset forces the handshake outputs low at once. Inside, the
  // accepts take the registered readys, so that the raw reset reaches no
  // register. Whatever a transfer does in the cycles before the synchronized
  // reset arrives, that reset clears.
  assign s_axi_awready = write_ready_q & axi_rst_n;
  assign s_axi_wready = write_ready_q & axi_rst_n;
  assign s_axi_bvalid = bvalid_q & axi_rst_n;
  assign s_axi_arready = read_ready_q & axi_rst_n;
  assign s_axi_rvalid = rvalid_q & axi_rst_n;

  assign write_accept = s_axi_awvalid & s_axi_wvalid & write_ready_q;
  assign read_accept = s_axi_arvalid & read_ready_q;

  // write handshake
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_ready_q <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      write_ready_q <= s_axi_awvalid & s_axi_wvalid & ~write_ready_q & ~bvalid_q;
      bvalid_q <= write_accept | (bvalid_q & ~s_axi_bready);
    end
  end

  // read handshake
  assign rvalid_next = read_accept | (rvalid_q & ~s_axi_rready);

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      read_ready_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      read_ready_q <= ~rvalid_next;
      rvalid_q <= rvalid_next;
    end
  end

  clock_gate u_register_gate (
    .clk(axi_clk),
    .enable(axi_reset | write_accept | read_accept),
    .test_enable(test_mode),
    .gclk(register_clk)
  );

  // CTRL with byte strobes
  always_ff @(posedge register_clk) begin
    if (axi_reset) begin
      run_q <= 1'b0;
      two_sensor_q <= 1'b0;
      pol_shift_q <= '0;
      cmd_shift_q <= '0;
    end else if (write_accept && s_axi_awaddr[7:2] == 6'd0) begin
      if (s_axi_wstrb[0]) begin
        run_q <= s_axi_wdata[0];
        two_sensor_q <= s_axi_wdata[1];
      end

      if (s_axi_wstrb[1]) begin
        pol_shift_q <= s_axi_wdata[13:8];
      end

      if (s_axi_wstrb[2]) begin
        cmd_shift_q <= s_axi_wdata[21:16];
      end
    end
  end

  always_ff @(posedge register_clk) begin
    if (axi_reset) begin
      bresp_q <= OKAY;
    end else if (write_accept) begin
      bresp_q <= (s_axi_awaddr[7:2] == 6'd0) ? OKAY : SLVERR;
    end
  end

  // read data
  assign stream_count = 16'(stream_beats);

  always_comb begin
    read_value = '0;
    case (s_axi_araddr[7:2])
      6'd0: read_value = {10'd0, cmd_shift_q, 2'd0, pol_shift_q, 6'd0, two_sensor_q, run_q};
      6'd1: read_value = {10'd0, active_cmd_shift, 2'd0, active_pol_shift, 6'd0, active_two_sensor, frame_active};
      6'd2: read_value = {26'd0, bist_refused, bist_failure, bist_done, bist_running, bist_hold, frame_active};
      6'd3: read_value = frames;
      6'd4: read_value = {16'd0, stream_count};
      6'd5: read_value = {6'd0, slope_beats, 8'd0, applied_beats};
      6'd6: read_value = cmd_beats;
      6'd7: read_value = {16'd0, 8'(ROW_GROUPS), 8'(LANES)};
      6'd8: read_value = {22'd0, sat_commands};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge register_clk) begin
    if (axi_reset) begin
      rdata_q <= '0;
      rresp_q <= OKAY;
    end else if (read_accept) begin
      rdata_q <= read_value;
      rresp_q <= (s_axi_araddr[7:2] > 6'd8) ? SLVERR : OKAY;
    end
  end

  assign s_axi_bresp = bresp_q;
  assign s_axi_rdata = rdata_q;
  assign s_axi_rresp = rresp_q;

  assign run = run_q;
  assign two_sensor = two_sensor_q;
  assign pol_shift = pol_shift_q;
  assign cmd_shift = cmd_shift_q;

  one_write_response : assert property (@(posedge axi_clk) disable iff (axi_reset !== 1'b0)
    !(write_accept && bvalid_q));

  one_read_response : assert property (@(posedge axi_clk) disable iff (axi_reset !== 1'b0)
    !(read_accept && rvalid_q));

endmodule
