// Clock buffer cell that marks the source point of a generated clock.
module clk_buf (
  input  logic clk_in,
  output logic clk_out
);

  sg13g2_buf_4 u_buf (
    .A (clk_in),
    .X (clk_out)
  );

endmodule
