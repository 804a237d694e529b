// Pass-through clock gate that counts the clock edges at which its enable is true.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  longint unsigned edges;
  longint unsigned enabled;
  longint unsigned open;     // enable or test enable
  real             from_ns;
  real             to_ns;

  assign gated_clock = clk;

  initial begin
    edges   = 0;
    enabled = 0;
    open    = 0;
    from_ns = 0.0;
    to_ns   = 1.0e30;
    void'($value$plusargs("gate_from_ns=%f", from_ns));
    void'($value$plusargs("gate_to_ns=%f", to_ns));
  end

  // ENABLE AT EACH RISING EDGE
  // The block reads the enable before this edge's register updates land, which is the value that the gate
  // cell's latch holds while the clock is high.
  always @(posedge clk) begin
    if ($realtime >= from_ns && $realtime <= to_ns) begin
      edges = edges + 1;
      if (enable === 1'b1) begin
        enabled = enabled + 1;
      end
      if (enable === 1'b1 || test_enable === 1'b1) begin
        open = open + 1;
      end
    end
  end

  final begin
    $display("GATE COUNT %m %0d %0d %0d", edges, enabled, open);
  end

endmodule
