// Buckie-DPP chip: four lane partitions, command decoder, deskew control, histogrammer, readout and pad ring.
module dpp_chip (
  // NORTH
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,

  // SOUTH
  output logic [4:0]  scan_out,

  // WEST
  input  logic        adc0_clk,
  input  logic [5:0]  adc0_d,
  input  logic        adc0_fr,
  input  logic        adc1_clk,
  input  logic [5:0]  adc1_d,
  input  logic        adc1_fr,
  input  logic        adc2_clk,
  input  logic [5:0]  adc2_d,
  input  logic        adc2_fr,
  input  logic        adc3_clk,
  input  logic [5:0]  adc3_d,
  input  logic        adc3_fr,

  // EAST
  output logic        ro_clk,
  output logic [15:0] ro_d,
  output logic        ro_valid,
  input  logic [3:0]  cmd_d,
  input  logic        cmd_stb
);

endmodule
