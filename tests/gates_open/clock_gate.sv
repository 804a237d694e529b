// Pass-through clock gate of the gates-open build, which clocks every gated register on every edge.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  assign gated_clock = clk;

endmodule
