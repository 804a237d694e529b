`timescale 1ns/1ps
// Deliberately wrong gating cell: the gated clock is driven through a non-blocking assignment.
module sg13g2_slgcp_1 (
  output reg  GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_latched;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  // the gated edge lands in the same region as the ungated flops' updates
  always @(CLK or enable_latched) begin
    GCLK <= CLK & enable_latched;
  end

endmodule
