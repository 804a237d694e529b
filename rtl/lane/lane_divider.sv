// Fine-time divider for one pulse, two quotient bits per cycle.
module lane_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] amplitude,
  input  logic [15:0] slope,
  output logic        valid,
  output logic [8:0]  fine,
  output logic        clamp
);

  logic        active_q;
  logic [2:0]  step_q;
  logic [14:0] divisor_q;
  logic [16:0] triple_q;     // three times the divisor
  logic [14:0] remainder_q;
  logic [7:0]  quotient_q;
  logic        negative_q;
  logic        zero_q;       // amplitude not positive
  logic        over_q;       // |slope| >= amplitude, the quotient exceeds 255

  logic        positive;
  logic [14:0] magnitude;
  logic [16:0] sum;
  logic        over;
  logic [16:0] shifted;
  // Only the sign and the low 15 bits of each trial difference are used.
  // verilator lint_off UNUSEDSIGNAL
  logic [17:0] minus_one;
  logic [17:0] minus_two;
  logic [17:0] minus_three;
  // verilator lint_on UNUSEDSIGNAL

  // START CHECKS
  // |b| >= a is taken from b + a or b - a so that it does not wait for the negation.
  always_comb begin
    positive  = !amplitude[15] && (amplitude != 16'd0);
    magnitude = slope[15] ? 15'(16'd0 - slope) : slope[14:0];
    sum       = {slope[15], slope} + {1'b0, amplitude};
    over      = slope[15] ? (sum[16] || (sum == 17'd0)) : (slope >= amplitude);
  end

  // RADIX-4 STEP
  always_comb begin
    shifted     = {remainder_q, 2'b00};
    minus_one   = {1'b0, shifted} - {3'b000, divisor_q};
    minus_two   = {1'b0, shifted} - {2'b00, divisor_q, 1'b0};
    minus_three = {1'b0, shifted} - {1'b0, triple_q};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q    <= 1'b0;
      step_q      <= '0;
      divisor_q   <= '0;
      triple_q    <= '0;
      remainder_q <= '0;
      quotient_q  <= '0;
      negative_q  <= 1'b0;
      zero_q      <= 1'b0;
      over_q      <= 1'b0;
      valid       <= 1'b0;
      fine        <= '0;
      clamp       <= 1'b0;
    end else if (start) begin
      active_q    <= 1'b1;
      step_q      <= 3'd4;
      divisor_q   <= amplitude[14:0];
      triple_q    <= {2'b00, amplitude[14:0]} + {1'b0, amplitude[14:0], 1'b0};
      remainder_q <= (positive && !over) ? magnitude : 15'd0;
      quotient_q  <= '0;
      negative_q  <= slope[15];
      zero_q      <= !positive;
      over_q      <= positive && over;
      valid       <= 1'b0;
    end else if (active_q) begin
      if (step_q != 3'd0) begin
        step_q <= step_q - 3'd1;
        if (!minus_three[17]) begin
          remainder_q <= minus_three[14:0];
          quotient_q  <= {quotient_q[5:0], 2'd3};
        end else if (!minus_two[17]) begin
          remainder_q <= minus_two[14:0];
          quotient_q  <= {quotient_q[5:0], 2'd2};
        end else if (!minus_one[17]) begin
          remainder_q <= minus_one[14:0];
          quotient_q  <= {quotient_q[5:0], 2'd1};
        end else begin
          remainder_q <= shifted[14:0];
          quotient_q  <= {quotient_q[5:0], 2'd0};
        end
      end else begin
        active_q <= 1'b0;
        valid    <= 1'b1;
        clamp    <= zero_q || over_q;
        if (zero_q) begin
          fine <= 9'd0;
        end else if (over_q) begin
          fine <= negative_q ? 9'h101 : 9'h0FF;
        end else begin
          fine <= negative_q ? (9'd0 - {1'b0, quotient_q}) : {1'b0, quotient_q};
        end
      end
    end
  end

endmodule
