// Readout clock divider, scan clock multiplexer and reset synchronizers of the top.
module clk_rst (
  input  logic clk_core,
  input  logic rst_n,
  input  logic scan_mode,
  output logic clk_ro,
  output logic rst_core_n,
  output logic rst_ro_n,
  output logic ro_enable       // the core cycle that follows a clk_ro rising edge
);

  logic [1:0] ro_div;
  logic       clk_ro_div;
  logic       clk_ro_muxed;

  // CORE RESET
  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_n)
  );

  // DIVIDE BY FOUR
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ro_div <= 2'd0;
    end else begin
      ro_div <= ro_div + 2'd1;
    end
  end

  // clk_ro rises at the edge that loads ro_div = 2, so the enable is high for the cycle that starts there
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ro_enable <= 1'b0;
    end else begin
      ro_enable <= ro_div == 2'd1;
    end
  end

  assign clk_ro_div = ro_div[1];

  // CLOCK MUX AND SOURCE BUFFER
  clk_mux u_ro_clk_mux (
    .clk_func    (clk_ro_div),
    .clk_test    (clk_core),
    .select_test (scan_mode),
    .clk_out     (clk_ro_muxed)
  );

  clk_buf u_ro_buf (
    .clk_in  (clk_ro_muxed),
    .clk_out (clk_ro)
  );

  // READOUT RESET
  reset_sync u_rst_ro (
    .clk       (clk_ro),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_ro_n)
  );

endmodule
