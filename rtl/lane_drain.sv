module lane_drain
  import mvm_pkg::*;
(
  input  logic                      clk,
  input  logic                      ctl_reset,
  input  logic                      ctl_frame_start,

  input  logic                      capture,
  input  logic                      capture_product,
  input  logic                      capture_last_group,
  input  logic [5:0]                pol_shift,
  input  logic [SUM_BITS*LANES-1:0] lane_sums,

  output logic                      psum_valid,
  output logic [SUM_BITS-1:0]       psum_data,

  output logic                      da_request,
  output logic [6:0]                da_word,
  output logic [63:0]               da_data,
  input  logic                      da_grant,

  output logic                      active
);

  localparam int ROW_BITS = $clog2(LANES);

  logic [SUM_BITS-1:0] captured [LANES];
  logic                drain_busy;
  logic                drain_product;
  logic [ROW_BITS-1:0] drain_row;
  logic [ROW_BITS-1:0] drain_last_row;

  logic                round_valid;
  logic [SUM_BITS-1:0] round_constant;
  logic                shift_valid;
  logic [SUM_BITS-1:0] rounded;
  logic                saturate_valid;
  logic [SUM_BITS-1:0] shifted;
  logic                pack_valid;
  logic [15:0]         delta;
  logic [8:0]          pack_row;
  logic [47:0]         pack_word;

  // sums of the finished row group
  always_ff @(posedge clk) begin
    if (capture) begin
      for (int lane = 0; lane < LANES; lane++) begin
        captured[lane] <= lane_sums[SUM_BITS*lane +: SUM_BITS];
      end
    end
  end

  // one row a cycle in row order
  always_ff @(posedge clk) begin
    if (ctl_reset) begin
      drain_busy <= 1'b0;
      drain_product <= 1'b0;
      drain_row <= '0;
      drain_last_row <= '0;
    end else if (capture) begin
      drain_busy <= 1'b1;
      drain_product <= capture_product;
      drain_row <= '0;
      drain_last_row <= capture_last_group ? ROW_BITS'(LAST_ROWS - 1) : ROW_BITS'(LANES - 1);
    end else if (drain_busy) begin
      drain_busy <= drain_row != drain_last_row;
      drain_row <= drain_row + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_reset) begin
      psum_valid <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      psum_valid <= drain_busy && drain_product;
      round_valid <= drain_busy && !drain_product;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_busy) begin
      psum_data <= captured[drain_row];
    end
  end

  // dA rounding, half up
  always_comb begin
    round_constant = '0;
    if (pol_shift != 6'd0 && pol_shift <= 6'd44) begin
      round_constant[pol_shift-1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_reset) begin
      shift_valid <= 1'b0;
      saturate_valid <= 1'b0;
      pack_valid <= 1'b0;
    end else begin
      shift_valid <= round_valid;
      saturate_valid <= shift_valid;
      pack_valid <= saturate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (round_valid) begin
      rounded <= psum_data + round_constant;
    end
  end

  // no reachable sum reaches 2^43, so a shift of 44 or more gives 0
  always_ff @(posedge clk) begin
    if (shift_valid) begin
      if (pol_shift >= 6'd44) begin
        shifted <= '0;
      end else begin
        shifted <= $signed(rounded) >>> pol_shift;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (saturate_valid) begin
      if ($signed(shifted) > 48'sd32767) begin
        delta <= 16'h7fff;
      end else if ($signed(shifted) < -48'sd32768) begin
        delta <= 16'h8000;
      end else begin
        delta <= shifted[15:0];
      end
    end
  end

  // four dA values a slope memory word
  always_ff @(posedge clk) begin
    if (ctl_reset || ctl_frame_start) begin
      pack_row <= '0;
    end else if (pack_valid) begin
      pack_row <= pack_row + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pack_valid) begin
      case (pack_row[1:0])
        2'd0: pack_word[15:0] <= delta;
        2'd1: pack_word[31:16] <= delta;
        2'd2: pack_word[47:32] <= delta;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_reset) begin
      da_request <= 1'b0;
    end else if (pack_valid && pack_row[1:0] == 2'd3) begin
      da_request <= 1'b1;
    end else if (da_grant) begin
      da_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pack_valid && pack_row[1:0] == 2'd3) begin
      da_word <= pack_row[8:2];
      da_data <= {delta, pack_word};
    end
  end

  assign active = drain_busy || psum_valid || round_valid || shift_valid || saturate_valid
                  || pack_valid || da_request;

  assert property (@(posedge clk) disable iff (ctl_reset !== 1'b0)
                   !(pack_valid && pack_row[1:0] == 2'd3 && da_request && !da_grant));

endmodule
