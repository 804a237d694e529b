// Window capture into the two ring buffers, energy and peak search, and hand-over to the fitter.
module lane_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gates_open,     // scan shift or core reset

  // SAMPLE STREAM
  input  logic        pop,
  input  logic [12:0] y,
  input  logic [12:0] corrected,
  input  logic        loading,
  input  logic        resync,
  input  logic        tag_member,
  input  logic        tag_first,
  input  logic        tag_last,
  input  logic [7:0]  tag_pos,
  input  logic [7:0]  open_pre,
  input  logic [12:0] open_thr,
  input  logic [8:0]  open_split,
  input  logic [31:0] open_index,
  output logic        buffer_ready,
  output logic [8:0]  fresh_count,
  output logic        window_busy,    // a window is being written or waits for the fitter
  output logic        fitter_busy,    // the fitter owns a buffer

  // FITTER
  output logic        win_valid,
  output logic        win_buf,
  output logic [7:0]  win_base,
  output logic [31:0] win_start,
  output logic [7:0]  win_pre,
  output logic [39:0] win_energy,
  output logic [7:0]  win_q1,
  output logic [7:0]  win_q2,
  output logic        win_has2,
  input  logic        fit_take,
  input  logic        fit_done,
  input  logic        fit_rd_en,
  input  logic [7:0]  fit_rd_addr,
  output logic [15:0] fit_rd_data
);

  typedef enum logic [1:0] {
    FREE,
    ACTIVE,
    WAIT,
    FIT
  } buffer_state_t;

  buffer_state_t [1:0] state;
  buffer_state_t [1:0] state_next;
  logic [1:0]    fit_own;
  logic          fit_buf;
  logic [7:0]    fit_base;
  logic          active_buf;
  logic          activate;

  logic [7:0]    wr_addr;
  logic          write_decision;
  logic          wrapped;             // the entry overwritten next is fresh

  // capture side of the SRAM ports, one cycle ahead
  logic [1:0]    cap_en;
  logic          cap_we;
  logic [7:0]    cap_addr;
  logic [15:0]   cap_wdata;
  logic          cap_buf;

  logic [1:0]    sram_en;
  logic [1:0]    sram_we;
  logic [7:0]    sram_addr [2];
  logic [15:0]   sram_rdata [2];
  logic [7:0]    fit_addr;

  logic [12:0]   raw [2];
  logic          readback_d1;
  logic          readback_d2;
  logic          readback_d3;
  logic          readback_buf_d1;
  logic          readback_buf_d2;

  logic signed [21:0] new_low;        // y times its unsigned low byte
  logic signed [17:0] new_high;       // y times its signed top five bits, never negative
  logic signed [21:0] old_low;
  logic signed [17:0] old_high;
  logic [23:0]        old_product;
  logic [23:0]   old_square [3];
  logic [1:0]    old_count;
  logic [1:0]    old_slot;
  logic [31:0]   energy;
  logic [31:0]   energy_base;         // energy less the square that the next write overwrites
  logic [31:0]   energy_next;

  logic signed [12:0] y_signed;
  logic signed [12:0] old_value;
  logic               old_arrive;
  logic               consume;

  logic signed [12:0] sample;
  logic signed [12:0] thr_signed;
  logic signed [12:0] peak1;
  logic signed [12:0] peak2;
  logic [7:0]         pos1;
  logic [7:0]         pos2;
  logic               has_peak2;
  logic signed [12:0] peak1_next;
  logic signed [12:0] peak2_next;
  logic [7:0]         pos1_next;
  logic [7:0]         pos2_next;
  logic               has_peak2_next;
  logic               peak_load;
  logic               peak_clock;
  logic               window_end;

  logic [7:0]         end_base;
  logic [31:0]        end_start;
  logic               end_has2;
  logic               present_end;
  logic               queue_end;

  // second waiting window
  logic               queued_valid;
  logic               queued_buf;
  logic [7:0]         queued_base;
  logic [31:0]        queued_start;
  logic [7:0]         queued_pre;
  logic [39:0]        queued_energy;
  logic [7:0]         queued_q1;
  logic [7:0]         queued_q2;
  logic               queued_has2;
  logic               queued_clock;

  // BUFFER STATES
  assign buffer_ready = (state[0] == ACTIVE) || (state[1] == ACTIVE);
  assign active_buf   = (state[1] == ACTIVE);
  assign window_end   = cap_we && tag_last;
  assign window_busy  = tag_member || win_valid;
  assign fitter_busy  = fit_own[0] || fit_own[1];

  always_comb begin
    state_next = state;

    if (fit_done) begin
      for (int b = 0; b < 2; b++) begin
        if (state[b] == FIT) begin
          state_next[b] = FREE;
        end
      end
    end

    if (fit_take && win_valid) begin
      state_next[win_buf] = FIT;
    end

    if (window_end) begin
      state_next[cap_buf] = WAIT;
    end

    activate = 1'b0;
    if ((state_next[0] != ACTIVE) && (state_next[1] != ACTIVE)) begin
      if (state_next[0] == FREE) begin
        activate      = 1'b1;
        state_next[0] = ACTIVE;
      end else if (state_next[1] == FREE) begin
        activate      = 1'b1;
        state_next[1] = ACTIVE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0]  <= ACTIVE;
      state[1]  <= FREE;
      fit_own   <= 2'b00;
      win_valid <= 1'b0;
      fit_buf   <= 1'b0;
      fit_base  <= 8'd0;
    end else begin
      state     <= state_next;
      fit_own   <= {state_next[1] == FIT, state_next[0] == FIT};
      win_valid <= (state_next[0] == WAIT) || (state_next[1] == WAIT);
      if (fit_take && win_valid) begin
        fit_buf  <= win_buf;
        fit_base <= win_base;
      end
    end
  end

  // RING WRITE POINTER AND FRESH COUNT
  assign write_decision = pop && buffer_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr     <= 8'd0;
      fresh_count <= 9'd0;
    end else begin
      if (write_decision) begin
        wr_addr <= wr_addr + 8'd1;
      end
      if (activate || resync) begin
        fresh_count <= 9'd0;
      end else if (write_decision && !fresh_count[8]) begin
        fresh_count <= fresh_count + 9'd1;
      end
    end
  end

  assign wrapped = fresh_count[8];

  // CAPTURE PORT
  // Every write is followed by a read of the entry three places ahead, in the free cycle that the
  // release spacing guarantees, to feed the sliding energy sum.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_en    <= 2'b00;
      cap_we    <= 1'b0;
      cap_addr  <= 8'd0;
      cap_wdata <= 16'd0;
      cap_buf   <= 1'b0;
    end else if (write_decision) begin
      cap_en    <= active_buf ? 2'b10 : 2'b01;
      cap_we    <= 1'b1;
      cap_addr  <= wr_addr;
      cap_wdata <= {{3{y[12]}}, y};
      cap_buf   <= active_buf;
    end else if (cap_we) begin
      cap_we   <= 1'b0;
      cap_addr <= cap_addr + 8'd3;
    end else begin
      cap_en <= 2'b00;
    end
  end

  // SRAM PORTS
  assign fit_addr = fit_rd_addr + fit_base;

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign sram_en[b]   = fit_own[b] ? fit_rd_en : cap_en[b];
    assign sram_we[b]   = cap_we && !fit_own[b];
    assign sram_addr[b] = fit_own[b] ? fit_addr : cap_addr;
  end

  sram_sp_256x16 u_buf0 (
    .clk    (clk),
    .enable (sram_en[0]),
    .write  (sram_we[0]),
    .addr   (sram_addr[0]),
    .wdata  (cap_wdata),
    .rdata  (sram_rdata[0])
  );

  sram_sp_256x16 u_buf1 (
    .clk    (clk),
    .enable (sram_en[1]),
    .write  (sram_we[1]),
    .addr   (sram_addr[1]),
    .wdata  (cap_wdata),
    .rdata  (sram_rdata[1])
  );

  // READ DATA
  // Both SRAM outputs go straight into flops, and the fitter's select follows them, so
  // fit_rd_data is valid two cycles after fit_rd_en.
  assign fit_rd_data = fit_buf ? {{3{raw[1][12]}}, raw[1]} : {{3{raw[0][12]}}, raw[0]};

  // READ-BACK PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw[0]          <= 13'd0;
      raw[1]          <= 13'd0;
      readback_d1     <= 1'b0;
      readback_d2     <= 1'b0;
      readback_d3     <= 1'b0;
      readback_buf_d1 <= 1'b0;
      readback_buf_d2 <= 1'b0;
    end else begin
      raw[0]          <= sram_rdata[0][12:0];
      raw[1]          <= sram_rdata[1][12:0];
      readback_d1     <= (cap_en != 2'b00) && !cap_we;
      readback_d2     <= readback_d1;
      readback_d3     <= readback_d2;
      readback_buf_d1 <= cap_buf;
      readback_buf_d2 <= readback_buf_d1;
    end
  end

  // SQUARES
  // Both squares are registered as two partial products. The new one is summed in the energy
  // adder and the overwritten one on its way into the queue.
  assign y_signed    = corrected;
  assign old_value   = readback_buf_d2 ? raw[1] : raw[0];
  assign old_product = {old_high[15:0], 8'd0} + {{2{old_low[21]}}, old_low};
  assign old_arrive  = readback_d3;
  assign consume     = cap_we;
  assign old_slot    = old_count - {1'b0, consume};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_low  <= '0;
      new_high <= '0;
      old_low  <= '0;
      old_high <= '0;
    end else begin
      new_low  <= loading ? 22'sd0 : (y_signed * signed'({1'b0, y_signed[7:0]}));
      new_high <= loading ? 18'sd0 : (y_signed * signed'(y_signed[12:8]));
      old_low  <= old_value * signed'({1'b0, old_value[7:0]});
      old_high <= old_value * signed'(old_value[12:8]);
    end
  end

  // Squares of overwritten entries queue up in write order. The queue starts with three
  // placeholder entries because the first writes of a ring never overwrite fresh data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_square[0] <= 24'd0;
      old_square[1] <= 24'd0;
      old_square[2] <= 24'd0;
      old_count     <= 2'd3;
    end else begin
      if (consume) begin
        old_square[0] <= old_square[1];
        old_square[1] <= old_square[2];
      end
      if (old_arrive) begin
        old_square[old_slot] <= old_product;
      end
      old_count <= old_count + {1'b0, old_arrive} - {1'b0, consume};
    end
  end

  // ENERGY
  // The overwritten square is taken off in the cycle before the write, when the queue head is final.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_base <= 32'd0;
    end else begin
      energy_base <= energy - (wrapped ? {8'd0, old_square[0]} : 32'd0);
    end
  end

  assign energy_next = energy_base + {8'd0, new_high[15:0], 8'd0} + {{10{new_low[21]}}, new_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= 32'd0;
    end else if (activate || resync) begin
      energy <= 32'd0;
    end else if (cap_we) begin
      energy <= energy_next;
    end
  end

  // PEAK SEARCH
  assign sample     = cap_wdata[12:0];
  assign thr_signed = open_thr;

  always_comb begin
    peak1_next     = peak1;
    peak2_next     = peak2;
    pos1_next      = pos1;
    pos2_next      = pos2;
    has_peak2_next = has_peak2;
    if (tag_first) begin
      peak1_next     = sample;
      pos1_next      = tag_pos;
      peak2_next     = 13'd0;
      pos2_next      = 8'd0;
      has_peak2_next = 1'b0;
    end else if (tag_member) begin
      if ({1'b0, tag_pos} < open_split) begin
        if (sample > peak1) begin
          peak1_next = sample;
          pos1_next  = tag_pos;
        end
      end else if (!has_peak2 || (sample > peak2)) begin
        peak2_next     = sample;
        pos2_next      = tag_pos;
        has_peak2_next = 1'b1;
      end
    end
  end

  // The trackers change only in the two branches above, so their gate opens on either condition.
  assign peak_load = tag_first || tag_member;

  clock_gate u_gate_peak (
    .clk         (clk),
    .enable      (peak_load),
    .test_enable (gates_open),
    .gated_clock (peak_clock)
  );

  always_ff @(posedge peak_clock or negedge rst_n) begin
    if (!rst_n) begin
      peak1     <= 13'd0;
      peak2     <= 13'd0;
      pos1      <= 8'd0;
      pos2      <= 8'd0;
      has_peak2 <= 1'b0;
    end else begin
      peak1     <= peak1_next;
      peak2     <= peak2_next;
      pos1      <= pos1_next;
      pos2      <= pos2_next;
      has_peak2 <= has_peak2_next;
    end
  end

  // WINDOW RESULT
  // A window can end while the other buffer still waits for the fitter. It is queued behind
  // that buffer, so the hand-over registers always describe the older full buffer.
  assign end_base    = cap_addr + 8'd1;
  assign end_start   = open_index - {24'd0, open_pre};
  assign end_has2    = has_peak2_next && (peak2_next > thr_signed);
  assign present_end = window_end && (!win_valid || fit_take);
  assign queue_end   = window_end && win_valid && !fit_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_buf    <= 1'b0;
      win_base   <= 8'd0;
      win_start  <= 32'd0;
      win_pre    <= 8'd0;
      win_energy <= 40'd0;
      win_q1     <= 8'd0;
      win_q2     <= 8'd0;
      win_has2   <= 1'b0;
    end else if (present_end) begin
      win_buf    <= cap_buf;
      win_base   <= end_base;
      win_start  <= end_start;
      win_pre    <= open_pre;
      win_energy <= {8'd0, energy_next};
      win_q1     <= pos1_next;
      win_q2     <= pos2_next;
      win_has2   <= end_has2;
    end else if (fit_take && queued_valid) begin
      win_buf    <= queued_buf;
      win_base   <= queued_base;
      win_start  <= queued_start;
      win_pre    <= queued_pre;
      win_energy <= queued_energy;
      win_q1     <= queued_q1;
      win_q2     <= queued_q2;
      win_has2   <= queued_has2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_valid <= 1'b0;
    end else if (queue_end) begin
      queued_valid <= 1'b1;
    end else if (fit_take) begin
      queued_valid <= 1'b0;
    end
  end

  clock_gate u_gate_queued (
    .clk         (clk),
    .enable      (queue_end),
    .test_enable (gates_open),
    .gated_clock (queued_clock)
  );

  always_ff @(posedge queued_clock or negedge rst_n) begin
    if (!rst_n) begin
      queued_buf    <= 1'b0;
      queued_base   <= 8'd0;
      queued_start  <= 32'd0;
      queued_pre    <= 8'd0;
      queued_energy <= 40'd0;
      queued_q1     <= 8'd0;
      queued_q2     <= 8'd0;
      queued_has2   <= 1'b0;
    end else if (queue_end) begin
      queued_buf    <= cap_buf;
      queued_base   <= end_base;
      queued_start  <= end_start;
      queued_pre    <= open_pre;
      queued_energy <= {8'd0, energy_next};
      queued_q1     <= pos1_next;
      queued_q2     <= pos2_next;
      queued_has2   <= end_has2;
    end
  end

endmodule
