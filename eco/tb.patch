--- a/tb/levanzo_mvm_tb.sv
+++ b/tb/levanzo_mvm_tb.sv
@@ -4,7 +4,7 @@
   import mvm_pkg::*;
 
   // frame pool layout, written by model/make_cases.py
-  localparam int POOL_FRAMES = 14;
+  localparam int POOL_FRAMES = 16;
   localparam int FRAME_WORDS = 16 + 512 + 4096 + 512;
   localparam int A_BASE = 16;
   localparam int S_BASE = 16 + 512;
@@ -21,6 +21,7 @@
   localparam logic [7:0] ADDR_VECTOR_BEATS = 8'h14;
   localparam logic [7:0] ADDR_CMD_BEATS = 8'h18;
   localparam logic [7:0] ADDR_CONFIG = 8'h1C;
+  localparam logic [7:0] ADDR_SAT_COMMANDS = 8'h20;
   localparam logic [31:0] CTRL_FIELDS = 32'h003F_3F03;
   localparam logic [31:0] COPY_FIELDS = 32'h003F_3F02;
   localparam int OKAY = 0;
@@ -211,6 +212,10 @@
     return {10'd0, word(frame, 4)[5:0], 2'd0, word(frame, 3)[5:0], 6'd0, word(frame, 2)[0], 1'b1};
   endfunction
 
+  function automatic int clipped_of(int frame);
+    return int'(word(frame, 7));
+  endfunction
+
   function automatic int slope_total(int frame);
     return two_sensor(frame) != 0 ? 256 : 512;
   endfunction
@@ -340,6 +345,7 @@
   longint cmd_done_cycle [MAX_ORDINALS];
   realtime slope_done_ns [MAX_ORDINALS];
   realtime cmd_done_ns [MAX_ORDINALS];
+  longint update_cycle [MAX_ORDINALS];
 
   // source controls
   int stream_bubble = 0;
@@ -370,6 +376,11 @@
   logic [63:0] cmd_last_data = '0;
   int started_queue[$];
   logic [31:0] ctrl_model = '0;
+  bit cmd_was_valid = 0;
+  int axi_grid_parity = 0;
+  int sat_base = 0;
+  int sat_queue[$];
+  bit sat_busy = 0;
 
   function automatic void clear_records();
     for (int o = 0; o < MAX_ORDINALS; o++) begin
@@ -381,6 +392,7 @@
       cmd_done_cycle[o] = -1;
       slope_done_ns[o] = 0;
       cmd_done_ns[o] = 0;
+      update_cycle[o] = -1;
     end
   endfunction
 
@@ -444,6 +456,7 @@
     logic [63:0] expected;
 
     cycle = cycle + 1;
+    if (axi_clk === 1'b1) axi_grid_parity = int'(cycle % 2);
     took_stream = 0;
     took_applied = 0;
     took_slope = 0;
@@ -456,6 +469,8 @@
         in_core_reset = 1;
         core_resets++;
         restart = started_last + 1;
+        sat_base = restart;
+        cmd_was_valid = 0;
         ordinal_stream = restart;
         ordinal_applied = restart;
         ordinal_slope = restart;
@@ -599,6 +614,11 @@
           if (beat_cmd == 128) begin
             cmd_done_cycle[ordinal] = cycle;
             cmd_done_ns[ordinal] = $realtime;
+
+            // With the output register empty before it, the last beat was written, and the
+            // frame counted, at the edge before the one that takes it.
+            update_cycle[ordinal] = cmd_was_valid ? -1 : cycle - 1;
+            sat_queue.push_back(ordinal);
             ordinal_cmd++;
             beat_cmd = 0;
           end
@@ -606,6 +626,7 @@
       end
       cmd_hold_check = cmd_valid === 1'b1 && !cmd_ready;
       cmd_last_data = cmd_data;
+      cmd_was_valid = cmd_valid === 1'b1;
 
       // next offers
       if (!stream_valid || took_stream) begin
@@ -1151,6 +1172,7 @@
 
   task automatic wait_frame(input int ordinal);
     wait_count(COUNT_CMD, ordinal, 128, "command beats");
+    while (sat_queue.size() != 0 || sat_busy) @(posedge core_clk);
   endtask
 
   task automatic wait_slopes(input int ordinal);
@@ -1206,6 +1228,144 @@
     end
   end
 
+  // SAT_COMMANDS follower: FRAMES, SAT_COMMANDS and FRAMES after every completed frame, again
+  // while the two counts differ. Equal counts name the frame whose clipped commands the
+  // register must hold.
+  int sat_pairs = 0;
+
+  function automatic int sat_after(int count);
+    int ordinal;
+    ordinal = sat_base + count - 1;
+    if (count == 0) return 0;
+    if (!planned(ordinal)) return -1;
+    return clipped_of(plan[ordinal]);
+  endfunction
+
+  task automatic check_sat_pair();
+    logic [31:0] first;
+    logic [31:0] sat;
+    logic [31:0] second;
+    int resets_then;
+    int expected;
+    for (int attempt = 0; attempt < 4; attempt++) begin
+      resets_then = core_resets;
+      read_reg(ADDR_FRAMES, first);
+      read_reg(ADDR_SAT_COMMANDS, sat);
+      read_reg(ADDR_FRAMES, second);
+      if (core_resets != resets_then) return;
+      if (first === second) break;
+    end
+    if (first !== second) begin
+      report($sformatf("FRAMES read %0d and %0d around SAT_COMMANDS four times over", first, second));
+      return;
+    end
+    expected = sat_after(int'(first));
+    if (expected < 0)
+      report($sformatf("FRAMES reads %0d, more frames than planned since the core reset", first));
+    else if (sat !== 32'(expected))
+      report($sformatf("SAT_COMMANDS with FRAMES at %0d (frame %0d of the plan): expected %0d, seen %0d",
+                       first, sat_base + int'(first) - 1, expected, sat));
+    sat_pairs++;
+  endtask
+
+  initial begin : sat_follower
+    forever begin
+      @(posedge core_clk);
+      if (sat_queue.size() != 0) begin
+        sat_busy = 1;
+        void'(sat_queue.pop_front());
+        check_sat_pair();
+        sat_busy = 0;
+      end
+    end
+  end
+
+  // A read accepted at the rising axi_clk edge that is core edge 'at'. The caller holds the
+  // bus, and the handshake is driven just after core edges so that the edge is exact.
+  task automatic read_at(input logic [7:0] address, input longint at, output logic [31:0] data,
+                         output int response);
+    data = 'x;
+    response = TIMED_OUT;
+    do begin
+      @(posedge core_clk);
+      #0.05;
+    end while (cycle < at - 1);
+    if (cycle != at - 1 || axi_clk !== 1'b0 || s_axi_rvalid !== 1'b0) begin
+      report($sformatf("setup: read of 0x%02h cannot be accepted at core edge %0d (now %0d)", address, at, cycle));
+      return;
+    end
+    s_axi_araddr = address;
+    s_axi_arvalid = 1;
+    @(posedge core_clk);
+    #0.05;
+    s_axi_arvalid = 0;
+    if (s_axi_rvalid !== 1'b1) begin
+      report($sformatf("read of 0x%02h not accepted at core edge %0d", address, at));
+      return;
+    end
+    data = s_axi_rdata;
+    response = int'(s_axi_rresp);
+    s_axi_rready = 1;
+    @(posedge axi_clk);
+    #0.05;
+    s_axi_rready = 0;
+  endtask
+
+  // FRAMES, SAT_COMMANDS and FRAMES sampled 4 core cycles apart from first_sample, against
+  // the update edge seen on the command port: a read at that edge returns the old values
+  task automatic sat_reads_around(input int ordinal, input longint first_sample, input longint predicted);
+    logic [7:0] address [3];
+    logic [31:0] data [3];
+    int response [3];
+    longint sample [3];
+    longint update;
+    int old_frames;
+    int old_sat;
+    int new_sat;
+    logic [31:0] expected;
+    address = '{ADDR_FRAMES, ADDR_SAT_COMMANDS, ADDR_FRAMES};
+    axi_lock();
+    for (int i = 0; i < 3; i++) begin
+      sample[i] = first_sample + 4 * i;
+      read_at(address[i], sample[i], data[i], response[i]);
+    end
+    axi_busy = 0;
+    wait_frame(ordinal);
+    update = update_cycle[ordinal];
+    if (update < 0) begin
+      report($sformatf("frame %0d: update edge not seen on the command port", ordinal));
+      return;
+    end
+    if (update != predicted)
+      report($sformatf("frame %0d: update at core edge %0d, predicted %0d", ordinal, update, predicted));
+    old_frames = ordinal - sat_base;
+    old_sat = ordinal == sat_base ? 0 : clipped_of(plan[ordinal - 1]);
+    new_sat = clipped_of(plan[ordinal]);
+    for (int i = 0; i < 3; i++) begin
+      if (address[i] == ADDR_FRAMES) expected = 32'(old_frames + (sample[i] > update ? 1 : 0));
+      else expected = 32'(sample[i] > update ? new_sat : old_sat);
+      if (response[i] != OKAY || data[i] !== expected)
+        report($sformatf("%s read at update %0d of frame %0d: expected %0d, seen %0d (response %0d)",
+                         address[i] == ADDR_FRAMES ? "FRAMES" : "SAT_COMMANDS", sample[i] - update, ordinal,
+                         expected, data[i], response[i]));
+    end
+    $display("frame %0d: update at core edge %0d, reads at %0d, %0d and %0d: %0d %0d %0d", ordinal, update,
+             sample[0] - update, sample[1] - update, sample[2] - update, data[0], data[1], data[2]);
+  endtask
+
+  // Releases the first applied beat of a frame at a core edge chosen so that the update edge,
+  // a fixed distance from the release, falls on (or between) rising axi_clk edges.
+  longint release_to_update = -1;
+
+  task automatic release_aligned(input int ordinal, input bit on_grid, output longint predicted);
+    do begin
+      @(posedge core_clk);
+      #0.05;
+    end while ((int'((cycle + release_to_update) % 2) == axi_grid_parity) != on_grid);
+    predicted = cycle + release_to_update;
+    applied_pause_ordinal = ordinal + 1;
+  endtask
+
   // run-wide watchdog
   realtime run_limit_ns = 400000.0;
 
@@ -1439,8 +1599,10 @@
   endtask
 
   task automatic test_modes();
+    longint released;
+    longint predicted;
     start_up(1);
-    plan = '{1, 10, 2};
+    plan = '{1, 10, 2, 6, 15, 14};
     write_ctrl(ctrl_for(plan[0]));
 
     // late in a four-sensor frame: switch to two sensors and new shifts
@@ -1465,7 +1627,10 @@
     // between frames: back to four sensors
     expect_quiet(300, "between frames with no applied beat");
     write_ctrl(ctrl_for(plan[2]));
-    applied_pause_ordinal = -1;
+    @(posedge core_clk);
+    #0.05;
+    released = cycle;
+    applied_pause_ordinal = 3;
     wait_count(COUNT_APPLIED, 2, 1, "applied beats");
     wait_cycles(50);
     check_reg("ACTIVE in frame 2", ADDR_ACTIVE, ctrl_for(plan[2]));
@@ -1473,13 +1638,34 @@
     wait_cycles(40);
     check_reg("FRAMES", ADDR_FRAMES, 3);
     check_reg("ACTIVE after frame 2", ADDR_ACTIVE, ctrl_for(plan[2]) & COPY_FIELDS);
+
+    // update edges hit by reads: SAT_COMMANDS at the edge, FRAMES at the edge, and both one
+    // core cycle after it, where they must be new
+    if (update_cycle[2] < 0) begin
+      report("frame 2: update edge not seen on the command port");
+      end_run();
+    end
+    release_to_update = update_cycle[2] - released;
+    write_ctrl(ctrl_for(plan[3]));
+    release_aligned(3, 1, predicted);
+    sat_reads_around(3, predicted - 4, predicted);
+    write_ctrl(ctrl_for(plan[4]));
+    release_aligned(4, 1, predicted);
+    sat_reads_around(4, predicted, predicted);
+    write_ctrl(ctrl_for(plan[5]));
+    release_aligned(5, 0, predicted);
+    sat_reads_around(5, predicted - 3, predicted);
+    wait_cycles(40);
+    check_reg("FRAMES", ADDR_FRAMES, 6);
+    check_reg("SAT_COMMANDS after frame 5", ADDR_SAT_COMMANDS, clipped_of(plan[5]));
+    if (sat_pairs != 6) report($sformatf("SAT_COMMANDS checked after %0d frames of 6", sat_pairs));
   endtask
 
   task automatic test_resets();
     logic [31:0] data;
     int response;
     start_up(1);
-    plan = '{4, 3, 0, 1};
+    plan = '{4, 3, 6, 1};
     for (int i = 0; i < 11; i++) plan.push_back(2);
     write_ctrl(ctrl_for(plan[0]));
 
@@ -1547,6 +1733,7 @@
     check_reg("STATUS with run cleared", ADDR_STATUS, 0);
     check_reg("ACTIVE with run cleared", ADDR_ACTIVE, ctrl_for(plan[2]) & COPY_FIELDS);
     check_reg("FRAMES", ADDR_FRAMES, 1);
+    check_reg("SAT_COMMANDS after the AXI resets", ADDR_SAT_COMMANDS, clipped_of(plan[2]));
     write_ctrl(ctrl_for(plan[3]));
 
     // all resets together in the second product, with commands flowing
@@ -1555,6 +1742,7 @@
     cmd_block = 1;
     wait_cycles(100);
     check_reg("FRAMES before the resets", ADDR_FRAMES, 1);
+    check_reg("SAT_COMMANDS before the resets", ADDR_SAT_COMMANDS, clipped_of(plan[2]));
     check_reg("CMD_BEATS before the resets", ADDR_CMD_BEATS, 128 + cmd_count[3]);
     check_reg("STATUS before the resets", ADDR_STATUS, 1);
     check_reg("ACTIVE before the resets", ADDR_ACTIVE, ctrl_for(plan[3]));
@@ -1579,6 +1767,7 @@
     wait_cycles(10);
     check_reg("CTRL after all resets", ADDR_CTRL, 0);
     check_reg("FRAMES after all resets", ADDR_FRAMES, 0);
+    check_reg("SAT_COMMANDS after all resets", ADDR_SAT_COMMANDS, 0);
     check_reg("CMD_BEATS after all resets", ADDR_CMD_BEATS, 0);
     check_reg("STATUS after all resets", ADDR_STATUS, 0);
     check_reg("ACTIVE after all resets", ADDR_ACTIVE, 0);
@@ -1730,6 +1919,8 @@
     check_reg("STREAM_BEATS reset", ADDR_STREAM_BEATS, 0);
     check_reg("VECTOR_BEATS reset", ADDR_VECTOR_BEATS, 0);
     check_reg("CMD_BEATS reset", ADDR_CMD_BEATS, 0);
+    check_reg("SAT_COMMANDS reset", ADDR_SAT_COMMANDS, 0);
+    check_reg("SAT_COMMANDS at 0x23", 8'h23, 0);
     check_reg("CONFIG", ADDR_CONFIG, (32'(groups) << 8) | 32'(lanes));
     check_reg("CONFIG at 0x1F", 8'h1F, (32'(groups) << 8) | 32'(lanes));
 
@@ -1749,24 +1940,29 @@
     check_reg("CTRL after a write without strobes", ADDR_CTRL, 32'h0015_2A02);
 
     // read-only and unmapped addresses
-    for (int address = 8'h04; address <= 8'h1C; address += 4) begin
+    for (int address = 8'h04; address <= 8'h20; address += 4) begin
       write_reg(8'(address), 32'hFFFF_FFFF, 4'hF, SLVERR);
     end
     check_reg("STATUS after writes", ADDR_STATUS, 0);
     check_reg("FRAMES after writes", ADDR_FRAMES, 0);
     check_reg("CONFIG after writes", ADDR_CONFIG, (32'(groups) << 8) | 32'(lanes));
-    write_reg(8'h20, 32'hFFFF_FFFF, 4'hF, SLVERR);
+    check_reg("SAT_COMMANDS after writes", ADDR_SAT_COMMANDS, 0);
+    write_reg(8'h23, 32'hFFFF_FFFF, 4'hF, SLVERR);
+    write_reg(8'h24, 32'hFFFF_FFFF, 4'hF, SLVERR);
     write_reg(8'h80, 32'hFFFF_FFFF, 4'hF, SLVERR);
     write_reg(8'hFC, 32'hFFFF_FFFF, 4'hF, SLVERR);
     check_reg("CTRL after unmapped writes", ADDR_CTRL, 32'h0015_2A02);
-    read_reg(8'h20, data, SLVERR);
-    expect_value("data of an unmapped read at 0x20", data, 0);
-    read_reg(8'h23, data, SLVERR);
-    expect_value("data of an unmapped read at 0x23", data, 0);
+    read_reg(8'h24, data, SLVERR);
+    expect_value("data of an unmapped read at 0x24", data, 0);
+    read_reg(8'h27, data, SLVERR);
+    expect_value("data of an unmapped read at 0x27", data, 0);
     read_reg(8'h80, data, SLVERR);
     expect_value("data of an unmapped read at 0x80", data, 0);
     read_reg(8'hFC, data, SLVERR);
     expect_value("data of an unmapped read at 0xFC", data, 0);
+    read_reg(8'hFF, data, SLVERR);
+    expect_value("data of an unmapped read at 0xFF", data, 0);
+    check_reg("SAT_COMMANDS after unmapped accesses", ADDR_SAT_COMMANDS, 0);
 
     // a read and a write of CTRL accepted in the same cycle; the read is offered later until they meet
     same_cycle = 0;
@@ -2013,6 +2209,9 @@
     bit seen_running;
     seen_running = 0;
     cycles = -1;
+
+    // the first poll waits for the request to cross into the core clock after Update-DR
+    while (cycle < requested + 27 + 6) @(posedge core_clk);
     while (cycle - requested < 6000) begin
       read_reg(ADDR_STATUS, status);
       if (status[ST_RUNNING]) seen_running = 1;
@@ -2057,7 +2256,7 @@
     int cycles;
     logic [31:0] register;
     start_up(1);
-    plan = '{3, 0};
+    plan = '{3, 10};
     write_ctrl(ctrl_for(plan[0]));
 
     // mid-frame in two-sensor mode
@@ -2087,14 +2286,37 @@
     wait_bist_done(tap_update_cycle, cycles);
     check_bist_result("after a BIST run between frames", 0);
     check_reg("FRAMES while held", ADDR_FRAMES, 1);
+    check_reg("SAT_COMMANDS while held", ADDR_SAT_COMMANDS, clipped_of(plan[1]));
     bist_request(0, 0);
-    write_ctrl(ctrl_for(4));
-    plan.push_back(4);
+    write_ctrl(ctrl_for(6));
+    plan.push_back(6);
     core_reset(16);
     wait_frame(2);
     wait_cycles(40);
     check_reg("FRAMES", ADDR_FRAMES, 1);
     check_reg("STATUS", ADDR_STATUS, 0);
+
+    // in the second product of a frame whose every command clips, after 40 command beats
+    write_ctrl(ctrl_for(14));
+    plan.push_back(14);
+    wait_count(COUNT_CMD, 3, 40, "command beats");
+    bist_request(1, 1);
+    wait_bist_done(tap_update_cycle, cycles);
+    check_reg("FRAMES after a frame abandoned late", ADDR_FRAMES, 1);
+    check_reg("SAT_COMMANDS after a frame abandoned late", ADDR_SAT_COMMANDS, clipped_of(plan[2]));
+    bist_request(0, 0);
+    write_ctrl(ctrl_for(15));
+    plan.push_back(15);
+    core_reset(16);
+    wait_cycles(8);
+    check_reg("FRAMES after the core reset", ADDR_FRAMES, 0);
+    check_reg("SAT_COMMANDS after the core reset", ADDR_SAT_COMMANDS, 0);
+
+    // the next frame counts its own clipped commands alone
+    wait_frame(4);
+    wait_cycles(40);
+    check_reg("FRAMES after the next frame", ADDR_FRAMES, 1);
+    check_reg("SAT_COMMANDS after the next frame", ADDR_SAT_COMMANDS, clipped_of(plan[4]));
   endtask
 
   // a single run with no frame before it, short enough for netlist simulation
@@ -2275,7 +2497,7 @@
       "half": run_limit_ns = 150000.0;
       "idle": run_limit_ns = 150000.0;
       "stalls": run_limit_ns = 250000.0;
-      "modes": run_limit_ns = 200000.0;
+      "modes": run_limit_ns = 400000.0;
       "resets": run_limit_ns = 250000.0;
       "boundary": run_limit_ns = 250000.0;
       "axi": run_limit_ns = 20000.0;
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -208,6 +208,24 @@
     assert block.boundary() is None
 
 
+def test_sat_commands_register():
+    block = model.Block(lanes=12)
+    assert block.read(0x20) == (0, model.OKAY)
+    block.complete(model.clipped(np.array([32767, 32768, -32768, -32769, 0, 1 << 40])))
+    assert block.read(0x20) == (3, model.OKAY)
+    assert block.read(0x23) == (3, model.OKAY)
+    assert block.read(0x0C) == (1, model.OKAY)
+    assert block.write(0x20, 0xFFFF_FFFF) == model.SLVERR
+    assert block.read(0x20) == (3, model.OKAY)
+    for address in (0x24, 0x27, 0x80, 0xFC):
+        assert block.read(address) == (0, model.SLVERR)
+    block.abandon()
+    assert block.read(0x20) == (3, model.OKAY)
+    assert block.read(0x0C) == (1, model.OKAY)
+    block.core_reset()
+    assert block.read(0x20) == (0, model.OKAY)
+
+
 # case files
 
 def test_case_file_matches_model():
@@ -218,7 +236,27 @@
     cases = model.read_cases(CASES)
     assert len(cases) == len(make_cases.FRAMES)
     for case in cases:
-        assert mismatches(case["c"], model.frame_of_case(case)["c"]) == []
+        result = model.frame_of_case(case)
+        assert mismatches(case["c"], result["c"]) == []
+        assert case["clipped"] == result["clipped"]
+
+
+def test_pool_covers_clipping():
+    cases = model.read_cases(CASES)
+    seen = []
+    for case in cases:
+        result = model.frame_of_case(case)
+        rounded = model.rnd(result["cmd_sums"], case["cmd_shift"])
+        seen.append((case, result["clipped"], int(np.count_nonzero(rounded > 32767)),
+                     int(np.count_nonzero(rounded < -32768)),
+                     int(np.count_nonzero((rounded == 32767) | (rounded == -32768)))))
+    counts = {clipped for _, clipped, _, _, _ in seen}
+    assert 0 in counts and model.ROWS in counts
+    assert any(0 < clipped < model.ROWS for clipped in counts)
+    assert any(high and low for _, _, high, low, _ in seen)
+    assert any(case["two_sensor"] and clipped for case, clipped, _, _, _ in seen)
+    assert all(clipped == 0 for case, clipped, _, _, _ in seen if case["cmd_shift"] >= 44)
+    assert any(rail and case["cmd_shift"] < 44 for case, _, _, _, rail in seen)
 
 
 def test_case_file_is_up_to_date(tmp_path):
