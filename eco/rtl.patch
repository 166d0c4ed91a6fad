--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -46,7 +46,8 @@
   input  logic [BEAT_BITS-1:0] stream_beats,
   input  logic [7:0] applied_beats,
   input  logic [9:0] slope_beats,
-  input  logic [31:0] cmd_beats
+  input  logic [31:0] cmd_beats,
+  input  logic [9:0] sat_commands
 );
 
   localparam logic [1:0] OKAY = 2'b00;
@@ -160,6 +161,7 @@
       6'd5: read_value = {6'd0, slope_beats, 8'd0, applied_beats};
       6'd6: read_value = cmd_beats;
       6'd7: read_value = {16'd0, 8'(ROW_GROUPS), 8'(LANES)};
+      6'd8: read_value = {22'd0, sat_commands};
       default: read_value = '0;
     endcase
   end
@@ -170,7 +172,7 @@
       rresp_q <= OKAY;
     end else if (read_accept) begin
       rdata_q <= read_value;
-      rresp_q <= (s_axi_araddr[7:2] > 6'd7) ? SLVERR : OKAY;
+      rresp_q <= (s_axi_araddr[7:2] > 6'd8) ? SLVERR : OKAY;
     end
   end
 
--- a/rtl/levanzo_mvm.sv
+++ b/rtl/levanzo_mvm.sv
@@ -85,6 +85,7 @@
   logic frame_done;
   logic cmd_pop;
   logic [31:0] cmd_beats;
+  logic [9:0] sat_commands;
 
   // BIST
   logic bist_request;
@@ -230,12 +231,14 @@
     .partition_active(partition_active),
     .cmd_shift(cmd_shift),
     .held(held),
+    .frame_active(frame_active),
     .cmd_data(cmd_data),
     .cmd_valid(cmd_valid),
     .cmd_ready(cmd_ready),
     .frame_done(frame_done),
     .cmd_pop(cmd_pop),
-    .cmd_beats(cmd_beats)
+    .cmd_beats(cmd_beats),
+    .sat_commands(sat_commands)
   );
 
   axi_regs u_axi_regs (
@@ -277,7 +280,8 @@
     .stream_beats(stream_beats),
     .applied_beats(applied_beats),
     .slope_beats(slope_beats),
-    .cmd_beats(cmd_beats)
+    .cmd_beats(cmd_beats),
+    .sat_commands(sat_commands)
   );
 
   tap_ctrl u_tap_ctrl (
--- a/rtl/reduce_out.sv
+++ b/rtl/reduce_out.sv
@@ -15,6 +15,7 @@
   input  logic [PARTITIONS-1:0] partition_active,
   input  logic [5:0] cmd_shift,
   input  logic held,
+  input  logic frame_active,
 
   output logic [63:0] cmd_data,
   output logic cmd_valid,
@@ -22,7 +23,8 @@
 
   output logic frame_done,
   output logic cmd_pop,
-  output logic [31:0] cmd_beats
+  output logic [31:0] cmd_beats,
+  output logic [9:0] sat_commands
 );
 
   localparam int RING_BEATS = BUFFER_BEATS - 1;
@@ -62,6 +64,10 @@
   logic shift_zero_q;
   logic [5:0] shift_q;
   logic [15:0] command;
+  logic clipped;
+  logic [9:0] sat_count_q;
+  logic [9:0] sat_total;
+  logic [9:0] sat_commands_q;
 
   logic [INDEX_BITS-1:0] index_q;
   logic [47:0] pack_q;
@@ -163,6 +169,28 @@
     end
   end
 
+  // Clipped commands are counted through the frame. The count of a completed
+  // frame is kept at the edge at which the sequencer counts the frame, and the
+  // running count restarts at every frame's last command, counted or not.
+  assign clipped = valid_shifted_q & ((shifted_q > 48'sd32767) | (shifted_q < -48'sd32768));
+  assign sat_total = sat_count_q + {9'd0, clipped};
+
+  always_ff @(posedge reduce_clk) begin
+    if (reset_q || frame_done) begin
+      sat_count_q <= '0;
+    end else begin
+      sat_count_q <= sat_total;
+    end
+  end
+
+  always_ff @(posedge reduce_clk) begin
+    if (reset_q) begin
+      sat_commands_q <= '0;
+    end else if (frame_done && frame_active) begin
+      sat_commands_q <= sat_total;
+    end
+  end
+
   // pack four commands a beat
   assign write = valid_shifted_q & ~reset_q & (index_q[1:0] == 2'd3);
 
@@ -256,6 +284,7 @@
 
   assign cmd_data = out_q;
   assign cmd_beats = cmd_beats_q;
+  assign sat_commands = sat_commands_q;
 
   buffer_never_overflows : assert property (@(posedge core_clk) disable iff (reset_q !== 1'b0 || core_reset_n_sync !== 1'b1)
     !ring_write || ring_read || fill_q < FILL_BITS'(RING_BEATS));
