// Trace of every dpp_chip port, one line for each clk_core cycle in which a port changed.
module chip_port_trace (
  input logic        clk_core,
  input logic        rst_n,
  input logic        scan_mode,
  input logic        scan_en,
  input logic [4:0]  scan_in,
  input logic [4:0]  scan_out,
  input logic        adc0_clk,
  input logic [5:0]  adc0_d,
  input logic        adc0_fr,
  input logic        adc1_clk,
  input logic [5:0]  adc1_d,
  input logic        adc1_fr,
  input logic        adc2_clk,
  input logic [5:0]  adc2_d,
  input logic        adc2_fr,
  input logic        adc3_clk,
  input logic [5:0]  adc3_d,
  input logic        adc3_fr,
  input logic        ro_clk,
  input logic [15:0] ro_d,
  input logic        ro_valid,
  input logic [3:0]  cmd_d,
  input logic        cmd_stb
);

  string  path;
  int     file = 0;
  real    period = 7.142857;
  longint cycle = 0;
  logic [67:0] previous = '1;
  logic [67:0] now;

  assign now = {rst_n, scan_mode, scan_en, scan_in, scan_out, adc0_clk, adc0_d, adc0_fr, adc1_clk, adc1_d, adc1_fr,
                adc2_clk, adc2_d, adc2_fr, adc3_clk, adc3_d, adc3_fr, ro_clk, ro_d, ro_valid, cmd_d, cmd_stb};

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    if ($value$plusargs("trace=%s", path)) begin
      file = $fopen(path, "w");
      $fdisplay(file, "# rst_n scan_mode scan_en scan_in scan_out adc0_clk adc0_d adc0_fr adc1_clk adc1_d adc1_fr adc2_clk adc2_d adc2_fr adc3_clk adc3_d adc3_fr ro_clk ro_d ro_valid cmd_d cmd_stb");
    end
  end

  // Ports are read a quarter period after each rising edge, when the registers have settled and
  // before the benches change their inputs at the falling edge.
  always @(posedge clk_core) begin
    cycle++;
    #(period / 4.0);
    if (file != 0 && now !== previous) begin
      $fdisplay(file, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", cycle,
                rst_n, scan_mode, scan_en, scan_in, scan_out, adc0_clk, adc0_d, adc0_fr, adc1_clk, adc1_d, adc1_fr,
                adc2_clk, adc2_d, adc2_fr, adc3_clk, adc3_d, adc3_fr, ro_clk, ro_d, ro_valid, cmd_d, cmd_stb);
      previous = now;
    end
  end

  final
    if (file != 0) begin
      $fdisplay(file, "end %0d", cycle);
      $fclose(file);
    end

endmodule

bind dpp_chip chip_port_trace u_port_trace (.*);
