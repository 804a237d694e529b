// One ADC lane: capture, elastic buffer, deskew, baseline, trigger, window, fitter and event queue.
module dpp_lane #(
  parameter int N_MAC = 4
) (
  // CORE CLOCK AND RESET
  input  logic        clk_core,
  input  logic        rst_n,

  // ADC PINS
  input  logic        adc_clk,
  input  logic [5:0]  adc_d,
  input  logic        adc_fr,

  // DESKEW
  output logic        dsk_stb,       // one sample written into the deskew buffer
  output logic        dsk_stb_fr,    // that sample carries the frame flag
  output logic        dsk_pop_fr,    // the sample popped by a release carries the frame flag
  output logic        dsk_err,       // overflow or underflow, one cycle
  output logic        dsk_ready,     // frame found since the last resync
  input  logic        dsk_rel,
  input  logic        dsk_resync,

  // EVENTS
  output logic        evt_valid,
  output logic [63:0] evt_data,
  input  logic        evt_ready,

  // CONFIGURATION
  input  logic        cfg_valid,
  input  logic [8:0]  cfg_addr,
  input  logic [31:0] cfg_data,

  // SCAN
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out
);

endmodule
