module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam int WORDS = 128;
  localparam int FAULT_WORD = 77;
  localparam int FAULT_BIT = 45;

  logic [63:0] memory [128];
  bit faulty = 0;
  bit stuck = 1;

  // For BIST tests, +sram_fault=TERM,TERM,... makes bit 45 of word 77 read as +sram_stuck
  // (1 by default) in every instance whose name holds all the terms. Terms such as u_part[2]
  // and g_bank[0].g_sram[3] match RTL names and flat netlist names alike.
  function automatic bit name_holds(string name, string term);
    for (int start = 0; start + term.len() <= name.len(); start++) begin
      if (name.substr(start, start + term.len() - 1) == term) return 1;
    end
    return 0;
  endfunction

  function automatic bit name_matches(string name, string terms);
    int start;
    start = 0;
    for (int index = 0; index <= terms.len(); index++) begin
      if (index == terms.len() || terms[index] == ",") begin
        if (index > start && !name_holds(name, terms.substr(start, index - 1))) return 0;
        start = index + 1;
      end
    end
    return terms.len() != 0;
  endfunction

  initial begin
    string terms;
    int value;
    if ($value$plusargs("sram_fault=%s", terms)) faulty = name_matches($sformatf("%m"), terms);
    if ($value$plusargs("sram_stuck=%d", value)) stuck = value != 0;
    if (faulty) $display("sram fault: %m bit %0d of word %0d stuck at %0d", FAULT_BIT, FAULT_WORD, stuck);
  end

  // A whole March C- run is recognized from its operations in order, starting with zeros
  // written to word 0. BIST holds the core until a core reset, so no access may follow a
  // whole run within MARCH_QUIET cycles.
  localparam int MARCH_OPERATIONS = 10 * WORDS;
  localparam int MARCH_QUIET = 16;

  int march_step = -1;
  bit march_final_down = 0;
  int march_quiet = 0;

  function automatic bit march_next(int step, logic write, logic [63:0] data, int address);
    int element;
    int index;
    bit ones;
    if (step < WORDS) return write === 1'b1 && data === '0 && address == step;
    if (step < 9 * WORDS) begin
      element = (step - WORDS) / (2 * WORDS);
      index = (step - WORDS) % (2 * WORDS) / 2;
      if (element >= 2) index = WORDS - 1 - index;
      if (step % 2 == 0) return write === 1'b0 && address == index;
      ones = element % 2 == 0;
      return write === 1'b1 && data === {64{ones}} && address == index;
    end
    index = step - 9 * WORDS;
    if (step == 9 * WORDS && address == WORDS - 1) march_final_down = 1;
    else if (step == 9 * WORDS) march_final_down = 0;
    return write === 1'b0 && address == (march_final_down ? WORDS - 1 - index : index);
  endfunction

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (march_quiet > 0) $error("%m: access %0d cycles after a whole March C- run", MARCH_QUIET + 1 - march_quiet);
      if (march_step >= 0 && march_next(march_step, we_in, wd_in, int'(addr_in))) begin
        march_step++;
      end else begin
        march_step = we_in === 1'b1 && wd_in === '0 && addr_in === '0 ? 1 : -1;
      end
    end
    if (march_quiet > 0) march_quiet--;
    if (march_step == MARCH_OPERATIONS) begin
      march_step = -1;
      march_quiet = MARCH_QUIET;
    end
  end

  // read data is only defined after a read cycle
  always_ff @(posedge clk) begin
    logic [63:0] read_word;
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      read_word = memory[addr_in];
      if (faulty && addr_in == 7'(FAULT_WORD)) read_word[FAULT_BIT] = stuck;
      rd_out <= read_word;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
