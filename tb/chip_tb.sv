`timescale 1ns/1ps

module chip_tb;

  `include "tb/dpp_ref.svh"

  // DUT PORTS

  logic        clk_core = 0;
  // rst_n starts high and falls in bring_up: an asynchronous reset acts on an edge in simulation,
  // so a pin held low from time 0 would leave the ADC-side flops, whose clock starts after the
  // reset, at their power-up values
  logic        rst_n = 1;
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

  string  test_name;
  int     seed = 1;
  bit     verbose = 0;
  real    period = 7.142857;

  // lane clock locked to the core clock, 5 lane cycles in 14 core cycles
  function automatic real lane_cycle();
    return 2.8 * period;
  endfunction

  // the cycle in progress, read at either edge
  function automatic longint now_cycle();
    return longint'($floor($realtime / period + 0.25));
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
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    verbose = $test$plusargs("verbose");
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

  // Sample k of lane j starts at lane_start[j] + 20 k, so the index stays tied to time across a clock stop.
  adc_stream stream [4];
  real       lane_start [4];
  longint    adc_next [4];
  bit        adc_stop_request [4];
  real       adc_stop_ns [4];
  real       adc_restart_fraction [4];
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
      if (adc_stop_request[j]) begin
        wait_ns(adc_stop_ns[j]);
        lane_start[j] = lane_start[j] + (period / 5.0) * (1 + $floor(adc_restart_fraction[j] * 4.0));
        adc_next[j] = longint'($floor(($realtime + 8.0 - lane_start[j]) / lane_cycle())) + 1;
        adc_stop_request[j] = 0;
      end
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

  // each item is {cmd_stb, cmd_d}; it is driven 2 to 14 ns after a ro_clk rise and taken at the next
  logic [4:0] cmd_queue [$];
  longint     ro_edges = 0;
  longint     ro_rise_time [longint];

  initial begin
    logic [4:0] item;
    forever begin
      @(posedge ro_clk);
      ro_edges++;
      ro_rise_time[ro_edges] = $realtime;
      wait_ns(2.0 + $urandom_range(0, 1200) / 100.0);
      item = (cmd_queue.size() > 0) ? cmd_queue.pop_front() : 5'd0;
      cmd_stb = item[4];
      cmd_d = item[3:0];
    end
  end

  function automatic void push_packet(logic [3:0] nibbles [$]);
    foreach (nibbles[k])
      cmd_queue.push_back({1'b1, nibbles[k]});
    cmd_queue.push_back(5'd0);
  endfunction

  function automatic logic [3:0] check_of(logic [3:0] nibbles [$]);
    logic [3:0] x;
    x = 0;
    foreach (nibbles[k])
      x ^= nibbles[k];
    return x;
  endfunction

  function automatic void send_register(logic [3:0] target, logic [3:0] address, logic [31:0] data);
    logic [3:0] p [$];
    p = {4'h1, 4'd10, target, address};
    for (int k = 7; k >= 0; k--)
      p.push_back(data[4 * k +: 4]);
    p.push_back(check_of(p));
    push_packet(p);
  endfunction

  function automatic void send_template_word(logic [3:0] mask, int index, logic [31:0] word);
    logic [3:0] p [$];
    p = {4'h2, 4'd11, mask, 4'(index >> 4), 4'(index)};
    for (int k = 7; k >= 0; k--)
      p.push_back(word[4 * k +: 4]);
    p.push_back(check_of(p));
    push_packet(p);
  endfunction

  function automatic void send_simple(logic [3:0] kind);
    logic [3:0] p [$];
    p = {kind, 4'd0};
    p.push_back(check_of(p));
    push_packet(p);
  endfunction

  task automatic drain_commands();
    while (cmd_queue.size() > 0)
      @(posedge ro_clk);
    repeat (2) @(posedge ro_clk);
    if (verbose)
      $display("%0.1f ns: commands sent, lane 0 at sample %0d", $realtime, adc_next[0]);
  endtask

  // T0 whose check nibble is taken at ro_clk edge target; returns false when that edge has passed
  longint t0_count = 0;
  longint t0_edge [$];
  int     t0_wait [$];

  task automatic send_t0_at(input longint target, input int wait_periods, input bit behind = 0);
    logic [3:0] p [$];
    int         ahead;
    drain_commands();
    ahead = behind ? 14 : 0;
    if (ro_edges + 6 + ahead > target)
      fail($sformatf("bench: T0 edge %0d already near at edge %0d", target, ro_edges));
    // just after edge E the next item popped is taken at E + 1, so the check nibble after P idles at E + P + 5
    @(posedge ro_clk);
    #0.1;
    repeat (target - ro_edges - 5 - ahead)
      cmd_queue.push_back(5'd0);

    // a register write of the value already set, so that the T0 waits behind it
    if (behind)
      send_register(4'hE, 4'h1, 32'd100);
    p = {4'h3, 4'd2, 4'(wait_periods >> 4), 4'(wait_periods)};
    p.push_back(check_of(p));
    push_packet(p);
    t0_edge.push_back(target);
    t0_wait.push_back(wait_periods);
    t0_count++;
    drain_commands();
  endtask

  // READOUT

  logic [15:0] words [$];
  int          record_length = 0;
  longint      records_seen = 0;
  longint      words_seen = 0;
  logic [15:0] lane_status [4][6];
  bit          lane_status_seen [4];
  logic [15:0] top_status [5];
  bit          top_status_seen = 0;
  longint      dump_bins [1024];
  int          next_chunk = 0;
  int          dumps_seen = 0;
  bit          in_reset = 1;

  function automatic int length_of(logic [3:0] kind);
    case (kind)
      4'h1: return 4;
      4'h2: return 33;
      4'h3: return 6;
      4'h4: return 5;
      default: return 0;
    endcase
  endfunction

  always @(posedge ro_clk) begin
    if (!in_reset) begin
      if (!ro_valid && ro_d !== 16'd0)
        fail($sformatf("ro_d %04h while ro_valid is 0", ro_d));
      if (ro_valid) begin
        words_seen++;
        if (words.size() == 0) begin
          record_length = length_of(ro_d[15:12]);
          if (record_length == 0)
            fail($sformatf("readout word %04h starts no known record", ro_d));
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

  // EXPECTED EVENTS

  // The lanes run noise-free on a flat baseline away from pulses, so the model can be run over
  // the stream index and needs neither the release count nor the resync points.
  lane_model model [4];
  int        next_window [4];
  int        record_in_window [4];
  longint    lose_from [$];
  longint    lose_to [$];
  bit        check_filing = 1;
  bit        t0_known = 0;
  longint    t0_latest = 0;
  longint    t0_previous = 0;
  bit        previous_known = 0;
  int        events_seen [4];
  int        hist_shift = 0;
  bit        hist_enable = 1;
  longint    hist_expected [1024];
  longint    range_misses = 0;
  longint    equal_time [longint][4];
  int        equal_count [longint];
  int        flag5_seen = 0;
  bit        expect_no_t0 = 0;
  int        flag4_seen = 0;

  function automatic bit may_lose(longint index);
    foreach (lose_from[k])
      if (index >= lose_from[k] && index <= lose_to[k])
        return 1;
    return 0;
  endfunction

  task automatic take_record();
    case (words[0][15:12])
      4'h1: take_event(words[0][11:10], words[0][9:4], words[0][3:0], words[1], {words[2], words[3]});
      4'h2: begin
        if (words[0][9:4] != next_chunk)
          fail($sformatf("dump chunk %0d where chunk %0d was due", words[0][9:4], next_chunk));
        for (int b = 0; b < 16; b++)
          dump_bins[16 * next_chunk + b] += {words[1 + 2 * b], words[2 + 2 * b]};
        next_chunk = (next_chunk + 1) % 64;
        if (next_chunk == 0)
          dumps_seen++;
      end
      4'h3: begin
        for (int k = 0; k < 6; k++)
          lane_status[words[0][9:8]][k] = words[k];
        lane_status_seen[words[0][9:8]] = 1;
      end
      4'h4: begin
        for (int k = 0; k < 5; k++)
          top_status[k] = words[k];
        top_status_seen = 1;
      end
      default: ;
    endcase
    records_seen++;
  endtask

  task automatic take_event(input int lane, input logic [5:0] flags, input logic [3:0] seq_number, input logic [15:0] amplitude, input logic [31:0] tof);
    fit_window   win;
    logic [63:0] expected;
    int          position;
    longint      key;
    longint      time_stream;
    longint      tof_expected;
    bit          older;
    int          found;

    if (verbose)
      $display("event lane %0d flags %02h seq %0d amplitude %0d tof %0d", lane, flags, seq_number, signed'(amplitude), tof);
    events_seen[lane]++;

    // the window, allowing skips only where the run may lose windows
    if (record_in_window[lane] == 0) begin
      found = -1;
      for (int k = next_window[lane]; k < model[lane].windows.size(); k++) begin
        win = model[lane].windows[k];
        if (win.fresh_short || !win.complete)
          continue;
        if (win.records[0][55:40] == amplitude && win.records[0][61:56] == flags[3:0] && (win.records[0][7:0] == tof[7:0])) begin
          found = k;
          break;
        end
        if (!may_lose(win.trigger_index))
          break;
      end
      if (found < 0) begin
        win = model[lane].windows[next_window[lane]];
        fail($sformatf("lane %0d event amplitude %0d flags %02h tof %0d; window n=%0d expects amplitude %0d flags %02h",
                       lane, signed'(amplitude), flags, tof, win.trigger_index, signed'(win.records[0][55:40]), win.records[0][61:56]));
      end
      next_window[lane] = found;
    end
    win = model[lane].windows[next_window[lane]];
    win.seen_count++;
    position = record_in_window[lane];
    expected = win.records[position];
    if (expected[55:40] !== amplitude || expected[61:56] !== flags[3:0])
      fail($sformatf("lane %0d window n=%0d record %0d: amplitude %0d flags %02h, expected %0d flags %02h", lane, win.trigger_index,
                     record_in_window[lane], signed'(amplitude), flags[3:0], signed'(expected[55:40]), expected[61:56]));
    time_stream = longint'(expected[39:0]);
    record_in_window[lane]++;
    if (record_in_window[lane] == win.record_count) begin
      record_in_window[lane] = 0;
      next_window[lane]++;
    end

    // equal arrival on all lanes gives equal times
    key = win.trigger_index * 2 + position;
    equal_time[key][lane] = tof;
    equal_count[key]++;

    // no valid T0 between a resync and the next T0
    if (expect_no_t0) begin
      if (!flags[4])
        fail($sformatf("lane %0d event at sample %0d without flag 4 after a resync, before the next T0", lane, time_stream >>> 8));
      flag4_seen++;
    end else if (check_filing && flags[4])
      fail($sformatf("lane %0d event at sample %0d carries flag 4 with a valid T0", lane, time_stream >>> 8));

    // filing against the latest or the previous T0
    if (check_filing && !flags[4]) begin
      if (!t0_known) begin
        t0_latest = (time_stream - longint'(tof)) >>> 8;
        t0_known = 1;
        $display("T0 %0d calibrated from lane %0d at sample %0d", t0_count, lane, time_stream >>> 8);
      end
      older = (time_stream - t0_latest * 256) < 0;
      if (older && !previous_known)
        fail($sformatf("lane %0d event older than the only known T0", lane));
      tof_expected = (time_stream - (older ? t0_previous : t0_latest) * 256) & 32'hFFFFFFFF;
      if (flags[5] !== older)
        fail($sformatf("lane %0d event at %0d: flag 5 is %0b, the T0 rule gives %0b", lane, time_stream, flags[5], older));
      if (tof !== tof_expected[31:0])
        fail($sformatf("lane %0d event at sample %0d: ToF %0d, expected %0d", lane, time_stream >>> 8, tof, tof_expected));
      if (seq_number !== 4'(older ? t0_count - 1 : t0_count))
        fail($sformatf("lane %0d t0_seq %0d, expected %0d", lane, seq_number, 4'(older ? t0_count - 1 : t0_count)));
      if (older)
        flag5_seen++;
    end

    // histogram
    if (hist_enable && !flags[4]) begin
      if (((tof >> 8) >> hist_shift) < 1024)
        hist_expected[(tof >> 8) >> hist_shift]++;
      else
        range_misses++;
    end
  endtask

  // every group of equal-arrival pulses seen on all four lanes must carry one time
  task automatic check_equal_times();
    int groups;
    groups = 0;
    foreach (equal_count[key])
      if (equal_count[key] == 4) begin
        groups++;
        for (int j = 1; j < 4; j++)
          if (equal_time[key][j] != equal_time[key][0])
            fail($sformatf("equal-arrival pulse %0d: ToF %0d on lane 0, %0d on lane %0d", key / 2, equal_time[key][0], equal_time[key][j], j));
      end
    if (groups == 0)
      fail("no equal-arrival pulse seen on all four lanes");
    $display("%0d equal-arrival pulses agree on all four lanes", groups);
  endtask

  // every window outside the lossy spans was seen
  task automatic check_all_seen(input longint up_to);
    fit_window win;
    for (int j = 0; j < 4; j++)
      for (int k = next_window[j]; k < model[j].windows.size(); k++) begin
        win = model[j].windows[k];
        if (win.complete && !win.fresh_short && win.last_index < up_to && !may_lose(win.trigger_index))
          fail($sformatf("lane %0d window n=%0d never seen", j, win.trigger_index));
      end
  endtask

  // STATUS

  task automatic request_status();
    for (int j = 0; j < 4; j++)
      lane_status_seen[j] = 0;
    top_status_seen = 0;
    send_simple(4'h5);
    drain_commands();
    for (int n = 0; n < 2000 && !(top_status_seen && lane_status_seen[0] && lane_status_seen[1] && lane_status_seen[2] && lane_status_seen[3]); n++)
      @(posedge ro_clk);
    if (!top_status_seen)
      fail("no status records after a status request");
    for (int j = 0; j < 4; j++)
      $display("lane %0d status: lost %0d dropped %0d fitted %0d max_fit_cycles %0d flags %03b", j,
               lane_status[j][1], lane_status[j][2], lane_status[j][3], lane_status[j][4], lane_status[j][5][2:0]);
    $display("top status: dropped packets %0d deskew errors %0d resyncs %0d range misses %0d", top_status[1], top_status[2], top_status[3], top_status[4]);
  endtask

  task automatic dump_and_compare();
    for (int b = 0; b < 1024; b++)
      dump_bins[b] = 0;
    send_simple(4'h4);
    drain_commands();
    wait (next_chunk == 0 && dumps_seen > 0 && words.size() == 0);
  endtask

  // STIMULUS

  logic [31:0] template_words [256];
  real         base_time;

  // lanes start noise-free on their own baselines, frame offsets of 0 to max_offset lane cycles
  task automatic bring_up(input int length, input int max_offset);
    real fraction;
    make_template(16, 8, 1, template_words);
    base_time = 3.0 * lane_cycle();
    for (int j = 0; j < 4; j++) begin
      stream[j] = new(length, 300 + 150 * j, seed, 0, 10);
      frame_offset[j] = $urandom_range(0, max_offset);
      fraction = $urandom_range(0, 999) / 1000.0;
      lane_start[j] = base_time + lane_cycle() * frame_offset[j] + safe_phase(fraction);
      adc_next[j] = 0;
      adc_stop_request[j] = 0;
      model[j] = new;
      next_window[j] = 0;
      record_in_window[j] = 0;
      events_seen[j] = 0;
      $display("lane %0d: frame offset %0d lane cycles, first edge %0.3f ns", j, frame_offset[j], lane_start[j]);
    end
    for (int b = 0; b < 1024; b++) begin
      hist_expected[b] = 0;
      dump_bins[b] = 0;
    end
    rst_n = 0;
    in_reset = 1;
    // Power-up: each ADC clock gives three edges while rst_n is low, as a free-running ADC clock
    // does. In a two-state simulation from random flop values an asynchronous reset acts only on
    // an edge, so a derived reset that starts low would otherwise leave the lane's ADC-side flops
    // (elastic buffer write pointer, overflow flag) at random values until the first edge after
    // the core has left reset.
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
  endtask

  task automatic load_template();
    for (int w = 0; w < 256; w++)
      send_template_word(4'hF, w, template_words[w]);
    drain_commands();
  endtask

  int          sep_min = 16;

  // a template scaled for TSHIFT 8 gives amplitudes near one tenth of the pulse height
  task automatic enable_lanes(input longint resid_thr);
    send_register(4'hE, 4'h4, 32'd8);
    send_register(4'hE, 4'h1, 32'd100);
    send_register(4'hE, 4'h3, 32'(resid_thr));
    send_register(4'hE, 4'h5, 32'(sep_min));
    send_register(4'hE, 4'h0, 32'h41);
    drain_commands();
  endtask

  // RESID_THR written to the models at given stream samples, one value per lane
  longint resid_at [$];
  longint resid_value [4][$];

  // runs the model of every lane over its whole stream
  task automatic run_models(input longint resid_thr, input longint template_off_from, input longint template_off_to);
    for (int j = 0; j < 4; j++) begin
      foreach (template_words[w])
        model[j].write_template(w, template_words[w], 1);
      model[j].write_register(4, 32'd8);
      model[j].write_register(1, 32'd100);
      model[j].write_register(3, 32'(resid_thr));
      model[j].write_register(5, 32'(sep_min));
      model[j].write_register(0, 32'h41);
      for (longint k = 0; k < stream[j].sample.size(); k++) begin
        model[j].template_valid = !(k >= template_off_from && k < template_off_to);
        foreach (resid_at[n])
          if (resid_at[n] == k)
            model[j].write_register(3, 32'(resid_value[j][n]));
        model[j].push(k, stream[j].value(k));
      end
    end
  endtask

  // equal pulses at equal index on all lanes
  task automatic equal_pulse(input longint n, input real amplitude, input int separation, input real amplitude2);
    for (int j = 0; j < 4; j++) begin
      stream[j].add_pulse(real'(n) - 0.45, amplitude);
      if (separation > 0)
        stream[j].add_pulse(real'(n + separation) - 0.37, amplitude2);
    end
  endtask

  task automatic wait_sample(input longint k);
    while (adc_next[0] < k)
      @(posedge ro_clk);
  endtask

  task automatic wait_quiet(input int periods);
    int quiet;
    quiet = 0;
    while (quiet < periods) begin
      @(posedge ro_clk);
      quiet = ro_valid ? 0 : quiet + 1;
    end
  endtask

  task automatic pass();
    $display("records %0d, words %0d, events per lane %0d %0d %0d %0d", records_seen, words_seen, events_seen[0], events_seen[1], events_seen[2], events_seen[3]);
    $display("BENCH PASS");
    $finish;
  endtask

  // WATCHDOG

  initial begin
    #5ms;
    if (test_name == "dsk_saturate")
      #31ms;
    fail("watchdog: the run did not finish");
  end

  // RUNS

  initial begin
    wait (test_name.len() > 0);
    #1;
    void'($urandom(seed));
    case (test_name)
      "workload":   run_workload();
      "deskew":     run_deskew();
      "adc_stop":   run_adc_stop();
      "adc_reset":  run_adc_reset();
      "t0":         run_t0();
      "packets":    run_packets();
      "histogram":  run_histogram();
      "reset":      run_reset();
      "congestion": run_congestion();
      "residual":   run_residual();
      "dsk_saturate": run_dsk_saturate();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
  end

  // common start: template, registers, one T0 for the filing
  task automatic start_traffic(input longint resid_thr);
    load_template();
    enable_lanes(resid_thr);
    send_t0_at(ro_edges + 20, 0);
  endtask

  // sustained back-to-back refit windows on all lanes
  task automatic run_workload();
    longint first;
    int     count;
    int     max_fit;
    real    start_ns;
    count = 60;
    first = 7000;
    bring_up(first + 256 * count + 1500, 4);
    for (int w = 0; w < count; w++)
      for (int j = 0; j < 4; j++) begin
        stream[j].add_pulse(real'(first + 256 * w) - 0.45, 500.0 + $urandom_range(0, 900));
        stream[j].add_pulse(real'(first + 256 * w + 30 + $urandom_range(0, 100)) - 0.4, 300.0 + $urandom_range(0, 1000));
      end
    run_models(1000, -1, -1);
    send_register(4'hF, 4'h0, 32'd4);
    hist_shift = 4;
    start_traffic(1000);
    start_ns = $realtime;
    wait_sample(first + 256 * count + 400);
    wait_quiet(200);
    check_all_seen(first + 256 * count);
    request_status();
    max_fit = 0;
    for (int j = 0; j < 4; j++) begin
      if (lane_status[j][1] != 0)
        fail($sformatf("lane %0d lost %0d windows under the sustained load", j, lane_status[j][1]));
      if (lane_status[j][3] != count)
        fail($sformatf("lane %0d fitted %0d of %0d windows", j, lane_status[j][3], count));
      if (lane_status[j][4] > max_fit)
        max_fit = lane_status[j][4];
    end
    if (top_status[2] != 0)
      fail($sformatf("%0d deskew errors under the sustained load", top_status[2]));
    dump_and_compare();
    compare_histogram();
    $display("throughput: %0d windows on each lane in %0.1f us, one every %0.1f core cycles", count, ($realtime - start_ns) / 1000.0,
             256.0 * lane_cycle() / period);
    $display("FIGURE fit_cycles %0d", max_fit);
    pass();
  endtask

  task automatic compare_histogram();
    for (int b = 0; b < 1024; b++)
      if (dump_bins[b] != hist_expected[b])
        fail($sformatf("histogram bin %0d: dumps hold %0d, events give %0d", b, dump_bins[b], hist_expected[b]));
    if (top_status_seen && top_status[4] != range_misses)
      fail($sformatf("range misses %0d, events give %0d", top_status[4], range_misses));
  endtask

  // R1: frame offsets up to four lane cycles and random phases, with pairs close enough that
  // the solve's three steps matter
  task automatic run_deskew();
    longint first;
    first = 7000;
    sep_min = 3;
    bring_up(first + 700 * 12 + 1500, 4);
    for (int w = 0; w < 12; w++)
      equal_pulse(first + 700 * w + $urandom_range(0, 50), 600.0 + 50 * w, (w % 3 == 0) ? 4 + w / 3 : 0, 500.0);
    run_models(1000, -1, -1);
    start_traffic(1000);
    wait_sample(first + 700 * 12 + 400);
    wait_quiet(200);
    check_all_seen(first + 700 * 12);
    check_equal_times();
    request_status();
    if (top_status[2] != 0)
      fail($sformatf("%0d deskew errors with frame offsets up to four lane cycles", top_status[2]));
    pass();
  endtask

  // R2: adc2_clk stopped for 2 us, restarted at another phase
  task automatic run_adc_stop();
    longint first;
    longint stop_at;
    int     resyncs_before;
    int     errors_before;
    first = 7000;
    bring_up(first + 700 * 25 + 1500, 4);
    for (int w = 0; w < 16; w++)
      if (w < 5 || w > 9)
        equal_pulse(first + 700 * w + 13 * w, 600.0 + 30 * w, (w % 2 == 0) ? 60 : 0, 400.0);
    for (int w = 18; w < 21; w++)
      for (int j = 0; j < 4; j++)
        if (j != 2)
          stream[j].add_pulse(real'(first + 700 * w) - 0.45, 700.0 + 20 * w);
    for (int w = 22; w < 25; w++)
      equal_pulse(first + 700 * w, 650.0 + 20 * w, 0, 0.0);
    stop_at = first + 700 * 5 + 100;
    lose_from.push_back(stop_at - 400);
    lose_to.push_back(stop_at + 700 * 4);
    run_models(1000, -1, -1);
    start_traffic(1000);
    request_status();
    resyncs_before = top_status[3];

    wait_sample(stop_at);
    adc_stop_ns[2] = 2000.0;
    adc_restart_fraction[2] = 0.3 + 0.4 * (seed % 2);
    adc_stop_request[2] = 1;
    wait (!adc_stop_request[2]);
    wait_sample(stop_at + 700 * 4);
    check_filing = 0;
    wait_sample(first + 700 * 16 + 400);
    wait_quiet(200);
    check_all_seen(first + 700 * 16);
    check_equal_times();
    request_status();
    if (top_status[3] <= resyncs_before)
      fail("no resync after the lane clock stopped");
    if (lane_status[2][5][1] !== 1'b1)
      fail("lane 2 not ready after its clock restarted");

    // lane 2 masked and its clock stopped again: the other lanes run on with no resync and no
    // deskew error, so their events keep a valid T0
    check_filing = 1;
    t0_known = 0;
    previous_known = 0;
    send_t0_at(ro_edges + 20, 0);
    send_register(4'hF, 4'h1, 32'hB);
    drain_commands();
    request_status();
    errors_before = top_status[2];
    resyncs_before = top_status[3];
    wait_sample(first + 700 * 18 - 60);
    adc_stop_ns[2] = 6000.0;
    adc_restart_fraction[2] = 0.6;
    adc_stop_request[2] = 1;
    wait (!adc_stop_request[2]);
    wait_sample(first + 700 * 20 + 600);
    request_status();
    if (top_status[2] != errors_before || top_status[3] != resyncs_before)
      fail($sformatf("%0d deskew errors and %0d resyncs while the stopped lane was masked", top_status[2] - errors_before, top_status[3] - resyncs_before));
    if (events_seen[0] == 0 || !t0_known)
      fail("no event filed while lane 2 was masked");

    // unmasked and resynced: flag 4 until the next T0, then normal filing on all lanes
    send_register(4'hF, 4'h1, 32'hF);
    send_register(4'hF, 4'h2, 32'h0);
    drain_commands();
    expect_no_t0 = 1;
    wait_sample(first + 700 * 22 + 500);
    if (flag4_seen != 4)
      fail($sformatf("%0d events with flag 4 after the resync that brought lane 2 back, 4 due", flag4_seen));
    expect_no_t0 = 0;
    t0_known = 0;
    send_t0_at(ro_edges + 20, 0);
    wait_sample(first + 700 * 25);
    wait_quiet(200);
    check_all_seen(first + 700 * 25);
    check_equal_times();
    request_status();
    if (top_status[3] - resyncs_before < 1 || top_status[3] - resyncs_before > 2)
      fail($sformatf("%0d resyncs for unmasking lane 2 and a RESYNC write", top_status[3] - resyncs_before));
    pass();
  endtask

  // R2: lane ADC reset bit in mid-traffic, with a command right after it is cleared
  task automatic run_adc_reset();
    longint first;
    longint reset_at;
    longint frame;
    real    frame_time;
    real    next_frame_time;
    longint set_edge;
    longint clear_edge;
    int     held;
    longint t0_edge_now;
    int     resyncs_before;
    int     errors_before;
    first = 7000;
    bring_up(first + 700 * 16 + 1500, 4);
    for (int w = 0; w < 16; w++)
      if (w < 5 || w > 8)
        equal_pulse(first + 700 * w + 11 * w, 600.0 + 33 * w, (w % 2 == 1) ? 50 : 0, 450.0);
    reset_at = first + 700 * 5 + 150;
    lose_from.push_back(reset_at - 400);
    lose_to.push_back(reset_at + 700 * 3);
    run_models(1000, -1, -1);
    send_register(4'hF, 4'h0, 32'd2);
    hist_shift = 2;
    start_traffic(1000);
    request_status();
    resyncs_before = top_status[3];

    // long hold, with the watchdog resyncing meanwhile; from here every event has flag 4
    wait_sample(reset_at);
    send_register(4'h1, 4'h0, 32'h43);
    drain_commands();
    expect_no_t0 = 1;
    request_status();
    if (lane_status[1][5][1] !== 1'b0)
      fail("lane 1 reports dsk_ready while its ADC domain is held in reset");
    send_register(4'h1, 4'h0, 32'h41);
    send_simple(4'h5);
    drain_commands();
    wait_ns(3000.0);
    request_status();
    if (lane_status[1][5][1] !== 1'b1)
      fail("lane 1 not ready 3 us after its ADC reset ended");
    if (top_status[3] <= resyncs_before)
      fail("no resync after the ADC reset ended");

    // Short hold of the earliest lane from just after one frame group to the next. Its start gives
    // a slot without a credit of that lane, one deskew error and a resync. Its end gives the
    // second, timed so that the latest lane's frame strobe is in flight at the resync, and before
    // any lane reaches 8 credits. Counted as a credit, that strobe would let the slot origin come
    // before the latest lane's frame, and a further deskew error would follow.
    wait_quiet(50);
    request_status();
    errors_before = top_status[2];
    resyncs_before = top_status[3];
    held = 0;
    for (int j = 1; j < 4; j++)
      if (lane_start[j] < lane_start[held])
        held = j;
    frame = stream[0].frame_phase + 64 * ((adc_next[0] + 200 - stream[0].frame_phase) / 64);
    frame_time = -1.0;
    for (int j = 0; j < 4; j++)
      if (lane_start[j] + lane_cycle() * (frame + 1) > frame_time)
        frame_time = lane_start[j] + lane_cycle() * (frame + 1);
    next_frame_time = -1.0;
    for (int j = 0; j < 4; j++)
      if (j != held && lane_start[j] + lane_cycle() * (frame + 65) > next_frame_time)
        next_frame_time = lane_start[j] + lane_cycle() * (frame + 65);
    @(posedge ro_clk);
    #0.1;
    set_edge = ro_edges + longint'($floor((frame_time + 20.0 * period - ro_rise_time[ro_edges]) / (4.0 * period)));
    clear_edge = ro_edges + longint'($floor((next_frame_time - 10.0 * period - ro_rise_time[ro_edges]) / (4.0 * period)));
    repeat (set_edge - ro_edges - 13)
      cmd_queue.push_back(5'd0);
    send_register(4'(held), 4'h0, 32'h43);
    repeat (clear_edge - set_edge - 14)
      cmd_queue.push_back(5'd0);
    send_register(4'(held), 4'h0, 32'h41);
    drain_commands();
    wait_ns(3000.0);

    // pulses 9 and 10 are fitted with no valid T0, then a T0 restores the filing
    wait_sample(first + 700 * 10 + 110 + 500);
    if (flag4_seen == 0)
      fail("no event between the resync and the next T0");
    $display("%0d events with flag 4 before the T0 that follows the resyncs", flag4_seen);
    expect_no_t0 = 0;
    t0_known = 0;
    previous_known = 0;
    t0_edge_now = ro_edges + 20;
    send_t0_at(t0_edge_now, 0);
    wait_sample(first + 700 * 11 + 121 + 600);
    if (!t0_known)
      fail("no event filed against the T0 after the resyncs");
    beam_check(t0_edge_now, 0);

    wait_sample(first + 700 * 16 + 400);
    wait_quiet(200);
    check_all_seen(first + 700 * 16);
    check_equal_times();
    request_status();
    if (top_status[2] != errors_before + 2 || top_status[3] != resyncs_before + 2)
      fail($sformatf("%0d deskew errors and %0d resyncs for a short ADC reset, 2 and 2 due", top_status[2] - errors_before, top_status[3] - resyncs_before));
    dump_and_compare();
    compare_histogram();
    pass();
  endtask

  // R4: T0 at random offsets around pulses, single and double windows at equal arrival
  task automatic run_t0();
    longint first;
    longint cal_edge;
    longint pulse;
    longint m;
    int     w0;
    int     w;
    longint taken;
    first = 7000;
    bring_up(first + 900 * 14 + 1500, 0);
    for (int g = 0; g < 14; g++)
      equal_pulse(first + 900 * g + $urandom_range(0, 30), 600.0 + 30 * g, (g % 2 == 1) ? 17 + g % 4 : 0, 600.0);
    run_models(1000, -1, -1);
    send_register(4'hF, 4'h0, 32'd2);
    hist_shift = 2;
    load_template();
    enable_lanes(1000);

    // calibration T0 well ahead of the first pulse
    w0 = $urandom_range(0, 255);
    cal_edge = ro_edges + 20;
    send_t0_at(cal_edge, w0);
    wait_sample(first + 900 + 300);
    if (!t0_known)
      fail("no event to calibrate the first T0");
    beam_check(cal_edge, w0);

    // further T0s on edges 7 periods apart, 10 samples a step, with random waits
    // the check nibble is taken up to 6 us before a pulse or 3 us after it, or after its event left
    for (int g = 2; g < 14; g++) begin
      pulse = first + 900 * g;
      w = (g % 4 == 3) ? 14 + $urandom_range(0, 60) : (g % 3 == 1) ? $urandom_range(0, 40) : $urandom_range(0, 255);
      case (g % 3)
        0: taken = pulse - 300 + $urandom_range(0, 450);
        1: taken = pulse + 100 + $urandom_range(0, 50);
        default: taken = pulse + 700 + $urandom_range(0, 100);
      endcase
      m = (taken - calibrated_base - 4) / 10;
      while (cal_edge + 7 * m < ro_edges + 40)
        m++;
      wait_edge_before(cal_edge + 7 * m - 30);
      send_t0_at(cal_edge + 7 * m, w, g % 4 == 3);
      t0_previous = t0_latest;
      previous_known = 1;
      t0_latest = calibrated_base + 10 * m - (10 * w) / 7;
      if (verbose)
        $display("T0 %0d at sample %0d, pulse at %0d", t0_count, t0_latest, pulse);
      wait_sample(pulse + 600);
    end
    wait_quiet(300);
    check_all_seen(first + 900 * 14);
    check_equal_times();
    if (flag5_seen == 0)
      fail("no event filed against the previous T0");
    request_status();
    dump_and_compare();
    compare_histogram();
    pass();
  endtask

  longint calibrated_base;

  // the first T0: its index plus the wait term is the sample released when the check nibble was taken
  // the offset constant is derived for the latest lane, and earlier lanes hold their samples longer
  task automatic beam_check(input longint target_edge, input int wait_periods);
    real    beam;
    longint at_pins;
    int     latest_offset;
    calibrated_base = t0_latest + (10 * wait_periods) / 7;
    beam = ro_rise_time[target_edge - 4] - wait_periods * 4.0 * period;
    latest_offset = 0;
    for (int j = 0; j < 4; j++)
      latest_offset = (frame_offset[j] > latest_offset) ? frame_offset[j] : latest_offset;
    for (int j = 0; j < 4; j++) begin
      if (frame_offset[j] != latest_offset)
        continue;
      at_pins = longint'($floor((beam - lane_start[j]) / lane_cycle()));
      $display("lane %0d: sample %0d at the pins with the beam, T0 %0d", j, at_pins, t0_latest);
      if (at_pins - t0_latest > 3 || at_pins - t0_latest < 0)
        fail($sformatf("lane %0d: a pulse with the beam gets ToF %0d samples, outside 0 to 3", j, at_pins - t0_latest));
    end
  endtask

  task automatic wait_edge_before(input longint target_edge);
    while (ro_edges < target_edge)
      @(posedge ro_clk);
  endtask

  // R5: template load during traffic, a load cut at 100 words, a T0 after it, malformed packets
  task automatic run_packets();
    longint      first;
    logic [63:0] commands [0:31];
    logic [7:0]  verdicts [0:31];
    logic [31:0] params [0:3];
    int          dropped_before;
    int          dropped_expected;
    first = 7000;
    bring_up(first + 700 * 34 + 1500, 4);
    for (int w = 0; w < 34; w++)
      if (w < 10 || w == 15 || w == 16 || w > 26)
        equal_pulse(first + 700 * w, 600.0 + 35 * w, (w % 2 == 0) ? 50 : 0, 500.0);
    lose_from.push_back(first + 700 * 10 + 200);
    lose_to.push_back(first + 700 * 26 + 300);
    run_models(1000, first + 700 * 10 + 200, first + 700 * 26 + 300);
    start_traffic(1000);

    // a full load while the trigger runs: dropped and counted on every lane
    wait_sample(first + 700 * 2 + 100);
    load_template();
    request_status();
    for (int j = 0; j < 4; j++)
      if (lane_status[j][2] != 256 || lane_status[j][5][0] !== 1'b1)
        fail($sformatf("lane %0d: %0d template writes dropped during traffic, template valid %0b", j, lane_status[j][2], lane_status[j][5][0]));

    // load cut at 100 words, then a T0; pulses 15 and 16 must give no events
    if (adc_next[0] > first + 700 * 10 + 200)
      fail("bench: the load during traffic ran past its slot");
    wait_sample(first + 700 * 10 + 200);
    send_register(4'hE, 4'h0, 32'h40);
    drain_commands();
    wait_ns(6000.0);
    for (int w = 0; w < 100; w++)
      send_template_word(4'hF, w, template_words[w]);
    send_register(4'hE, 4'h0, 32'h41);
    drain_commands();
    send_t0_at(ro_edges + 30, 5);
    t0_known = 0;
    request_status();
    for (int j = 0; j < 4; j++)
      if (lane_status[j][5][0] !== 1'b0)
        fail($sformatf("lane %0d template valid after a load cut at 100 words", j));
    if (first + 700 * 15 < adc_next[0] + 50)
      fail("bench: the cut load ran into the pulses that check it");

    // malformed packets from the case file, counted, and the decoder recovers
    wait_sample(first + 700 * 16 + 300);
    $readmemh("tests/cases/packets/commands.hex", commands);
    $readmemh("tests/cases/packets/verdicts.hex", verdicts);
    $readmemh("tests/cases/packets/params.hex", params);
    dropped_before = top_status[1];
    dropped_expected = 0;
    for (int k = 1; k <= commands[0]; k++) begin
      // the accepted T0, dump and event routing of the case would disturb the filing and histogram checks
      if (verdicts[k] == 1 && commands[k][59:56] != 4'h1 && commands[k][59:56] != 4'h2)
        continue;
      if (verdicts[k] == 1 && commands[k][59:56] == 4'h1 && commands[k][51:48] == 4'hF)
        continue;
      for (int n = 0; n < commands[k][63:60]; n++)
        cmd_queue.push_back({1'b1, commands[k][59 - 4 * n -: 4]});
      cmd_queue.push_back(5'd0);
      dropped_expected += (verdicts[k] == 0);
    end
    drain_commands();
    if (dropped_expected != params[2])
      fail("bench: verdicts and the dropped count of the case disagree");
    request_status();
    if (top_status[1] - dropped_before != dropped_expected)
      fail($sformatf("%0d packets dropped, the case drops %0d", top_status[1] - dropped_before, dropped_expected));

    // complete load, traffic again
    send_register(4'hE, 4'h0, 32'h40);
    drain_commands();
    wait_ns(6000.0);
    load_template();
    if (adc_next[0] > first + 700 * 26 + 300)
      fail("bench: the complete load ran past its slot");
    wait_sample(first + 700 * 26 + 300);
    enable_lanes(1000);
    wait_sample(first + 700 * 34 + 400);
    wait_quiet(200);
    check_all_seen(first + 700 * 34);
    check_equal_times();
    request_status();
    for (int j = 0; j < 4; j++) begin
      if (lane_status[j][5][0] !== 1'b1)
        fail($sformatf("lane %0d template invalid after a complete load", j));
      if (lane_status[j][2] != ((j % 2 == 0) ? 257 : 256))
        fail($sformatf("lane %0d: %0d dropped template writes, the case template packet to lanes 0 and 2 makes %0d", j, lane_status[j][2], (j % 2 == 0) ? 257 : 256));
    end
    pass();
  endtask

  // same-bin increments on every bank, and a dump while increments arrive; a bin of 512 samples
  // takes one or two pulse groups, so that counts of 8 and more reach the dump. The groups start
  // where two of them fall 70 samples inside the edges of bin 11, so that such a count also
  // reaches word 11 of a chunk whatever small shift the bring-up gives.
  task automatic run_histogram();
    longint first;
    longint routed;
    int     resyncs_before;
    first = 7130;
    routed = first + 300 * 40 + 6000;
    bring_up(routed + 2400 + 1500, 4);
    for (int w = 0; w < 40; w++)
      equal_pulse(first + 300 * w + (w % 4), 600.0 + 20 * w, (w % 2 == 0) ? 60 : 0, 700.0);
    for (int w = 0; w < 4; w++) begin
      equal_pulse(routed + 300 * w, 800.0, 0, 0.0);
      equal_pulse(routed + 1800 + 300 * w, 800.0, 0, 0.0);
    end
    run_models(1000, -1, -1);
    send_register(4'hF, 4'h0, 32'd9);
    hist_shift = 9;
    start_traffic(1000);
    wait_sample(first + 300 * 15);
    send_simple(4'h4);
    status_during_dump();
    wait_sample(first + 300 * 25);
    send_simple(4'h4);
    send_simple(4'h4);
    wait_sample(first + 300 * 40 + 400);
    wait_quiet(300);
    wait (next_chunk == 0 && words.size() == 0);
    request_status();
    dump_and_compare_total();
    for (int bank = 0; bank < 4; bank++) begin
      longint most;
      most = 0;
      for (int b = bank; b < 1024; b += 4)
        if (hist_expected[b] > most)
          most = hist_expected[b];
      if (most < 4)
        fail($sformatf("bank %0d never took four increments of one bin", bank));
    end
    check_all_seen(first + 300 * 40);
    check_equal_times();

    // events sent and not histogrammed, then a RESYNC write, after which every event has flag 4
    if (adc_next[0] > routed - 200)
      fail("bench: the dumps ran past the routed pulses");
    resyncs_before = top_status[3];
    send_register(4'hF, 4'h3, 32'h1);
    drain_commands();
    hist_enable = 0;
    wait_sample(routed + 1500);
    send_register(4'hF, 4'h2, 32'h0);
    drain_commands();
    expect_no_t0 = 1;
    wait_sample(routed + 2400 + 400);
    wait_quiet(300);
    check_all_seen(routed + 2400);
    if (flag4_seen != 16)
      fail($sformatf("%0d events with flag 4 after the RESYNC write, 16 due", flag4_seen));
    request_status();
    if (top_status[3] != resyncs_before + 1)
      fail($sformatf("%0d resyncs for one RESYNC write", top_status[3] - resyncs_before));
    dump_and_compare_total();
    pass();
  endtask

  // Status records go out between the chunks of a dump, not after it. Events and status records
  // alternate with chunks, so while the status records are on their way no two chunks follow
  // each other without a record between them, give or take the chunks already under way.
  task automatic status_during_dump();
    longint chunks_before;
    longint records_before;
    longint chunks;
    int     waited;
    while (next_chunk < 2)
      @(posedge ro_clk);
    for (int j = 0; j < 4; j++)
      lane_status_seen[j] = 0;
    top_status_seen = 0;
    send_simple(4'h5);
    drain_commands();
    chunks_before = 64 * dumps_seen + next_chunk;
    records_before = records_seen;
    waited = 0;
    while (!top_status_seen) begin
      @(posedge ro_clk);
      waited++;
      if (waited > 40000)
        fail("no top status record for a request during a dump");
    end
    chunks = 64 * dumps_seen + next_chunk - chunks_before;
    if (chunks > records_seen - records_before - chunks + 2)
      fail($sformatf("%0d chunks and %0d other records between a status request and its top status record", chunks, records_seen - records_before - chunks));
    $display("status during a dump: %0d chunks and %0d other records up to the top status record", chunks, records_seen - records_before - chunks);
  endtask

  // dumps add up: every increment lands in exactly one dump
  task automatic dump_and_compare_total();
    send_simple(4'h4);
    drain_commands();
    wait (next_chunk == 0 && words.size() == 0 && dumps_seen > 0);
    wait_quiet(100);
    compare_histogram();
    $display("%0d dumps, %0d range misses", dumps_seen, range_misses);
  endtask

  // R3 at the pins: back-to-back refit windows on all lanes while dumps follow each other, so that
  // the readout backs up into the lanes, the fitters wait on full queues and windows wait for the
  // fitter or are lost. Every window must give its events or be counted lost by its lane.
  task automatic run_congestion();
    longint first;
    int     count;
    int     spacing;
    int     lost_total;
    int     seen;
    int     unseen;
    int     short_lost;
    first = 7000;
    count = 40;
    spacing = 260;
    bring_up(first + spacing * count + 1500, 4);
    for (int w = 0; w < count; w++)
      for (int j = 0; j < 4; j++) begin
        stream[j].add_pulse(real'(first + spacing * w) - 0.45 + 0.3 * ((w + j) % 3), 500.0 + $urandom_range(0, 900));
        stream[j].add_pulse(real'(first + spacing * w + 30 + $urandom_range(0, 100)) - 0.4 + 0.25 * (w % 4), 300.0 + $urandom_range(0, 1000));
      end
    lose_from.push_back(first);
    lose_to.push_back(first + spacing * count);
    run_models(1000, -1, -1);
    send_register(4'hF, 4'h0, 32'd4);
    hist_shift = 4;
    start_traffic(1000);

    // dumps back to back from the second window on
    wait_sample(first + spacing);
    for (int d = 0; d < 3; d++) begin
      send_simple(4'h4);
      drain_commands();
      wait (next_chunk == 0 && dumps_seen > d && words.size() == 0);
    end

    wait_sample(first + spacing * count + 400);
    wait_quiet(300);

    // Fits that waited on a full queue count their wait, so max_fit_cycles has saturated. Four
    // requests put a status record through every entry of each lane's queue.
    for (int r = 0; r < 4; r++) begin
      request_status();
      for (int j = 0; j < 4; j++)
        if (lane_status[j][4] != 1023)
          fail($sformatf("lane %0d reports max_fit_cycles %0d after fits waited on a full queue, 1023 due", j, lane_status[j][4]));
    end
    lost_total = 0;
    for (int j = 0; j < 4; j++) begin
      seen = 0;
      unseen = 0;
      short_lost = 0;
      foreach (model[j].windows[k])
        if (model[j].windows[k].complete && model[j].windows[k].last_index < first + spacing * count) begin
          if (model[j].windows[k].fresh_short)
            short_lost++;
          else if (model[j].windows[k].seen_count == 0)
            unseen++;
          else
            seen++;
        end
      $display("lane %0d: %0d windows with events, %0d without, %0d lost as counted", j, seen, unseen + short_lost, lane_status[j][1]);
      if (lane_status[j][1] != unseen + short_lost)
        fail($sformatf("lane %0d counts %0d lost windows, %0d windows gave no event", j, lane_status[j][1], unseen + short_lost));
      if (lane_status[j][3] != seen)
        fail($sformatf("lane %0d counts %0d fitted windows, %0d gave events", j, lane_status[j][3], seen));
      lost_total += unseen;
    end
    if (lost_total == 0)
      fail("the readout never held back the lanes long enough to lose a window");
    dump_and_compare_total();
    pass();
  endtask

  // Refit decisions with RESID_THR at each window's residual and one below it, in turn. A small
  // pulse under the trigger threshold ahead of each window leaves the ring while the window fills,
  // so the sliding energy must take its squares off exactly for the decision to come out right.
  task automatic run_residual();
    longint first;
    int     count;
    int     spacing;
    int     refits;
    first = 7000;
    count = 12;
    spacing = 700;
    bring_up(first + spacing * count + 1500, 4);
    for (int w = 0; w < count; w++)
      for (int j = 0; j < 4; j++) begin
        stream[j].add_pulse(real'(first + spacing * w - 70) - 0.3, 55.0 + 3 * w);
        stream[j].add_pulse(real'(first + spacing * w) - 0.45 + 0.3 * (w % 3), 600.0 + 25 * w);
        stream[j].add_pulse(real'(first + spacing * w + 20 + 3 * w) - 0.4 + 0.2 * (w % 4), 300.0 + 20 * w);
      end

    // residuals from a first pass of the models, thresholds for the second
    run_models(1000, -1, -1);
    for (int w = 0; w < count; w++) begin
      resid_at.push_back(first + spacing * w - 300);
      for (int j = 0; j < 4; j++) begin
        fit_window win;
        win = null;
        foreach (model[j].windows[k])
          if (model[j].windows[k].trigger_index >= first + spacing * w - 5 && model[j].windows[k].trigger_index <= first + spacing * w + 5)
            win = model[j].windows[k];
        if (win == null || !win.complete || win.residual < 1 || win.residual > 64'hFFFFFFFF)
          fail($sformatf("bench: lane %0d has no window with a usable residual at pulse %0d", j, w));
        resid_value[j].push_back(win.residual - ((w % 2 == 0) ? 1 : 0));
      end
    end
    for (int j = 0; j < 4; j++)
      model[j] = new;
    run_models(1000, -1, -1);
    refits = 0;
    for (int j = 0; j < 4; j++)
      foreach (model[j].windows[k])
        refits += model[j].windows[k].refit;
    if (refits != 4 * count / 2)
      fail($sformatf("bench: %0d refits with RESID_THR at the residuals, %0d due", refits, 4 * count / 2));

    start_traffic(1000);
    for (int w = 0; w < count; w++) begin
      wait_sample(resid_at[w]);
      for (int j = 0; j < 4; j++)
        send_register(4'(j), 4'h3, 32'(resid_value[j][w]));
      drain_commands();
      if (adc_next[0] > first + spacing * w - 120)
        fail("bench: RESID_THR written too late for its window");
    end
    wait_sample(first + spacing * count + 400);
    wait_quiet(200);
    check_all_seen(first + spacing * count);
    request_status();
    pass();
  endtask

  // rst_n in mid-traffic, a status request in the first ro_clk period after it ends
  task automatic run_reset();
    longint first;
    first = 7000;
    bring_up(first + 700 * 24 + 1500, 4);
    for (int w = 0; w < 24; w++)
      if (w < 6 || w > 14)
        equal_pulse(first + 700 * w, 600.0 + 40 * w, (w % 2 == 0) ? 50 : 0, 500.0);
    lose_from.push_back(first + 700 * 5 - 300);
    lose_to.push_back(first + 700 * 14);
    run_models(1000, -1, -1);
    start_traffic(1000);
    wait_sample(first + 700 * 5 + 120);

    @(negedge clk_core);
    wait_ns(1.3);
    rst_n = 0;
    in_reset = 1;
    cmd_queue.delete();
    cmd_stb = 0;
    cmd_d = 0;
    words.delete();
    repeat (20) @(posedge clk_core);
    wait_ns(2.1);
    rst_n = 1;

    // the readout reset lets go at the second ro_clk edge, so the third takes the first nibble
    @(posedge ro_clk);
    in_reset = 0;
    @(posedge ro_clk);
    #0.1;
    for (int j = 0; j < 4; j++)
      lane_status_seen[j] = 0;
    top_status_seen = 0;
    send_simple(4'h5);
    drain_commands();
    for (int n = 0; n < 500 && !top_status_seen; n++)
      @(posedge ro_clk);
    if (!top_status_seen)
      fail("no status records for a request in the first ro_clk period after reset");
    for (int j = 0; j < 4; j++)
      if (lane_status[j][1] != 0 || lane_status[j][2] != 0 || lane_status[j][3] != 0 || lane_status[j][4] != 0 || lane_status[j][5][0] !== 0)
        fail($sformatf("lane %0d status after reset: %04h %04h %04h %04h %04h", j, lane_status[j][1], lane_status[j][2], lane_status[j][3], lane_status[j][4], lane_status[j][5]));
    if (top_status[1] != 0 || top_status[2] != 0 || top_status[4] != 0)
      fail("top counters not cleared by rst_n");

    for (int b = 0; b < 1024; b++)
      hist_expected[b] = 0;
    range_misses = 0;
    t0_known = 0;
    t0_count = 0;
    start_traffic(1000);
    wait_sample(first + 700 * 24 + 400);
    wait_quiet(200);
    check_all_seen(first + 700 * 24);
    check_equal_times();
    pass();
  endtask

  // every lane's ADC reset set, then cleared lane by lane
  task automatic adc_reset_rounds(input int rounds);
    for (int r = 0; r < rounds; r++) begin
      send_register(4'hE, 4'h0, 32'h42);
      for (int j = 0; j < 4; j++)
        send_register(4'(j), 4'h0, 32'h40);
      while (cmd_queue.size() > 100)
        @(posedge ro_clk);
    end
    drain_commands();
  endtask

  // deskew error and resync counters held at 65,535
  task automatic run_dsk_saturate();
    int rounds;
    int errors_before;
    int resyncs_before;
    bring_up(2000, 4);
    wait_ns(2000.0);

    // Lane clocks stopped: the end of a lane's ADC reset is then the only deskew error, one per
    // clearing packet. Running clocks add at most one watchdog error per frame but halve the
    // simulation speed.
    for (int j = 0; j < 4; j++) begin
      adc_stop_ns[j] = 40.0e6;
      adc_stop_request[j] = 1;
    end
    wait_ns(1000.0);
    request_status();
    errors_before = top_status[2];
    resyncs_before = top_status[3];

    // just below 65,535, every clear counted once
    rounds = (65532 - errors_before) / 4;
    adc_reset_rounds(rounds);
    request_status();
    if (top_status[2] != errors_before + 4 * rounds || top_status[3] != resyncs_before + 4 * rounds)
      fail($sformatf("%0d deskew errors and %0d resyncs after %0d ADC reset ends, %0d and %0d due", top_status[2], top_status[3],
                     4 * rounds, errors_before + 4 * rounds, resyncs_before + 4 * rounds));

    // eight more ends pass 65,535
    adc_reset_rounds(2);
    request_status();
    if (top_status[2] != 16'hFFFF || top_status[3] != 16'hFFFF)
      fail($sformatf("deskew errors %04h and resyncs %04h after more than 65,535 of each, both must hold at FFFF", top_status[2], top_status[3]));
    pass();
  endtask

endmodule
