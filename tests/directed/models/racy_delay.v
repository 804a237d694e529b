`timescale 1ns/1ps
// Deliberately wrong gating cell: the gated clock lags the clock by 1 ns.
module sg13g2_slgcp_1 (
  output wire GCLK,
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

  assign #1 GCLK = CLK & enable_latched;

endmodule
