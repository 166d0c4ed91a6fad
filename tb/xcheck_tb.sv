`timescale 1ns/1ps

module xcheck_tb;
  import mvm_pkg::*;

  localparam real CORE_PERIOD = 0.7407;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;

  logic core_clk = 0;
  logic core_rst_n = 1;
  logic [STREAM_BITS-1:0] stream_data = '0;
  logic stream_valid = 0;
  logic stream_ready;
  logic [127:0] slope_data = '0;
  logic slope_valid = 0;
  logic slope_ready;
  logic [63:0] applied_data = '0;
  logic applied_valid = 0;
  logic applied_ready;
  logic [63:0] cmd_data;
  logic cmd_valid;
  logic cmd_ready = 0;
  logic axi_clk = 0;
  logic axi_rst_n = 1;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 0;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 0;
  logic tck = 0;
  logic tms = 1;
  logic tdi = 0;
  logic tdo;
  logic trst_n = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  levanzo_mvm dut (.*);

  // axi_clk is core_clk divided by two, and tck runs apart from both
  always begin
    #(CORE_PERIOD / 2);
    core_clk = 1;
    axi_clk = ~axi_clk;
    #(CORE_PERIOD / 2);
    core_clk = 0;
  end

  initial begin
    #3.1;
    forever #10 tck = ~tck;
  end

  // checks from each reset's release on, half a period after the clock edge
  bit core_released = 0;
  bit axi_released = 0;
  bit tap_released = 0;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("XCHECK ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  always @(negedge core_clk) begin
    if (core_released && $isunknown({stream_ready, slope_ready, applied_ready, cmd_valid}))
      fail($sformatf("core outputs stream_ready=%b slope_ready=%b applied_ready=%b cmd_valid=%b",
                     stream_ready, slope_ready, applied_ready, cmd_valid));
  end

  always @(negedge axi_clk) begin
    if (axi_released && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                                    s_axi_rvalid, s_axi_rresp}))
      fail($sformatf("AXI outputs awready=%b wready=%b bvalid=%b bresp=%b arready=%b rvalid=%b rresp=%b",
                     s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                     s_axi_rresp));
  end

  always @(posedge tck) begin
    if (tap_released && $isunknown(tdo)) fail($sformatf("tdo=%b", tdo));
  end

  // the stimulus must reach the frame and the BIST hold for the check to mean anything
  int stream_beats = 0;
  logic [31:0] status = '0;

  always @(posedge core_clk) begin
    if (stream_valid && stream_ready === 1'b1) stream_beats++;
  end

  always @(posedge axi_clk) begin
    if (s_axi_rvalid === 1'b1 && s_axi_rready) status = s_axi_rdata;
  end

  // AXI master, giving up after 50 cycles so that unknown readys cannot hang it
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    @(posedge axi_clk);
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_awvalid <= 1;
    s_axi_wvalid <= 1;
    s_axi_bready <= 1;
    for (int wait_cycles = 0; wait_cycles < 50; wait_cycles++) begin
      @(posedge axi_clk);
      if (s_axi_awready === 1'b1) break;
    end
    s_axi_awvalid <= 0;
    s_axi_wvalid <= 0;
    repeat (3) @(posedge axi_clk);
    s_axi_bready <= 0;
  endtask

  task automatic axi_read(input logic [7:0] address);
    @(posedge axi_clk);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1;
    for (int wait_cycles = 0; wait_cycles < 50; wait_cycles++) begin
      @(posedge axi_clk);
      if (s_axi_arready === 1'b1) break;
    end
    s_axi_arvalid <= 0;
    repeat (3) @(posedge axi_clk);
    s_axi_rready <= 1;
    @(posedge axi_clk);
    s_axi_rready <= 0;
  endtask

  // TAP, from Run-Test/Idle back to it
  task automatic tap_step(input logic mode_select, input logic data_in);
    @(negedge tck);
    tms <= mode_select;
    tdi <= data_in;
  endtask

  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] data);
    tap_step(1, 0);
    if (instruction) tap_step(1, 0);
    tap_step(0, 0);
    tap_step(0, 0);
    for (int i = 0; i < length; i++) tap_step(i == length - 1, data[i]);
    tap_step(1, 0);
    tap_step(0, 0);
  endtask

  // all resets from time zero, released one after another, then a frame, register traffic,
  // TAP scans and a BIST run that stops the frame
  initial begin
    #0.05;
    core_rst_n = 0;
    axi_rst_n = 0;
    trst_n = 0;
    #60;
    trst_n = 1;
    tap_released = 1;
    @(negedge axi_clk);
    axi_rst_n = 1;
    axi_released = 1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1;
    core_released = 1;

    fork
      begin
        repeat (40) tap_step(0, 0);
        tap_scan(0, 32, 32'h0);
      end
      begin
        axi_write(8'h00, 32'h0015_1501);
        // away from the clock edge, which every register must see alike
        @(negedge core_clk);
        applied_valid = 1;
        stream_valid = 1;
        slope_valid = 1;
        cmd_ready = 1;
        applied_data = 64'h0003_0002_0001_0000;
        stream_data = {STREAM_BITS / 16{16'h0101}};
        slope_data = {8{16'h0011}};
        repeat (2000) @(posedge core_clk);
        axi_read(8'h08);
        axi_read(8'h14);
      end
    join

    tap_scan(1, 4, {28'd0, IR_BIST_CTRL});
    tap_scan(0, 1, 32'h1);
    repeat (3000) @(posedge core_clk);
    axi_read(8'h08);
    repeat (20) @(posedge core_clk);
    if (stream_beats < 256) fail($sformatf("only %0d stream beats accepted", stream_beats));
    if (status[3:1] !== 3'b101) fail($sformatf("STATUS 0x%h: BIST not held and done", status));

    if (errors == 0) begin
      $display("XCHECK PASS: %0d stream beats, STATUS 0x%h", stream_beats, status);
    end else begin
      $display("XCHECK FAIL: %0d unknown control outputs", errors);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
