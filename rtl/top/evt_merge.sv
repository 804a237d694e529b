// Event merger: lane skid buffers, round-robin pick, time of flight and histogram bin.
module evt_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             gates_open,

  // LANE PORTS
  input  logic [3:0]       lane_evt_valid,
  input  logic [3:0][63:0] lane_evt_data,
  output logic [3:0]       lane_evt_ready,

  // SETTINGS
  input  logic [1:0]       evt_ctrl,
  input  logic [4:0]       hist_shift,

  // T0
  input  logic             t0_valid,
  input  logic [31:0]      t0_index,
  input  logic [3:0]       t0_seq,
  input  logic             t0_prev_valid,
  input  logic [31:0]      t0_prev_index,
  input  logic [3:0]       t0_prev_seq,

  // HISTOGRAM
  input  logic             hist_ready,
  output logic [3:0]       hist_inc,         // one bank, by bin[1:0]
  output logic [7:0]       hist_addr,        // bin[9:2]
  output logic [15:0]      range_misses,

  // RECORDS TO THE READOUT
  output logic             rec_valid,
  output logic             rec_status,
  output logic [1:0]       rec_lane,
  output logic [61:0]      rec_data,         // status: lane fields; event: {flags, t0_seq, amplitude, ToF}
  input  logic             rec_take
);

  logic [3:0]        in_valid;
  logic [3:0][63:0]  in_record;
  logic [3:0]        skid_empty;
  logic [3:0]        skid_several;
  logic [3:0][63:0]  skid_head;
  logic [3:0]        skid_pop;

  logic [1:0]        last_lane;
  logic [3:0]        pick;             // one-hot copy of pick_lane, 0 for no pick
  logic [1:0]        pick_lane;
  logic [63:0]       pick_data;
  logic              take;
  logic [3:0]        waiting_held;
  logic [3:0]        waiting_taken;
  logic [2:0]        next_if_held;
  logic [2:0]        next_if_taken;
  logic [2:0]        next_pick;

  logic              s1_valid;
  logic [1:0]        s1_lane;
  logic [63:0]       s1_data;
  logic              s1_status;
  logic              s1_older;
  logic [6:0]        unused_since_t0;
  logic [31:0]       s1_tof_latest;
  logic [31:0]       s1_tof_prev;

  logic              s2_valid;
  logic [1:0]        s2_lane;
  logic [61:0]       s2_data;
  logic              s2_status;
  logic              s2_older;
  logic [31:0]       s2_tof_latest;
  logic [31:0]       s2_tof_prev;
  logic              s2_t0_valid;
  logic              s2_prev_valid;
  logic [3:0]        s2_t0_seq;
  logic [3:0]        s2_prev_seq;

  logic [31:0]       tof;
  logic [5:0]        flags;
  logic [3:0]        seq;
  logic              filed_valid;
  logic [23:0]       bin_full;
  logic              in_range;
  logic              to_histogram;
  logic              to_readout;

  logic              advance3;
  logic              advance2;
  logic              advance1;

  // LANE INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 4'd0;
    end else begin
      in_valid <= lane_evt_valid;
    end
  end

  // Each lane's record register has its own clock gate, opened by that lane's valid.
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic        lane_clock;
    logic [63:0] in_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_evt_valid[k]),
      .test_enable (gates_open),
      .gated_clock (lane_clock)
    );

    always_ff @(posedge lane_clock or negedge rst_n) begin
      if (!rst_n) begin
        in_data <= 64'd0;
      end else if (lane_evt_valid[k]) begin
        in_data <= lane_evt_data[k];
      end
    end

    assign in_record[k] = in_data;
  end

  // SKID BUFFERS
  for (genvar k = 0; k < 4; k++) begin : g_skid
    evt_skid u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .gates_open (gates_open),
      .push      (in_valid[k]),
      .push_data (in_record[k]),
      .pop       (skid_pop[k]),
      .head      (skid_head[k]),
      .empty     (skid_empty[k]),
      .several   (skid_several[k])
    );
  end

  // READY LOOP
  // Ready is raised only while the buffer and the input register are empty. The loop through the
  // lane is three registers deep, so at most four records follow, and the buffer holds four. The bound
  // counts no pops, so it does not depend on when the pick takes a record.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_evt_ready <= 4'd0;
    end else begin
      lane_evt_ready <= skid_empty & ~in_valid;
    end
  end

  // PIPELINE ADVANCE
  assign advance3 = !rec_valid || rec_take;
  assign advance2 = !s2_valid || advance3;
  assign advance1 = !s1_valid || advance2;

  assign take     = advance1 && hist_ready && pick != 4'd0;
  assign skid_pop = take ? pick : 4'd0;

  // ROUND ROBIN
  // The pick is a register, so the select of the four skid heads starts from flops. It is formed one
  // cycle early from the buffer states of the next cycle, so a record is still taken in the cycle after
  // it lands and the pop timing is that of a pick made in the same cycle.
  function automatic logic [2:0] round_robin(input logic [3:0] waiting, input logic [1:0] after);
    logic       found;
    logic [1:0] lane;
    found = 1'b0;
    lane  = after;
    for (int step = 1; step <= 4; step++) begin
      if (!found && waiting[2'(after + 2'(step))]) begin
        found = 1'b1;
        lane  = 2'(after + 2'(step));
      end
    end
    return {found, lane};
  endfunction

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      waiting_held[k]  = !skid_empty[k] || in_valid[k];
      waiting_taken[k] = waiting_held[k];
      if (pick_lane == 2'(k)) begin
        waiting_taken[k] = skid_several[k] || in_valid[k];
      end
    end
  end

  assign next_if_held  = round_robin(waiting_held, last_lane);
  assign next_if_taken = round_robin(waiting_taken, pick_lane);
  assign next_pick     = take ? next_if_taken : next_if_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick      <= 4'd0;
      pick_lane <= 2'd0;
      last_lane <= 2'd3;
    end else begin
      pick      <= next_pick[2] ? 4'd1 << next_pick[1:0] : 4'd0;
      pick_lane <= next_pick[1:0];
      if (take) begin
        last_lane <= pick_lane;
      end
    end
  end

  // STAGE 1: PICK
  always_comb begin
    pick_data = 64'd0;
    for (int k = 0; k < 4; k++) begin
      pick_data = pick_data | (skid_head[k] & {64{pick[k]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_lane  <= 2'd0;
      s1_data  <= 64'd0;
    end else if (advance1) begin
      s1_valid <= take;
      if (take) begin
        s1_lane <= pick_lane;
        s1_data <= pick_data;
      end
    end
  end

  assign s1_status     = s1_data[63:62] == 2'b01;
  assign {s1_older, unused_since_t0, s1_tof_latest} = s1_data[39:0] - {t0_index, 8'd0};
  assign s1_tof_prev = s1_data[31:0] - 32'({t0_prev_index, 8'd0});

  // STAGE 2: DISTANCE TO BOTH T0
  // The T0 state is taken here with the distances, so a T0 that lands later cannot split a record.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid      <= 1'b0;
      s2_lane       <= 2'd0;
      s2_data       <= 62'd0;
      s2_status     <= 1'b0;
      s2_older      <= 1'b0;
      s2_tof_latest <= 32'd0;
      s2_tof_prev   <= 32'd0;
      s2_t0_valid   <= 1'b0;
      s2_prev_valid <= 1'b0;
      s2_t0_seq     <= 4'd0;
      s2_prev_seq   <= 4'd0;
    end else if (advance2) begin
      s2_valid      <= s1_valid;
      s2_lane       <= s1_lane;
      s2_data       <= s1_data[61:0];
      s2_status     <= s1_status;
      s2_older      <= s1_older;
      s2_tof_latest <= s1_tof_latest;
      s2_tof_prev   <= s1_tof_prev;
      s2_t0_valid   <= t0_valid;
      s2_prev_valid <= t0_prev_valid;
      s2_t0_seq     <= t0_seq;
      s2_prev_seq   <= t0_prev_seq;
    end
  end

  // T0 CHOICE AND BIN
  always_comb begin
    flags = {2'b00, s2_data[59:56]};
    if (s2_t0_valid && s2_older) begin
      tof         = s2_tof_prev;
      seq         = s2_prev_seq;
      filed_valid = s2_prev_valid;
      flags[5]    = 1'b1;
    end else begin
      tof         = s2_tof_latest;
      seq         = s2_t0_seq;
      filed_valid = s2_t0_valid;
    end
    flags[4] = !filed_valid;
  end

  assign bin_full     = tof[31:8] >> hist_shift;
  assign in_range     = bin_full[23:10] == 14'd0;
  assign to_histogram = s2_valid && !s2_status && evt_ctrl[1] && filed_valid;
  assign to_readout   = s2_valid && (s2_status || evt_ctrl[0]);

  // STAGE 3: ROUTING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_inc   <= 4'd0;
      hist_addr  <= 8'd0;
      rec_valid  <= 1'b0;
      rec_status <= 1'b0;
      rec_lane   <= 2'd0;
      rec_data   <= 62'd0;
    end else begin
      hist_inc <= 4'd0;
      if (advance3) begin
        rec_valid <= to_readout;
        if (to_histogram && in_range) begin
          hist_inc[bin_full[1:0]] <= 1'b1;
          hist_addr               <= bin_full[9:2];
        end
        if (to_readout) begin
          rec_status <= s2_status;
          rec_lane   <= s2_lane;
          rec_data   <= s2_status ? s2_data : {4'd0, flags, seq, s2_data[55:40], tof};
        end
      end
    end
  end

  // RANGE MISSES
  saturating_counter u_range_misses (
    .clk   (clk),
    .rst_n (rst_n),
    .count (advance3 && to_histogram && !in_range),
    .value (range_misses)
  );

endmodule
