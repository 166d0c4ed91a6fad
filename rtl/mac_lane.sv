module mac_lane (
  input  logic        clk,
  input  logic        load_input,
  input  logic        load_partial,
  input  logic        load_product,
  input  logic        load_sum,
  input  logic        sum_first,
  input  logic [15:0] matrix_element,
  input  logic [15:0] vector_element,
  output logic [47:0] sum
);

  logic signed [15:0] matrix_value;
  logic signed [15:0] vector_value;
  logic signed [24:0] partial_low;
  logic signed [23:0] partial_high;
  logic signed [31:0] product;
  logic signed [47:0] product_extended;

  // lane input registers
  always_ff @(posedge clk) begin
    if (load_input) begin
      matrix_value <= matrix_element;
      vector_value <= vector_element;
    end
  end

  // two 16 x 8 partial products
  always_ff @(posedge clk) begin
    if (load_partial) begin
      partial_low <= matrix_value * $signed({1'b0, vector_value[7:0]});
      partial_high <= matrix_value * $signed(vector_value[15:8]);
    end
  end

  always_ff @(posedge clk) begin
    if (load_product) begin
      product <= {partial_high, 8'd0} + {{7{partial_low[24]}}, partial_low};
    end
  end

  // 48-bit accumulate
  assign product_extended = {{16{product[31]}}, product};

  always_ff @(posedge clk) begin
    if (load_sum) begin
      sum <= sum_first ? product_extended : sum + product_extended;
    end
  end

endmodule
