// Template fitter: correlation sweeps, two-pulse refit, fine time and pulse records.
module lane_fitter #(
  parameter int N_MAC = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gates_open,     // scan shift or core reset

  // WINDOW
  input  logic        win_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        win_buf,       // the window selects the owned buffer itself
  input  logic [7:0]  win_base,      // the window adds the ring base itself
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] win_start,
  input  logic [7:0]  win_pre,
  input  logic [39:0] win_energy,
  input  logic [7:0]  win_q1,
  input  logic [7:0]  win_q2,
  input  logic        win_has2,
  output logic        fit_take,
  output logic        fit_done,
  output logic        fit_rd_en,
  output logic [7:0]  fit_rd_addr,
  input  logic [15:0] fit_rd_data,   // registered in the window, two cycles after fit_rd_en

  // EVENT QUEUE
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,

  // REGISTERS AND TEMPLATE
  input  logic [4:0]  tshift,
  input  logic [31:0] resid_thr,
  input  logic [15:0] dt_scale,
  input  logic        tmpl_we,
  input  logic [7:0]  tmpl_addr,
  input  logic [31:0] tmpl_wdata,
  output logic        fit_idle,
  output logic [9:0]  fit_max_cycles
);

  localparam int CPP        = (N_MAC >= 4) ? 1 : 2;  // cycles per sweep position
  localparam int PAIRS      = N_MAC / 2;             // multiplier pairs in the solve
  localparam int JACOBI_SLOTS  = 4 / PAIRS;
  localparam int JACOBI_PERIOD = (PAIRS == 2) ? 5 : 6;
  localparam int DT_LANE    = (N_MAC >= 3) ? 2 : 0;  // multiplier for b * DT_SCALE of a single pulse

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_PASS1,
    SEQ_PASS2
  } seq_state_t;

  typedef enum logic [1:0] {
    OUT_WAIT,
    OUT_FIRST,
    OUT_LAST
  } out_state_t;

  // WINDOW CONTEXT
  logic        busy_q;
  logic [4:0]  tshift_q;
  logic        has2_q;
  logic [7:0]  separation_q;    // s, the second peak's distance
  logic [31:0] start_q;
  logic [7:0]  pre_q;
  logic [31:0] base1_q;         // S + P
  logic [31:0] base2_q;         // S + P + s
  logic [30:0] round1_q;        // rounding half of rs(C, T)
  logic [15:0] round2_q;        // rounding half of rs(O, T - 15)
  logic [15:0] dt_scale_q;
  logic [41:0] limit_q;         // E - RESID_THR - 1, then shifted right by T
  logic [31:0] limit_thr_q;     // RESID_THR inverted
  logic        limit_carry_q;
  logic [1:0]  limit_add_q;     // halves of the subtraction still to do
  logic [4:0]  limit_count_q;
  logic        limit_load;
  logic        handover_clock;
  logic        limit_clock;

  // SEQUENCER
  seq_state_t  seq_q;
  logic [7:0]  position_q;
  logic        phase_q;
  logic        first_q;
  logic [2:0]  pass2_count_q;

  logic        kill;
  logic        stall;
  logic        issue;
  logic        phase_end;
  logic        last_issue;
  logic [8:0]  b_index;

  // READ PORTS
  logic        tmpl_a_en_q;
  logic [7:0]  tmpl_a_addr_q;
  logic        tmpl_b_en_q;
  logic [7:0]  tmpl_b_addr_q;
  logic        tmpl_write_q;
  logic [31:0] tmpl_wdata_q;
  logic [31:0] tmpl_a_rdata;
  logic [31:0] tmpl_b_rdata;

  logic [31:0] raw_a_q;
  logic [31:0] raw_b_q;

  // SWEEP TAGS BY STAGE
  logic        tag_i_valid_q;
  logic        tag_i_pass2_q;
  logic        tag_i_phase_q;
  logic        tag_i_bvalid_q;
  logic        tag_i_first_q;
  logic        tag_i_last_q;
  logic        tag_d_valid_q;
  logic        tag_d_pass2_q;
  logic        tag_d_phase_q;
  logic        tag_d_bvalid_q;
  logic        tag_d_first_q;
  logic        tag_d_last_q;
  logic        tag_r_valid_q;
  logic        tag_r_pass2_q;
  logic        tag_r_phase_q;
  logic        tag_r_bvalid_q;
  logic        tag_r_first_q;
  logic        tag_r_last_q;
  logic        tag_o_valid_q;
  logic        tag_o_pass2_q;
  logic        tag_o_phase_q;
  logic        tag_o_first_q;
  logic        tag_o_last_q;
  logic        tag_m1_valid_q;
  logic        tag_m1_pass2_q;
  logic        tag_m1_phase_q;
  logic        tag_m1_first_q;
  logic        tag_m1_last_q;
  logic        tag_m2_valid_q;
  logic        tag_m2_pass2_q;
  logic        tag_m2_phase_q;
  logic        tag_m2_first_q;
  logic        tag_m2_last_q;

  // SQUARE AND SOLVE TAGS BY STAGE
  logic                  square_q;
  logic                  square_o_q;
  logic                  square_m1_q;
  logic                  square_m2_q;
  logic                  square_extra_q;  // second square slot, for b * DT_SCALE with two multipliers
  logic                  dt_single_issue;
  logic                  dt_single_o_q;
  logic                  dt_single_m1_q;
  logic                  dt_single_m2_q;
  logic                  dt_pair_o_q;
  logic                  dt_pair_m1_q;
  logic                  dt_pair_m2_q;
  logic                  jacobi_issue;
  logic                  jacobi_final_issue;
  logic [PAIRS-1:0][1:0] jacobi_index;
  logic                  jacobi_o_q;
  logic                  jacobi_o_final_q;
  logic [PAIRS-1:0][1:0] jacobi_o_index_q;
  logic                  jacobi_m1_q;
  logic                  jacobi_m1_final_q;
  logic [PAIRS-1:0][1:0] jacobi_m1_index_q;
  logic                  jacobi_m2_q;
  logic                  jacobi_m2_final_q;
  logic [PAIRS-1:0][1:0] jacobi_m2_index_q;

  // MULTIPLIERS AND ACCUMULATORS
  logic [N_MAC-1:0][15:0] operand_x_q;
  logic [N_MAC-1:0][15:0] operand_y_q;
  logic [N_MAC-1:0][15:0] operand_x;
  logic [N_MAC-1:0][15:0] operand_y;
  logic [N_MAC-1:0][31:0] product;
  logic        tag_a_valid_q;
  logic        tag_a_pass2_q;
  logic        tag_a_phase_q;
  logic        tag_a_first_q;
  logic        tag_a_last_q;
  logic [3:0][19:0]       acc_low_q;
  logic [3:0]             acc_carry_q;
  logic [3:0][19:0]       acc_part_q;   // upper product bits waiting for the high half
  logic [3:0][19:0]       acc_high_q;
  logic [19:0]            acc_init;
  logic [19:0]            acc_init_high;

  // SCALED SUMS AND SOLVE STATE
  logic                   capture_q;
  logic                   capture_second_q;
  logic                   capture_pass2_q;
  logic [5:0]             scale_shift_q;  // T + 15 for pass 1 sums, T for overlaps
  logic [1:0][15:0]       scaled;
  logic [3:0][15:0]       c_q;        // c1 .. c4, a = c1 and b = c2
  logic [3:0][15:0]       r_q;        // r1 .. r4
  logic [1:0][15:0]       c12_q;
  logic [1:0][15:0]       c34_q;
  logic [1:0][15:0]       r12_q;
  logic [1:0][15:0]       r34_q;
  logic                   c12_load;
  logic                   c34_load;
  logic                   r12_load;
  logic                   r34_load;
  logic                   c12_clock;
  logic                   c34_clock;
  logic                   r12_clock;
  logic                   r34_clock;
  logic [3:0][15:0]       jacobi_q;   // a1, b1, a2, b2
  logic                   r_ready_q;

  logic [31:0]            square_sum_q;
  logic                   square_valid_q;
  logic                   refit_next;
  logic                   decided_q;
  logic                   refit_q;

  logic                   jacobi_run_q;
  logic                   jacobi_started_q;
  logic [1:0]             jacobi_step_q;
  logic [2:0]             jacobi_cycle_q;
  logic [PAIRS-1:0][17:0] jacobi_sum_q;
  logic [PAIRS-1:0][15:0] jacobi_c_q;
  logic [PAIRS-1:0][1:0]  jacobi_sum_index_q;
  logic                   jacobi_sum_valid_q;
  logic                   jacobi_sum_final_q;
  logic                   jacobi_final_q;
  logic                   jacobi_done_q;

  // DIVIDERS AND OUTPUT
  logic                   div_first_start;
  logic [31:0]            div_first_product;
  logic                   div_started_q;
  logic                   div_first_valid;
  logic [8:0]             div_first_fine;
  logic                   div_first_clamp;
  logic                   div_second_valid;
  logic [8:0]             div_second_fine;
  logic                   div_second_clamp;
  logic [63:0]            record_first;
  logic [63:0]            record_second;
  out_state_t             out_q;
  logic                   single_ready;
  logic                   refit_ready;
  logic                   handshake;
  logic                   finish;
  logic [9:0]             cycle_q;
  logic                   idle_q;

  function automatic logic [15:0] saturate19(input logic [18:0] value);
    if ((value[18:15] == 4'b0000) || (value[18:15] == 4'b1111)) begin
      return value[15:0];
    end
    return value[18] ? 16'h8000 : 16'h7FFF;
  endfunction

  // Sums enter with their rounding half already added, so rs() here is a plain shift. Both
  // passes shift the sum from {sum, 15'd0}, pass 1 by T + 15. The saturation test reads the
  // sum's bits from the shift amount up, beside the shifter rather than after it.
  function automatic logic [15:0] scale(input logic [39:0] sum, input logic [5:0] shift);
    logic [54:0] shifted;
    logic        overflow;
    shifted  = 55'(signed'({sum, 15'd0}) >>> shift);
    overflow = 1'b0;
    for (int j = 0; j < 39; j++) begin
      if ((j >= int'(shift)) && (sum[j] != sum[39])) begin
        overflow = 1'b1;
      end
    end
    if (!overflow) begin
      return shifted[15:0];
    end
    return sum[39] ? 16'h8000 : 16'h7FFF;
  endfunction

  function automatic logic [63:0] pulse_record(input logic pair, input logic second, input logic [15:0] amplitude,
                                               input logic [8:0] fine, input logic clamp, input logic [31:0] base);
    logic saturated;
    saturated = (amplitude == 16'h8000) || (amplitude == 16'h7FFF);
    return {2'b00, 2'b00, clamp, saturated, second, pair, amplitude, base + {32{fine[8]}}, fine[7:0]};
  endfunction

  // HAND-OVER
  assign fit_take = win_valid && !busy_q;

  clock_gate u_gate_handover (
    .clk         (clk),
    .enable      (fit_take),
    .test_enable (gates_open),
    .gated_clock (handover_clock)
  );

  always_ff @(posedge handover_clock or negedge rst_n) begin
    if (!rst_n) begin
      tshift_q <= '0;
      has2_q   <= 1'b0;
      separation_q    <= '0;
      start_q  <= '0;
      pre_q    <= '0;
      round1_q <= '0;
      round2_q <= '0;
      dt_scale_q <= '0;
    end else if (fit_take) begin
      tshift_q <= tshift;
      has2_q   <= win_has2;
      separation_q    <= win_has2 ? (win_q2 - win_q1) : 8'd0;
      start_q  <= win_start;
      pre_q    <= win_pre;
      round1_q <= (tshift == 5'd0) ? 31'd0 : (31'd1 << (tshift - 5'd1));
      round2_q <= (tshift >= 5'd16) ? (16'd1 << (tshift - 5'd16)) : 16'd0;
      dt_scale_q <= dt_scale;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base1_q <= '0;
      base2_q <= '0;
    end else begin
      base1_q <= start_q + {24'd0, pre_q};
      base2_q <= base1_q + {24'd0, separation_q};
    end
  end

  // Q > RESID_THR is tested as (E - RESID_THR - 1) >> T >= a*a + b*b, which is exact because
  // (a*a + b*b) * 2^T is a multiple of 2^T, and needs no 64-bit datapath. The subtraction
  // is done in two halves and the shift one bit per cycle, long before pass 1 ends.
  assign limit_load = fit_take || (limit_add_q == 2'd2) || (limit_add_q == 2'd1) || (limit_count_q != 5'd0);

  clock_gate u_gate_limit (
    .clk         (clk),
    .enable      (limit_load),
    .test_enable (gates_open),
    .gated_clock (limit_clock)
  );

  always_ff @(posedge limit_clock or negedge rst_n) begin
    if (!rst_n) begin
      limit_q       <= '0;
      limit_thr_q   <= '0;
      limit_carry_q <= 1'b0;
      limit_add_q   <= '0;
      limit_count_q <= '0;
    end else if (fit_take) begin
      limit_q       <= {2'b00, win_energy};
      limit_thr_q   <= ~resid_thr;
      limit_add_q   <= 2'd2;
      limit_count_q <= tshift;
    end else if (limit_add_q == 2'd2) begin
      {limit_carry_q, limit_q[20:0]} <= {1'b0, limit_q[20:0]} + {1'b0, limit_thr_q[20:0]};
      limit_add_q                    <= 2'd1;
    end else if (limit_add_q == 2'd1) begin
      limit_q[41:21] <= limit_q[41:21] + {10'h3FF, limit_thr_q[31:21]} + {20'd0, limit_carry_q};
      limit_add_q    <= 2'd0;
    end else if (limit_count_q != 5'd0) begin
      limit_q       <= {limit_q[41], limit_q[41:1]};
      limit_count_q <= limit_count_q - 5'd1;
    end
  end

  // SWEEP SEQUENCER
  // Pass 2 waits two cycles so that its first sums do not overwrite pass 1's before they
  // are scaled, and skips the issue slot of its sixth cycle, which a*a, b*b and b * DT_SCALE
  // take in the operand stage. With two multipliers b * DT_SCALE needs the seventh as well.
  always_comb begin
    stall      = (seq_q == SEQ_PASS2) && ((pass2_count_q < 3'd2) || (pass2_count_q == 3'd5)
                                          || ((N_MAC == 2) && (pass2_count_q == 3'd6)));
    issue      = (seq_q != SEQ_IDLE) && !stall && !kill;
    phase_end  = (CPP == 1) || phase_q;
    last_issue = (position_q == 8'hFF) && phase_end;
    b_index    = {1'b0, position_q} - {1'b0, separation_q};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_q         <= SEQ_IDLE;
      position_q         <= '0;
      phase_q       <= 1'b0;
      first_q       <= 1'b0;
      pass2_count_q <= '0;
    end else if (fit_take) begin
      seq_q         <= SEQ_PASS1;
      position_q         <= '0;
      phase_q       <= 1'b0;
      first_q       <= 1'b1;
      pass2_count_q <= '0;
    end else if (kill) begin
      seq_q <= SEQ_IDLE;
    end else if (seq_q != SEQ_IDLE) begin
      if ((seq_q == SEQ_PASS2) && (pass2_count_q != 3'd7)) begin
        pass2_count_q <= pass2_count_q + 3'd1;
      end

      if (issue && phase_end) begin
        phase_q <= 1'b0;
        first_q <= 1'b0;
        position_q   <= position_q + 8'd1;
        if (position_q == 8'hFF) begin
          if ((seq_q == SEQ_PASS1) && has2_q) begin
            seq_q   <= SEQ_PASS2;
            position_q   <= separation_q;
            first_q <= 1'b1;
          end else begin
            seq_q <= SEQ_IDLE;
          end
        end
      end else if (issue) begin
        phase_q <= 1'b1;
      end
    end
  end

  // READ PORTS
  // Template writes only come while the fitter is idle, so they share the address flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_rd_en     <= 1'b0;
      fit_rd_addr   <= '0;
      tmpl_a_en_q   <= 1'b0;
      tmpl_a_addr_q <= '0;
      tmpl_b_en_q   <= 1'b0;
      tmpl_b_addr_q <= '0;
      tmpl_write_q  <= 1'b0;
      tmpl_wdata_q  <= '0;
    end else begin
      fit_rd_en     <= issue && (seq_q == SEQ_PASS1);
      fit_rd_addr   <= position_q;
      tmpl_a_en_q   <= tmpl_we || issue;
      tmpl_a_addr_q <= tmpl_we ? tmpl_addr : position_q;
      tmpl_b_en_q   <= tmpl_we || (issue && !b_index[8]);
      tmpl_b_addr_q <= tmpl_we ? tmpl_addr : b_index[7:0];
      tmpl_write_q  <= tmpl_we;
      tmpl_wdata_q  <= tmpl_wdata;
    end
  end

  sram_sp_256x32 u_tmpl_a (
    .clk    (clk),
    .enable (tmpl_a_en_q),
    .write  (tmpl_write_q),
    .addr   (tmpl_a_addr_q),
    .wdata  (tmpl_wdata_q),
    .rdata  (tmpl_a_rdata)
  );

  sram_sp_256x32 u_tmpl_b (
    .clk    (clk),
    .enable (tmpl_b_en_q),
    .write  (tmpl_write_q),
    .addr   (tmpl_b_addr_q),
    .wdata  (tmpl_wdata_q),
    .rdata  (tmpl_b_rdata)
  );

  // Template read data is registered with no logic in front, for the macro's late clock-to-output.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_a_q <= '0;
      raw_b_q <= '0;
    end else begin
      raw_a_q <= tmpl_a_rdata;
      raw_b_q <= tmpl_b_rdata;
    end
  end

  // SWEEP TAG PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_i_valid_q  <= 1'b0;
      tag_i_pass2_q  <= 1'b0;
      tag_i_phase_q  <= 1'b0;
      tag_i_bvalid_q <= 1'b0;
      tag_i_first_q  <= 1'b0;
      tag_i_last_q   <= 1'b0;
      tag_d_valid_q  <= 1'b0;
      tag_d_pass2_q  <= 1'b0;
      tag_d_phase_q  <= 1'b0;
      tag_d_bvalid_q <= 1'b0;
      tag_d_first_q  <= 1'b0;
      tag_d_last_q   <= 1'b0;
      tag_r_valid_q  <= 1'b0;
      tag_r_pass2_q  <= 1'b0;
      tag_r_phase_q  <= 1'b0;
      tag_r_bvalid_q <= 1'b0;
      tag_r_first_q  <= 1'b0;
      tag_r_last_q   <= 1'b0;
      tag_o_valid_q  <= 1'b0;
      tag_o_pass2_q  <= 1'b0;
      tag_o_phase_q  <= 1'b0;
      tag_o_first_q  <= 1'b0;
      tag_o_last_q   <= 1'b0;
      tag_m1_valid_q <= 1'b0;
      tag_m1_pass2_q <= 1'b0;
      tag_m1_phase_q <= 1'b0;
      tag_m1_first_q <= 1'b0;
      tag_m1_last_q  <= 1'b0;
      tag_m2_valid_q <= 1'b0;
      tag_m2_pass2_q <= 1'b0;
      tag_m2_phase_q <= 1'b0;
      tag_m2_first_q <= 1'b0;
      tag_m2_last_q  <= 1'b0;
    end else begin
      tag_i_valid_q  <= issue;
      tag_i_pass2_q  <= seq_q == SEQ_PASS2;
      tag_i_phase_q  <= phase_q;
      tag_i_bvalid_q <= !b_index[8];
      tag_i_first_q  <= first_q;
      tag_i_last_q   <= last_issue;

      tag_d_valid_q  <= tag_i_valid_q && !kill;
      tag_d_pass2_q  <= tag_i_pass2_q;
      tag_d_phase_q  <= tag_i_phase_q;
      tag_d_bvalid_q <= tag_i_bvalid_q;
      tag_d_first_q  <= tag_i_first_q;
      tag_d_last_q   <= tag_i_last_q;

      tag_r_valid_q  <= tag_d_valid_q && !kill;
      tag_r_pass2_q  <= tag_d_pass2_q;
      tag_r_phase_q  <= tag_d_phase_q;
      tag_r_bvalid_q <= tag_d_bvalid_q;
      tag_r_first_q  <= tag_d_first_q;
      tag_r_last_q   <= tag_d_last_q;

      tag_o_valid_q  <= tag_r_valid_q && !kill;
      tag_o_pass2_q  <= tag_r_pass2_q;
      tag_o_phase_q  <= tag_r_phase_q;
      tag_o_first_q  <= tag_r_first_q;
      tag_o_last_q   <= tag_r_last_q;

      tag_m1_valid_q <= tag_o_valid_q && !kill;
      tag_m1_pass2_q <= tag_o_pass2_q;
      tag_m1_phase_q <= tag_o_phase_q;
      tag_m1_first_q <= tag_o_first_q;
      tag_m1_last_q  <= tag_o_last_q;

      tag_m2_valid_q <= tag_m1_valid_q && !kill;
      tag_m2_pass2_q <= tag_m1_pass2_q;
      tag_m2_phase_q <= tag_m1_phase_q;
      tag_m2_first_q <= tag_m1_first_q;
      tag_m2_last_q  <= tag_m1_last_q;
    end
  end

  // The window buffer is free once the last window word sits in the window's read flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_done <= 1'b0;
    end else begin
      fit_done <= tag_d_valid_q && !tag_d_pass2_q && tag_d_last_q;
    end
  end

  // SOLVE ISSUE
  always_comb begin
    jacobi_issue       = jacobi_run_q && (jacobi_cycle_q < 3'(JACOBI_SLOTS));
    jacobi_final_issue = jacobi_issue && (jacobi_step_q == 2'd2) && (jacobi_cycle_q == 3'(JACOBI_SLOTS - 1));
    for (int u = 0; u < PAIRS; u++) begin
      jacobi_index[u] = 2'(jacobi_cycle_q * PAIRS + u) ^ ((jacobi_step_q == 2'd1) ? 2'd2 : 2'd0);
    end
  end

  assign dt_single_issue = (N_MAC >= 3) ? square_q : square_extra_q;

  // OPERAND SELECT
  // Sweep product p of a position goes to multiplier p mod N_MAC in phase p / N_MAC.
  always_comb begin
    logic [15:0] t_a;
    logic [15:0] d_a;
    logic [15:0] t_b;
    logic [15:0] d_b;
    int          p;
    int          u;
    t_a = raw_a_q[31:16];
    d_a = raw_a_q[15:0];
    t_b = tag_r_bvalid_q ? raw_b_q[31:16] : 16'd0;
    d_b = tag_r_bvalid_q ? raw_b_q[15:0] : 16'd0;
    for (int k = 0; k < N_MAC; k++) begin
      p = tag_r_phase_q ? (N_MAC + k) : k;
      u = k / 2;
      operand_x[k] = '0;
      operand_y[k] = '0;
      if (square_q) begin
        if (k < 2) begin
          operand_x[k] = c_q[k];
          operand_y[k] = c_q[k];
        end
        if ((N_MAC >= 3) && (k == DT_LANE)) begin
          operand_x[k] = c_q[1];
          operand_y[k] = dt_scale_q;
        end
      end else if (square_extra_q) begin
        if (k == DT_LANE) begin
          operand_x[k] = c_q[1];
          operand_y[k] = dt_scale_q;
        end
      end else if (jacobi_final_q) begin
        if (k < 2) begin
          operand_x[k] = jacobi_q[2 * k + 1];
          operand_y[k] = dt_scale_q;
        end
      end else if (jacobi_issue) begin
        if (u < PAIRS) begin
          if (k % 2 == 0) begin
            operand_x[k] = (jacobi_index[u] >= 2'd2) ? jacobi_q[0] : jacobi_q[2];
            case (jacobi_index[u])
              2'd0:    operand_y[k] = r_q[0];
              2'd1:    operand_y[k] = r_q[2];
              2'd2:    operand_y[k] = r_q[0];
              default: operand_y[k] = r_q[1];
            endcase
          end else begin
            operand_x[k] = (jacobi_index[u] >= 2'd2) ? jacobi_q[1] : jacobi_q[3];
            case (jacobi_index[u])
              2'd0:    operand_y[k] = r_q[1];
              2'd1:    operand_y[k] = r_q[3];
              2'd2:    operand_y[k] = r_q[2];
              default: operand_y[k] = r_q[3];
            endcase
          end
        end
      end else if (p < 4) begin
        if (tag_r_pass2_q) begin
          operand_x[k] = (p < 2) ? t_a : d_a;
          operand_y[k] = (p % 2 == 1) ? d_b : t_b;
        end else begin
          operand_x[k] = fit_rd_data;
          case (p)
            0:       operand_y[k] = t_a;
            1:       operand_y[k] = d_a;
            2:       operand_y[k] = t_b;
            default: operand_y[k] = d_b;
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_x_q         <= '0;
      operand_y_q         <= '0;
      square_o_q         <= 1'b0;
      square_m1_q        <= 1'b0;
      square_m2_q        <= 1'b0;
      dt_single_o_q  <= 1'b0;
      dt_single_m1_q <= 1'b0;
      dt_single_m2_q <= 1'b0;
      dt_pair_o_q    <= 1'b0;
      dt_pair_m1_q   <= 1'b0;
      dt_pair_m2_q   <= 1'b0;
      jacobi_o_q        <= 1'b0;
      jacobi_o_final_q  <= 1'b0;
      jacobi_o_index_q  <= '0;
      jacobi_m1_q       <= 1'b0;
      jacobi_m1_final_q <= 1'b0;
      jacobi_m1_index_q <= '0;
      jacobi_m2_q       <= 1'b0;
      jacobi_m2_final_q <= 1'b0;
      jacobi_m2_index_q <= '0;
    end else begin
      operand_x_q         <= operand_x;
      operand_y_q         <= operand_y;
      square_o_q         <= square_q;
      square_m1_q        <= square_o_q;
      square_m2_q        <= square_m1_q;
      dt_single_o_q  <= dt_single_issue;
      dt_single_m1_q <= dt_single_o_q;
      dt_single_m2_q <= dt_single_m1_q;
      dt_pair_o_q    <= jacobi_final_q;
      dt_pair_m1_q   <= dt_pair_o_q;
      dt_pair_m2_q   <= dt_pair_m1_q;
      jacobi_o_q        <= jacobi_issue;
      jacobi_o_final_q  <= jacobi_final_issue;
      jacobi_o_index_q  <= jacobi_index;
      jacobi_m1_q       <= jacobi_o_q;
      jacobi_m1_final_q <= jacobi_o_final_q;
      jacobi_m1_index_q <= jacobi_o_index_q;
      jacobi_m2_q       <= jacobi_m1_q;
      jacobi_m2_final_q <= jacobi_m1_final_q;
      jacobi_m2_index_q <= jacobi_m1_index_q;
    end
  end

  // MULTIPLIERS
  for (genvar k = 0; k < N_MAC; k++) begin : g_mac
    lane_multiplier u_mult (
      .clk     (clk),
      .rst_n   (rst_n),
      .x       (operand_x_q[k]),
      .y       (operand_y_q[k]),
      .product (product[k])
    );
  end

  // ACCUMULATORS
  // The 40-bit sums are split into two 20-bit loops. The high half takes the low half's
  // carry one cycle later, so a sum is complete two cycles after its last product.
  assign acc_init      = tag_m2_pass2_q ? {4'd0, round2_q} : round1_q[19:0];
  assign acc_init_high = tag_a_pass2_q ? 20'd0 : {9'd0, round1_q[30:20]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_a_valid_q <= 1'b0;
      tag_a_pass2_q <= 1'b0;
      tag_a_phase_q <= 1'b0;
      tag_a_first_q <= 1'b0;
      tag_a_last_q  <= 1'b0;
    end else begin
      tag_a_valid_q <= tag_m2_valid_q && !kill;
      tag_a_pass2_q <= tag_m2_pass2_q;
      tag_a_phase_q <= tag_m2_phase_q;
      tag_a_first_q <= tag_m2_first_q;
      tag_a_last_q  <= tag_m2_last_q;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_acc
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_low_q[p]   <= '0;
        acc_carry_q[p] <= 1'b0;
        acc_part_q[p]  <= '0;
      end else if (tag_m2_valid_q && (tag_m2_phase_q == ((p / N_MAC) == 1))) begin
        {acc_carry_q[p], acc_low_q[p]} <= {1'b0, tag_m2_first_q ? acc_init : acc_low_q[p]}
                                          + {1'b0, product[p % N_MAC][19:0]};
        acc_part_q[p]                  <= {{8{product[p % N_MAC][31]}}, product[p % N_MAC][31:20]};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_high_q[p] <= '0;
      end else if (tag_a_valid_q && (tag_a_phase_q == ((p / N_MAC) == 1))) begin
        acc_high_q[p] <= (tag_a_first_q ? acc_init_high : acc_high_q[p]) + acc_part_q[p]
                         + {19'd0, acc_carry_q[p]};
      end
    end
  end

  // SCALING
  // Two scalers serve sums 1 and 2 in the first cycle and sums 3 and 4 in the second.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q        <= 1'b0;
      capture_second_q <= 1'b0;
      capture_pass2_q  <= 1'b0;
      scale_shift_q    <= '0;
      square_q         <= 1'b0;
      square_extra_q   <= 1'b0;
    end else begin
      capture_q        <= tag_a_valid_q && tag_a_last_q && !kill;
      capture_second_q <= capture_q;
      if (tag_a_valid_q && tag_a_last_q) begin
        capture_pass2_q <= tag_a_pass2_q;
        scale_shift_q   <= tag_a_pass2_q ? {1'b0, tshift_q} : ({1'b0, tshift_q} + 6'd15);
      end
      square_q         <= capture_q && !capture_pass2_q;
      square_extra_q   <= square_q && (N_MAC == 2);
    end
  end

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      scaled[u] = capture_second_q ? scale({acc_high_q[u + 2], acc_low_q[u + 2]}, scale_shift_q)
                                   : scale({acc_high_q[u], acc_low_q[u]}, scale_shift_q);
    end
  end

  // SCALED SUMS
  // Each pair of sums is taken in one scaler cycle of one pass and has its own clock gate.
  assign c12_load = capture_q && !capture_pass2_q;
  assign c34_load = capture_second_q && !capture_pass2_q;
  assign r12_load = capture_q && capture_pass2_q;
  assign r34_load = capture_second_q && capture_pass2_q;

  clock_gate u_gate_c12 (
    .clk         (clk),
    .enable      (c12_load),
    .test_enable (gates_open),
    .gated_clock (c12_clock)
  );

  always_ff @(posedge c12_clock or negedge rst_n) begin
    if (!rst_n) begin
      c12_q <= '0;
    end else if (c12_load) begin
      c12_q <= scaled;
    end
  end

  clock_gate u_gate_c34 (
    .clk         (clk),
    .enable      (c34_load),
    .test_enable (gates_open),
    .gated_clock (c34_clock)
  );

  always_ff @(posedge c34_clock or negedge rst_n) begin
    if (!rst_n) begin
      c34_q <= '0;
    end else if (c34_load) begin
      c34_q <= scaled;
    end
  end

  clock_gate u_gate_r12 (
    .clk         (clk),
    .enable      (r12_load),
    .test_enable (gates_open),
    .gated_clock (r12_clock)
  );

  always_ff @(posedge r12_clock or negedge rst_n) begin
    if (!rst_n) begin
      r12_q <= '0;
    end else if (r12_load) begin
      r12_q <= scaled;
    end
  end

  clock_gate u_gate_r34 (
    .clk         (clk),
    .enable      (r34_load),
    .test_enable (gates_open),
    .gated_clock (r34_clock)
  );

  always_ff @(posedge r34_clock or negedge rst_n) begin
    if (!rst_n) begin
      r34_q <= '0;
    end else if (r34_load) begin
      r34_q <= scaled;
    end
  end

  assign c_q = {c34_q, c12_q};
  assign r_q = {r34_q, r12_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_ready_q <= 1'b0;
    end else begin
      if (fit_take) begin
        r_ready_q <= 1'b0;
      end else if (capture_second_q && capture_pass2_q) begin
        r_ready_q <= 1'b1;
      end
    end
  end

  // REFIT DECISION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_sum_q   <= '0;
      square_valid_q <= 1'b0;
    end else begin
      square_sum_q   <= product[0] + product[1];
      square_valid_q <= square_m2_q;
    end
  end

  always_comb begin
    refit_next = !limit_q[41] && ((limit_q[40:32] != 9'd0) || (limit_q[31:0] >= square_sum_q));
    kill       = square_valid_q && has2_q && !refit_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided_q <= 1'b0;
      refit_q   <= 1'b0;
    end else if (fit_take) begin
      decided_q <= !win_has2;
      refit_q   <= 1'b0;
    end else if (square_valid_q && has2_q) begin
      decided_q <= 1'b1;
      refit_q   <= refit_next;
    end
  end

  // JACOBI STEPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jacobi_run_q     <= 1'b0;
      jacobi_started_q <= 1'b0;
      jacobi_step_q    <= '0;
      jacobi_cycle_q   <= '0;
    end else if (fit_take) begin
      jacobi_run_q     <= 1'b0;
      jacobi_started_q <= 1'b0;
      jacobi_step_q    <= '0;
      jacobi_cycle_q   <= '0;
    end else if (!jacobi_started_q) begin
      if (decided_q && refit_q && r_ready_q) begin
        jacobi_run_q     <= 1'b1;
        jacobi_started_q <= 1'b1;
      end
    end else if (jacobi_run_q) begin
      if (jacobi_final_issue) begin
        jacobi_run_q <= 1'b0;
      end
      if (jacobi_cycle_q == 3'(JACOBI_PERIOD - 1)) begin
        jacobi_cycle_q <= '0;
        jacobi_step_q  <= jacobi_step_q + 2'd1;
      end else begin
        jacobi_cycle_q <= jacobi_cycle_q + 3'd1;
      end
    end
  end

  // PAIR SUM AND UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jacobi_sum_q       <= '0;
      jacobi_c_q         <= '0;
      jacobi_sum_index_q <= '0;
      jacobi_sum_valid_q <= 1'b0;
      jacobi_sum_final_q <= 1'b0;
    end else begin
      for (int u = 0; u < PAIRS; u++) begin
        jacobi_sum_q[u]       <= 18'((33'($signed(product[2 * u])) + 33'($signed(product[2 * u + 1]))
                                   + 33'd16384) >> 15);
        jacobi_c_q[u]         <= c_q[jacobi_m2_index_q[u]];
        jacobi_sum_index_q[u] <= jacobi_m2_index_q[u];
      end
      jacobi_sum_valid_q <= jacobi_m2_q;
      jacobi_sum_final_q <= jacobi_m2_final_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jacobi_q <= '0;
    end else if (capture_q && !capture_pass2_q) begin
      jacobi_q[1:0] <= scaled;
    end else if (capture_second_q && !capture_pass2_q) begin
      jacobi_q[3:2] <= scaled;
    end else if (jacobi_sum_valid_q) begin
      for (int u = 0; u < PAIRS; u++) begin
        jacobi_q[jacobi_sum_index_q[u]] <= saturate19(19'($signed(jacobi_c_q[u])) - 19'($signed(jacobi_sum_q[u])));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jacobi_final_q <= 1'b0;
      jacobi_done_q  <= 1'b0;
    end else begin
      jacobi_final_q <= jacobi_sum_valid_q && jacobi_sum_final_q;
      if (fit_take) begin
        jacobi_done_q <= 1'b0;
      end else if (dt_pair_m2_q) begin
        jacobi_done_q <= 1'b1;
      end
    end
  end

  // FINE TIME
  assign div_first_start   = dt_single_m2_q || dt_pair_m2_q;
  assign div_first_product = dt_pair_m2_q ? product[0] : product[DT_LANE];

  lane_divider u_div_first (
    .clk           (clk),
    .rst_n         (rst_n),
    .gates_open    (gates_open),
    .start         (div_first_start),
    .amplitude     (jacobi_q[0]),
    .slope         (jacobi_q[1]),
    .slope_product (div_first_product),
    .scale_high    (dt_scale_q[15]),
    .valid         (div_first_valid),
    .fine          (div_first_fine),
    .clamp         (div_first_clamp)
  );

  lane_divider u_div_second (
    .clk           (clk),
    .rst_n         (rst_n),
    .gates_open    (gates_open),
    .start         (dt_pair_m2_q),
    .amplitude     (jacobi_q[2]),
    .slope         (jacobi_q[3]),
    .slope_product (product[1]),
    .scale_high    (dt_scale_q[15]),
    .valid         (div_second_valid),
    .fine          (div_second_fine),
    .clamp         (div_second_clamp)
  );

  // A divider's valid stays up from the previous window until it starts again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_started_q <= 1'b0;
    end else if (fit_take) begin
      div_started_q <= 1'b0;
    end else if (dt_single_m2_q) begin
      div_started_q <= 1'b1;
    end
  end

  // RECORDS
  always_comb begin
    record_first  = pulse_record(refit_q, 1'b0, jacobi_q[0], div_first_fine, div_first_clamp, base1_q);
    record_second = pulse_record(1'b1, 1'b1, jacobi_q[2], div_second_fine, div_second_clamp, base2_q);
    single_ready  = div_started_q && div_first_valid && decided_q && !refit_q;
    refit_ready   = jacobi_done_q && div_first_valid && div_second_valid;
    handshake     = res_valid && res_ready;
    finish        = handshake && (out_q == OUT_LAST);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_q     <= OUT_WAIT;
      res_valid <= 1'b0;
      res_data  <= '0;
    end else begin
      case (out_q)
        OUT_WAIT: begin
          if (busy_q && (single_ready || refit_ready)) begin
            res_valid <= 1'b1;
            res_data  <= record_first;
            out_q     <= out_state_t'(single_ready ? OUT_LAST : OUT_FIRST);
          end
        end
        OUT_FIRST: begin
          if (handshake) begin
            res_data <= record_second;
            out_q    <= OUT_LAST;
          end
        end
        default: begin
          if (handshake) begin
            res_valid <= 1'b0;
            out_q     <= OUT_WAIT;
          end
        end
      endcase
    end
  end

  // OWNERSHIP AND FIT TIME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q         <= 1'b0;
      idle_q         <= 1'b1;
      cycle_q        <= '0;
      fit_max_cycles <= '0;
    end else begin
      if (fit_take) begin
        busy_q  <= 1'b1;
        idle_q  <= 1'b0;
        cycle_q <= 10'd1;
      end else if (finish) begin
        busy_q <= 1'b0;
        idle_q <= 1'b1;
      end else if (busy_q && (cycle_q != 10'h3FF)) begin
        cycle_q <= cycle_q + 10'd1;
      end

      if (finish && (cycle_q > fit_max_cycles)) begin
        fit_max_cycles <= cycle_q;
      end
    end
  end

  assign fit_idle = idle_q;

endmodule
