module sram_march_monitor #(
  parameter int ADDRESS_BITS = 8
) (
  input logic clk,
  input logic ce_in,
  input logic we_in,
  input logic [ADDRESS_BITS-1:0] addr_in,
  input logic [63:0] wd_in
);

  localparam int WORDS = 1 << ADDRESS_BITS;

  // per word: zeros written, zeros read back, ones written, ones read back
  logic [3:0] seen [WORDS];
  logic last_ones [WORDS];
  int reads = 0;
  int writes = 0;

  initial begin
    for (int word = 0; word < WORDS; word++) seen[word] = '0;
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      writes++;
      if (wd_in === '0) begin
        seen[addr_in][0] <= 1'b1;
        last_ones[addr_in] <= 1'b0;
      end else if (wd_in === '1) begin
        seen[addr_in][2] <= 1'b1;
        last_ones[addr_in] <= 1'b1;
      end
    end
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      reads++;
      if (!$isunknown(addr_in)) begin
        if (seen[addr_in][0] && !last_ones[addr_in]) seen[addr_in][1] <= 1'b1;
        if (seen[addr_in][2] && last_ones[addr_in]) seen[addr_in][3] <= 1'b1;
      end
    end
  end

  final begin
    int complete;
    complete = 0;
    for (int word = 0; word < WORDS; word++) complete += (seen[word] == 4'hF);
    $display("SRAM MARCH %s %0d of %0d words, %0d writes, %0d reads: %m",
             complete == WORDS ? "full" : "partial", complete, WORDS, writes, reads);
  end

endmodule

bind fakeram_256x64 sram_march_monitor #(.ADDRESS_BITS(8)) u_march_monitor (.*);
bind fakeram7_128x64 sram_march_monitor #(.ADDRESS_BITS(7)) u_march_monitor (.*);
