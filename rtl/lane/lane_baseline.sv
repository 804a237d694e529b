// Recursive baseline average and baseline-corrected sample.
module lane_baseline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] head,
  input  logic        pop,
  input  logic        resync,
  input  logic        freeze,
  input  logic [3:0]  bl_shift,
  output logic [12:0] y,
  output logic [12:0] corrected,      // y before the load of the first sample forces it to 0
  output logic        loading
);

  logic [23:0] average;               // B, 12 fractional bits
  logic [11:0] sample_q;
  logic [12:0] corrected_q;
  logic signed [24:0] step_q;         // (x * 4096 - B) >>> k
  logic        first;                 // next popped sample loads the average

  logic [3:0]         shift;
  logic signed [24:0] target;
  logic signed [24:0] current;
  logic signed [24:0] delta;
  logic [23:0]        average_next;

  // SHIFT LIMITS
  always_comb begin
    if (bl_shift < 4'd2) begin
      shift = 4'd2;
    end else if (bl_shift > 4'd10) begin
      shift = 4'd10;
    end else begin
      shift = bl_shift;
    end
  end

  // HEAD PRECOMPUTE
  // Releases are at least two cycles apart, so the head and B seen one cycle before a pop are final.
  assign target  = {1'b0, head, 12'd0};
  assign current = {1'b0, average};
  assign delta   = target - current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q    <= 12'd0;
      corrected_q <= 13'd0;
      step_q      <= 25'd0;
    end else begin
      sample_q    <= head;
      corrected_q <= {1'b0, head} - {1'b0, average[23:12]} - {12'd0, average[11]};
      step_q      <= delta >>> shift;
    end
  end

  assign y         = first ? 13'd0 : corrected_q;
  assign corrected = corrected_q;
  assign loading   = first;

  // AVERAGE UPDATE
  assign average_next = 24'(current + step_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average <= 24'd0;
      first   <= 1'b1;
    end else if (resync) begin
      first <= 1'b1;
    end else if (pop) begin
      first <= 1'b0;
      if (first) begin
        average <= {sample_q, 12'd0};
      end else if (!freeze) begin
        average <= average_next;
      end
    end
  end

endmodule
