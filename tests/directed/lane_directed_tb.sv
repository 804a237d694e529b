`timescale 1ns/1ps

module lane_directed_tb;

  `include "tb/dpp_ref.svh"

  // DUT PORTS

  logic        clk_core = 0;
  logic        rst_n = 1;                      // falls after time 0, so that the asynchronous reset acts
  logic        adc_clk = 0;
  logic [5:0]  adc_d = 0;
  logic        adc_fr = 0;
  logic        dsk_stb;
  logic        dsk_stb_fr;
  logic        dsk_pop_fr;
  logic        dsk_err;
  logic        dsk_ready;
  logic        dsk_rel = 0;
  logic        dsk_resync = 0;
  logic        evt_valid;
  logic [63:0] evt_data;
  logic        evt_ready = 1;
  logic        cfg_valid = 0;
  logic [8:0]  cfg_addr = 0;
  logic [31:0] cfg_data = 0;
  logic        scan_mode = 0;
  logic        scan_en = 0;
  logic        scan_in = 0;
  logic        scan_out;

  dpp_lane dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .adc_clk    (adc_clk),
    .adc_d      (adc_d),
    .adc_fr     (adc_fr),
    .dsk_stb    (dsk_stb),
    .dsk_stb_fr (dsk_stb_fr),
    .dsk_pop_fr (dsk_pop_fr),
    .dsk_err    (dsk_err),
    .dsk_ready  (dsk_ready),
    .dsk_rel    (dsk_rel),
    .dsk_resync (dsk_resync),
    .evt_valid  (evt_valid),
    .evt_data   (evt_data),
    .evt_ready  (evt_ready),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN SETTINGS

  string  test_name;
  bit     verbose = 0;
  real    period = 7.142857;
  longint cycle = 0;
  int     trace_file = 0;
  string  trace_name;

  task automatic fail(input string reason);
    $display("BENCH FAIL lane %s: %s (cycle %0d, %0.3f ns)", test_name, reason, cycle, $realtime);
    $finish;
    wait (0);
  endtask

  task automatic wait_until(input real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk_core);
  endtask

  // CORE CLOCK
  // Edges sit at whole multiples of the period, so that 14 core cycles stay locked to 5 lane cycles.
  initial begin
    longint m;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "baseline_step";
    void'($value$plusargs("period_ns=%f", period));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      if (trace_file == 0)
        fail($sformatf("cannot open %s", trace_name));
      $fdisplay(trace_file, "# rst_n adc_clk adc_d adc_fr dsk_stb dsk_stb_fr dsk_pop_fr dsk_err dsk_ready dsk_rel dsk_resync evt_valid evt_data evt_ready cfg_valid cfg_addr cfg_data scan_mode scan_en scan_in scan_out");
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
    #3ms;
    fail("watchdog: the run did not finish");
  end

  // PORT TRACE
  always @(posedge clk_core) begin
    #(period / 4.0);
    if (trace_file != 0)
      $fdisplay(trace_file, "%0d %b %b %02h %b %b %b %b %b %b %b %b %b %016h %b %b %03h %08h %b %b %b %b", cycle, rst_n, adc_clk, adc_d, adc_fr,
                dsk_stb, dsk_stb_fr, dsk_pop_fr, dsk_err, dsk_ready, dsk_rel, dsk_resync, evt_valid, evt_data, evt_ready,
                cfg_valid, cfg_addr, cfg_data, scan_mode, scan_en, scan_in, scan_out);
  end

  final
    if (trace_file != 0) begin
      $fdisplay(trace_file, "end %0d", cycle);
      $fclose(trace_file);
    end

  // ADC LANE
  // One sample per 2.8 core periods. The upper half and the frame flag are set 6 ns ahead of the rising
  // edge and the lower half 4 ns after it, and no lane edge comes within 0.2 ns of a core edge.
  adc_stream stream;
  real       adc_edge = 0.0;                   // next rising edge
  longint    adc_next = 0;                     // sample of that edge
  bit        adc_running = 0;

  function automatic real lane_period();
    return 2.8 * period;
  endfunction

  initial
    forever begin
      wait (adc_running);
      wait_until(adc_edge - 6.0);
      adc_d = stream.value(adc_next)[11:6];
      adc_fr = stream.is_frame(adc_next);
      wait_until(adc_edge);
      adc_clk = 1;
      wait_until(adc_edge + 4.0);
      adc_d = stream.value(adc_next)[5:0];
      adc_fr = 0;
      wait_until(adc_edge + lane_period() / 2.0);
      adc_clk = 0;
      adc_next++;
      adc_edge += lane_period();
    end

  task automatic wait_sample(input longint k);
    while (adc_next < k)
      @(posedge clk_core);
  endtask

  // TOP SIDE OF THE LANE
  // Credits from dsk_stb, releases on the five slots of the 14-cycle pattern. The written samples are
  // the stream in order from the frame sample that the lane locked on, which is the latest frame
  // sample sent, since a sample reaches dsk_stb a few lane cycles after its rising edge.
  lane_model model;
  bit        in_reset = 1;
  bit        locked = 0;
  longint    locked_frame = -1;
  longint    write_next = 0;
  longint    buffered [$];
  int        credit = 0;
  longint    slot_origin = 0;
  longint    release_count = 0;                // R
  longint    resync_cycle = -100;
  bit        resync_request = 0;
  bit        release_next = 0;
  bit        resync_next = 0;
  int        err_count = 0;
  longint    last_err_cycle = -1;
  longint    strobes = 0;
  longint    skipped_slots = 0;
  bit        expect_no_strobe = 0;
  bit        ready_check = 1;
  longint    lock_cycle = 0;

  function automatic bit is_slot(longint c);
    int phase;
    phase = int'((c - slot_origin) % 14);
    return c >= slot_origin && (phase == 0 || phase == 3 || phase == 6 || phase == 8 || phase == 11);
  endfunction

  function automatic longint latest_frame(longint limit);
    longint k;
    k = limit;
    while (k >= 0 && !stream.is_frame(k))
      k--;
    return k;
  endfunction

  // EVENTS
  int          next_window = 0;                // first window of the model not fully seen
  int          next_record = 0;
  longint      pulses_seen = 0;
  bit          status_due = 0;
  logic [63:0] status_seen;
  bit          status_arrived = 0;
  logic [63:0] status_expect [$];              // status records queued by a run, in order
  logic [63:0] status_mask [$];                // the fields of each that the run knows
  bit          log_records = 0;                // keep every record for the run to judge, from evt_valid alone
  logic [63:0] record_log [$];
  longint      record_cycles [$];

  function automatic bit window_gives_records(fit_window win);
    return !win.fresh_short && !win.aborted;
  endfunction

  task automatic take_pulse(input logic [63:0] data);
    fit_window win;
    while (next_window < model.windows.size() && !window_gives_records(model.windows[next_window]))
      next_window++;
    if (next_window >= model.windows.size())
      fail($sformatf("pulse record %016h with no window in the model", data));
    win = model.windows[next_window];
    if (!win.complete)
      fail($sformatf("pulse record %016h before window n=%0d has ended", data, win.trigger_index));
    if (data !== win.records[next_record])
      fail($sformatf("window n=%0d record %0d: %016h, the model gives %016h (amplitude %0d against %0d)", win.trigger_index,
                     next_record, data, win.records[next_record], signed'(data[55:40]), signed'(win.records[next_record][55:40])));
    if (verbose)
      $display("window n=%0d record %0d: amplitude %0d, time %0d", win.trigger_index, next_record, signed'(data[55:40]), data[39:0]);
    win.seen_count++;
    pulses_seen++;
    next_record++;
    if (next_record == win.record_count) begin
      next_record = 0;
      next_window++;
    end
  endtask

  // windows ended before the given release and not yet seen
  function automatic int windows_missing(longint limit);
    int missing;
    missing = 0;
    for (int k = next_window; k < model.windows.size(); k++)
      if (window_gives_records(model.windows[k]) && model.windows[k].complete && model.windows[k].last_index < limit)
        missing++;
    return missing;
  endfunction

  // PER CYCLE
  // The state that tasks change is read here, and the tasks change it only at the falling edge.
  always @(posedge clk_core) begin
    longint c;
    longint k;
    bit     release_now;
    cycle++;
    c = cycle - 1;

    if (in_reset) begin
      if (dsk_stb || dsk_err || evt_valid || dsk_ready || dsk_pop_fr)
        fail("a lane output is active while the core domain is in reset");
      release_next = 0;
      resync_next = 0;
    end else begin

      // samples written in cycle c
      if (dsk_stb && c > resync_cycle + 2) begin
        if (c <= resync_cycle + 8)
          fail($sformatf("sample written %0d cycles after a resync", c - resync_cycle));
        if (expect_no_strobe)
          fail("dsk_stb while the ADC domain is held in reset");
        if (!locked) begin
          if (!dsk_stb_fr)
            fail("first sample after a resync or reset carries no frame flag");
          locked_frame = latest_frame(adc_next - 1);
          write_next = locked_frame;
          locked = 1;
          lock_cycle = cycle;
          slot_origin = cycle + 4;
        end
        if (dsk_stb_fr !== stream.is_frame(write_next))
          fail($sformatf("sample %0d: frame flag %0b, the stream has %0b", write_next, dsk_stb_fr, stream.is_frame(write_next)));
        buffered.push_back(write_next);
        write_next++;
        credit++;
        strobes++;
        if (credit > 6)
          fail($sformatf("%0d samples wait in the deskew buffer", credit));
      end

      if (dsk_err) begin
        err_count++;
        last_err_cycle = c;
      end
      if (!locked && dsk_ready && c > resync_cycle + 4)
        fail("dsk_ready high before a frame was found");
      if (locked && ready_check && !dsk_ready && cycle > lock_cycle + 2)
        fail("dsk_ready low with the frame found");

      // records of cycle c
      if (evt_valid && log_records) begin
        record_log.push_back(evt_data);
        record_cycles.push_back(c);
      end else if (evt_valid && evt_ready) begin
        if (evt_data[63:62] == 2'b01 && status_expect.size() > 0) begin
          if ((evt_data & status_mask[0]) !== (status_expect[0] & status_mask[0]))
            fail($sformatf("status record %016h, %016h due in the fields %016h", evt_data, status_expect[0], status_mask[0]));
          void'(status_expect.pop_front());
          void'(status_mask.pop_front());
          status_seen = evt_data;
          status_arrived = 1;
        end else if (evt_data[63:62] == 2'b01) begin
          if (!status_due)
            fail($sformatf("status record %016h not requested", evt_data));
          status_seen = evt_data;
          status_arrived = 1;
          status_due = 0;
        end else if (evt_data[63:62] == 2'b00)
          take_pulse(evt_data);
        else
          fail($sformatf("record of unknown kind %016h", evt_data));
      end

      // resync or release in cycle cycle
      resync_next = resync_request;
      if (resync_request) begin
        resync_cycle = cycle;
        credit = 0;
        locked = 0;
        ready_check = 1;
        buffered.delete();
        model.resync(release_count);
      end
      release_now = !resync_request && locked && is_slot(cycle);
      if (release_now && credit == 0) begin
        skipped_slots++;
        release_now = 0;
      end
      resync_request = 0;
      release_next = release_now;
      if (release_now) begin
        credit--;
        k = buffered.pop_front();
        model.push(release_count, stream.value(k));
        release_count++;
      end
    end
  end

  always @(negedge clk_core) begin
    dsk_rel = release_next && !in_reset;
    dsk_resync = resync_next && !in_reset;
  end

  task automatic top_resync();
    @(negedge clk_core);
    resync_request = 1;
    @(negedge clk_core);
  endtask

  // CONFIGURATION

  task automatic cfg_drive(input logic [8:0] address, input logic [31:0] data);
    @(negedge clk_core);
    cfg_valid = 1;
    cfg_addr = address;
    cfg_data = data;
    if (address[8])
      model.write_template(address[7:0], data, !model.trig_en && model.open_window == null);
    else
      model.write_register(address[3:0], data);
  endtask

  task automatic cfg_end();
    @(negedge clk_core);
    cfg_valid = 0;
  endtask

  task automatic cfg_write(input logic [8:0] address, input logic [31:0] data);
    cfg_drive(address, data);
    cfg_end();
  endtask

  function automatic logic [31:0] ctrl_word(bit trig_en, bit adc_reset, int shift);
    return {24'd0, 4'(shift), 2'b00, adc_reset, trig_en};
  endfunction

  // Every word is t = 1 and d = 0, so that with TSHIFT 0 a pulse's amplitude is the exact sum of the
  // window's baseline-corrected samples, and one count of baseline error anywhere changes it.
  task automatic load_sum_template();
    for (int j = 0; j < 256; j++)
      cfg_drive({1'b1, 8'(j)}, 32'h0001_0000);
    cfg_end();
  endtask

  task automatic request_status();
    status_due = 1;
    status_arrived = 0;
    cfg_write(9'h00F, 32'd0);
  endtask

  task automatic wait_status(input string where);
    int waited;
    waited = 0;
    while (!status_arrived) begin
      @(posedge clk_core);
      waited++;
      if (waited > 200)
        fail($sformatf("%s: no status record", where));
    end
    $display("%s: status lost %0d dropped %0d fitted %0d max_fit_cycles %0d idle %0b ready %0b template %0b", where,
             status_seen[61:46], status_seen[45:30], status_seen[29:14], status_seen[13:4], status_seen[2], status_seen[1], status_seen[0]);
  endtask

  // STREAM HELPERS

  // a two-sample box, so that the trigger sample is exactly k
  task automatic box(input longint k, input int height);
    stream.sample[k] = shortint'(stream.sample[k] + height);
    stream.sample[k + 1] = shortint'(stream.sample[k + 1] + height);
  endtask

  task automatic level_from(input longint k, input int level);
    for (longint n = k; n < stream.sample.size(); n++)
      stream.sample[n] = shortint'(level);
  endtask

  // BRING-UP
  // Reset with the lane clock already running, then a resync as the top gives one.
  task automatic bring_up(input int length, input int level, input real phase);
    stream = new(length, level, 1, 0, 7);
    model = new;
    @(negedge clk_core);
    rst_n = 0;
    in_reset = 1;
    adc_edge = ($floor($realtime / period) + 3.0) * period + 0.2 + phase * (period / 5.0 - 0.4);
    adc_running = 1;
    wait_cycles(6);
    #(period * 0.4);
    rst_n = 1;
    wait_cycles(2);
    @(negedge clk_core);
    in_reset = 0;
    top_resync();
  endtask

  task automatic drain(input int cycles);
    int quiet;
    quiet = 0;
    while (quiet < cycles) begin
      @(posedge clk_core);
      quiet = evt_valid ? 0 : quiet + 1;
    end
  endtask

  task automatic finish_checks(input string where, input int fitted);
    int missing;
    missing = windows_missing(release_count - 300);
    if (missing != 0)
      fail($sformatf("%s: %0d windows ended with no record", where, missing));
    request_status();
    wait_status(where);
    if (status_seen[61:46] != 0 || status_seen[45:30] != 0)
      fail($sformatf("%s: %0d windows lost and %0d template words dropped", where, status_seen[61:46], status_seen[45:30]));
    if (status_seen[29:14] != fitted)
      fail($sformatf("%s: %0d windows fitted, %0d due", where, status_seen[29:14], fitted));
  endtask

  task automatic pass();
    $display("%0d pulse records, %0d releases, %0d deskew errors, %0d empty slots", pulses_seen, release_count, err_count, skipped_slots);
    $display("BENCH PASS");
    $finish;
  endtask

  // RUNS

  initial begin
    wait (test_name.len() > 0);
    #1;
    case (test_name)
      "baseline_step":    run_baseline_step();
      "core_reset":       run_core_reset();
      "adc_reset":        run_adc_reset();
      "queue_full":       run_queue_full();
      "second_pass":      run_second_pass();
      "level_step":       run_level_step(250, 0);
      "level_step_large": run_level_step(1900, 0);
      "level_step_lost":  run_level_step(250, 1);
      "status_wait":      run_status_wait();
      "status_meet":      run_status_meet();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase
  end

  // Window A freezes the average while the level steps up by 60. Pulse B comes exactly PRETRIG (128)
  // samples after A's window, so B's window holds the samples from the first one after the freeze,
  // where the average steps from its stale value, and a step change of the quiet input. C and D
  // repeat this at shifts 5 and 10, each written while a window holds the average frozen.
  task automatic run_baseline_step();
    longint a;
    longint b;
    longint c;
    longint d;
    a = 700;
    b = a + 256;
    c = b + 256;
    d = c + 300;
    bring_up(int'(d + 900), 1000, 0.37);
    box(a, 300);
    level_from(a + 60, 1060);
    level_from(a + 198, 1030);
    box(b, 300);
    level_from(b + 100, 990);
    level_from(b + 168, 1010);
    box(c, 300);
    level_from(c + 90, 1080);
    level_from(c + 150, 1050);
    box(d, 300);

    load_sum_template();
    cfg_write(9'h004, 32'd0);
    cfg_write(9'h002, 32'd128);
    cfg_write(9'h001, 32'd100);
    cfg_write(9'h000, ctrl_word(1, 0, 2));
    if (adc_next > a - 200)
      fail("bench: set-up ran into the first window");

    wait_sample(b + 40);
    cfg_write(9'h000, ctrl_word(1, 0, 5));
    wait_sample(c + 40);
    cfg_write(9'h000, ctrl_word(1, 0, 10));
    wait_sample(d + 300);
    drain(600);
    if (pulses_seen != 4)
      fail($sformatf("%0d pulse records for windows A to D, 4 due", pulses_seen));
    foreach (model.windows[k])
      if (model.windows[k].fresh_short)
        fail($sformatf("bench: window n=%0d short of fresh samples", model.windows[k].trigger_index));
    finish_checks("baseline steps", 4);
    pass();
  endtask

  // rst_n falls while a window fills, with a register write inside the reset and one in its last cycle,
  // both ignored. TRIG_THR goes in the first cycle after the reset ends and STATUS in the second.
  // Pulses of 180 above the level then must not trigger, pulses of 400 must, and a small bump 30
  // samples ahead of each would enter the window if PRETRIG had taken the ignored value of 40.
  task automatic run_core_reset();
    longint first;
    longint restart;
    first = 600;
    bring_up(12000, 800, 0.61);
    for (int w = 0; w < 3; w++)
      box(first + 400 * w, 250 + 20 * w);
    load_sum_template();
    cfg_write(9'h004, 32'd0);
    cfg_write(9'h000, ctrl_word(1, 0, 3));
    wait_sample(first + 400 * 2 + 30);
    if (pulses_seen != 2)
      fail($sformatf("%0d pulse records before the reset, 2 due", pulses_seen));

    // reset between edges
    @(negedge clk_core);
    #1.3;
    rst_n = 0;
    in_reset = 1;
    wait_cycles(3);
    cfg_write(9'h002, 32'd40);
    wait_cycles(12);
    model = new;
    next_window = 0;
    next_record = 0;
    locked = 0;
    credit = 0;
    buffered.delete();
    release_count = 0;
    resync_cycle = -100;
    status_due = 0;

    // released between edges: the synchronizer lets go at the second edge, which still sees the reset
    @(posedge clk_core);
    #(period * 0.4);
    rst_n = 1;
    @(posedge clk_core);
    @(negedge clk_core);
    cfg_valid = 1;
    cfg_addr = 9'h002;
    cfg_data = 32'd40;
    @(posedge clk_core);
    @(negedge clk_core);
    in_reset = 0;
    cfg_addr = 9'h001;
    cfg_data = 32'd250;
    model.write_register(1, 32'd250);
    @(negedge clk_core);
    cfg_addr = 9'h00F;
    cfg_data = 32'd0;
    status_due = 1;
    status_arrived = 0;
    @(negedge clk_core);
    cfg_valid = 0;
    wait_status("first cycles after the core reset");
    if (status_seen[61:4] != 0 || status_seen[2] !== 1'b1 || status_seen[0] !== 1'b0)
      fail($sformatf("status after reset %016h: counters 0, idle 1 and template invalid due", status_seen));

    // the lane finds its frame with no resync, and traffic resumes from release 0
    restart = adc_next + 500;
    for (int w = 0; w < 8; w++) begin
      box(restart + 300 * w, (w % 2 == 0) ? 180 : 400);
      box(restart + 300 * w - 30, 60);
    end
    load_sum_template();
    cfg_write(9'h004, 32'd0);
    cfg_write(9'h000, ctrl_word(1, 0, 3));
    if (adc_next > restart - 60)
      fail("bench: set-up after the reset ran into the first window");
    wait_sample(restart + 300 * 8);
    drain(600);
    if (!locked)
      fail("no frame found after the core reset");
    if (pulses_seen != 2 + 4 || model.windows.size() != 4)
      fail($sformatf("%0d windows after the reset, 4 due (TRIG_THR written in the first cycle)", model.windows.size()));
    foreach (model.windows[k])
      if (model.windows[k].pretrig != 16)
        fail("bench: the model took PRETRIG from inside the reset");
    finish_checks("after the core reset", 4);
    pass();
  endtask

  // CTRL.adc_reset set while a window fills and cleared some lane cycles ahead of a frame sample,
  // with TRIG_THR and STATUS written in the two cycles after the clearing write. One dsk_err, a
  // resync from the top, the frame right after it, and the model's windows from then on.
  task automatic run_adc_reset();
    longint first;
    longint frame;
    longint restart;
    int     errors_before;
    int     waited;
    first = 600;
    bring_up(12000, 900, 0.23);
    for (int w = 0; w < 3; w++)
      box(first + 350 * w, 300);
    load_sum_template();
    cfg_write(9'h004, 32'd0);
    cfg_write(9'h000, ctrl_word(1, 0, 4));
    wait_sample(first + 350 * 2 + 40);
    if (pulses_seen != 2)
      fail($sformatf("%0d pulse records before the ADC reset, 2 due", pulses_seen));

    errors_before = err_count;
    ready_check = 0;
    cfg_write(9'h000, ctrl_word(1, 1, 4));
    wait_cycles(6);
    @(negedge clk_core);
    expect_no_strobe = 1;
    wait_cycles(60);
    if (dsk_ready)
      fail("dsk_ready high while the ADC domain is held in reset");

    // clear about 10 lane cycles ahead of a frame sample
    frame = latest_frame(adc_next) + 64;
    while (frame - adc_next < 20)
      frame += 64;
    restart = frame + 200;
    for (int w = 0; w < 6; w++) begin
      box(restart + 300 * w, (w % 2 == 0) ? 180 : 400);
    end
    wait_sample(frame - 10);
    if (err_count != errors_before)
      fail($sformatf("%0d dsk_err pulses while the ADC domain is held in reset", err_count - errors_before));
    cfg_drive(9'h000, ctrl_word(1, 0, 4));
    expect_no_strobe = 0;
    cfg_drive(9'h001, 32'd250);
    status_due = 1;
    status_arrived = 0;
    cfg_drive(9'h00F, 32'd0);
    cfg_end();
    waited = 0;
    while (err_count == errors_before) begin
      @(posedge clk_core);
      waited++;
      if (waited > 8)
        fail("no dsk_err within 8 cycles of the end of the ADC-domain reset");
    end
    top_resync();
    wait_status("first cycles after the ADC reset");
    if (status_seen[0] !== 1'b1 || status_seen[1] !== 1'b0 || status_seen[2] !== 1'b0)
      fail($sformatf("status after the ADC reset %016h: template valid, not ready, not idle due", status_seen));
    wait_sample(frame + 20);
    if (!locked)
      fail("no frame found after the ADC reset");
    if (locked_frame != frame)
      fail($sformatf("frame %0d taken after the ADC reset, the first one after it is %0d", locked_frame, frame));
    wait_sample(restart + 300 * 6);
    drain(600);
    if (err_count != errors_before + 1)
      fail($sformatf("%0d dsk_err pulses for one ADC-domain reset", err_count - errors_before));
    if (pulses_seen != 2 + 3)
      fail($sformatf("%0d pulse records, 2 before the ADC reset and 3 after it due", pulses_seen));
    finish_checks("after the ADC reset", 5);
    pass();
  endtask

  // A status record as the interface gives it
  function automatic logic [63:0] status_word(int lost, int dropped, int fitted, int max_fit, bit idle, bit ready, bit valid);
    return {2'b01, 16'(lost), 16'(dropped), 16'(fitted), 10'(max_fit), 1'b0, idle, ready, valid};
  endfunction

  task automatic expect_status(input logic [63:0] value, input logic [63:0] mask);
    status_expect.push_back(value);
    status_mask.push_back(mask);
    cfg_write(9'h00F, 32'd0);
  endtask

  task automatic wait_expected_status(input string where, input int limit);
    int waited;
    waited = 0;
    while (status_expect.size() > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: %0d status records still due", where, status_expect.size()));
    end
  endtask

  // EVENT QUEUE FULL
  // With evt_ready low, four status records fill the event queue from reset, so that its write pointer
  // has come round to the entry at its head. CTRL is then written with trig_en set, which clears idle,
  // and a template word is dropped. The four records must leave the lane as they were queued.
  task automatic run_queue_full();
    logic [63:0] queued;
    logic [63:0] changed;
    bring_up(3000, 800, 0.52);
    wait_sample(400);
    if (!locked)
      fail("no frame found");
    @(negedge clk_core);
    evt_ready = 0;
    wait_cycles(4);
    queued = status_word(0, 0, 0, 0, 1, 1, 0);
    changed = status_word(0, 1, 0, 0, 0, 1, 0);
    for (int n = 0; n < 4; n++) begin
      expect_status(queued, '1);
      wait_cycles(3);
    end
    cfg_write(9'h000, ctrl_word(1, 0, 4));
    wait_cycles(3);
    cfg_write({1'b1, 8'd7}, 32'h0001_0000);
    wait_cycles(40);
    if (evt_valid)
      fail("a record left the lane with evt_ready low");
    @(negedge clk_core);
    evt_ready = 1;
    wait_expected_status("queue released", 20);
    expect_status(changed, '1);
    wait_expected_status("status after the queue", 20);
    pass();
  endtask

  // SECOND PASS OF A WINDOW LEFT AT ONE PULSE
  // With SEP_MIN at 4, window A's own pulse gives it a second peak one sample after the first, and its
  // residual lies below RESID_THR, so the fitter stops A's second pass once the residual is known and
  // sends one pulse. Window B, a double pulse 6 samples apart, is refit. A's hand-over is held back by
  // window Z, whose record waits behind four status records while evt_ready is low. evt_ready rises a
  // set number of samples ahead of B's last sample, so that B is taken close to the cycle in which A's
  // second pass would have ended had it run on, and the trials add two samples to that distance each.
  localparam int SECOND_PASS_TRIALS = 9;
  localparam int SECOND_PASS_AHEAD = 178;      // samples from the release of evt_ready to B's last sample

  task automatic run_second_pass();
    logic [31:0] words [256];
    logic [63:0] mask;
    longint      first;
    longint      z;
    longint      a;
    longint      b;
    longint      target;
    fit_window   win;

    first = 600;
    bring_up(first + 1000 * SECOND_PASS_TRIALS + 800, 700, 0.33);
    for (int t = 0; t < SECOND_PASS_TRIALS; t++) begin
      z = first + 1000 * t;
      a = z + 290;
      b = a + 290;
      stream.add_pulse(real'(z) - 0.45, 1200.0);
      stream.add_pulse(real'(a) - 0.45, 1500.0);
      stream.add_pulse(real'(b) - 0.45, 1500.0);
      stream.add_pulse(real'(b + 6) - 0.45, 1500.0);
    end
    make_template(16, 16, 1, words);
    for (int j = 0; j < 256; j++)
      cfg_drive({1'b1, 8'(j)}, words[j]);
    cfg_end();
    cfg_write(9'h003, 32'd5_000_000);
    cfg_write(9'h005, 32'd4);
    cfg_write(9'h000, ctrl_word(1, 0, 4));
    if (adc_next > first - 100)
      fail("bench: set-up ran into the first window");

    // lost 0, dropped 0, idle 0, dsk_ready 1, template valid; fitted and max_fit_cycles not checked
    mask = {2'b11, 32'hFFFF_FFFF, 26'd0, 4'hF};
    for (int t = 0; t < SECOND_PASS_TRIALS; t++) begin
      z = first + 1000 * t;
      b = z + 580;
      wait_sample(z + 100);
      if (pulses_seen != 4 * t)
        fail($sformatf("trial %0d: %0d pulse records before it, %0d due", t, pulses_seen, 4 * t));
      @(negedge clk_core);
      evt_ready = 0;
      wait_cycles(4);
      for (int n = 0; n < 4; n++) begin
        expect_status(status_word(0, 0, 0, 0, 0, 1, 1), mask);
        wait_cycles(3);
      end
      target = b + 239 - (SECOND_PASS_AHEAD + 2 * t) - locked_frame;
      while (release_count <= target)
        @(posedge clk_core);
      @(negedge clk_core);
      evt_ready = 1;
    end
    wait_sample(first + 1000 * SECOND_PASS_TRIALS + 400);
    drain(800);
    if (pulses_seen != 4 * SECOND_PASS_TRIALS)
      fail($sformatf("%0d pulse records, %0d due", pulses_seen, 4 * SECOND_PASS_TRIALS));
    if (model.windows.size() != 3 * SECOND_PASS_TRIALS)
      fail($sformatf("bench: %0d windows in the model, %0d due", model.windows.size(), 3 * SECOND_PASS_TRIALS));
    foreach (model.windows[k]) begin
      win = model.windows[k];
      if (k % 3 != 2 && (win.separation == 0 || win.refit))
        fail($sformatf("bench: window n=%0d has no second peak or is refit", win.trigger_index));
      if (k % 3 == 2 && !win.refit)
        fail($sformatf("bench: window n=%0d is not refit", win.trigger_index));
    end
    finish_checks("second passes", 3 * SECOND_PASS_TRIALS);
    pass();
  endtask

  // RECORDS FROM THE LOG

  function automatic int pulses_logged(int from);
    int count;
    count = 0;
    for (int k = from; k < record_log.size(); k++)
      if (record_log[k][63:62] == 2'b00)
        count++;
    return count;
  endfunction

  // STATUS is written and the first status record logged after the write is returned
  task automatic logged_status(input string where, output logic [63:0] record);
    int from;
    int waited;
    from = record_log.size();
    cfg_write(9'h00F, 32'd0);
    waited = 0;
    forever begin
      for (int k = from; k < record_log.size(); k++)
        if (record_log[k][63:62] == 2'b01) begin
          record = record_log[k];
          $display("%s: status lost %0d dropped %0d fitted %0d idle %0b ready %0b template %0b", where, record[61:46],
                   record[45:30], record[29:14], record[2], record[1], record[0]);
          return;
        end
      @(posedge clk_core);
      waited++;
      if (waited > 200)
        fail($sformatf("%s: no status record", where));
    end
  endtask

  // pulse record of a window whose fine time is 0, at stream sample n
  function automatic logic [63:0] whole_sample_record(longint amplitude, longint n);
    return pulse_record(sat16(amplitude), n - locked_frame, 0, 0, 0);
  endfunction

  // LASTING LEVEL STEP
  // The input steps up by step at sample first and stays there. The step opens one window, and the
  // trigger must then hold off while the baseline follows the new level, so no window, opened or lost,
  // follows it. With lose_first, the step comes 5 samples after the end of an earlier window, while the
  // new active buffer holds too few fresh samples, so the step's window is lost. The first sample after
  // it then opens one window that holds the new level alone. A pulse after the baseline has settled
  // must be taken with its exact area, which shows that the trigger is armed again and y is back at 0.
  // The template of ones with TSHIFT 0 makes each amplitude the sum of the window's samples.
  task automatic run_level_step(input int step, input bit lose_first);
    localparam int LEVEL = 1000;
    localparam int HEIGHT = 400;
    longint      earlier;
    longint      first;
    longint      opened;
    longint      normal;
    logic [63:0] status;
    logic [63:0] due [$];
    logic [63:0] pulses [$];
    longint      lost_before;
    longint      lost_after;
    longint      lost_due;
    int          extra;
    int          after_step;
    string       times;
    longint      n;

    earlier = 700;
    first = lose_first ? earlier + 240 + 5 : 700;
    opened = lose_first ? first + 240 : first;
    normal = first + 3700;
    bring_up(int'(normal + 800), LEVEL, 0.44);
    if (lose_first)
      box(earlier, HEIGHT);
    level_from(first, LEVEL + step);
    box(normal, HEIGHT);

    log_records = 1;
    load_sum_template();
    cfg_write(9'h004, 32'd0);
    cfg_write(9'h000, ctrl_word(1, 0, 4));
    if (!locked)
      fail("no frame found");
    logged_status("before the step", status);
    lost_before = status[61:46];
    if (adc_next > earlier - 100)
      fail("bench: set-up ran into the first window");

    // records due
    if (lose_first)
      due.push_back(whole_sample_record(2 * HEIGHT, earlier));
    due.push_back(whole_sample_record(longint'(lose_first ? 256 : 240) * step, opened));
    due.push_back(whole_sample_record(2 * HEIGHT, normal));
    lost_due = lost_before + (lose_first ? 1 : 0);

    wait_sample(first + 3600);
    after_step = pulses_logged(0) - (lose_first ? 2 : 1);
    wait_sample(normal + 500);
    drain(600);
    logged_status("after the step", status);
    lost_after = status[61:46];

    // every pulse record against the list due
    foreach (record_log[k])
      if (record_log[k][63:62] == 2'b00)
        pulses.push_back(record_log[k]);
    extra = 0;
    times = "";
    foreach (pulses[k]) begin
      n = longint'(pulses[k][39:8]) + locked_frame;
      if (n > opened && n < normal) begin
        extra++;
        if (extra <= 8)
          times = {times, $sformatf(" %0d", n - first)};
      end
    end
    $display("step of %0d at sample %0d: %0d pulse records (%0d due), %0d from windows between the step's window and the settled pulse, %0d in the %0d samples after the step; lost windows %0d before the step and %0d after it (%0d due)",
             step, first, pulses.size(), due.size(), extra, after_step, 3600, lost_before, lost_after, lost_due);
    if (extra > 0)
      $display("samples from the step to the trigger of those windows:%s", times);
    if (pulses.size() != due.size() || extra != 0 || lost_after != lost_due)
      fail($sformatf("step of %0d: %0d pulse records (%0d due), %0d windows between the step's window and the settled pulse, lost windows %0d before and %0d after the step (%0d due)",
                     step, pulses.size(), due.size(), extra, lost_before, lost_after, lost_due));
    foreach (due[k])
      if (pulses[k] !== due[k])
        fail($sformatf("pulse record %0d is %016h (amplitude %0d, sample %0d), %016h due (amplitude %0d, sample %0d)", k, pulses[k],
                       signed'(pulses[k][55:40]), longint'(pulses[k][39:8]) + locked_frame, due[k], signed'(due[k][55:40]),
                       longint'(due[k][39:8]) + locked_frame));
    pulses_seen = pulses.size();
    pass();
  endtask

  // STATUS RECORDS WAITING FOR ROOM
  // With evt_ready low, STATUS writes about 21 cycles apart queue their records, four in the event queue
  // and the rest waiting for room. evt_ready rises 200 cycles after the last write, and every record
  // must then leave in order. In the first two cases trig_en is set with no valid template, so the lane
  // is not idle and a template word written after each STATUS write is dropped. A record shows the
  // dropped count at some time between its write and its departure, so the counts must not fall from
  // one record to the next, and record i must show at least i more drops than before the case. In the
  // third case the queue is first filled by four pulse records, which must leave ahead of the status
  // records.
  int          status_cases_failed = 0;
  string       status_failures = "";
  longint      dropped_total = 0;

  task automatic status_burst(input int writes, input bit drop_between);
    for (int n = 0; n < writes; n++) begin
      cfg_write(9'h00F, 32'd0);
      if (drop_between) begin
        cfg_write({1'b1, 8'(n)}, 32'h0001_0000);
        dropped_total++;
        wait_cycles(17);
      end else
        wait_cycles(19);
    end
  endtask

  task automatic hold_records();
    @(negedge clk_core);
    evt_ready = 0;
    wait_cycles(4);
  endtask

  task automatic release_records(input int from, input string name);
    wait_cycles(200);
    if (record_log.size() != from)
      fail($sformatf("%s: %0d records left the lane with evt_ready low", name, record_log.size() - from));
    @(negedge clk_core);
    evt_ready = 1;
    wait_cycles(150);
  endtask

  task automatic note_case(input string name, input bit good, input string figures);
    $display("%s: %s", name, figures);
    if (!good) begin
      status_cases_failed++;
      status_failures = {status_failures, (status_failures.len() > 0) ? "; " : "", name, ": ", figures};
    end
  endtask

  task automatic status_case(input string name, input int writes);
    int          from;
    int          records;
    int          out_of_order;
    int          wrong_fields;
    longint      dropped_before;
    longint      dropped;
    longint      previous;
    logic [63:0] mask;
    logic [63:0] value;
    string       counts;

    dropped_before = dropped_total;
    hold_records();
    from = record_log.size();
    status_burst(writes, 1);
    release_records(from, name);

    // lost 0, fitted 0, max_fit_cycles 0, idle 0, dsk_ready 1, template invalid; dropped checked apart
    mask = {2'b11, 16'hFFFF, 16'h0000, 16'hFFFF, 10'h3FF, 4'hF};
    value = status_word(0, 0, 0, 0, 0, 1, 0);
    records = record_log.size() - from;
    out_of_order = 0;
    wrong_fields = 0;
    previous = dropped_before;
    counts = "";
    for (int k = from; k < record_log.size(); k++) begin
      if ((record_log[k] & mask) !== (value & mask)) begin
        wrong_fields++;
        continue;
      end
      dropped = record_log[k][45:30];
      counts = {counts, $sformatf(" %0d", dropped - dropped_before)};
      if (dropped < previous || dropped < dropped_before + (k - from) || dropped > dropped_total)
        out_of_order++;
      previous = dropped;
    end
    note_case(name, records == writes && out_of_order == 0 && wrong_fields == 0,
              $sformatf("%0d STATUS writes with evt_ready low gave %0d records (%0d due), %0d not status records as due, %0d out of order, drops shown%s",
                        writes, records, writes, wrong_fields, out_of_order, counts));
  endtask

  task automatic pulses_then_status(input string name, input int writes);
    localparam int SPACING = 300;
    int          from;
    int          records;
    int          pulse_records;
    int          status_records;
    int          misplaced;
    longint      start;
    logic [63:0] mask;
    logic [63:0] value;
    string       order;

    // template of ones, loaded while idle
    cfg_write(9'h000, ctrl_word(0, 0, 4));
    load_sum_template();
    cfg_write(9'h004, 32'd0);
    cfg_write(9'h000, ctrl_word(1, 0, 4));

    hold_records();
    from = record_log.size();
    start = adc_next + 100;
    for (int w = 0; w < 4; w++)
      box(start + SPACING * w, 300);
    wait_sample(start + SPACING * 3 + 240 + 300);
    status_burst(writes, 0);
    release_records(from, name);

    // lost 0, fitted 4, idle 0, dsk_ready 1, template valid; max_fit_cycles not checked
    mask = {2'b11, 16'hFFFF, 16'hFFFF, 16'hFFFF, 10'h000, 4'hF};
    value = status_word(0, int'(dropped_total), 4, 0, 0, 1, 1);
    records = record_log.size() - from;
    pulse_records = 0;
    status_records = 0;
    misplaced = 0;
    order = "";
    for (int k = from; k < record_log.size(); k++) begin
      if (record_log[k][63:62] == 2'b00) begin
        order = {order, "P"};
        pulse_records++;
        if (k - from >= 4)
          misplaced++;
        else
          take_pulse(record_log[k]);
      end else begin
        order = {order, "S"};
        status_records++;
        if (k - from < 4 || (record_log[k] & mask) !== (value & mask))
          misplaced++;
      end
    end
    note_case(name, pulse_records == 4 && status_records == writes && misplaced == 0,
              $sformatf("four pulse records queued, then %0d STATUS writes: %0d pulse and %0d status records (4 and %0d due), order %s, %0d misplaced or wrong",
                        writes, pulse_records, status_records, writes, order, misplaced));
  endtask

  task automatic run_status_wait();
    bring_up(6000, 800, 0.29);
    log_records = 1;
    wait_sample(400);
    if (!locked)
      fail("no frame found");
    cfg_write(9'h000, ctrl_word(1, 0, 4));

    status_case("six writes", 6);
    status_case("seven writes", 7);
    pulses_then_status("pulse records first", 3);

    if (status_cases_failed > 0)
      fail($sformatf("%0d of 3 cases failed: %s", status_cases_failed, status_failures));
    pass();
  endtask

  // STATUS WRITE MEETING A QUEUED RECORD
  // Seven STATUS writes with evt_ready low leave three records waiting behind a full queue. A further
  // write then lands at offsets -3 to +6 cycles from the rise of evt_ready, so that at three of them its
  // status_request meets the push of a waiting record. The wait count must then stay as it is, and
  // every trial must give exactly one status record per write.
  localparam int MEET_WRITES = 7;
  localparam int MEET_FIRST_OFFSET = -3;
  localparam int MEET_LAST_OFFSET = 6;

  task automatic meet_trial(input int offset, output int records, output int wrong);
    int          from;
    int          write_step;
    int          ready_step;
    logic [63:0] idle_status;

    hold_records();
    from = record_log.size();
    for (int n = 0; n < MEET_WRITES; n++) begin
      cfg_write(9'h00F, 32'd0);
      wait_cycles(2);
    end
    wait_cycles(20);
    if (record_log.size() != from)
      fail($sformatf("offset %0d: %0d records left the lane with evt_ready low", offset, record_log.size() - from));

    // evt_ready and the further write, one negedge per step
    ready_step = (offset < 0) ? -offset : 0;
    write_step = ready_step + offset;
    for (int step = 0; step <= ready_step + MEET_LAST_OFFSET; step++) begin
      @(negedge clk_core);
      if (step == ready_step)
        evt_ready = 1;
      cfg_valid = (step == write_step);
      cfg_addr = 9'h00F;
      cfg_data = 32'd0;
    end
    @(negedge clk_core);
    cfg_valid = 0;
    drain(40);

    // lane idle with no template, so every record is the same
    idle_status = status_word(0, 0, 0, 0, 1, 1, 0);
    records = record_log.size() - from;
    wrong = 0;
    for (int k = from; k < record_log.size(); k++)
      if (record_log[k] !== idle_status)
        wrong++;
  endtask

  task automatic run_status_meet();
    int    records;
    int    wrong;
    int    failed;
    string counts;

    bring_up(3000, 800, 0.52);
    log_records = 1;
    wait_sample(400);
    if (!locked)
      fail("no frame found");

    failed = 0;
    counts = "";
    for (int offset = MEET_FIRST_OFFSET; offset <= MEET_LAST_OFFSET; offset++) begin
      meet_trial(offset, records, wrong);
      $display("write at offset %0d: %0d records (%0d due), %0d not the idle status record", offset, records,
               MEET_WRITES + 1, wrong);
      counts = {counts, $sformatf(" %0d", records)};
      if (records != MEET_WRITES + 1 || wrong != 0)
        failed++;
    end
    if (failed > 0)
      fail($sformatf("%0d of %0d trials gave other than %0d status records or a wrong record, records per trial%s",
                     failed, MEET_LAST_OFFSET - MEET_FIRST_OFFSET + 1, MEET_WRITES + 1, counts));
    $display("records per trial at offsets %0d to %0d (%0d due):%s", MEET_FIRST_OFFSET, MEET_LAST_OFFSET,
             MEET_WRITES + 1, counts);
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
