// Signed 16x16 multiplier in two pipeline stages.
module lane_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] x,
  input  logic [15:0] y,
  output logic [31:0] product
);

  logic signed [24:0] low_q;   // x times the unsigned low byte of y
  logic signed [23:0] high_q;  // x times the signed high byte of y

  // PARTIAL PRODUCTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_q  <= '0;
      high_q <= '0;
    end else begin
      low_q  <= signed'(x) * signed'({1'b0, y[7:0]});
      high_q <= signed'(x) * signed'(y[15:8]);
    end
  end

  // FINAL ADD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= {high_q, 8'd0} + {{7{low_q[24]}}, low_q};
    end
  end

endmodule
