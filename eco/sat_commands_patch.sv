// Logic that the engineering change adds to the routed top of release 1.1.
// Its inputs are existing nets, most of them the inverted outputs of the
// scan flops that hold the signal, and its outputs replace the next-state
// nets of the AXI read data and response flops.
module sat_commands_patch (
  input  logic reduce_clk,
  input  logic reset_q_n,
  input  logic valid_shifted_n,
  input  logic [47:15] shifted_n,
  input  logic [8:0] index_n,
  input  logic frame_active_n,
  input  logic axi_reset,
  input  logic read_ready_n,
  input  logic arvalid,
  input  logic [7:2] araddr,
  input  logic [9:0] rdata_d,
  input  logic rresp_d,
  output logic [9:0] rdata_next,
  output logic rresp_next
);

  logic frame_done;
  logic clipped;
  logic [9:0] sat_count_q;
  logic [9:0] sat_total;
  logic [9:0] sat_commands_q;
  logic read_select;

  // the output stage's last write of a frame
  assign frame_done = ~valid_shifted_n & reset_q_n & (index_n == 9'd0);

  // a command outside the 16-bit range has unequal bits 47 to 15
  assign clipped = ~valid_shifted_n & ~((&shifted_n) | ~(|shifted_n));
  assign sat_total = sat_count_q + {9'd0, clipped};

  always_ff @(posedge reduce_clk) begin
    if (!reset_q_n || frame_done) begin
      sat_count_q <= '0;
    end else begin
      sat_count_q <= sat_total;
    end
  end

  always_ff @(posedge reduce_clk) begin
    if (!reset_q_n) begin
      sat_commands_q <= '0;
    end else if (frame_done && !frame_active_n) begin
      sat_commands_q <= sat_total;
    end
  end

  // 0x20 read, which release 1.1 answers with data 0 and SLVERR
  assign read_select = ~axi_reset & arvalid & ~read_ready_n & (araddr == 6'd8);
  assign rdata_next = rdata_d | ({10{read_select}} & sat_commands_q);
  assign rresp_next = rresp_d & ~read_select;

endmodule
