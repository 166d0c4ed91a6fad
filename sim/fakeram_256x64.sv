module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam int FAULT_WORD = 77;
  localparam int FAULT_BIT = 45;

  logic [63:0] memory [256];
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

  // read data is only defined after a read cycle
  always_ff @(posedge clk) begin
    logic [63:0] read_word;
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      read_word = memory[addr_in];
      if (faulty && addr_in == 8'(FAULT_WORD)) read_word[FAULT_BIT] = stuck;
      rd_out <= read_word;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
