module mbist_engine (
  input  logic            clk,
  input  logic            ctl_reset,
  input  logic            bist_run,
  output logic            bist_done,
  output logic [9:0]      bist_fail,

  output logic            bist_select,
  output logic            large_enable,
  output logic            small_enable,
  output logic            write,
  output logic [7:0]      address,
  output logic            data,
  input  logic [8*64-1:0] large_read_data,
  input  logic [2*64-1:0] small_read_data,

  output logic            active
);

  logic       run_sampled;
  logic       run_previous;
  logic       start;
  logic       bist_select_q;
  logic       running;
  logic [2:0] element;
  logic [7:0] position;
  logic       second_operation;

  logic       paired;
  logic       descending;
  logic       operation_write;
  logic       operation_data;
  logic       position_last;
  logic       element_last;

  logic       large_compare;
  logic       small_compare;
  logic       expected;
  logic       issue_last;
  logic       compare_last;
  logic [9:0] mismatch;

  // start on a rising edge of the registered request
  always_ff @(posedge clk) begin
    if (ctl_reset) begin
      run_sampled <= 1'b0;
      run_previous <= 1'b0;
    end else begin
      run_sampled <= bist_run;
      run_previous <= run_sampled;
    end
  end

  assign start = run_sampled && !run_previous && !bist_select_q;

  // march C- elements: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
  assign paired = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign operation_write = element == 3'd0 || (paired && second_operation);
  assign operation_data = operation_write ? element == 3'd1 || element == 3'd3
                                          : element == 3'd2 || element == 3'd4;
  assign position_last = descending ? position == 8'd0 : position == 8'd255;
  assign element_last = element == 3'd5;

  always_ff @(posedge clk) begin
    if (ctl_reset) begin
      bist_select_q <= 1'b0;
      running <= 1'b0;
      element <= '0;
      position <= '0;
      second_operation <= 1'b0;
    end else if (start) begin
      bist_select_q <= 1'b1;
      running <= 1'b1;
      element <= '0;
      position <= '0;
      second_operation <= 1'b0;
    end else if (running) begin
      if (paired && !second_operation) begin
        second_operation <= 1'b1;
      end else begin
        second_operation <= 1'b0;
        if (position_last) begin
          running <= !element_last;
          element <= element + 1'b1;
          position <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
        end else begin
          position <= descending ? position - 1'b1 : position + 1'b1;
        end
      end
    end
  end

  // sram pins, the 128-word macros only see the lower half
  always_ff @(posedge clk) begin
    if (ctl_reset) begin
      large_enable <= 1'b0;
      small_enable <= 1'b0;
      write <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      large_enable <= running;
      small_enable <= running && !position[7];
      write <= operation_write;
      issue_last <= running && element_last && position_last;
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      address <= position;
      data <= operation_data;
    end
  end

  // compare read data a cycle later
  always_ff @(posedge clk) begin
    if (ctl_reset) begin
      large_compare <= 1'b0;
      small_compare <= 1'b0;
      compare_last <= 1'b0;
    end else begin
      large_compare <= large_enable && !write;
      small_compare <= small_enable && !write;
      compare_last <= issue_last;
    end
  end

  always_ff @(posedge clk) begin
    if (large_enable && !write) begin
      expected <= data;
    end
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      mismatch[index] = large_compare && large_read_data[64*index +: 64] != {64{expected}};
    end
    for (int index = 0; index < 2; index++) begin
      mismatch[8+index] = small_compare && small_read_data[64*index +: 64] != {64{expected}};
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_reset) begin
      bist_fail <= '0;
      bist_done <= 1'b0;
    end else begin
      bist_fail <= bist_fail | mismatch;
      bist_done <= bist_done || compare_last;
    end
  end

  assign bist_select = bist_select_q;

  assign active = bist_run != run_sampled || run_sampled != run_previous || running
                  || large_enable || large_compare || compare_last;

endmodule
