// Fine-time divider for one pulse, two quotient bits per cycle.
module lane_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gates_open,     // scan shift or core reset
  input  logic        start,
  input  logic [15:0] amplitude,
  input  logic [15:0] slope,
  input  logic [31:0] slope_product,  // slope times DT_SCALE read as a signed number
  input  logic        scale_high,     // DT_SCALE[15]
  output logic        valid,
  output logic [8:0]  fine,
  output logic        clamp
);

  logic        active_q;
  logic        check_q;
  logic [2:0]  step_q;
  logic [15:0] amplitude_q;
  logic [31:0] numerator_q;   // slope * DT_SCALE, exact
  logic [14:0] divisor_q;
  logic [16:0] triple_q;      // three times the divisor
  logic [14:0] remainder_q;
  logic [7:0]  low_q;         // numerator bits still to bring down
  logic [7:0]  quotient_q;
  logic        negative_q;
  logic        zero_q;        // amplitude not positive
  logic        over_q;        // |numerator| >= 256 * amplitude, the quotient exceeds 255
  logic        load;
  logic        divider_clock;

  logic        positive;
  logic [24:0] high_sum;
  logic        over;
  logic [22:0] magnitude;
  logic [16:0] shifted;
  // Only the sign and the low 15 bits of each trial difference are used.
  // verilator lint_off UNUSEDSIGNAL
  logic [17:0] minus_one;
  logic [17:0] minus_two;
  logic [17:0] minus_three;
  // verilator lint_on UNUSEDSIGNAL

  // RANGE CHECK
  // |N| >= 256 a is decided on N[31:8] against a, or on N[31:8] + a for a negative N, so
  // that it does not wait for the negation. Below that limit |N| has at most 23 bits.
  always_comb begin
    positive  = !amplitude_q[15] && (amplitude_q != 16'd0);
    high_sum  = {numerator_q[31], numerator_q[31:8]} + {9'd0, amplitude_q};
    if (numerator_q[31]) begin
      over = high_sum[24] || ((high_sum == 25'd0) && (numerator_q[7:0] == 8'd0));
    end else begin
      over = numerator_q[31:8] >= {8'd0, amplitude_q};
    end
    magnitude = numerator_q[31] ? (23'd0 - numerator_q[22:0]) : numerator_q[22:0];
  end

  // RADIX-4 STEP
  always_comb begin
    shifted     = {remainder_q, low_q[7:6]};
    minus_one   = {1'b0, shifted} - {3'b000, divisor_q};
    minus_two   = {1'b0, shifted} - {2'b00, divisor_q, 1'b0};
    minus_three = {1'b0, shifted} - {1'b0, triple_q};
  end

  // DIVIDER REGISTERS
  // Every register here loads only in a branch of the chain below, so its clock is gated on the
  // chain's three conditions.
  assign load = start || check_q || active_q;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (gates_open),
    .gated_clock (divider_clock)
  );

  always_ff @(posedge divider_clock or negedge rst_n) begin
    if (!rst_n) begin
      active_q    <= 1'b0;
      check_q     <= 1'b0;
      step_q      <= '0;
      amplitude_q <= '0;
      numerator_q <= '0;
      divisor_q   <= '0;
      triple_q    <= '0;
      remainder_q <= '0;
      low_q       <= '0;
      quotient_q  <= '0;
      negative_q  <= 1'b0;
      zero_q      <= 1'b0;
      over_q      <= 1'b0;
      valid       <= 1'b0;
      fine        <= '0;
      clamp       <= 1'b0;
    end else if (start) begin
      active_q    <= 1'b1;
      check_q     <= 1'b1;
      amplitude_q <= amplitude;
      numerator_q <= slope_product + {(scale_high ? slope : 16'd0), 16'd0};
      valid       <= 1'b0;
    end else if (check_q) begin
      check_q     <= 1'b0;
      step_q      <= 3'd4;
      divisor_q   <= amplitude_q[14:0];
      triple_q    <= {2'b00, amplitude_q[14:0]} + {1'b0, amplitude_q[14:0], 1'b0};
      remainder_q <= (positive && !over) ? magnitude[22:8] : 15'd0;
      low_q       <= magnitude[7:0];
      quotient_q  <= '0;
      negative_q  <= numerator_q[31];
      zero_q      <= !positive;
      over_q      <= positive && over;
    end else if (active_q) begin
      if (step_q != 3'd0) begin
        step_q <= step_q - 3'd1;
        low_q  <= {low_q[5:0], 2'b00};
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
