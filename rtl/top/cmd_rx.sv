// Command nibble capture on clk_ro and hand-over to the core clock.
module cmd_rx (
  input  logic       clk_ro,
  input  logic       rst_ro_n,
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       ro_enable,
  input  logic [3:0] cmd_d,
  input  logic       cmd_stb,
  output logic       nibble_valid,   // one core cycle per clk_ro period
  output logic       nibble_stb,
  output logic [3:0] nibble
);

  logic [3:0] pin_d;
  logic       pin_stb;
  logic       ro_started;            // set by the first clk_ro edge after the core reset

  // PIN REGISTERS
  always_ff @(posedge clk_ro or negedge rst_ro_n) begin
    if (!rst_ro_n) begin
      pin_d <= 4'd0;
    end else begin
      pin_d <= cmd_d;
    end
  end

  // STROBE REGISTER
  // The strobe reads high from the core reset up to the second clk_ro edge, the last one inside the readout
  // reset, and samples cmd_stb from that edge on. cmd_decode leaves the drain state of its reset only once it
  // sees the strobe low, so a packet under way when the readout domain leaves reset is ignored, and one whose
  // first nibble comes at the first edge after it is taken.
  always_ff @(posedge clk_ro or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ro_started <= 1'b0;
      pin_stb    <= 1'b1;
    end else begin
      ro_started <= 1'b1;
      pin_stb    <= cmd_stb || !ro_started;
    end
  end

  // CORE SIDE
  // clk_ro is clk_core divided by four, so this is a timed synchronous path: the enable takes the
  // pin registers one full core period after the clk_ro edge that launched them.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      nibble       <= 4'd0;
      nibble_stb   <= 1'b0;
      nibble_valid <= 1'b0;
    end else begin
      nibble_valid <= ro_enable;
      if (ro_enable) begin
        nibble     <= pin_d;
        nibble_stb <= pin_stb;
      end
    end
  end

endmodule
