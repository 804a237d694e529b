// Double-data-rate capture of the ADC pins into one 13-bit word per lane cycle.
module lane_capture (
  input  logic        adc_clk,
  input  logic        clk_core,
  input  logic        scan_mode,
  input  logic        rst_adc_n,
  input  logic [5:0]  adc_d,
  input  logic        adc_fr,
  output logic        adc_clk_int,
  output logic        word_valid,
  output logic [12:0] word            // {frame, sample[11:0]}
);

  logic [5:0] rise_data;              // sample bits 11 to 6
  logic       rise_frame;
  logic       rise_seen;              // a sample has started since reset
  logic [5:0] fall_data;              // sample bits 5 to 0

  // TEST CLOCK
  clk_mux u_adc_clk_mux (
    .clk_func    (adc_clk),
    .clk_test    (clk_core),
    .select_test (scan_mode),
    .clk_out     (adc_clk_int)
  );

  // RISING EDGE
  always_ff @(posedge adc_clk_int or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      rise_data  <= 6'd0;
      rise_frame <= 1'b0;
      rise_seen  <= 1'b0;
    end else begin
      rise_data  <= adc_d;
      rise_frame <= adc_fr;
      rise_seen  <= 1'b1;
    end
  end

  // FALLING EDGE
  always_ff @(negedge adc_clk_int or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      fall_data <= 6'd0;
    end else begin
      fall_data <= adc_d;
    end
  end

  // ASSEMBLED WORD
  // The word is complete from the falling edge on and is written at the next rising edge.
  assign word_valid = rise_seen;
  assign word       = {rise_frame, rise_data, fall_data};

endmodule
