// Trace of every dpp_lane port, one line for each clk_core cycle in which a port changed.
module lane_port_trace (
  input logic        clk_core,
  input logic        rst_n,
  input logic        adc_clk,
  input logic [5:0]  adc_d,
  input logic        adc_fr,
  input logic        dsk_stb,
  input logic        dsk_stb_fr,
  input logic        dsk_pop_fr,
  input logic        dsk_err,
  input logic        dsk_ready,
  input logic        dsk_rel,
  input logic        dsk_resync,
  input logic        evt_valid,
  input logic [63:0] evt_data,
  input logic        evt_ready,
  input logic        cfg_valid,
  input logic [8:0]  cfg_addr,
  input logic [31:0] cfg_data,
  input logic        scan_mode,
  input logic        scan_en,
  input logic        scan_in,
  input logic        scan_out
);

  string  path;
  int     file = 0;
  real    period = 7.142857;
  longint cycle = 0;
  logic [127:0] previous = '1;
  logic [127:0] now;

  assign now = {rst_n, adc_clk, adc_d, adc_fr, dsk_stb, dsk_stb_fr, dsk_pop_fr, dsk_err, dsk_ready, dsk_rel, dsk_resync,
                evt_valid, evt_data, evt_ready, cfg_valid, cfg_addr, cfg_data, scan_mode, scan_en, scan_in, scan_out};

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    if ($value$plusargs("trace=%s", path)) begin
      file = $fopen(path, "w");
      $fdisplay(file, "# rst_n adc_clk adc_d adc_fr dsk_stb dsk_stb_fr dsk_pop_fr dsk_err dsk_ready dsk_rel dsk_resync evt_valid evt_data evt_ready cfg_valid cfg_addr cfg_data scan_mode scan_en scan_in scan_out");
    end
  end

  // Ports are read a quarter period after each rising edge, when the registers have settled and
  // before the benches change their inputs at the falling edge.
  always @(posedge clk_core) begin
    cycle++;
    #(period / 4.0);
    if (file != 0 && now !== previous) begin
      $fdisplay(file, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", cycle,
                rst_n, adc_clk, adc_d, adc_fr, dsk_stb, dsk_stb_fr, dsk_pop_fr, dsk_err, dsk_ready, dsk_rel, dsk_resync,
                evt_valid, evt_data, evt_ready, cfg_valid, cfg_addr, cfg_data, scan_mode, scan_en, scan_in, scan_out);
      previous = now;
    end
  end

  final
    if (file != 0) begin
      $fdisplay(file, "end %0d", cycle);
      $fclose(file);
    end

endmodule

bind dpp_lane lane_port_trace u_port_trace (.*);
