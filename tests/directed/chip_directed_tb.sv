`timescale 1ns/1ps

module chip_directed_tb;

  `include "tb/dpp_ref.svh"

  // DUT PORTS

  logic        clk_core = 0;
  logic        rst_n = 1;                      // falls after time 0, so that the asynchronous reset acts
  logic        scan_mode = 0;
  logic        scan_en = 0;
  logic [4:0]  scan_in = 0;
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
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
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
  bit     verbose = 0;
  real    period = 7.142857;
  longint cycle = 0;
  int     trace_file = 0;
  string  trace_name;

  task automatic fail(input string reason);
    $display("BENCH FAIL chip %s: %s (cycle %0d, %0.3f ns)", test_name, reason, cycle, $realtime);
    $finish;
    wait (0);
  endtask

  task automatic wait_until(input real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  function automatic real lane_period();
    return 2.8 * period;
  endfunction

  // CORE CLOCK
  initial begin
    longint m;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "reset";
    void'($value$plusargs("period_ns=%f", period));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      if (trace_file == 0)
        fail($sformatf("cannot open %s", trace_name));
      $fdisplay(trace_file, "# rst_n scan_mode scan_en scan_in scan_out adc0_clk adc0_d adc0_fr adc1_clk adc1_d adc1_fr adc2_clk adc2_d adc2_fr adc3_clk adc3_d adc3_fr ro_clk ro_d ro_valid cmd_d cmd_stb");
    end
    m = 0;
    forever begin
      m++;
      wait_until(m * period);
      clk_core = 1;
      wait_until(m * period + period / 2.0);
      clk_core = 0;
    end
  end

  initial begin
    #2ms;
    fail("watchdog: the run did not finish");
  end

  // PORT TRACE
  always @(posedge clk_core) begin
    cycle++;
    #(period / 4.0);
    if (trace_file != 0)
      $fdisplay(trace_file, "%0d %b %b %b %02h %02h %b %02h %b %b %02h %b %b %02h %b %b %02h %b %b %04h %b %h %b", cycle, rst_n, scan_mode, scan_en,
                scan_in, scan_out, adc_clk[0], adc_d[0], adc_fr[0], adc_clk[1], adc_d[1], adc_fr[1], adc_clk[2], adc_d[2], adc_fr[2],
                adc_clk[3], adc_d[3], adc_fr[3], ro_clk, ro_d, ro_valid, cmd_d, cmd_stb);
  end

  final
    if (trace_file != 0) begin
      $fdisplay(trace_file, "end %0d", cycle);
      $fclose(trace_file);
    end

  // ADC LANES
  // Sample k of every lane carries the same frame flag; lane j starts its samples a few lane cycles
  // after the others, and no lane edge comes within 0.2 ns of a core edge.
  adc_stream stream [4];
  real       lane_start [4];
  longint    adc_next [4];
  int        frame_lag [4] = '{0, 2, 4, 1};
  real       lane_fraction [4] = '{0.31, 0.77, 0.12, 0.55};
  bit        adc_running = 0;

  task automatic adc_driver(input int j);
    real rise;
    forever begin
      rise = lane_start[j] + lane_period() * adc_next[j];
      wait_until(rise - 6.0);
      adc_d[j] = stream[j].value(adc_next[j])[11:6];
      adc_fr[j] = stream[j].is_frame(adc_next[j]);
      wait_until(rise);
      adc_clk[j] = 1;
      wait_until(rise + 4.0);
      adc_d[j] = stream[j].value(adc_next[j])[5:0];
      adc_fr[j] = 0;
      wait_until(rise + lane_period() / 2.0);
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

  task automatic wait_sample(input longint k);
    while (adc_next[0] < k)
      @(posedge clk_core);
  endtask

  // COMMAND PORT
  // Each item is {cmd_stb, cmd_d}, driven 5 ns after a rising edge of ro_clk and taken at the next one.
  logic [4:0] cmd_queue [$];
  bit         cmd_hold = 0;                    // stop popping items, as in a reset

  initial
    forever begin
      logic [4:0] item;
      @(posedge ro_clk);
      #5.0;
      item = (cmd_queue.size() > 0 && !cmd_hold) ? cmd_queue.pop_front() : 5'd0;
      cmd_stb = item[4];
      cmd_d = item[3:0];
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

  function automatic void send_simple(logic [3:0] kind);
    push_packet({kind, 4'd0});
  endfunction

  function automatic void send_t0(int wait_periods);
    push_packet({4'h3, 4'd2, 4'(wait_periods >> 4), 4'(wait_periods)});
  endfunction

  // every template word t = 1, d = 0, on all lanes
  function automatic void send_sum_template();
    logic [3:0] p [$];
    for (int w = 0; w < 256; w++) begin
      p = {4'h2, 4'd11, 4'hF, 4'(w >> 4), 4'(w), 4'h0, 4'h0, 4'h0, 4'h1, 4'h0, 4'h0, 4'h0, 4'h0};
      push_packet(p);
    end
  endfunction

  task automatic drain_commands();
    while (cmd_queue.size() > 0)
      @(posedge ro_clk);
    repeat (2) @(posedge ro_clk);
  endtask

  // READOUT
  logic [15:0] words [$];
  int          record_length = 0;
  bit          in_reset = 1;
  logic [15:0] lane_status [4][6];
  bit          lane_status_seen [4];
  logic [15:0] top_status [5];
  bit          top_status_seen = 0;
  longint      dump_bins [1024];
  int          next_chunk = 0;
  int          dumps_seen = 0;
  int          lane_status_count [4];
  int          top_status_count = 0;
  bit          keep_events = 0;                // store event headers instead of checking them against the model
  logic [15:0] event_headers [$];
  logic [15:0] event_amplitudes [$];           // with event_headers
  logic [31:0] event_tofs [$];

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

  // while rst_n is low the readout pins stay at 0
  always @(posedge clk_core)
    if (!rst_n && (ro_clk !== 1'b0 || ro_valid !== 1'b0 || ro_d !== 16'd0))
      fail("ro_clk, ro_valid or ro_d not 0 while rst_n is low");

  // EXPECTED EVENTS
  // The lanes run noise-free on flat levels away from the pulses, so each lane's model runs over the
  // stream index, and an event's ToF less 256 times its model index is one constant for every lane
  // and pulse under one T0.
  lane_model model [4];
  int        next_window [4];
  int        next_record [4];                  // record of a refit window due next
  int        epoch = 0;                        // 0 before the reset, 1 after it
  longint    epoch_from [2];
  longint    epoch_to [2];
  bit        offset_known = 0;
  longint    tof_offset = 0;
  int        events_seen [4];
  longint    hist_expected [1024];
  longint    range_misses = 0;

  task automatic run_model(input int j, input int trig_thr);
    model[j] = new;
    for (int w = 0; w < 256; w++)
      model[j].write_template(w, 32'h0001_0000, 1);
    model[j].write_register(4, 32'd0);
    model[j].write_register(1, 32'(trig_thr));
    model[j].write_register(0, 32'h31);
    for (longint k = 0; k < stream[j].sample.size(); k++)
      model[j].push(k, stream[j].value(k));
    next_window[j] = 0;
    next_record[j] = 0;
  endtask

  task automatic take_record();
    case (words[0][15:12])
      4'h1:
        if (keep_events) begin
          event_headers.push_back(words[0]);
          event_amplitudes.push_back(words[1]);
          event_tofs.push_back({words[2], words[3]});
          events_seen[words[0][11:10]]++;
        end else
          take_event(words[0][11:10], words[0][9:4], words[0][3:0], words[1], {words[2], words[3]});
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
        lane_status_count[words[0][9:8]]++;
      end
      4'h4: begin
        for (int k = 0; k < 5; k++)
          top_status[k] = words[k];
        top_status_seen = 1;
        top_status_count++;
      end
      default: ;
    endcase
  endtask

  task automatic take_event(input int lane, input logic [5:0] flags, input logic [3:0] seq_number, input logic [15:0] amplitude, input logic [31:0] tof);
    fit_window   win;
    logic [63:0] record;
    longint      offset;
    if (verbose)
      $display("event lane %0d flags %02h seq %0d amplitude %0d tof %0d", lane, flags, seq_number, signed'(amplitude), tof);
    while (next_window[lane] < model[lane].windows.size() &&
           (model[lane].windows[next_window[lane]].trigger_index < epoch_from[epoch] || model[lane].windows[next_window[lane]].fresh_short))
      next_window[lane]++;
    if (next_window[lane] >= model[lane].windows.size() || model[lane].windows[next_window[lane]].trigger_index > epoch_to[epoch])
      fail($sformatf("lane %0d event amplitude %0d with no window due", lane, signed'(amplitude)));
    win = model[lane].windows[next_window[lane]];
    record = win.records[next_record[lane]];
    if (amplitude !== record[55:40] || flags[3:0] !== record[59:56])
      fail($sformatf("lane %0d window at sample %0d: amplitude %0d flags %02h, the model gives %0d and %02h", lane, win.trigger_index,
                     signed'(amplitude), flags, signed'(record[55:40]), record[61:56]));
    if (flags[5:4] !== 2'b00 || seq_number !== 4'd1)
      fail($sformatf("lane %0d event with flags %02h and t0_seq %0d after the first T0 since reset", lane, flags, seq_number));
    offset = longint'(tof) - longint'(record[39:0]);
    if (!offset_known) begin
      tof_offset = offset;
      offset_known = 1;
    end else if (offset != tof_offset)
      fail($sformatf("lane %0d window at sample %0d: ToF %0d is %0d off the other events' alignment", lane, win.trigger_index, tof, offset - tof_offset));
    win.seen_count++;
    next_record[lane]++;
    if (next_record[lane] == win.record_count) begin
      next_record[lane] = 0;
      next_window[lane]++;
    end
    events_seen[lane]++;
    if (epoch == 1) begin
      if ((tof >> 8) < 1024)
        hist_expected[tof >> 8]++;
      else
        range_misses++;
    end
  endtask

  task automatic check_all_seen();
    fit_window win;
    for (int j = 0; j < 4; j++)
      foreach (model[j].windows[k]) begin
        win = model[j].windows[k];
        if (win.trigger_index >= epoch_from[epoch] && win.trigger_index <= epoch_to[epoch] && !win.fresh_short && win.seen_count == 0)
          fail($sformatf("lane %0d window at sample %0d gave no event", j, win.trigger_index));
      end
  endtask

  task automatic request_status(input string where);
    for (int j = 0; j < 4; j++)
      lane_status_seen[j] = 0;
    top_status_seen = 0;
    send_simple(4'h5);
    wait_status(where);
  endtask

  task automatic wait_status(input string where);
    drain_commands();
    for (int n = 0; n < 1000 && !top_status_seen; n++)
      @(posedge ro_clk);
    if (!top_status_seen || !lane_status_seen[0] || !lane_status_seen[1] || !lane_status_seen[2] || !lane_status_seen[3])
      fail($sformatf("%s: status records missing", where));
    for (int j = 0; j < 4; j++)
      $display("%s: lane %0d lost %0d dropped %0d fitted %0d max_fit_cycles %0d flags %03b", where, j,
               lane_status[j][1], lane_status[j][2], lane_status[j][3], lane_status[j][4], lane_status[j][5][2:0]);
    $display("%s: top dropped packets %0d deskew errors %0d resyncs %0d range misses %0d", where, top_status[1], top_status[2], top_status[3], top_status[4]);
  endtask

  // BRING-UP
  task automatic bring_up(input int length);
    real base;
    base = 3.0 * period;
    for (int j = 0; j < 4; j++) begin
      stream[j] = new(length, 300 + 150 * j, 1, 0, 10);
      lane_start[j] = base + lane_period() * frame_lag[j] + 0.2 + lane_fraction[j] * (period / 5.0 - 0.4) + (period / 5.0) * j;
      adc_next[j] = 0;
      events_seen[j] = 0;
    end
    foreach (hist_expected[b])
      hist_expected[b] = 0;
    @(negedge clk_core);
    rst_n = 0;
    in_reset = 1;
    adc_running = 1;
    repeat (8) @(posedge clk_core);
    #(period * 0.4);
    rst_n = 1;
    repeat (3) @(posedge ro_clk);
    in_reset = 0;
  endtask

  task automatic pass();
    $display("events per lane %0d %0d %0d %0d", events_seen[0], events_seen[1], events_seen[2], events_seen[3]);
    $display("BENCH PASS");
    $finish;
  endtask

  // RUNS

  initial begin
    wait (test_name.len() > 0);
    #1;
    case (test_name)
      "reset": run_reset();
      "second_pass": run_second_pass();
      "reset_cut": run_reset_cut();
      "t0_beam": run_t0_beam();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

  // rst_n falls while a window fills on every lane. The command port's reset lets go two ro_clk edges
  // after ro_clk starts, and a register write (TRIG_THR 250 on all lanes) is taken at the third edge,
  // followed by a status request. After the template is loaded again, pulses 180 above the level
  // must not trigger and pulses 400 above it must, on all lanes with one ToF alignment, and the
  // histogram holds only the events after the reset.
  task automatic run_reset();
    longint first;
    longint drop;
    longint restart;
    longint ro_rise_cycle;
    longint release_cycle;
    first = 5900;
    bring_up(16000);
    for (int j = 0; j < 4; j++) begin
      stream[j].sample[first] += 300;
      stream[j].sample[first + 1] += 300;
      stream[j].sample[first + 300] += 320;
      stream[j].sample[first + 301] += 320;
      stream[j].sample[first + 700] += 340;
      stream[j].sample[first + 701] += 340;
    end
    restart = 12700;
    for (int w = 0; w < 8; w++)
      for (int j = 0; j < 4; j++) begin
        stream[j].sample[restart + 150 * w] += (w % 2 == 0) ? 180 : 400;
        stream[j].sample[restart + 150 * w + 1] += (w % 2 == 0) ? 180 : 400;
      end
    for (int j = 0; j < 4; j++)
      run_model(j, 100);
    epoch_from[0] = first - 10;
    epoch_to[0] = first + 310;

    send_sum_template();
    send_register(4'hE, 4'h4, 32'd0);
    send_register(4'hE, 4'h0, 32'h31);
    send_t0(0);
    drain_commands();
    if (adc_next[0] > first - 100)
      fail($sformatf("bench: set-up took until sample %0d", adc_next[0]));

    // reset between edges while the third window fills
    drop = first + 700 + 20;
    wait_sample(drop);
    check_all_seen();
    @(negedge clk_core);
    #1.3;
    rst_n = 0;
    in_reset = 1;
    cmd_hold = 1;
    cmd_queue.delete();
    words.delete();
    repeat (20) @(posedge clk_core);
    #(period * 0.4);
    rst_n = 1;
    release_cycle = cycle;
    for (int j = 0; j < 4; j++)
      run_model(j, 250);
    epoch = 1;
    epoch_from[1] = restart - 10;
    epoch_to[1] = restart + 150 * 8;
    offset_known = 0;

    // first access: the command nibble taken at the third ro_clk edge, a status request behind it
    send_register(4'hE, 4'h1, 32'd250);
    for (int j = 0; j < 4; j++)
      lane_status_seen[j] = 0;
    top_status_seen = 0;
    send_simple(4'h5);
    @(posedge ro_clk);
    ro_rise_cycle = cycle;
    if (ro_rise_cycle - release_cycle > 5)
      fail($sformatf("ro_clk started %0d core edges after rst_n rose", ro_rise_cycle - release_cycle));
    in_reset = 0;
    @(posedge ro_clk);
    cmd_hold = 0;
    wait_status("first access after reset");
    for (int j = 0; j < 4; j++)
      if (lane_status[j][1] != 0 || lane_status[j][2] != 0 || lane_status[j][3] != 0 || lane_status[j][4] != 0 || lane_status[j][5][0] !== 0)
        fail($sformatf("lane %0d status after reset: %04h %04h %04h %04h %04h", j, lane_status[j][1], lane_status[j][2], lane_status[j][3],
                       lane_status[j][4], lane_status[j][5]));
    if (top_status[1] != 0 || top_status[2] != 0 || top_status[4] != 0)
      fail("top counters not cleared by rst_n");

    send_sum_template();
    send_register(4'hE, 4'h4, 32'd0);
    send_register(4'hE, 4'h0, 32'h31);
    send_t0(0);
    drain_commands();
    if (adc_next[0] > restart - 100)
      fail($sformatf("bench: set-up after the reset took until sample %0d", adc_next[0]));
    wait_sample(restart + 150 * 8 + 400);
    check_all_seen();
    for (int j = 0; j < 4; j++)
      if (events_seen[j] != 2 + 4)
        fail($sformatf("lane %0d gave %0d events, 2 before the reset and 4 after it due", j, events_seen[j]));

    request_status("after the reset");
    for (int j = 0; j < 4; j++)
      if (lane_status[j][1] != 0 || lane_status[j][3] != 4)
        fail($sformatf("lane %0d counts %0d lost and %0d fitted windows, 0 and 4 due", j, lane_status[j][1], lane_status[j][3]));
    if (top_status[2] != 0 || top_status[4] != range_misses)
      fail($sformatf("top status: %0d deskew errors and %0d range misses, 0 and %0d due", top_status[2], top_status[4], range_misses));

    // the histogram holds the events since the reset only
    foreach (dump_bins[b])
      dump_bins[b] = 0;
    send_simple(4'h4);
    drain_commands();
    for (int n = 0; n < 4000 && !(dumps_seen > 0 && next_chunk == 0 && words.size() == 0); n++)
      @(posedge ro_clk);
    if (dumps_seen == 0)
      fail("no histogram dump");
    foreach (dump_bins[b])
      if (dump_bins[b] != hist_expected[b])
        fail($sformatf("bin %0d dumped %0d, %0d events since the reset fall in it", b, dump_bins[b], hist_expected[b]));
    $display("%0d range misses after the reset, histogram as the events since the reset", range_misses);
    pass();
  endtask

  // TEMPLATE OF THE PULSE SHAPE
  function automatic void send_template(logic [3:0] lanes, logic [31:0] shape [256]);
    logic [3:0] p [$];
    for (int w = 0; w < 256; w++) begin
      p = {4'h2, 4'd11, lanes, 4'(w >> 4), 4'(w)};
      for (int k = 7; k >= 0; k--)
        p.push_back(shape[w][4 * k +: 4]);
      push_packet(p);
    end
  endfunction

  // SECOND PASS OF A WINDOW LEFT AT ONE PULSE
  // Lane 0 runs windows Z, A and B in each trial, the others none. With SEP_MIN at 4 a single pulse has
  // a second peak one sample after its first, and its residual lies below RESID_THR, so the fitter stops
  // the second pass of Z and A once the residual is known. B, a double pulse 6 samples apart, is refit.
  // A histogram dump and status requests to lanes 1 to 3 hold the readout back, and 18 status requests
  // to lane 0 early in the trial fill its event queue, so that Z's record waits until lane 0's records
  // leave their skid buffer in the top, about 1,700 cycles after Z ends. A is taken then, and B ends
  // close to the cycle in which A's second pass would have ended had it run on. The trials move B by
  // three samples each. Histogram increments are off (EVT_CTRL 1), so every dumped bin is 0.
  localparam int SECOND_PASS_TRIALS = 3;
  localparam int SECOND_PASS_SPACING = 4000;   // samples, a multiple of ten so that every trial sees one phase of ro_clk

  task automatic run_second_pass();
    logic [31:0] shape [256];
    longint      base;
    longint      from;
    fit_window   win;

    make_template(16, 16, 1, shape);
    base = 6600;
    bring_up(int'(base + SECOND_PASS_SPACING * SECOND_PASS_TRIALS + 2000));
    for (int t = 0; t < SECOND_PASS_TRIALS; t++) begin
      from = base + SECOND_PASS_SPACING * t;
      stream[0].add_pulse(real'(from + 472) - 0.45, 1200.0);
      stream[0].add_pulse(real'(from + 829) - 0.45, 1500.0);
      stream[0].add_pulse(real'(from + 1276 + 3 * t) - 0.45, 1500.0);
      stream[0].add_pulse(real'(from + 1282 + 3 * t) - 0.45, 1500.0);
    end
    model[0] = new;
    for (int w = 0; w < 256; w++)
      model[0].write_template(w, shape[w], 1);
    model[0].write_register(5, 32'd4);
    model[0].write_register(3, 32'd5_000_000);
    model[0].write_register(0, 32'h41);
    for (longint k = 0; k < stream[0].sample.size(); k++)
      model[0].push(k, stream[0].value(k));
    for (int j = 1; j < 4; j++)
      model[j] = new;
    for (int j = 0; j < 4; j++) begin
      next_window[j] = 0;
      next_record[j] = 0;
    end
    epoch_from[0] = base;
    epoch_to[0] = base + SECOND_PASS_SPACING * SECOND_PASS_TRIALS;
    if (model[0].windows.size() != 3 * SECOND_PASS_TRIALS)
      fail($sformatf("bench: %0d windows in the model, %0d due", model[0].windows.size(), 3 * SECOND_PASS_TRIALS));
    foreach (model[0].windows[k]) begin
      win = model[0].windows[k];
      if (win.fresh_short || (k % 3 != 2 && (win.separation == 0 || win.refit)) || (k % 3 == 2 && !win.refit))
        fail($sformatf("bench: window n=%0d is not as planned (separation %0d, refit %0b)", win.trigger_index, win.separation, win.refit));
    end

    send_template(4'h1, shape);
    send_register(4'h0, 4'h5, 32'd4);
    send_register(4'h0, 4'h3, 32'd5_000_000);
    send_register(4'h0, 4'h0, 32'h41);
    send_register(4'hF, 4'h3, 32'd1);
    send_t0(0);
    drain_commands();
    if (adc_next[0] > base - 100)
      fail($sformatf("bench: set-up took until sample %0d", adc_next[0]));

    for (int t = 0; t < SECOND_PASS_TRIALS; t++) begin
      wait_sample(base + SECOND_PASS_SPACING * t);
      if (dumps_seen != t || next_chunk != 0 || words.size() != 0 || cmd_queue.size() != 0)
        fail($sformatf("bench: trial %0d starts before the readout of the last one has ended", t));
      send_simple(4'h4);
      for (int n = 0; n < 100; n++) begin
        if (n < 36 && n % 2 == 0)
          send_register(4'h0, 4'hF, 32'd0);
        else
          send_register(4'(1 + n % 3), 4'hF, 32'd0);
      end
    end
    wait_sample(base + SECOND_PASS_SPACING * SECOND_PASS_TRIALS + 1000);
    check_all_seen();
    if (events_seen[0] != 4 * SECOND_PASS_TRIALS || events_seen[1] + events_seen[2] + events_seen[3] != 0)
      fail($sformatf("events per lane %0d %0d %0d %0d, %0d on lane 0 alone due", events_seen[0], events_seen[1], events_seen[2],
                     events_seen[3], 4 * SECOND_PASS_TRIALS));
    if (dumps_seen != SECOND_PASS_TRIALS || words.size() != 0)
      fail($sformatf("%0d dumps ended, %0d due", dumps_seen, SECOND_PASS_TRIALS));
    foreach (dump_bins[k])
      if (dump_bins[k] != 0)
        fail($sformatf("bin %0d dumped %0d with histogram increments off", k, dump_bins[k]));
    for (int j = 0; j < 4; j++) begin
      if (!lane_status_seen[j] || lane_status[j][1] != 0 || lane_status[j][2] != 0)
        fail($sformatf("lane %0d: no status record, or windows lost or template words dropped", j));
      if (lane_status[j][5][2:0] !== ((j == 0) ? 3'b011 : 3'b110))
        fail($sformatf("lane %0d status flags %03b", j, lane_status[j][5][2:0]));
    end
    pass();
  endtask

  // RESET INSIDE A PACKET
  // Each case pulses rst_n while the host sends one packet with cmd_stb high throughout. ro_clk edges 1
  // and 2 after the release fall inside the readout reset and see nibbles first - 2 and first - 1, and
  // edge 3, the first that the readout domain accepts, sees nibble first. With first at 1, edge 1 sees
  // the gap before the packet. The rest of the packet must be ignored and not counted, and the packet
  // sent whole afterwards must be executed. Only lane 0 triggers, on the template of ones.
  typedef logic [3:0] nibble_list [$];

  string cut_name;                             // +cut=NAME runs one case alone
  int    cuts_run = 0;

  function automatic nibble_list checked(nibble_list body);
    logic [3:0] check;
    check = 0;
    foreach (body[k])
      check ^= body[k];
    body.push_back(check);
    return body;
  endfunction

  function automatic nibble_list register_packet(logic [3:0] target, logic [3:0] address, logic [31:0] data);
    nibble_list body;
    body = {4'h1, 4'd10, target, address};
    for (int k = 7; k >= 0; k--)
      body.push_back(data[4 * k +: 4]);
    return checked(body);
  endfunction

  // The wait nibbles are taken by division, because Verilator 5.046 puts a part-select such as
  // wait_periods[3:0] into a queue of nibbles with its upper bits still set.
  function automatic nibble_list t0_packet(int wait_periods);
    return checked({4'h3, 4'd2, 4'(wait_periods / 16 % 16), 4'(wait_periods % 16)});
  endfunction

  function automatic void send_nibbles(nibble_list packet);
    foreach (packet[k])
      cmd_queue.push_back({1'b1, packet[k]});
    cmd_queue.push_back(5'd0);
  endfunction

  function automatic bit cut_wanted(string name);
    return cut_name.len() == 0 || cut_name == name;
  endfunction

  function automatic logic [3:0] idle_flags();
    logic [3:0] idle;
    for (int j = 0; j < 4; j++)
      idle[j] = lane_status[j][5][2];
    return idle;
  endfunction

  task automatic wait_readout_quiet();
    drain_commands();
    while (words.size() > 0 || ro_valid)
      @(posedge ro_clk);
  endtask

  task automatic cut_by_reset(input string name, input nibble_list packet, input int first);
    longint     release_cycle;
    int         index;
    logic [4:0] due;

    // nibbles 0 to first - 2 before the reset
    wait_readout_quiet();
    @(posedge ro_clk);
    #6.0;
    for (int k = 0; k <= first - 2; k++)
      cmd_queue.push_back({1'b1, packet[k]});
    while (cmd_queue.size() > 0) begin
      @(posedge ro_clk);
      #6.0;
    end

    // Assert rst_n after the driver has put nibble first - 2 on the pins. ro_clk stops in the reset, so
    // that nibble stays there until edge 1, and the driver pops the rest from edge 1 on.
    @(negedge clk_core);
    #1.3;
    rst_n = 0;
    in_reset = 1;
    words.delete();
    for (int k = first - 1; k < packet.size(); k++)
      cmd_queue.push_back({1'b1, packet[k]});
    cmd_queue.push_back(5'd0);
    repeat (20) @(posedge clk_core);
    #(period * 0.4);
    rst_n = 1;
    release_cycle = cycle;

    // edges 1 and 2 inside the readout reset, edge 3 the first accepted
    for (int ro_edge = 1; ro_edge <= 3; ro_edge++) begin
      @(posedge ro_clk);
      if (ro_edge == 1) begin
        if (cycle - release_cycle > 5)
          fail($sformatf("%s: ro_clk started %0d core edges after rst_n rose", name, cycle - release_cycle));
        in_reset = 0;
      end
      index = first - 3 + ro_edge;
      due = (index < 0) ? 5'd0 : {1'b1, packet[index]};
      if ({cmd_stb, cmd_d} !== due)
        fail($sformatf("bench: %s: ro_clk edge %0d after the reset sees cmd_stb %b cmd_d %h, %b and %h due", name, ro_edge,
                       cmd_stb, cmd_d, due[4], due[3:0]));
    end
    drain_commands();
  endtask

  // the cut packet and any shorter packet in its tail must leave no trace
  task automatic cut_case(input string name, input nibble_list packet, input int first);
    int         lane_before [4];
    int         top_before;
    int         unrequested [5];
    int         total;
    logic [3:0] idle;
    logic [3:0] template_valid;
    int         template_dropped;

    cuts_run++;
    $display("%s: %0d-nibble packet, rst_n released so that nibble %0d is the first accepted", name, packet.size(), first);
    wait_readout_quiet();
    lane_before = lane_status_count;
    top_before = top_status_count;
    cut_by_reset(name, packet, first);

    // records started by the tail have left by now, histogram clearing included
    repeat (200) @(posedge ro_clk);
    total = 0;
    for (int j = 0; j < 4; j++)
      unrequested[j] = lane_status_count[j] - lane_before[j];
    unrequested[4] = top_status_count - top_before;
    foreach (unrequested[k])
      total += unrequested[k];

    request_status({name, ", after the cut"});
    idle = idle_flags();
    template_dropped = 0;
    for (int j = 0; j < 4; j++) begin
      template_valid[j] = lane_status[j][5][0];
      template_dropped += lane_status[j][2];
    end
    $display("%s: after the cut %0d dropped packets, unrequested status records lanes %0d %0d %0d %0d top %0d, idle flags %04b, template valid flags %04b",
             name, top_status[1], unrequested[0], unrequested[1], unrequested[2], unrequested[3], unrequested[4], idle, template_valid);
    if (top_status[1] != 0 || total != 0 || idle != 4'hF || template_valid != 4'h0 || template_dropped != 0)
      fail($sformatf("%s: after the cut %0d dropped packets, %0d unrequested status records (lanes %0d %0d %0d %0d, top %0d), idle flags %04b, template valid flags %04b, %0d dropped template writes; 0, 0, 1111, 0000 and 0 due",
                     name, top_status[1], total, unrequested[0], unrequested[1], unrequested[2], unrequested[3], unrequested[4], idle,
                     template_valid, template_dropped));
  endtask

  // CTRL with trig_en, sent whole, clears the idle flag of its lanes
  task automatic check_trigger_write(input string name, input nibble_list packet, input logic [3:0] lanes);
    logic [3:0] idle;
    send_nibbles(packet);
    request_status({name, ", sent whole"});
    idle = idle_flags();
    if (top_status[1] != 0 || idle != ~lanes)
      fail($sformatf("%s: after the whole packet %0d dropped packets and idle flags %04b, 0 and %04b due", name, top_status[1], idle, ~lanes));
  endtask

  // a STATUS write, sent whole, gives its lane's record and no other
  task automatic check_status_write(input string name, input nibble_list packet, input int lane);
    int lane_before [4];
    int top_before;
    int records [5];
    wait_readout_quiet();
    lane_before = lane_status_count;
    top_before = top_status_count;
    send_nibbles(packet);
    drain_commands();
    repeat (100) @(posedge ro_clk);
    for (int j = 0; j < 4; j++)
      records[j] = lane_status_count[j] - lane_before[j];
    records[4] = top_status_count - top_before;
    $display("%s: the whole STATUS write to lane %0d gives status records lanes %0d %0d %0d %0d top %0d", name, lane,
             records[0], records[1], records[2], records[3], records[4]);
    foreach (records[k])
      if (records[k] != ((k == lane) ? 1 : 0))
        fail($sformatf("%s: the whole STATUS write to lane %0d gave status records lanes %0d %0d %0d %0d top %0d", name, lane,
                       records[0], records[1], records[2], records[3], records[4]));
    request_status({name, ", sent whole"});
    if (top_status[1] != 0)
      fail($sformatf("%s: %0d dropped packets after the whole packet", name, top_status[1]));
  endtask

  task automatic pulse_event(input string name, output logic [15:0] header);
    longint start;
    int     headers_before;
    headers_before = event_headers.size();
    start = adc_next[0] + 40;
    stream[0].sample[start] += 300;
    stream[0].sample[start + 1] += 300;
    for (int n = 0; n < 2000 && event_headers.size() == headers_before; n++)
      @(posedge ro_clk);
    if (event_headers.size() == headers_before)
      fail($sformatf("%s: no event from the pulse at sample %0d of lane 0", name, start));
    header = event_headers[headers_before];
    if (header[11:10] != 2'd0)
      fail($sformatf("%s: event header %04h from lane %0d, where only lane 0 triggers", name, header, header[11:10]));
  endtask

  // Before the whole T0 an event carries flag 4 (no valid T0). After it the event is filed against
  // the first T0 since the reset, so t0_seq 2 shows a cut T0 that was counted even if a resync has
  // cleared its valid state.
  task automatic check_t0(input string name, input nibble_list t0);
    logic [15:0] header;
    send_sum_template();
    send_register(4'h0, 4'h4, 32'd0);
    send_register(4'h0, 4'h0, 32'h31);
    drain_commands();

    pulse_event(name, header);
    $display("%s: event before the whole T0 has flags %02h t0_seq %0d", name, header[9:4], header[3:0]);
    if (header[8] !== 1'b1)
      fail($sformatf("%s: event before the whole T0 has flags %02h and t0_seq %0d, so a T0 in the cut packet took effect; flag 4 (no valid T0) due",
                     name, header[9:4], header[3:0]));

    send_nibbles(t0);
    drain_commands();
    pulse_event(name, header);
    $display("%s: event after the whole T0 has flags %02h t0_seq %0d", name, header[9:4], header[3:0]);
    if (header[9:8] !== 2'b00 || header[3:0] !== 4'd1)
      fail($sformatf("%s: event after the whole T0 has flags %02h and t0_seq %0d; flags 4 and 5 clear and t0_seq 1 due",
                     name, header[9:4], header[3:0]));
    request_status({name, ", after the whole T0"});
    if (top_status[1] != 0)
      fail($sformatf("%s: %0d dropped packets after the whole T0", name, top_status[1]));
  endtask

  task automatic check_tail(input string name, input nibble_list packet, input int first);
    logic [3:0] check;
    check = 0;
    for (int k = first; k < packet.size(); k++)
      check ^= packet[k];
    if (check != 0 || packet.size() - first != packet[first + 1] + 3)
      fail($sformatf("bench: %s: the tail from nibble %0d is no packet", name, first));
  endtask

  task automatic run_reset_cut();
    nibble_list packet;
    nibble_list tail;
    void'($value$plusargs("cut=%s", cut_name));
    bring_up(100000);
    keep_events = 1;

    // register writes of trig_en, seen in the idle flags
    if (cut_wanted("register_type")) begin
      packet = register_packet(4'hE, 4'h0, 32'h41);
      cut_case("register_type", packet, 1);
      check_trigger_write("register_type", packet, 4'b1111);
    end

    if (cut_wanted("register_middle")) begin
      packet = register_packet(4'h1, 4'h0, 32'h41);
      cut_case("register_middle", packet, 6);
      check_trigger_write("register_middle", packet, 4'b0010);
    end

    if (cut_wanted("register_check")) begin
      packet = register_packet(4'h3, 4'h0, 32'h41);
      cut_case("register_check", packet, 12);
      check_trigger_write("register_check", packet, 4'b1000);
    end

    // T0 markers, seen in lane 0's events
    if (cut_wanted("t0_type")) begin
      packet = t0_packet(8'h17);
      cut_case("t0_type", packet, 1);
      check_t0("t0_type", packet);
    end

    // the tail 5 0 4 reads as a status request with a wrong check nibble
    if (cut_wanted("t0_middle")) begin
      packet = t0_packet(8'h50);
      cut_case("t0_middle", packet, 2);
      check_t0("t0_middle", packet);
    end

    if (cut_wanted("t0_check")) begin
      packet = t0_packet(8'h2A);
      cut_case("t0_check", packet, 4);
      check_t0("t0_check", packet);
    end

    // STATUS writes whose tail is a status request (5 0 5) or a T0 (3 2 4 1 4)
    if (cut_wanted("register_tail_status")) begin
      packet = register_packet(4'h2, 4'hF, 32'h0000_0650);
      check_tail("register_tail_status", packet, 10);
      cut_case("register_tail_status", packet, 10);
      check_status_write("register_tail_status", packet, 2);
    end

    if (cut_wanted("register_tail_t0")) begin
      packet = register_packet(4'h0, 4'hF, 32'h4000_3241);
      tail = t0_packet(8'h41);
      check_tail("register_tail_t0", packet, 8);
      foreach (tail[k])
        if (packet[8 + k] != tail[k])
          fail("bench: register_tail_t0: the tail is not the T0 of wait 0x41");
      cut_case("register_tail_t0", packet, 8);
      check_status_write("register_tail_t0", packet, 0);
      check_t0("register_tail_t0", tail);
    end

    if (cuts_run == 0)
      fail($sformatf("unknown case %s", cut_name));
    pass();
  endtask

  // PULSE AT THE BEAM PULSE
  // The beam pulse is a rising edge B of ro_clk at the pins, which the pins see D_ro after the edge of
  // this simulation, and the host launches the first nibble of a T0 W periods after B, in some cases
  // behind a register write. The latest lane completes a one-sample pulse of 1,500 counts at its pins
  // within 20 ns after B. The lane clock insertion is not in the RTL, so each lane is driven that much
  // later than its pins. With the template t[16] = 100 the fine time is 0 and the ToF counts whole
  // samples. Every event must be filed against the latest T0 (flags 4 and 5 clear, its t0_seq) with a
  // ToF of 0, 1 or 2 samples. Each case first holds the ADC domains in reset, moves every lane to a
  // new phase and frame lag, lets the resync learn a new slot and sends an earlier T0 at W = 0.
  // Whether a pulse lands a sample early depends on 10*W mod 7 and on how soon after B it reaches the
  // core, so the even cases aim the pulse 0.5 to 6.8 ns after B and the odd ones 7.5 to 19.4 ns, and
  // the waits cover every residue. +seed=N draws other pin delays, phases and lags.
  localparam int BEAM_CASES = 16;
  localparam int BEAM_HEIGHT = 1500;

  int unsigned draw_state = 32'h2545_F491;

  function automatic int unsigned draw();
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return draw_state;
  endfunction

  function automatic real draw_between(real low, real high);
    return low + (high - low) * real'(draw() % 10001) / 10000.0;
  endfunction

  // The next rising edge of ro_clk at or after time t, from one edge seen and the period of 4 core periods.
  real ro_edge_seen = 0.0;

  function automatic real ro_edge_after(real t);
    real ro_period;
    real count;
    ro_period = 4.0 * period;
    count = $ceil((t - ro_edge_seen) / ro_period - 1.0e-6);
    return ro_edge_seen + count * ro_period;
  endfunction

  task automatic wait_ro_edge(input real t);
    while ($realtime < t - 1.0)
      @(posedge ro_clk);
    if ($realtime > t + 1.0)
      fail($sformatf("bench: ro_clk edge at %0.3f ns missed", t));
  endtask

  // Every lane keeps sample k on one common base plus its own lag and phase, and only moves later, so
  // that no driver sees an edge time in the past. Lane edges stay 0.2 ns or more from every core edge,
  // as in bring_up.
  task automatic move_lanes(output int lags [4]);
    real base;
    real phase [4];
    real earliest;
    base = 0.0;
    for (int j = 0; j < 4; j++) begin
      lags[j] = int'(draw() % 5);
      phase[j] = 0.2 + draw_between(0.0, 1.0) * (period / 5.0 - 0.4) + (period / 5.0) * (draw() % 5);
      earliest = lane_start[j] + lane_period() * (adc_next[j] + 2) - lane_period() * (adc_next[j] + lags[j]) - phase[j];
      if (earliest > base)
        base = earliest;
    end
    base = $ceil(base / period) * period;
    for (int j = 0; j < 4; j++)
      lane_start[j] = base + lane_period() * lags[j] + phase[j];
  endtask

  // The sample of lane j that is completed at its pins in (B, B + 20 ns], and how long after B
  function automatic longint pulse_sample(real beam_pins, int j, real insertion);
    real    first_completed;
    longint k;
    first_completed = lane_start[j] + lane_period() / 2.0 - insertion;
    k = longint'($floor((beam_pins - first_completed) / lane_period())) + 1;
    if (first_completed + lane_period() * k <= beam_pins)
      k++;
    return k;
  endfunction

  function automatic real pulse_after(real beam_pins, int j, real insertion);
    return lane_start[j] + lane_period() * pulse_sample(beam_pins, j, insertion) + lane_period() / 2.0 - insertion - beam_pins;
  endfunction

  task automatic run_t0_beam();
    logic [31:0] shape [256];
    int          wait_list [BEAM_CASES] = '{0, 1, 9, 17, 4, 12, 6, 14, 22, 30, 38, 46, 54, 62, 63, 27};
    int          lags [4];
    int          t0_count;
    int          latest;
    int          wait_periods;
    bit          behind;
    bit          slow;
    real         ro_delay;
    real         insertion;
    real         beam;
    real         beam_pins;
    real         completed;
    real         start_edge;
    real         aim;
    real         first_edge;
    real         candidate;
    real         miss;
    real         best;
    longint      pulse;
    int          headers_before;
    logic [15:0] header;
    longint      tof;
    int          filed_previous;
    int          no_t0;
    int          wrong_seq;
    int          wrong_tof;
    int          missing;
    int          tof_counts [4];                 // ToF of 0, 1, 2 and any other
    string       line;
    string       how;
    int          seed;

    if ($value$plusargs("seed=%d", seed))
      draw_state = seed;
    bring_up(60000);
    keep_events = 1;
    for (int w = 0; w < 256; w++)
      shape[w] = (w == 16) ? {16'd100, 16'd0} : 32'd0;
    send_template(4'hF, shape);
    send_register(4'hE, 4'h0, 32'h41);
    drain_commands();
    request_status("after the set-up");
    for (int j = 0; j < 4; j++)
      if (lane_status[j][5][0] !== 1'b1)
        fail($sformatf("lane %0d: no valid template after the load", j));

    t0_count = 0;
    filed_previous = 0;
    no_t0 = 0;
    wrong_seq = 0;
    wrong_tof = 0;
    missing = 0;
    tof_counts = '{0, 0, 0, 0};
    for (int c = 0; c < BEAM_CASES; c++) begin

      // new lane phases and frame lags, then a resync at the end of the ADC-domain reset
      send_register(4'hE, 4'h0, 32'h43);
      drain_commands();
      repeat (10) @(posedge ro_clk);
      move_lanes(lags);
      send_register(4'hE, 4'h0, 32'h41);
      drain_commands();
      wait_sample(adc_next[0] + 200);

      // earlier beam pulse
      @(posedge ro_clk);
      send_t0(0);
      t0_count++;
      drain_commands();

      // corner, wait and the latest lane
      slow = draw() % 2;
      ro_delay = slow ? draw_between(4.8, 5.8) : draw_between(1.9, 2.7);
      insertion = slow ? draw_between(2.5, 4.0) : draw_between(1.1, 2.2);
      wait_periods = wait_list[c];
      behind = (c % 3 == 1);
      latest = 0;
      for (int j = 1; j < 4; j++)
        if (lane_start[j] > lane_start[latest])
          latest = j;

      // B is the ro_clk edge, among seven in a row, that puts the pulse closest to the case's aim
      @(posedge ro_clk);
      ro_edge_seen = $realtime;
      aim = (c % 2 == 0) ? 0.5 + 0.9 * (c / 2) : 7.5 + 1.7 * (c / 2);
      first_edge = ro_edge_after($realtime + 150.0 * lane_period());
      beam = first_edge;
      best = 100.0;
      for (int k = 0; k < 7; k++) begin
        candidate = first_edge + 4.0 * period * k;
        miss = pulse_after(candidate + ro_delay, latest, insertion) - aim;
        if (miss * miss < best * best) begin
          beam = candidate;
          best = miss;
        end
      end
      beam_pins = beam + ro_delay;
      pulse = pulse_sample(beam_pins, latest, insertion);
      completed = lane_start[latest] + lane_period() * pulse + lane_period() / 2.0 - insertion;
      if (completed <= beam_pins || completed > beam_pins + 20.0 || pulse < adc_next[latest] + 20)
        fail($sformatf("bench: case %0d: no pulse sample in the 20 ns after B", c));
      stream[latest].sample[pulse] += BEAM_HEIGHT;

      // T0, launched W periods after B, after a register write when behind is set
      start_edge = beam + 4.0 * period * (wait_periods - (behind ? 14 : 0));
      if (cmd_queue.size() != 0)
        fail("bench: command queue busy ahead of the T0");
      wait_ro_edge(start_edge);
      if (behind)
        send_register(4'hF, 4'h0, 32'd0);
      send_nibbles(t0_packet(wait_periods));
      t0_count++;
      drain_commands();

      // the event
      headers_before = event_headers.size();
      wait_sample(pulse + 240 + 300);
      for (int n = 0; n < 400 && event_headers.size() == headers_before; n++)
        @(posedge ro_clk);
      if (behind)
        how = " behind a register write";
      else
        how = "";
      line = $sformatf("case %0d: W %0d%s, %s, D_ro %0.2f ns, insertion %0.2f ns, lags %0d %0d %0d %0d, lane %0d completes its pulse %0.2f ns after B",
                       c, wait_periods, how, slow ? "slow" : "fast", ro_delay, insertion,
                       lags[0], lags[1], lags[2], lags[3], latest, completed - beam_pins);
      if (event_headers.size() != headers_before + 1) begin
        missing++;
        $display("%s: %0d events", line, event_headers.size() - headers_before);
        continue;
      end
      header = event_headers[headers_before];
      tof = longint'(event_tofs[headers_before]);
      $display("%s: event lane %0d flags %02h t0_seq %0d (%0d due) ToF %0d/256 samples", line, header[11:10], header[9:4], header[3:0],
               t0_count % 16, tof);
      if (header[11:10] != 2'(latest) || header[7:4] !== 4'd0 || event_amplitudes[headers_before] !== 16'(rs(BEAM_HEIGHT * 100, 16)))
        fail($sformatf("case %0d: event header %04h amplitude %0d, lane %0d with flags 0 to 3 clear and amplitude %0d due", c, header,
                       signed'(event_amplitudes[headers_before]), latest, rs(BEAM_HEIGHT * 100, 16)));
      if (header[9])
        filed_previous++;
      if (header[8])
        no_t0++;
      if (header[3:0] != 4'(t0_count))
        wrong_seq++;
      if (tof % 256 != 0 || tof / 256 > 2) begin
        wrong_tof++;
        tof_counts[3]++;
      end else
        tof_counts[tof / 256]++;
    end

    $display("%0d events from %0d cases: %0d filed against the previous T0, %0d with no valid T0, %0d with the wrong t0_seq, ToF of 0, 1 and 2 samples in %0d, %0d and %0d, other ToF in %0d",
             BEAM_CASES - missing, BEAM_CASES, filed_previous, no_t0, wrong_seq, tof_counts[0], tof_counts[1], tof_counts[2], tof_counts[3]);
    if (missing != 0 || filed_previous != 0 || no_t0 != 0 || wrong_seq != 0 || wrong_tof != 0)
      fail($sformatf("%0d of %0d cases gave no single event, %0d events filed against the previous T0, %0d with no valid T0, %0d with the wrong t0_seq, %0d with a ToF outside 0 to 2 samples",
                     missing, BEAM_CASES, filed_previous, no_t0, wrong_seq, wrong_tof));
    pass();
  endtask

endmodule
