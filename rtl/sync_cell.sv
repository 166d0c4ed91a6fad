module sync_cell #(
  parameter bit ASYNC_CLEAR = 1'b0
) (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic first_stage;

  if (ASYNC_CLEAR) begin : g_clear
    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        first_stage <= 1'b0;
        q <= 1'b0;
      end else begin
        first_stage <= d;
        q <= first_stage;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      first_stage <= d;
      q <= first_stage;
    end
  end

endmodule
