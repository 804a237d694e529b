`timescale 1ns/1ps

module chip_quiet_tb;

  `include "tb/dpp_ref.svh"

  // DUT PORTS

  logic        clk_core = 0;
  logic        rst_n = 1;                      // falls in bring_up, so that the asynchronous resets act on an edge
  logic [4:0]  scan_out;
  logic        adc_clk [4];
  logic [5:0]  adc_d [4];
  logic        adc_fr [4];
  logic        ro_clk;
  logic [15:0] ro_d;
  logic        ro_valid;
  logic [3:0]  cmd_d = 0;
  logic        cmd_stb = 0;

  initial
    for (int j = 0; j < 4; j++) begin
      adc_clk[j] = 0;
      adc_d[j] = 0;
      adc_fr[j] = 0;
    end

  dpp_chip dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .scan_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (5'd0),
    .scan_out  (scan_out),
    .adc0_clk  (adc_clk[0]),
    .adc0_d    (adc_d[0]),
    .adc0_fr   (adc_fr[0]),
    .adc1_clk  (adc_clk[1]),
    .adc1_d    (adc_d[1]),
    .adc1_fr   (adc_fr[1]),
    .adc2_clk  (adc_clk[2]),
    .adc2_d    (adc_d[2]),
    .adc2_fr   (adc_fr[2]),
    .adc3_clk  (adc_clk[3]),
    .adc3_d    (adc_d[3]),
    .adc3_fr   (adc_fr[3]),
    .ro_clk    (ro_clk),
    .ro_d      (ro_d),
    .ro_valid  (ro_valid),
    .cmd_d     (cmd_d),
    .cmd_stb   (cmd_stb)
  );

  // RUN SETTINGS

  // The configuration and the end point are those of the locked chip bench's workload run, so that both
  // runs last the same time: lanes on baselines of 300 to 750, frame offsets of up to four lane cycles,
  // HIST_SHIFT 4, the workload's registers, then quiet input to sample 22,760, 200 idle readout periods,
  // a status request and a histogram dump.
  localparam int LAST_SAMPLE = 7000 + 256 * 60 + 400;
  localparam int NOISE = 3;                    // counts either side of the baseline, far below TRIG_THR
  localparam int HIST_SHIFT = 4;

  // One T0 for each span of the histogram at HIST_SHIFT 4 (1,024 bins of 16 samples, 327.68 us), the
  // longest beam period whose events the workload's histogram holds.
  localparam int T0_SAMPLES = 1024 * 16;

  string  test_name;
  int     seed = 1;
  real    period = 7.142857;

  function automatic real lane_cycle();
    return 2.8 * period;
  endfunction

  // the rest of the time step still runs after $finish, so the failing process stops here
  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s (%0.3f ns)", test_name, reason, $realtime);
    $finish;
    wait (0);
  endtask

  task automatic wait_until(input real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  task automatic wait_ns(input real t);
    wait_until($realtime + t);
  endtask

  // CORE CLOCK

  initial begin
    longint m;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "quiet";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    m = 0;
    forever begin
      m++;
      wait_until(m * period);
      clk_core = 1;
      wait_until(m * period + period / 2.0);
      clk_core = 0;
    end
  end

  // ADC LANES

  adc_stream stream [4];
  real       lane_start [4];
  longint    adc_next [4];
  int        frame_offset [4];
  bit        adc_running = 0;

  // a lane edge at least 0.2 ns away from every core edge
  function automatic real safe_phase(real fraction);
    real step;
    step = period / 5.0;
    return 0.2 + fraction * (step - 0.4) + step * $floor(fraction * 13.0);
  endfunction

  task automatic adc_driver(input int j);
    real rise;
    forever begin
      rise = lane_start[j] + lane_cycle() * adc_next[j];
      wait_until(rise - 6.0);
      adc_d[j] = stream[j].value(adc_next[j])[11:6];
      adc_fr[j] = stream[j].is_frame(adc_next[j]);
      wait_until(rise);
      adc_clk[j] = 1;
      wait_until(rise + 4.0);
      adc_d[j] = stream[j].value(adc_next[j])[5:0];
      adc_fr[j] = 0;
      wait_until(rise + lane_cycle() / 2.0);
      adc_clk[j] = 0;
      adc_next[j]++;
    end
  endtask

  initial begin
    wait (adc_running);
    fork
      adc_driver(0);
      adc_driver(1);
      adc_driver(2);
      adc_driver(3);
    join_none
  end

  // COMMAND PORT

  // each item is {cmd_stb, cmd_d}, driven 2 to 14 ns after a ro_clk rise
  logic [4:0] cmd_queue [$];
  longint     t0_sent = 0;

  initial begin
    logic [4:0] item;
    forever begin
      @(posedge ro_clk);
      wait_ns(2.0 + $urandom_range(0, 1200) / 100.0);
      item = (cmd_queue.size() > 0) ? cmd_queue.pop_front() : 5'd0;
      cmd_stb = item[4];
      cmd_d = item[3:0];
    end
  end

  function automatic void push_packet(logic [3:0] nibbles [$]);
    logic [3:0] check;
    check = 0;
    foreach (nibbles[k]) begin
      cmd_queue.push_back({1'b1, nibbles[k]});
      check ^= nibbles[k];
    end
    cmd_queue.push_back({1'b1, check});
    cmd_queue.push_back(5'd0);
  endfunction

  function automatic void send_register(logic [3:0] target, logic [3:0] address, logic [31:0] data);
    logic [3:0] p [$];
    p = {4'h1, 4'd10, target, address};
    for (int k = 7; k >= 0; k--)
      p.push_back(data[4 * k +: 4]);
    push_packet(p);
  endfunction

  function automatic void send_template_word(int index, logic [31:0] word);
    logic [3:0] p [$];
    p = {4'h2, 4'd11, 4'hF, 4'(index >> 4), 4'(index)};
    for (int k = 7; k >= 0; k--)
      p.push_back(word[4 * k +: 4]);
    push_packet(p);
  endfunction

  function automatic void send_simple(logic [3:0] kind);
    logic [3:0] p [$];
    p = {kind, 4'd0};
    push_packet(p);
  endfunction

  function automatic void send_t0();
    logic [3:0] p [$];
    p = {4'h3, 4'd2, 4'h0, 4'h0};
    push_packet(p);
    t0_sent++;
  endfunction

  task automatic drain_commands();
    while (cmd_queue.size() > 0)
      @(posedge ro_clk);
    repeat (2) @(posedge ro_clk);
  endtask

  // READOUT

  // Only records that were asked for may appear: status records after a status request and chunks
  // after a dump request. An event record fails the run.
  logic [15:0] words [$];
  int          record_length = 0;
  bit          in_reset = 1;
  int          status_due = 0;                 // records still due for a status request
  bit          dump_due = 0;
  int          next_chunk = 0;
  int          nonzero_bins = 0;
  logic [15:0] lane_status [4][6];
  logic [15:0] top_status [5];
  longint      idle_periods = 0;

  function automatic int length_of(logic [3:0] kind);
    case (kind)
      4'h2: return 33;
      4'h3: return 6;
      4'h4: return 5;
      default: return 0;
    endcase
  endfunction

  always @(posedge ro_clk) begin
    if (!in_reset) begin
      idle_periods = ro_valid ? 0 : idle_periods + 1;
      if (!ro_valid && ro_d !== 16'd0)
        fail($sformatf("ro_d %04h while ro_valid is 0", ro_d));
      if (ro_valid) begin
        if (words.size() == 0) begin
          if (ro_d[15:12] == 4'h1)
            fail($sformatf("event record %04h on a quiet input", ro_d));
          record_length = length_of(ro_d[15:12]);
          if (record_length == 0)
            fail($sformatf("readout word %04h starts no known record", ro_d));
          if (record_length == 33 ? !dump_due : status_due == 0)
            fail($sformatf("record %04h not requested", ro_d));
        end
        words.push_back(ro_d);
        if (words.size() == record_length) begin
          take_record();
          words.delete();
        end
      end else if (words.size() > 0)
        fail($sformatf("record %04h broken off after %0d words", words[0], words.size()));
    end
  end

  task automatic take_record();
    case (words[0][15:12])
      4'h2: begin
        if (words[0][9:4] != next_chunk || words[0][11:10] != 0 || words[0][3:0] != 0)
          fail($sformatf("chunk header %04h where chunk %0d was due", words[0], next_chunk));
        for (int k = 1; k < 33; k++)
          if (words[k] != 0)
            nonzero_bins++;
        next_chunk++;
        if (next_chunk == 64) begin
          next_chunk = 0;
          dump_due = 0;
        end
      end
      4'h3: begin
        if (words[0][11:10] != 0 || words[0][7:0] != 0 || words[0][9:8] != 5 - status_due)
          fail($sformatf("lane status header %04h where lane %0d was due", words[0], 5 - status_due));
        for (int k = 0; k < 6; k++)
          lane_status[words[0][9:8]][k] = words[k];
        status_due--;
      end
      4'h4: begin
        if (status_due != 1 || words[0][11:0] != 0)
          fail($sformatf("top status %04h before the four lane status records", words[0]));
        for (int k = 0; k < 5; k++)
          top_status[k] = words[k];
        status_due--;
      end
      default: ;
    endcase
  endtask

  // ro_d and ro_valid change once per ro_clk period, one core period after its rise
  real last_ro_rise = -1000.0;
  real last_change = -1000.0;
  int  changes_in_period = 0;

  always @(posedge ro_clk) begin
    last_ro_rise = $realtime;
    changes_in_period = 0;
  end

  always @(ro_d or ro_valid) begin
    if (!in_reset && $realtime != last_change) begin
      last_change = $realtime;
      changes_in_period++;
      if (changes_in_period > 1)
        fail("ro_d or ro_valid changed twice in one ro_clk period");
      if ($realtime - last_ro_rise < period - 0.5 || $realtime - last_ro_rise > period + 0.5)
        fail($sformatf("ro_d or ro_valid changed %0.3f ns after ro_clk rose", $realtime - last_ro_rise));
    end
  end

  // STATUS

  task automatic request_status();
    int waited;
    status_due = 5;
    send_simple(4'h5);
    drain_commands();
    waited = 0;
    while (status_due > 0) begin
      @(posedge ro_clk);
      waited++;
      if (waited > 500)
        fail("no status records after a status request");
    end
    for (int j = 0; j < 4; j++)
      $display("lane %0d status: lost %0d dropped %0d fitted %0d max_fit_cycles %0d flags %03b", j,
               lane_status[j][1], lane_status[j][2], lane_status[j][3], lane_status[j][4], lane_status[j][5][2:0]);
    $display("top status: dropped packets %0d deskew errors %0d resyncs %0d range misses %0d",
             top_status[1], top_status[2], top_status[3], top_status[4]);
    for (int j = 0; j < 4; j++) begin
      if (lane_status[j][1] != 0 || lane_status[j][3] != 0 || lane_status[j][4] != 0)
        fail($sformatf("lane %0d lost or fitted a window on a quiet input", j));
      if (lane_status[j][2] != 0)
        fail($sformatf("lane %0d dropped template writes", j));
      if (lane_status[j][5] !== 16'h0003)
        fail($sformatf("lane %0d flags %03b, busy with the trigger on, ready and template valid due", j, lane_status[j][5][2:0]));
    end
    if (top_status[1] != 0 || top_status[2] != 0 || top_status[4] != 0)
      fail("packets dropped, deskew errors or range misses on a quiet input");
  endtask

  // WATCHDOG

  initial begin
    #1;
    wait_until(2.0 * LAST_SAMPLE * lane_cycle());
    fail("watchdog: the run did not finish");
  end

  // RUN

  initial begin
    wait (test_name.len() > 0);
    #1;
    void'($urandom(seed));
    if (test_name != "quiet")
      fail($sformatf("unknown test %s", test_name));
    run_quiet();
  end

  task automatic run_quiet();
    logic [31:0] template_words [256];
    lane_model   model;
    real         fraction;
    longint      next_t0;
    int          resyncs;

    // streams that the model never triggers on
    make_template(16, 8, 1, template_words);
    for (int j = 0; j < 4; j++) begin
      stream[j] = new(LAST_SAMPLE + 3000, 300 + 150 * j, seed + j, NOISE, 10);
      model = new;
      foreach (template_words[w])
        model.write_template(w, template_words[w], 1);
      model.write_register(4, 32'd8);
      model.write_register(1, 32'd100);
      model.write_register(3, 32'd1000);
      model.write_register(0, 32'h41);
      for (longint k = 0; k < stream[j].sample.size(); k++)
        model.push(k, stream[j].value(k));
      if (model.windows.size() != 0)
        fail($sformatf("bench: the quiet stream of lane %0d opens %0d windows in the model", j, model.windows.size()));
    end

    // bring up as the workload run does, with each ADC clock giving three edges during the reset
    for (int j = 0; j < 4; j++) begin
      frame_offset[j] = $urandom_range(0, 4);
      fraction = $urandom_range(0, 999) / 1000.0;
      lane_start[j] = 3.0 * lane_cycle() + lane_cycle() * frame_offset[j] + safe_phase(fraction);
      adc_next[j] = 0;
      $display("lane %0d: frame offset %0d lane cycles, first edge %0.3f ns", j, frame_offset[j], lane_start[j]);
    end
    rst_n = 0;
    in_reset = 1;
    for (int e = 0; e < 3; e++) begin
      wait_ns(2.5);
      for (int j = 0; j < 4; j++)
        adc_clk[j] = 1;
      wait_ns(2.5);
      for (int j = 0; j < 4; j++)
        adc_clk[j] = 0;
    end
    repeat (5) @(posedge clk_core);
    adc_running = 1;
    wait_ns(3.3);
    rst_n = 1;
    repeat (3) @(posedge ro_clk);
    in_reset = 0;

    // the workload's configuration and first T0
    send_register(4'hF, 4'h0, 32'(HIST_SHIFT));
    for (int w = 0; w < 256; w++)
      send_template_word(w, template_words[w]);
    send_register(4'hE, 4'h4, 32'd8);
    send_register(4'hE, 4'h1, 32'd100);
    send_register(4'hE, 4'h3, 32'd1000);
    send_register(4'hE, 4'h5, 32'd16);
    send_register(4'hE, 4'h0, 32'h41);
    drain_commands();
    send_t0();
    next_t0 = adc_next[0] + T0_SAMPLES;
    drain_commands();
    request_status();
    resyncs = top_status[3];

    // quiet input with T0 markers to the workload run's last sample
    while (adc_next[0] < LAST_SAMPLE) begin
      @(posedge ro_clk);
      if (adc_next[0] >= next_t0) begin
        send_t0();
        next_t0 += T0_SAMPLES;
      end
    end
    drain_commands();
    idle_periods = 0;
    while (idle_periods < 200)
      @(posedge ro_clk);

    // nothing counted, nothing histogrammed
    request_status();
    if (top_status[3] != resyncs)
      fail($sformatf("%0d resyncs on a quiet input", top_status[3] - resyncs));
    dump_due = 1;
    send_simple(4'h4);
    drain_commands();
    while (dump_due || words.size() > 0)
      @(posedge ro_clk);
    if (nonzero_bins != 0)
      fail($sformatf("%0d histogram bins not zero after a quiet run", nonzero_bins));
    $display("quiet: %0d T0 markers, no event, 1,024 bins at zero, run ends at %0.1f ns", t0_sent, $realtime);
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
