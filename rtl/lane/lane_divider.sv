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
  logic [15:0] remainder_q;
  logic [7:0]  quotient_q;
  logic        negative_q;
  logic        zero_q;      // amplitude not positive
  logic        over_q;      // |slope| >= amplitude, the quotient exceeds 255

  logic        positive;
  logic [16:0] magnitude;
  logic        over;
  logic [16:0] shifted_first;
  logic        take_first;
  logic [15:0] remainder_first;
  logic [16:0] shifted_second;
  logic        take_second;
  logic [15:0] remainder_second;

  // START CHECKS
  always_comb begin
    positive = !amplitude[15] && (amplitude != 16'd0);
    magnitude = slope[15] ? (17'd0 - {slope[15], slope}) : {1'b0, slope};
    over = magnitude >= {1'b0, amplitude};
  end

  // TWO RESTORING STEPS
  always_comb begin
    shifted_first = {remainder_q, 1'b0};
    take_first = shifted_first >= {2'b00, divisor_q};
    remainder_first = take_first ? 16'(shifted_first - {2'b00, divisor_q}) : shifted_first[15:0];

    shifted_second = {remainder_first, 1'b0};
    take_second = shifted_second >= {2'b00, divisor_q};
    remainder_second = take_second ? 16'(shifted_second - {2'b00, divisor_q}) : shifted_second[15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q    <= 1'b0;
      step_q      <= '0;
      divisor_q   <= '0;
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
      remainder_q <= (positive && !over) ? magnitude[15:0] : 16'd0;
      quotient_q  <= '0;
      negative_q  <= slope[15];
      zero_q      <= !positive;
      over_q      <= positive && over;
      valid       <= 1'b0;
    end else if (active_q) begin
      if (step_q != 3'd0) begin
        remainder_q <= remainder_second;
        quotient_q  <= {quotient_q[5:0], take_first, take_second};
        step_q      <= step_q - 3'd1;
      end else begin
        active_q <= 1'b0;
        valid    <= 1'b1;
        clamp    <= zero_q || over_q;
        if (zero_q) begin
          fine <= 9'd0;
        end else if (over_q) begin
          fine <= negative_q ? -9'sd255 : 9'sd255;
        end else begin
          fine <= negative_q ? (9'd0 - {1'b0, quotient_q}) : {1'b0, quotient_q};
        end
      end
    end
  end

endmodule
