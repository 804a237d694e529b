// Sixteen-bit event counter that stops at 65,535.
module saturating_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count,
  output logic [15:0] value
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= 16'd0;
    end else if (count && value != 16'hFFFF) begin
      value <= value + 16'd1;
    end
  end

endmodule
