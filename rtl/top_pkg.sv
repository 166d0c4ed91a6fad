package top_pkg;

  function automatic int bits_for(int value);
    int bits;
    bits = 1;
    while ((1 << bits) <= value) begin
      bits++;
    end
    return bits;
  endfunction

  // register stages from a decision at the top to the partition ports
  localparam int FORWARD_DEPTH = 3;

  // register stages from the partition outputs back to the top
  localparam int RETURN_DEPTH = 2;

  // frame counts
  localparam int FRAME_BEATS = 2 * mvm_pkg::PRODUCT_BEATS;
  localparam int BEAT_BITS = bits_for(FRAME_BEATS);
  localparam int APPLIED_BEATS = 128;
  localparam int SLOPE_BEATS = 512;
  localparam int PARTITION_SLOPE_BEATS = SLOPE_BEATS / mvm_pkg::PARTITIONS;

  // A slope beat accepted in cycle t shows in the returned vec_slope_ready from cycle t + SLOPE_HOLDOFF.
  localparam int SLOPE_HOLDOFF = FORWARD_DEPTH + 1 + RETURN_DEPTH;

  // output buffer, output register included
  localparam int BUFFER_BEATS = 16;
  localparam int BUFFER_COMMANDS = 4 * BUFFER_BEATS;

  // shifts giving 0 for reachable sums
  localparam int ZERO_SHIFT = 44;

  // hold to BIST run, in core cycles
  localparam int BIST_START_DELAY = 48;

  // test access port
  localparam logic [31:0] IDCODE_VALUE = 32'h1000_0001;
  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_BIST_CTRL = 4'b1000;
  localparam logic [3:0] INSTRUCTION_BIST_STATUS = 4'b1001;
  localparam int STATUS_BITS = 4 + 10 * mvm_pkg::PARTITIONS;

endpackage
