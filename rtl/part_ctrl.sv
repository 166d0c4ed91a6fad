module part_ctrl
  import mvm_pkg::*;
(
  input  logic       clk,
  input  logic       ctl_reset,
  input  logic       ctl_frame_start,
  input  logic       ctl_step,
  input  logic       ctl_product,
  input  logic [5:0] ctl_pol_shift,
  input  logic       mat_valid,
  input  logic       vec_valid,
  input  logic       mat_active,
  input  logic       vec_active,
  input  logic       drain_active,
  input  logic       bist_active,

  output logic [8:0] write_position,
  output logic [8:0] step_column,
  output logic       read_valid,
  output logic       read_product,
  output logic       read_bank,
  output logic [1:0] read_element,
  output logic       partial_valid,
  output logic       product_valid,
  output logic       sum_valid,
  output logic       sum_first,
  output logic       capture,
  output logic       capture_product,
  output logic       capture_last_group,
  output logic [5:0] pol_shift,

  output logic       ctrl_enable,
  output logic       lane_enable,
  output logic       mat_enable,
  output logic       vec_enable,
  output logic       drain_enable,
  output logic       bist_enable
);

  localparam int GROUP_BITS = $clog2(ROW_GROUPS);

  logic [8:0]            write_count;
  logic [8:0]            step_count;
  logic [GROUP_BITS-1:0] row_group;
  logic [GROUP_BITS-1:0] current_group;
  logic                  column_last;
  logic                  group_last;

  logic [6:1] step_valid;
  logic [6:1] step_product;
  logic [6:1] step_last;
  logic [6:1] step_last_group;
  logic [5:1] step_first;
  logic [2:1] step_bank;
  logic [1:0] step_element [2:1];

  // frame counters
  assign write_position = ctl_frame_start ? '0 : write_count;
  assign step_column = ctl_frame_start ? '0 : step_count;
  assign current_group = ctl_frame_start ? '0 : row_group;
  assign column_last = step_column == 9'd511;
  assign group_last = current_group == GROUP_BITS'(ROW_GROUPS - 1);

  always_ff @(posedge clk) begin
    if (ctl_reset) begin
      write_count <= '0;
      step_count <= '0;
      row_group <= '0;
    end else begin
      write_count <= write_position + 9'(mat_valid);
      step_count <= step_column + 9'(ctl_step);
      if (ctl_step && column_last) begin
        row_group <= group_last ? '0 : current_group + 1'b1;
      end else begin
        row_group <= current_group;
      end
    end
  end

  // step flags down the lane pipeline
  always_ff @(posedge clk) begin
    if (ctl_reset) begin
      step_valid <= '0;
      step_product <= '0;
      step_last <= '0;
      step_last_group <= '0;
      step_first <= '0;
      step_bank <= '0;
      step_element[1] <= '0;
      step_element[2] <= '0;
    end else begin
      step_valid <= {step_valid[5:1], ctl_step};
      step_product <= {step_product[5:1], ctl_product};
      step_last <= {step_last[5:1], column_last};
      step_last_group <= {step_last_group[5:1], group_last};
      step_first <= {step_first[4:1], step_column == 9'd0};
      step_bank <= {step_bank[1], step_column[8]};
      step_element[1] <= step_column[1:0];
      step_element[2] <= step_element[1];
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_reset) begin
      pol_shift <= '0;
    end else if (ctl_step) begin
      pol_shift <= ctl_pol_shift;
    end
  end

  assign read_valid = step_valid[2];
  assign read_product = step_product[2];
  assign read_bank = step_bank[2];
  assign read_element = step_element[2];
  assign partial_valid = step_valid[3];
  assign product_valid = step_valid[4];
  assign sum_valid = step_valid[5];
  assign sum_first = step_first[5];
  assign capture = step_valid[6] && step_last[6];
  assign capture_product = step_product[6];
  assign capture_last_group = step_last_group[6];

  // unit clock enables
  assign ctrl_enable = ctl_reset || ctl_frame_start || mat_valid || ctl_step || |step_valid;
  assign lane_enable = ctl_reset || |step_valid[5:2];
  assign mat_enable = ctl_reset || mat_valid || ctl_step || mat_active;
  assign vec_enable = ctl_reset || ctl_frame_start || vec_valid || ctl_step || read_valid
                      || vec_active;
  assign drain_enable = ctl_reset || ctl_frame_start || capture || drain_active;
  assign bist_enable = ctl_reset || bist_active;

endmodule
