module tap_ctrl
  import top_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  input  logic test_mode,

  // BIST_STATUS sources
  input  logic [3:0] status_flags,
  input  logic [STATUS_BITS-5:0] fail_bits,

  output logic bist_request
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'h1;
  localparam logic [3:0] SELECT_DR = 4'h2;
  localparam logic [3:0] CAPTURE_DR = 4'h3;
  localparam logic [3:0] SHIFT_DR = 4'h4;
  localparam logic [3:0] EXIT1_DR = 4'h5;
  localparam logic [3:0] PAUSE_DR = 4'h6;
  localparam logic [3:0] EXIT2_DR = 4'h7;
  localparam logic [3:0] UPDATE_DR = 4'h8;
  localparam logic [3:0] SELECT_IR = 4'h9;
  localparam logic [3:0] CAPTURE_IR = 4'hA;
  localparam logic [3:0] SHIFT_IR = 4'hB;
  localparam logic [3:0] EXIT1_IR = 4'hC;
  localparam logic [3:0] PAUSE_IR = 4'hD;
  localparam logic [3:0] EXIT2_IR = 4'hE;
  localparam logic [3:0] UPDATE_IR = 4'hF;

  logic [3:0] state_q;
  logic [3:0] state_next;
  logic [3:0] instruction_q;
  logic bist_request_q;
  logic [3:0] instruction_shift_q;
  logic [STATUS_BITS-1:0] data_shift_q;
  logic [STATUS_BITS-1:0] data_shifted;
  logic tdo_q;
  logic data_clk;
  logic select_idcode;
  logic select_status;
  logic select_control;

  // state machine
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // trst_n acts without a tck edge on the state, the instruction and the request.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_q <= INSTRUCTION_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      instruction_q <= INSTRUCTION_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      instruction_q <= instruction_shift_q;
    end
  end

  assign select_idcode = instruction_q == INSTRUCTION_IDCODE;
  assign select_status = instruction_q == INSTRUCTION_BIST_STATUS;
  assign select_control = instruction_q == INSTRUCTION_BIST_CTRL;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      bist_request_q <= 1'b0;
    end else if (state_q == UPDATE_DR && select_control) begin
      bist_request_q <= data_shift_q[0];
    end
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_IR) begin
      instruction_shift_q <= 4'b0001;
    end else if (state_q == SHIFT_IR) begin
      instruction_shift_q <= {tdi, instruction_shift_q[3:1]};
    end
  end

  // shared data shift register
  always_comb begin
    data_shifted = {tdi, data_shift_q[STATUS_BITS-1:1]};
    if (select_idcode) begin
      data_shifted[31] = tdi;
    end else if (!select_status) begin
      data_shifted[0] = tdi;
    end
  end

  clock_gate u_data_gate (
    .clk(tck),
    .enable(state_q == CAPTURE_DR || state_q == SHIFT_DR),
    .test_enable(test_mode),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (state_q == CAPTURE_DR) begin
      if (select_idcode) begin
        data_shift_q <= STATUS_BITS'(IDCODE_VALUE);
      end else if (select_status) begin
        // tck-domain registers of mbist_ctrl: the fail bits read 0 while
        // done reads 0, and belong to the same state as done
        data_shift_q <= {fail_bits, status_flags};
      end else if (select_control) begin
        data_shift_q <= STATUS_BITS'(bist_request_q);
      end else begin
        data_shift_q <= '0;
      end
    end else begin
      data_shift_q <= data_shifted;
    end
  end

  // falling-edge tdo, cleared by trst_n so that it is 0 before the first tck edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= instruction_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= data_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

  assign bist_request = bist_request_q;

endmodule
