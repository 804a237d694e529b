`timescale 1ns/1ps
// Deliberately wrong gating cell: the enable is taken by a flop on the rising edge instead of a latch.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_taken;

  always @(posedge CLK) begin
    enable_taken <= GATE | SCE;
  end

  assign GCLK = CLK & enable_taken;

endmodule
