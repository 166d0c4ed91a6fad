module reduce_out
  import mvm_pkg::*;
  import top_pkg::*;
(
  input  logic core_clk,
  input  logic core_reset_n_sync,
  input  logic test_mode,

  // partitions
  input  logic [PARTITIONS-1:0] psum_valid,
  input  logic reduce_window,
  input  logic [PARTITIONS-1:0][SUM_BITS-1:0] psum_data,

  // frame copies
  input  logic [PARTITIONS-1:0] partition_active,
  input  logic [5:0] cmd_shift,
  input  logic held,
  input  logic frame_active,

  output logic [63:0] cmd_data,
  output logic cmd_valid,
  input  logic cmd_ready,

  output logic frame_done,
  output logic cmd_pop,
  output logic [31:0] cmd_beats,
  output logic [9:0] sat_commands
);

  localparam int RING_BEATS = BUFFER_BEATS - 1;
  localparam int POINTER_BITS = bits_for(RING_BEATS - 1);
  localparam int FILL_BITS = bits_for(RING_BEATS);
  localparam int INDEX_BITS = bits_for(ROWS - 1);

  // own copy of the core reset, placed beside this unit's clock gates
  logic reset_q;

  always_ff @(posedge core_clk) begin
    reset_q <= ~core_reset_n_sync;
  end

  logic reduce_clk;
  logic buffer_clk;
  logic reduce_enable;
  logic any_return_q;
  logic buffer_enable;

  logic [PARTITIONS-1:0] valid_return [1:RETURN_DEPTH];
  logic [PARTITIONS-1:0][SUM_BITS-1:0] data_return [1:RETURN_DEPTH];
  logic [PARTITIONS-1:0] returned_valid;
  logic [PARTITIONS-1:0][SUM_BITS-1:0] returned_data;

  logic valid_pair_q;
  logic valid_quad_q;
  logic valid_total_q;
  logic valid_rounded_q;
  logic valid_shifted_q;
  logic [3:0][SUM_BITS-1:0] pair_q;
  logic [1:0][SUM_BITS-1:0] quad_q;
  logic signed [SUM_BITS-1:0] total_q;
  logic signed [SUM_BITS-1:0] rounded_q;
  logic signed [SUM_BITS-1:0] shifted_q;
  logic [SUM_BITS-1:0] round_constant_q;
  logic shift_zero_q;
  logic [5:0] shift_q;
  logic [15:0] command;
  logic clipped;
  logic [9:0] sat_count_q;
  logic [9:0] sat_total;
  logic [9:0] sat_commands_q;

  logic [INDEX_BITS-1:0] index_q;
  logic [47:0] pack_q;
  logic write;
  logic [63:0] beat;

  logic [63:0] ring_q [RING_BEATS];
  logic [POINTER_BITS-1:0] head_q;
  logic [POINTER_BITS-1:0] tail_q;
  logic [FILL_BITS-1:0] fill_q;
  logic [63:0] out_q;
  logic out_valid_q;
  logic [31:0] cmd_beats_q;
  logic cmd_pop_q;
  logic out_free;
  logic ring_read;
  logic ring_write;
  logic [63:0] ring_head;
  logic [63:0] out_next;

  // Open while partial sums move through the reduction. The first return
  // stage spans the band, so its summary for the gate is a register of its own.
  assign reduce_enable = reset_q | reduce_window | any_return_q | (|returned_valid) | valid_pair_q | valid_quad_q | valid_total_q | valid_rounded_q | valid_shifted_q;

  clock_gate u_reduce_gate (
    .clk(core_clk),
    .enable(reduce_enable),
    .test_enable(test_mode),
    .gclk(reduce_clk)
  );

  // return pipeline and mode mask
  always_ff @(posedge reduce_clk) begin
    any_return_q <= |psum_valid;
    valid_return[1] <= psum_valid;
    for (int p = 0; p < PARTITIONS; p++) begin
      data_return[1][p] <= (RETURN_DEPTH == 1 && !partition_active[p]) ? '0 : psum_data[p];
    end
    for (int s = 2; s <= RETURN_DEPTH; s++) begin
      valid_return[s] <= valid_return[s-1];
      for (int p = 0; p < PARTITIONS; p++) begin
        data_return[s][p] <= (s == RETURN_DEPTH && !partition_active[p]) ? '0 : data_return[s-1][p];
      end
    end
  end

  assign returned_valid = valid_return[RETURN_DEPTH];
  assign returned_data = data_return[RETURN_DEPTH];

  // adder tree
  always_ff @(posedge reduce_clk) begin
    valid_pair_q <= returned_valid[0];
    for (int i = 0; i < 4; i++) begin
      pair_q[i] <= returned_data[2*i] + returned_data[2*i+1];
    end
  end

  always_ff @(posedge reduce_clk) begin
    valid_quad_q <= valid_pair_q;
    for (int i = 0; i < 2; i++) begin
      quad_q[i] <= pair_q[2*i] + pair_q[2*i+1];
    end
  end

  always_ff @(posedge reduce_clk) begin
    valid_total_q <= valid_quad_q;
    total_q <= quad_q[0] + quad_q[1];
  end

  // The rounding constants follow cmd_shift a cycle late. The copy only changes between frames,
  // when the reduction is empty.
  always_ff @(posedge reduce_clk) begin
    round_constant_q <= (cmd_shift == 6'd0) ? '0 : (SUM_BITS'(1) << (cmd_shift - 6'd1));
    shift_zero_q <= cmd_shift >= 6'(ZERO_SHIFT);
    shift_q <= cmd_shift;
  end

  always_ff @(posedge reduce_clk) begin
    valid_rounded_q <= valid_total_q;
    rounded_q <= total_q + round_constant_q;
  end

  always_ff @(posedge reduce_clk) begin
    valid_shifted_q <= valid_rounded_q;
    if (shift_zero_q) begin
      shifted_q <= '0;
    end else begin
      shifted_q <= rounded_q >>> shift_q;
    end
  end

  always_comb begin
    if (shifted_q > 48'sd32767) begin
      command = 16'h7FFF;
    end else if (shifted_q < -48'sd32768) begin
      command = 16'h8000;
    end else begin
      command = shifted_q[15:0];
    end
  end

  // Clipped commands are counted through the frame. The count of a completed
  // frame is kept at the edge at which the sequencer counts the frame, and the
  // running count restarts at every frame's last command, counted or not.
  assign clipped = valid_shifted_q & ((shifted_q > 48'sd32767) | (shifted_q < -48'sd32768));
  assign sat_total = sat_count_q + {9'd0, clipped};

  always_ff @(posedge reduce_clk) begin
    if (reset_q || frame_done) begin
      sat_count_q <= '0;
    end else begin
      sat_count_q <= sat_total;
    end
  end

  always_ff @(posedge reduce_clk) begin
    if (reset_q) begin
      sat_commands_q <= '0;
    end else if (frame_done && frame_active) begin
      sat_commands_q <= sat_total;
    end
  end

  // pack four commands a beat
  assign write = valid_shifted_q & ~reset_q & (index_q[1:0] == 2'd3);

  assign beat = {command, pack_q};

  assign frame_done = write & (index_q == INDEX_BITS'(ROWS - 1));

  always_ff @(posedge reduce_clk) begin
    if (reset_q) begin
      index_q <= '0;
    end else if (valid_shifted_q) begin
      index_q <= index_q + 1'b1;
    end
  end

  always_ff @(posedge reduce_clk) begin
    if (valid_shifted_q) begin
      case (index_q[1:0])
        2'd0: pack_q[15:0] <= command;
        2'd1: pack_q[31:16] <= command;
        2'd2: pack_q[47:32] <= command;
        default: ;
      endcase
    end
  end

  // Every beat passes through the ring, so ring writes do not wait for the late cmd_ready.
  assign cmd_valid = out_valid_q & core_reset_n_sync;
  assign cmd_pop = cmd_valid & cmd_ready;
  assign out_free = ~out_valid_q | cmd_pop;
  assign ring_write = write;
  assign ring_read = out_free & ((fill_q != '0) | write);

  assign buffer_enable = reset_q | write | out_valid_q | cmd_pop_q;

  clock_gate u_buffer_gate (
    .clk(core_clk),
    .enable(buffer_enable),
    .test_enable(test_mode),
    .gclk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (reset_q) begin
      head_q <= '0;
      tail_q <= '0;
      fill_q <= '0;
      out_valid_q <= 1'b0;
      cmd_pop_q <= 1'b0;
      cmd_beats_q <= '0;
    end else begin
      if (ring_read) begin
        head_q <= (head_q == POINTER_BITS'(RING_BEATS - 1)) ? '0 : head_q + 1'b1;
      end

      if (ring_write) begin
        tail_q <= (tail_q == POINTER_BITS'(RING_BEATS - 1)) ? '0 : tail_q + 1'b1;
      end

      fill_q <= fill_q + {{(FILL_BITS-1){1'b0}}, ring_write} - {{(FILL_BITS-1){1'b0}}, ring_read};
      out_valid_q <= ~held & (~out_free | ring_read);

      cmd_pop_q <= cmd_pop;
      if (cmd_pop_q) begin
        cmd_beats_q <= cmd_beats_q + 1'b1;
      end
    end
  end

  // output register
  always_comb begin
    ring_head = '0;
    for (int i = 0; i < RING_BEATS; i++) begin
      if (head_q == POINTER_BITS'(i)) begin
        ring_head = ring_q[i];
      end
    end
  end

  assign out_next = (fill_q == '0) ? beat : ring_head;

  always_ff @(posedge buffer_clk) begin
    if (ring_read) begin
      out_q <= out_next;
    end

    if (ring_write) begin
      ring_q[tail_q] <= beat;
    end
  end

  assign cmd_data = out_q;
  assign cmd_beats = cmd_beats_q;
  assign sat_commands = sat_commands_q;

  buffer_never_overflows : assert property (@(posedge core_clk) disable iff (reset_q !== 1'b0 || core_reset_n_sync !== 1'b1)
    !ring_write || ring_read || fill_q < FILL_BITS'(RING_BEATS));

  partitions_in_lockstep : assert property (@(posedge core_clk) disable iff (reset_q !== 1'b0 || core_reset_n_sync !== 1'b1)
    (returned_valid & partition_active) == (returned_valid[0] ? partition_active : '0));

  no_command_in_reset : assert property (@(posedge core_clk)
    !((reset_q !== 1'b0 || core_reset_n_sync !== 1'b1) && cmd_pop === 1'b1));

endmodule
