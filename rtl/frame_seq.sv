module frame_seq
  import mvm_pkg::*;
  import top_pkg::*;
(
  input  logic core_clk,
  input  logic core_reset_n_sync,
  input  logic test_mode,

  // CTRL fields, axi_clk domain
  input  logic run,
  input  logic two_sensor_setting,
  input  logic [5:0] pol_shift_setting,
  input  logic [5:0] cmd_shift_setting,

  input  logic applied_valid,
  input  logic stream_valid,
  output logic stream_ready,

  // vector_in
  input  logic applied_done,
  input  logic last_slope_accept,

  // reduce_out
  input  logic frame_done,
  input  logic cmd_pop,
  input  logic cmd_pending,

  // mbist_ctrl
  input  logic hold,
  input  logic hold_enter,
  input  logic bist_run,
  input  logic bist_open,

  output logic boundary,
  output logic frame_fresh,
  output logic frame_active,
  output logic sequence_request,
  output logic reduce_window,
  output logic two_sensor,
  output logic [5:0] pol_shift,
  output logic [5:0] cmd_shift,
  output logic [PARTITIONS-1:0] partition_active,
  output logic [PARTITIONS-1:0] partition_active_next,
  output logic stream_ready_ahead,
  output logic product_started,
  output logic stream_accept,
  output logic [BEAT_BITS-1:0] stream_beats,
  output logic [31:0] frames,

  // root gate requests, one cycle ahead of the partition ports
  output logic [PARTITIONS-1:0] root_request,

  output logic [PARTITIONS-1:0] ctl_frame_start,
  output logic [PARTITIONS-1:0] ctl_step,
  output logic [PARTITIONS-1:0] ctl_product,
  output logic [PARTITIONS-1:0][5:0] ctl_pol_shift,
  output logic [PARTITIONS-1:0] part_bist_run
);

  localparam int BANK_BITS = bits_for(BANK_WORDS - 1);
  localparam int COLUMN_BITS = bits_for(COLUMNS - 1);
  localparam int BLOCK_BITS = BEAT_BITS - BANK_BITS;
  localparam int RESERVE_BITS = bits_for(BUFFER_COMMANDS + LANES);
  localparam int CONTROL_BITS = 10;

  logic held;
  logic sequence_clk;

  logic frame_active_q;
  logic two_sensor_q;
  logic [5:0] pol_shift_q;
  logic [5:0] cmd_shift_q;
  logic [BEAT_BITS-1:0] beats_q;
  logic [BEAT_BITS-1:0] steps_q;
  logic [1:0] lead_q;
  logic first_done_q;
  logic steps_done_q;
  logic last_group_q;
  logic second_q;
  logic product_started_q;
  logic [RESERVE_BITS-1:0] reserved_q;
  logic stream_ready_q;
  logic [31:0] frames_q;

  logic frame_start_q;
  logic step_q;
  logic product_q;
  logic [CONTROL_BITS-1:0] control_first;

  logic phase_ok;
  logic group_end;
  logic [RESERVE_BITS-1:0] group_rows;
  logic buffer_room;
  logic [RESERVE_BITS-1:0] reserved_grown;
  logic step_go;
  logic cmd_pop_q;
  logic [BEAT_BITS-1:0] beats;
  logic [BEAT_BITS-1:0] steps;
  logic [BEAT_BITS-1:0] beats_next;
  logic [1:0] lead;
  logic first_done;
  logic steps_done;
  logic last_group;
  logic second;
  logic started;
  logic beat_block_end;
  logic step_block_end;
  logic [2:0] lead_assumed;
  logic room_bank;
  logic room_frame;
  logic room_product;
  logic stream_ready_next;
  logic two_sensor_next;

  assign held = hold | hold_enter;

  // own copy of the core reset, placed beside this unit's clock gates
  logic reset_q;

  always_ff @(posedge core_clk) begin
    reset_q <= ~core_reset_n_sync;
  end

  // frame boundary
  assign boundary = run & ~frame_active_q & ~held & ~reset_q & applied_valid;

  // gate enables come from registers alone, because the gate is clocked
  // well before its registers and a port input arrives late in the cycle
  assign sequence_request = frame_active_q | (run & ~held) | hold | cmd_pending | cmd_pop_q;

  clock_gate u_sequence_gate (
    .clk(core_clk),
    .enable(reset_q | sequence_request),
    .test_enable(test_mode),
    .gclk(sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (reset_q) begin
      frame_active_q <= 1'b0;
      frames_q <= '0;
    end else begin
      frame_active_q <= boundary | (frame_active_q & ~frame_done & ~held);
      frames_q <= frames_q + {31'd0, frame_done & frame_active_q};
    end
  end

  // copies for the frame
  always_ff @(posedge sequence_clk) begin
    if (reset_q) begin
      two_sensor_q <= 1'b0;
      pol_shift_q <= '0;
      cmd_shift_q <= '0;
    end else if (boundary) begin
      two_sensor_q <= two_sensor_setting;
      pol_shift_q <= pol_shift_setting;
      cmd_shift_q <= cmd_shift_setting;
    end
  end

  assign two_sensor_next = reset_q ? 1'b0 : (boundary ? two_sensor_setting : two_sensor_q);

  for (genvar p = 0; p < PARTITIONS; p++) begin : active
    if (p < PARTITIONS / 2) begin : always_on
      assign partition_active[p] = 1'b1;
      assign partition_active_next[p] = 1'b1;
    end else begin : four_sensor
      assign partition_active[p] = ~two_sensor_q;
      assign partition_active_next[p] = ~two_sensor_next;
    end
  end

  // The counts clear in the cycle after the boundary and read as 0 in that cycle, which keeps
  // applied_valid off their clear path.
  assign beats = frame_start_q ? '0 : beats_q;
  assign steps = frame_start_q ? '0 : steps_q;
  assign beats_next = beats + 1'b1;
  assign lead = frame_start_q ? '0 : lead_q;
  assign first_done = ~frame_start_q & first_done_q;
  assign steps_done = ~frame_start_q & steps_done_q;
  assign last_group = ~frame_start_q & last_group_q;
  assign second = ~frame_start_q & second_q;

  assign reduce_window = second_q;
  assign started = ~frame_start_q & product_started_q;

  // column steps
  assign phase_ok = first_done ? (second & ~steps_done) : applied_done;

  assign group_end = first_done & (steps[COLUMN_BITS-1:0] == '1);

  assign group_rows = last_group ? RESERVE_BITS'(LAST_ROWS) : RESERVE_BITS'(LANES);

  assign buffer_room = reserved_q <= RESERVE_BITS'(BUFFER_COMMANDS) - group_rows;

  assign step_go = frame_active_q & ~held & ~reset_q & (lead != 2'd0) & phase_ok & (~group_end | buffer_room);

  // bank occupancy, counted in whole blocks
  assign beat_block_end = beats[BANK_BITS-1:0] == '1;

  assign step_block_end = step_go & (steps[BANK_BITS-1:0] == '1);

  assign stream_accept = stream_valid & stream_ready;

  always_ff @(posedge sequence_clk) begin
    if (reset_q) begin
      beats_q <= '0;
      steps_q <= '0;
      lead_q <= '0;
      first_done_q <= 1'b0;
      steps_done_q <= 1'b0;
      last_group_q <= 1'b0;
      second_q <= 1'b0;
      product_started_q <= 1'b0;
    end else begin
      beats_q <= stream_accept ? beats_next : beats;
      steps_q <= step_go ? steps + 1'b1 : steps;
      lead_q <= lead + {1'b0, stream_accept & beat_block_end} - {1'b0, step_block_end};
      first_done_q <= first_done | (step_go & (steps == BEAT_BITS'(PRODUCT_BEATS - 1)));
      steps_done_q <= steps_done | (step_go & (steps == BEAT_BITS'(FRAME_BEATS - 1)));
      last_group_q <= last_group | (step_go & (steps == BEAT_BITS'(FRAME_BEATS - COLUMNS - 1)));
      second_q <= second | last_slope_accept;
      product_started_q <= started | step_go;
    end
  end

  // The ready for the next cycle takes this cycle's beat as accepted and no step in the next one.
  assign lead_assumed = {1'b0, lead} + {2'd0, stream_ready_q & beat_block_end} - {2'd0, step_block_end};

  assign room_bank = lead_assumed <= 3'd1;

  assign room_frame = stream_ready_q ? (beats < BEAT_BITS'(FRAME_BEATS - 1)) : (beats < BEAT_BITS'(FRAME_BEATS));

  assign room_product = second | (stream_ready_q ? (beats < BEAT_BITS'(PRODUCT_BEATS + BANK_WORDS - 1)) : (beats < BEAT_BITS'(PRODUCT_BEATS + BANK_WORDS)));

  assign stream_ready_next = ~held & (boundary | (frame_active_q & room_bank & room_frame & room_product));

  always_ff @(posedge sequence_clk) begin
    if (reset_q) begin
      stream_ready_q <= 1'b0;
    end else begin
      stream_ready_q <= stream_ready_next;
    end
  end

  assign stream_ready = stream_ready_q & core_reset_n_sync;

  // The slice gates take a register of this, one cycle ahead. It covers the
  // ready of the next cycle whether or not the sequence gate opens.
  assign stream_ready_ahead = stream_ready_q | (stream_ready_next & ~reset_q);

  // reserved buffer places
  assign reserved_grown = reserved_q + ((step_go && group_end) ? group_rows : '0);

  always_ff @(posedge sequence_clk) begin
    if (reset_q) begin
      cmd_pop_q <= 1'b0;
      reserved_q <= '0;
    end else begin
      cmd_pop_q <= cmd_pop;
      reserved_q <= cmd_pop_q ? reserved_grown - RESERVE_BITS'(4) : reserved_grown;
    end
  end

  // first forwarding stage
  always_ff @(posedge sequence_clk) begin
    frame_start_q <= boundary;
    step_q <= step_go;
    product_q <= first_done;
  end

  assign control_first = {bist_run, pol_shift_q, product_q, step_q, frame_start_q};

  for (genvar p = 0; p < PARTITIONS; p++) begin : forward
    logic [CONTROL_BITS-1:0] control_stage [2:FORWARD_DEPTH];

    always_ff @(posedge sequence_clk) begin
      control_stage[2] <= control_first;
      for (int s = 3; s <= FORWARD_DEPTH; s++) begin
        control_stage[s] <= control_stage[s-1];
      end
    end

    assign ctl_frame_start[p] = control_stage[FORWARD_DEPTH][0];
    assign ctl_step[p] = control_stage[FORWARD_DEPTH][1];
    assign ctl_product[p] = control_stage[FORWARD_DEPTH][2];
    assign ctl_pol_shift[p] = control_stage[FORWARD_DEPTH][8:3];
    assign part_bist_run[p] = control_stage[FORWARD_DEPTH][9];

    assign root_request[p] = (frame_active_q & partition_active[p]) | bist_open;
  end

  assign frame_active = frame_active_q;
  assign two_sensor = two_sensor_q;
  assign pol_shift = pol_shift_q;
  assign cmd_shift = cmd_shift_q;
  assign frame_fresh = frame_start_q;
  assign product_started = started;
  assign stream_beats = beats;
  assign frames = frames_q;

  // bank rule at the decision point
  step_into_complete_block : assert property (@(posedge core_clk) disable iff (reset_q !== 1'b0 || core_reset_n_sync !== 1'b1)
    !step_go || steps[BEAT_BITS-1:BANK_BITS] < beats[BEAT_BITS-1:BANK_BITS]);

  beat_within_one_block : assert property (@(posedge core_clk) disable iff (reset_q !== 1'b0 || core_reset_n_sync !== 1'b1)
    !stream_accept || beats[BEAT_BITS-1:BANK_BITS] <= steps[BEAT_BITS-1:BANK_BITS] + BLOCK_BITS'(1));

  beat_outside_read_bank : assert property (@(posedge core_clk) disable iff (reset_q !== 1'b0 || core_reset_n_sync !== 1'b1)
    !(stream_accept && step_go) || beats[BANK_BITS] != steps[BANK_BITS]);

  beat_within_product_limit : assert property (@(posedge core_clk) disable iff (reset_q !== 1'b0 || core_reset_n_sync !== 1'b1)
    !stream_accept || second || beats < BEAT_BITS'(PRODUCT_BEATS + BANK_WORDS));

  no_stream_beat_in_reset : assert property (@(posedge core_clk)
    !((reset_q !== 1'b0 || core_reset_n_sync !== 1'b1) && stream_accept === 1'b1));

endmodule
