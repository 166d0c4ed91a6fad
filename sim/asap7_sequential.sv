// Flops and latches update with nonblocking assignments, so that a flop whose clock passes
// more tree buffers than its neighbour's still samples the neighbour's old value.

`define ASAP7_ICG(name) \
  module name (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
    logic enable_latched; \
    always_latch begin \
      if (!CLK) enable_latched = ENA | SE; \
    end \
    assign GCLK = CLK & enable_latched; \
  endmodule

`define ASAP7_FLOP_QN(name, clock_edge) \
  module name (output logic QN, input logic D, input logic CLK); \
    always_ff @(clock_edge CLK) QN <= ~D; \
  endmodule

`define ASAP7_FLOP_Q(name, clock_edge) \
  module name (output logic Q, input logic D, input logic CLK); \
    always_ff @(clock_edge CLK) Q <= D; \
  endmodule

`define ASAP7_SCAN_FLOP(name, clock_edge) \
  module name (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
    always_ff @(clock_edge CLK) QN <= SE ? ~SI : ~D; \
  endmodule

`define ASAP7_LATCH(name, open_level) \
  module name (output logic Q, input logic D, input logic CLK); \
    always_latch begin \
      if (CLK == open_level) Q <= D; \
    end \
  endmodule

// SETN wins when both are low, as the kit's clear_preset_var says
`define ASAP7_SET_RESET_FLOP(name) \
  module name (output logic QN, input logic D, input logic RESETN, input logic SETN, input logic CLK); \
    always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin \
      if (!SETN) QN <= 1'b0; \
      else if (!RESETN) QN <= 1'b1; \
      else QN <= ~D; \
    end \
  endmodule

`define ASAP7_SEQUENTIAL(vt) \
  `ASAP7_ICG(ICGx2_ASAP7_75t_``vt) \
  `ASAP7_ICG(ICGx2p67DC_ASAP7_75t_``vt) \
  `ASAP7_ICG(ICGx3_ASAP7_75t_``vt) \
  `ASAP7_ICG(ICGx4_ASAP7_75t_``vt) \
  `ASAP7_ICG(ICGx4DC_ASAP7_75t_``vt) \
  `ASAP7_ICG(ICGx5_ASAP7_75t_``vt) \
  `ASAP7_ICG(ICGx5p33DC_ASAP7_75t_``vt) \
  `ASAP7_ICG(ICGx6p67DC_ASAP7_75t_``vt) \
  `ASAP7_ICG(ICGx8DC_ASAP7_75t_``vt) \
  `ASAP7_FLOP_QN(DFFHQNx1_ASAP7_75t_``vt, posedge) \
  `ASAP7_FLOP_QN(DFFHQNx2_ASAP7_75t_``vt, posedge) \
  `ASAP7_FLOP_QN(DFFHQNx3_ASAP7_75t_``vt, posedge) \
  `ASAP7_FLOP_Q(DFFHQx4_ASAP7_75t_``vt, posedge) \
  `ASAP7_FLOP_QN(DFFLQNx1_ASAP7_75t_``vt, negedge) \
  `ASAP7_FLOP_QN(DFFLQNx2_ASAP7_75t_``vt, negedge) \
  `ASAP7_FLOP_QN(DFFLQNx3_ASAP7_75t_``vt, negedge) \
  `ASAP7_FLOP_Q(DFFLQx4_ASAP7_75t_``vt, negedge) \
  `ASAP7_SCAN_FLOP(SDFHx1_ASAP7_75t_``vt, posedge) \
  `ASAP7_SCAN_FLOP(SDFHx2_ASAP7_75t_``vt, posedge) \
  `ASAP7_SCAN_FLOP(SDFHx3_ASAP7_75t_``vt, posedge) \
  `ASAP7_SCAN_FLOP(SDFHx4_ASAP7_75t_``vt, posedge) \
  `ASAP7_SCAN_FLOP(SDFLx1_ASAP7_75t_``vt, negedge) \
  `ASAP7_SCAN_FLOP(SDFLx2_ASAP7_75t_``vt, negedge) \
  `ASAP7_SCAN_FLOP(SDFLx3_ASAP7_75t_``vt, negedge) \
  `ASAP7_SCAN_FLOP(SDFLx4_ASAP7_75t_``vt, negedge) \
  `ASAP7_LATCH(DHLx1_ASAP7_75t_``vt, 1'b1) \
  `ASAP7_LATCH(DHLx2_ASAP7_75t_``vt, 1'b1) \
  `ASAP7_LATCH(DHLx3_ASAP7_75t_``vt, 1'b1) \
  `ASAP7_LATCH(DLLx1_ASAP7_75t_``vt, 1'b0) \
  `ASAP7_LATCH(DLLx2_ASAP7_75t_``vt, 1'b0) \
  `ASAP7_LATCH(DLLx3_ASAP7_75t_``vt, 1'b0) \
  `ASAP7_SET_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_``vt)

`ASAP7_SEQUENTIAL(R)
`ASAP7_SEQUENTIAL(L)
`ASAP7_SEQUENTIAL(SL)
`ASAP7_ICG(ICGx1_ASAP7_75t_L)
`ASAP7_ICG(ICGx1_ASAP7_75t_SL)
