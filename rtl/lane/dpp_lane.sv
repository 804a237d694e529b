// One ADC lane: capture, elastic buffer, deskew, baseline, trigger, window, fitter and event queue.
module dpp_lane #(
  parameter int N_MAC = 4
) (
  // CORE CLOCK AND RESET
  input  logic        clk_core,
  input  logic        rst_n,

  // ADC PINS
  input  logic        adc_clk,
  input  logic [5:0]  adc_d,
  input  logic        adc_fr,

  // DESKEW
  output logic        dsk_stb,       // one sample written into the deskew buffer
  output logic        dsk_stb_fr,    // that sample carries the frame flag
  output logic        dsk_pop_fr,    // the sample popped by a release carries the frame flag
  output logic        dsk_err,       // overflow or underflow, one cycle
  output logic        dsk_ready,     // frame found since the last resync
  input  logic        dsk_rel,
  input  logic        dsk_resync,

  // EVENTS
  output logic        evt_valid,
  output logic [63:0] evt_data,
  input  logic        evt_ready,

  // CONFIGURATION
  input  logic        cfg_valid,
  input  logic [8:0]  cfg_addr,
  input  logic [31:0] cfg_data,

  // SCAN
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out
);

  logic        adc_clk_int;
  logic        rst_core_n;
  logic        rst_adc_request_n;
  logic        rst_adc_n;
  logic        gates_open;

  logic        word_valid;
  logic [12:0] word;
  logic        fifo_valid;
  logic [12:0] fifo_word;
  logic        fifo_overflow;

  logic        resync;
  logic        pop;
  logic [11:0] head;
  logic [31:0] sample_index;
  logic [12:0] y;
  logic [12:0] corrected;
  logic        loading;
  logic        freeze;

  logic        lost;
  logic        window_open;
  logic        tag_member;
  logic        tag_first;
  logic        tag_last;
  logic [7:0]  tag_pos;
  logic [7:0]  open_pre;
  logic [12:0] open_thr;
  logic [8:0]  open_split;
  logic [31:0] open_index;
  logic        buffer_ready;
  logic [8:0]  fresh_count;
  logic        window_busy;
  logic        fitter_busy;

  logic        win_valid;
  logic        win_buf;
  logic [7:0]  win_base;
  logic [31:0] win_start;
  logic [7:0]  win_pre;
  logic [39:0] win_energy;
  logic [7:0]  win_q1;
  logic [7:0]  win_q2;
  logic        win_has2;
  logic        fit_take;
  logic        fit_done;
  logic        fit_rd_en;
  logic [7:0]  fit_rd_addr;
  logic [15:0] fit_rd_data;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_ready;
  logic        fit_idle;
  logic [9:0]  fit_max_cycles;

  logic        trig_en;
  logic        adc_reset;
  logic [3:0]  bl_shift;
  logic [12:0] trig_thr;
  logic [7:0]  pretrig;
  logic [31:0] resid_thr;
  logic [4:0]  tshift;
  logic [7:0]  sep_min;
  logic [15:0] dt_scale;
  logic        tmpl_valid;
  logic        tmpl_we;
  logic [7:0]  tmpl_addr;
  logic [31:0] tmpl_wdata;
  logic        status_request;
  logic [63:0] status_record;

  // RESETS
  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_n)
  );

  // The register bit is masked in scan mode so that shifting through it cannot reset the ADC domain.
  assign rst_adc_request_n = rst_n && (!adc_reset || scan_mode);

  // The clock gates are held open during the core reset as well as in scan shift. A reset that is
  // low from time zero has no edge in two-state simulation, so a flop there is reset only at a
  // clock edge, and a closed gate would leave it at its power-up value.
  assign gates_open = scan_en || !rst_core_n;

  reset_sync u_rst_adc (
    .clk       (adc_clk_int),
    .rst_in_n  (rst_adc_request_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_adc_n)
  );

  // ADC DOMAIN
  lane_capture u_capture (
    .adc_clk     (adc_clk),
    .clk_core    (clk_core),
    .scan_mode   (scan_mode),
    .rst_adc_n   (rst_adc_n),
    .adc_d       (adc_d),
    .adc_fr      (adc_fr),
    .adc_clk_int (adc_clk_int),
    .word_valid  (word_valid),
    .word        (word)
  );

  lane_efifo u_efifo (
    .adc_clk_int (adc_clk_int),
    .rst_adc_n   (rst_adc_n),
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .hold        (adc_reset),
    .word_valid  (word_valid),
    .word        (word),
    .read_valid  (fifo_valid),
    .read_word   (fifo_word),
    .overflow    (fifo_overflow)
  );

  // SAMPLE PATH
  lane_deskew u_deskew (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .dsk_rel       (dsk_rel),
    .dsk_resync    (dsk_resync),
    .hold          (adc_reset),
    .in_valid      (fifo_valid),
    .in_word       (fifo_word),
    .fifo_overflow (fifo_overflow),
    .dsk_stb       (dsk_stb),
    .dsk_stb_fr    (dsk_stb_fr),
    .dsk_pop_fr    (dsk_pop_fr),
    .dsk_err       (dsk_err),
    .dsk_ready     (dsk_ready),
    .resync        (resync),
    .pop           (pop),
    .head          (head),
    .sample_index  (sample_index)
  );

  lane_baseline u_baseline (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .head      (head),
    .pop       (pop),
    .resync    (resync),
    .freeze    (freeze),
    .bl_shift  (bl_shift),
    .y         (y),
    .corrected (corrected),
    .loading   (loading)
  );

  lane_trigger u_trigger (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .pop          (pop),
    .y            (y),
    .sample_index (sample_index),
    .resync       (resync),
    .trig_en      (trig_en),
    .tmpl_valid   (tmpl_valid),
    .trig_thr     (trig_thr),
    .pretrig      (pretrig),
    .sep_min      (sep_min),
    .buffer_ready (buffer_ready),
    .fresh_count  (fresh_count),
    .freeze       (freeze),
    .lost         (lost),
    .window_open  (window_open),
    .tag_member   (tag_member),
    .tag_first    (tag_first),
    .tag_last     (tag_last),
    .tag_pos      (tag_pos),
    .open_pre     (open_pre),
    .open_thr     (open_thr),
    .open_split   (open_split),
    .open_index   (open_index)
  );

  lane_window u_window (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .gates_open   (gates_open),
    .pop          (pop),
    .y            (y),
    .corrected    (corrected),
    .loading      (loading),
    .resync       (resync),
    .tag_member   (tag_member),
    .tag_first    (tag_first),
    .tag_last     (tag_last),
    .tag_pos      (tag_pos),
    .open_pre     (open_pre),
    .open_thr     (open_thr),
    .open_split   (open_split),
    .open_index   (open_index),
    .buffer_ready (buffer_ready),
    .fresh_count  (fresh_count),
    .window_busy  (window_busy),
    .fitter_busy  (fitter_busy),
    .win_valid    (win_valid),
    .win_buf      (win_buf),
    .win_base     (win_base),
    .win_start    (win_start),
    .win_pre      (win_pre),
    .win_energy   (win_energy),
    .win_q1       (win_q1),
    .win_q2       (win_q2),
    .win_has2     (win_has2),
    .fit_take     (fit_take),
    .fit_done     (fit_done),
    .fit_rd_en    (fit_rd_en),
    .fit_rd_addr  (fit_rd_addr),
    .fit_rd_data  (fit_rd_data)
  );

  // FITTER
  lane_fitter #(
    .N_MAC (N_MAC)
  ) u_fitter (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .gates_open     (gates_open),
    .win_valid      (win_valid),
    .win_buf        (win_buf),
    .win_base       (win_base),
    .win_start      (win_start),
    .win_pre        (win_pre),
    .win_energy     (win_energy),
    .win_q1         (win_q1),
    .win_q2         (win_q2),
    .win_has2       (win_has2),
    .fit_take       (fit_take),
    .fit_done       (fit_done),
    .fit_rd_en      (fit_rd_en),
    .fit_rd_addr    (fit_rd_addr),
    .fit_rd_data    (fit_rd_data),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .tshift         (tshift),
    .resid_thr      (resid_thr),
    .dt_scale       (dt_scale),
    .tmpl_we        (tmpl_we),
    .tmpl_addr      (tmpl_addr),
    .tmpl_wdata     (tmpl_wdata),
    .fit_idle       (fit_idle),
    .fit_max_cycles (fit_max_cycles)
  );

  // REGISTERS AND EVENTS
  lane_regs u_regs (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .gates_open     (gates_open),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .window_open    (window_open),
    .window_busy    (window_busy),
    .fitter_busy    (fitter_busy),
    .fit_idle       (fit_idle),
    .lost           (lost),
    .fit_done       (fit_done),
    .fit_max_cycles (fit_max_cycles),
    .dsk_ready      (dsk_ready),
    .trig_en        (trig_en),
    .adc_reset      (adc_reset),
    .bl_shift       (bl_shift),
    .trig_thr       (trig_thr),
    .pretrig        (pretrig),
    .resid_thr      (resid_thr),
    .tshift         (tshift),
    .sep_min        (sep_min),
    .dt_scale       (dt_scale),
    .tmpl_valid     (tmpl_valid),
    .tmpl_we        (tmpl_we),
    .tmpl_addr      (tmpl_addr),
    .tmpl_wdata     (tmpl_wdata),
    .status_request (status_request),
    .status_record  (status_record)
  );

  lane_event u_event (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .gates_open     (gates_open),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .status_request (status_request),
    .status_record  (status_record),
    .evt_valid      (evt_valid),
    .evt_data       (evt_data),
    .evt_ready      (evt_ready)
  );

  // SCAN
  // The chain is stitched after synthesis.
  assign scan_out = 1'b0;

endmodule
