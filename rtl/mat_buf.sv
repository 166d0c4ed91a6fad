module mat_buf
  import mvm_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_clk,
  input  logic                  ctl_reset,

  input  logic                  mat_valid,
  input  logic [SLICE_BITS-1:0] mat_data,
  input  logic [8:0]            write_position,
  input  logic                  ctl_step,
  input  logic [8:0]            step_column,

  input  logic                  read_bank,
  output logic [16*LANES-1:0]   lane_matrix,
  output logic                  active,

  input  logic                  bist_select,
  input  logic                  bist_enable,
  input  logic                  bist_write,
  input  logic [7:0]            bist_address,
  input  logic                  bist_data,
  output logic [8*64-1:0]       bist_read_data
);

  localparam int DATA_BITS = 16 * LANES;

  logic [DATA_BITS-1:0]  write_data;
  logic [SLICE_BITS-1:0] padded_data;
  logic [1:0]            bank_write_here;
  logic [1:0]            bank_read_here;
  logic [1:0]            bank_enable;
  logic [1:0]            bank_write;
  logic [7:0]            bank_address [2];
  logic [63:0]           read_data [2][4];

  // bank pins for the next cycle
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_write_here[bank] = mat_valid && write_position[8] == bank[0];
      bank_read_here[bank] = ctl_step && step_column[8] == bank[0];
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_reset) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      bank_enable <= bank_write_here | bank_read_here;
      bank_write <= bank_write_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_write_here[bank]) begin
        bank_address[bank] <= write_position[7:0];
      end else if (bank_read_here[bank]) begin
        bank_address[bank] <= step_column[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mat_valid) begin
      write_data <= mat_data[DATA_BITS-1:0];
    end
  end

  assign padded_data = SLICE_BITS'(write_data);

  assign active = |bank_enable;

  // macros, unused ones held off in function
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar index = 0; index < 4; index++) begin : g_sram
      localparam bit USED = index < SRAMS_USED;

      logic [63:0] function_data;
      logic        sram_enable;
      logic        sram_write;
      logic [7:0]  sram_address;
      logic [63:0] sram_data;

      assign function_data = padded_data[64*index +: 64];

      assign sram_enable = bist_select ? bist_enable : bank_enable[bank] && USED;
      assign sram_write = bist_select ? bist_write : bank_write[bank];
      assign sram_address = bist_select ? bist_address : bank_address[bank];
      assign sram_data = bist_select ? {64{bist_data}} : function_data;

      sram_256x64 u_sram (
        .clk         (core_clk),
        .enable      (sram_enable),
        .write_enable(sram_write),
        .address     (sram_address),
        .write_data  (sram_data),
        .read_data   (read_data[bank][index])
      );

      assign bist_read_data[64*(4*bank+index) +: 64] = read_data[bank][index];
    end
  end

  // bank select into the lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_matrix[16*lane +: 16] = read_bank
                                        ? read_data[1][lane/4][16*(lane%4) +: 16]
                                        : read_data[0][lane/4][16*(lane%4) +: 16];
  end

  assert property (@(posedge core_clk) disable iff (ctl_reset !== 1'b0)
                   !(bank_write_here[0] && bank_read_here[0]));

  assert property (@(posedge core_clk) disable iff (ctl_reset !== 1'b0)
                   !(bank_write_here[1] && bank_read_here[1]));

  assert property (@(posedge core_clk) disable iff (ctl_reset !== 1'b0)
                   !(bist_select && active));

endmodule
