// Integrated clock gate cell with a scan test enable.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  sg13g2_slgcp_1 u_gate (
    .GCLK (gated_clock),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_enable)
  );

endmodule
