module vec_mem (
  input  logic         clk,
  input  logic         core_clk,
  input  logic         ctl_reset,
  input  logic         ctl_frame_start,

  input  logic         vec_valid,
  input  logic         vec_slope,
  input  logic [6:0]   vec_addr,
  input  logic [127:0] vec_data,
  output logic         vec_slope_ready,

  input  logic         ctl_step,
  input  logic         ctl_product,
  input  logic [8:0]   step_column,

  input  logic         read_valid,
  input  logic         read_product,
  input  logic [1:0]   read_element,
  output logic [15:0]  lane_vector,

  input  logic         da_request,
  input  logic [6:0]   da_word,
  input  logic [63:0]  da_data,
  output logic         da_grant,

  output logic         active,

  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [6:0]   bist_address,
  input  logic         bist_data,
  output logic [127:0] bist_read_data
);

  logic        applied_write;
  logic        command_read;
  logic        command_enable;
  logic        command_write;
  logic [6:0]  command_address;
  logic [63:0] command_data;
  logic [63:0] command_read_data;

  logic        slope_beat;
  logic        lane_read;
  logic        update_request;
  logic        update_grant;
  logic        slope_enable;
  logic        slope_write;
  logic [6:0]  slope_address;
  logic [63:0] slope_data;
  logic [63:0] slope_read_data;

  logic         update_busy;
  logic [1:0]   update_phase;
  logic [6:0]   beat_word;
  logic [127:0] beat_slopes;
  logic         low_read_pending;
  logic         high_read_pending;
  logic         low_read_arriving;
  logic         high_read_arriving;
  logic         low_loaded;
  logic         high_loaded;
  logic [63:0]  low_word;
  logic [63:0]  high_word;
  logic [63:0]  update_data;

  logic [6:0]  slope_count;
  logic [7:0]  written_count;
  logic [63:0] source_word;
  logic [63:16] held_word;

  function automatic logic [63:0] add_slopes(input logic [63:0] delta, input logic [63:0] slopes);
    logic signed [16:0] total;
    for (int element = 0; element < 4; element++) begin
      total = 17'($signed(delta[16*element +: 16])) + 17'($signed(slopes[16*element +: 16]));
      if (total > 17'sd32767) begin
        add_slopes[16*element +: 16] = 16'h7fff;
      end else if (total < -17'sd32768) begin
        add_slopes[16*element +: 16] = 16'h8000;
      end else begin
        add_slopes[16*element +: 16] = total[15:0];
      end
    end
  endfunction

  // command memory
  assign applied_write = vec_valid && !vec_slope;
  assign command_read = ctl_step && !ctl_product && step_column[1:0] == 2'd0;

  always_ff @(posedge clk) begin
    if (ctl_reset) begin
      command_enable <= 1'b0;
      command_write <= 1'b0;
    end else begin
      command_enable <= applied_write || command_read;
      command_write <= applied_write;
    end
  end

  always_ff @(posedge clk) begin
    if (applied_write) begin
      command_address <= vec_addr;
      command_data <= vec_data[63:0];
    end else if (command_read) begin
      command_address <= step_column[8:2];
    end
  end

  sram_128x64 u_command (
    .clk         (core_clk),
    .enable      (bist_select ? bist_enable : command_enable),
    .write_enable(bist_select ? bist_write : command_write),
    .address     (bist_select ? bist_address : command_address),
    .write_data  (bist_select ? {64{bist_data}} : command_data),
    .read_data   (command_read_data)
  );

  // lane reads have fixed timing, so they take the slope port first
  assign slope_beat = vec_valid && vec_slope;
  assign lane_read = ctl_step && ctl_product && step_column[1:0] == 2'd0;
  assign da_grant = da_request && !lane_read;

  always_comb begin
    case (update_phase)
      2'd2: update_request = update_busy && low_loaded;
      2'd3: update_request = update_busy && high_loaded;
      default: update_request = update_busy;
    endcase
  end

  assign update_grant = update_request && !lane_read && !da_request;

  assign update_data = update_phase[0]
                       ? add_slopes(high_word, beat_slopes[127:64])
                       : add_slopes(low_word, beat_slopes[63:0]);

  always_ff @(posedge clk) begin
    if (ctl_reset) begin
      slope_enable <= 1'b0;
      slope_write <= 1'b0;
    end else begin
      slope_enable <= lane_read || da_grant || update_grant;
      slope_write <= da_grant || (update_grant && update_phase[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (lane_read) begin
      slope_address <= step_column[8:2];
    end else if (da_grant) begin
      slope_address <= da_word;
      slope_data <= da_data;
    end else if (update_grant) begin
      slope_address <= beat_word + 7'(update_phase[0]);
      slope_data <= update_data;
    end
  end

  sram_128x64 u_slope (
    .clk         (core_clk),
    .enable      (bist_select ? bist_enable : slope_enable),
    .write_enable(bist_select ? bist_write : slope_write),
    .address     (bist_select ? bist_address : slope_address),
    .write_data  (bist_select ? {64{bist_data}} : slope_data),
    .read_data   (slope_read_data)
  );

  assign bist_read_data = {slope_read_data, command_read_data};

  // slope read-modify-write
  always_ff @(posedge clk) begin
    if (ctl_reset) begin
      update_busy <= 1'b0;
      update_phase <= '0;
      low_read_pending <= 1'b0;
      high_read_pending <= 1'b0;
      low_read_arriving <= 1'b0;
      high_read_arriving <= 1'b0;
      low_loaded <= 1'b0;
      high_loaded <= 1'b0;
    end else begin
      if (slope_beat) begin
        update_busy <= 1'b1;
        update_phase <= '0;
      end else if (update_grant) begin
        update_busy <= update_phase != 2'd3;
        update_phase <= update_phase + 1'b1;
      end

      low_read_pending <= update_grant && update_phase == 2'd0;
      high_read_pending <= update_grant && update_phase == 2'd1;
      low_read_arriving <= low_read_pending;
      high_read_arriving <= high_read_pending;

      if (slope_beat) begin
        low_loaded <= 1'b0;
        high_loaded <= 1'b0;
      end else begin
        low_loaded <= low_loaded || low_read_arriving;
        high_loaded <= high_loaded || high_read_arriving;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slope_beat) begin
      beat_word <= vec_addr;
      beat_slopes <= vec_data;
    end
  end

  always_ff @(posedge clk) begin
    if (low_read_arriving) begin
      low_word <= slope_read_data;
    end
    if (high_read_arriving) begin
      high_word <= slope_read_data;
    end
  end

  // slope beat pacing
  always_ff @(posedge clk) begin
    if (ctl_reset || ctl_frame_start) begin
      slope_count <= '0;
      written_count <= '0;
    end else begin
      slope_count <= slope_count + 7'(slope_beat);
      written_count <= written_count + 8'(da_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_reset) begin
      vec_slope_ready <= 1'b0;
    end else begin
      vec_slope_ready <= !ctl_frame_start && !slope_beat && !update_busy
                         && written_count[7:1] > slope_count;
    end
  end

  // vector element broadcast
  assign source_word = read_product ? slope_read_data : command_read_data;

  always_ff @(posedge clk) begin
    if (read_valid && read_element == 2'd0) begin
      held_word <= source_word[63:16];
    end
  end

  always_comb begin
    case (read_element)
      2'd1: lane_vector = held_word[31:16];
      2'd2: lane_vector = held_word[47:32];
      2'd3: lane_vector = held_word[63:48];
      default: lane_vector = source_word[15:0];
    endcase
  end

  assign active = command_enable || slope_enable || update_busy || da_request
                  || low_read_arriving || high_read_arriving;

  assert property (@(posedge core_clk) disable iff (ctl_reset !== 1'b0)
                   !(applied_write && command_read));

  assert property (@(posedge core_clk) disable iff (ctl_reset !== 1'b0)
                   !(lane_read && da_grant) && !(lane_read && update_grant)
                   && !(da_grant && update_grant));

  assert property (@(posedge core_clk) disable iff (ctl_reset !== 1'b0)
                   !(slope_beat && update_busy));

  assert property (@(posedge core_clk) disable iff (ctl_reset !== 1'b0)
                   !(bist_select && (command_enable || slope_enable)));

endmodule
