`timescale 1ns/1ps

module lane_tb;

  `include "tb/dpp_ref.svh"

  // DUT PORTS

  logic        clk_core = 0;
  logic        rst_n = 0;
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
    .scan_en    (1'b0),
    .scan_in    (1'b0),
    .scan_out   (scan_out)
  );

  // RUN SETTINGS

  string  test_name;
  int     seed = 1;
  bit     verbose = 0;
  real    period = 7.142857;
  longint cyc = 0;

  // the rest of the time step still runs after $finish, so the failing process stops here
  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s (cycle %0d, %0.3f ns)", test_name, reason, now_cycle(), $realtime);
    $finish;
    wait (0);
  endtask

  // lane clock locked to the core clock, 5 lane cycles in 14 core cycles
  function automatic real lane_cycle();
    return 2.8 * period;
  endfunction

  // the cycle in progress, read at either edge
  function automatic longint now_cycle();
    return longint'($floor($realtime / period + 0.25));
  endfunction

  task automatic wait_until(input real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  // CORE CLOCK

  // Edges are placed at absolute multiples of the period, so 14 core cycles stay locked to 5 lane cycles.
  initial begin
    longint m;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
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

  // ADC LANE

  adc_stream stream;
  real       adc_edge = 0.0;                   // next rising edge
  longint    adc_next = 0;                     // next sample to send
  longint    written = 0;                      // samples written into the elastic buffer
  real       next_write_edge = 0.0;            // rising edge that writes sample written
  bit        adc_running = 0;
  bit        adc_stop_request = 0;
  real       adc_stop_ns = 0.0;
  real       adc_restart_phase = 0.0;
  bit        adc_fr_on_fall = 0;               // a frame bit at a falling edge must be ignored
  real       sample_write [];

  // a lane clock edge kept at least 0.2 ns away from every core edge
  function automatic real safe_edge(real after, real fraction);
    real step;
    real base;
    step = period / 5.0;
    base = $floor(after / step) * step + step;
    return base + 0.2 + fraction * (step - 0.4);
  endfunction

  initial begin
    forever begin
      wait (adc_running);
      wait_until(adc_edge - 6.0);
      adc_d = stream.value(adc_next)[11:6];
      adc_fr = stream.is_frame(adc_next);
      wait_until(adc_edge);
      adc_clk = 1;
      if (adc_next > 0)
        sample_write[adc_next - 1] = $realtime;
      written = adc_next;
      next_write_edge = adc_edge + lane_cycle();
      wait_until(adc_edge + 4.0);
      adc_d = stream.value(adc_next)[5:0];
      adc_fr = adc_fr_on_fall && (adc_next % 5 == 2);
      wait_until(adc_edge + lane_cycle() / 2.0);
      adc_clk = 0;
      adc_next++;
      adc_edge += lane_cycle();
      if (adc_stop_request) begin
        wait_until($realtime + adc_stop_ns);
        adc_edge = safe_edge($realtime + 6.0, adc_restart_phase);
        next_write_edge = adc_edge;
        adc_stop_request = 0;
      end
    end
  end

  // TOP SIDE OF THE LANE

  lane_model model;
  int        credit = 0;
  bit        slot_known = 0;
  longint    slot_origin = 0;
  bit        write_locked = 0;
  longint    write_next = 0;
  longint    locked_frame = -1;
  longint    buffered [$];
  longint    release_count = 0;
  longint    stream_ahead = 0;                 // stream index less R of the last release
  longint    release_cycle [];
  bit        release_enable = 1;
  bit        release_force = 0;
  bit        resync_request = 0;
  bit        release_next = 0;
  bit        resync_next = 0;
  longint    resync_cycle = -100;
  int        err_count = 0;
  longint    stb_count = 0;
  longint    pop_fr_expect [$];
  int        pop_fr_latency = -1;
  bit        check_ready = 1;
  bit        in_reset = 1;
  longint    ready_due = -1;
  bit        scan_capture = 0;                 // the run drives and checks the ports itself

  function automatic bit is_slot(longint c);
    int phase;
    phase = int'((c - slot_origin) % 14);
    return phase == 0 || phase == 3 || phase == 6 || phase == 8 || phase == 11;
  endfunction

  // cycle in which sample k reaches the deskew buffer, e1 + 2
  function automatic longint write_cycle(longint k);
    real write_time;
    if (k < written)
      write_time = sample_write[k];
    else
      write_time = next_write_edge + lane_cycle() * (k - written);
    return longint'($floor(write_time / period)) + 1 + 2;
  endfunction

  // the frame sample that a frame strobe in cycle c carries
  function automatic longint frame_for_cycle(longint c);
    longint k;
    k = written - 1;
    while (k >= 0 && !(stream.is_frame(k) && write_cycle(k) <= c))
      k--;
    return k;
  endfunction

  // Tasks change the state that the per-cycle block reads only at the falling edge, so that
  // the order of processes at a rising edge never matters.
  task automatic top_resync();
    @(negedge clk_core);
    resync_request = 1;
    @(negedge clk_core);
  endtask

  task automatic clear_top_state();
    credit = 0;
    slot_known = 0;
    write_locked = 0;
    ready_due = -1;
    buffered.delete();
    pop_fr_expect.delete();
  endtask

  // EVENTS

  longint      records_seen = 0;
  longint      lost_seen = 0;
  longint      fitted_seen = 0;
  int          match_head = 0;
  fit_window   current_window;
  longint      ready_low_last = -1;
  longint      ready_fall_cycle = -1;
  int          flight_count = 0;
  longint      fit_max = 0;
  longint      previous_last_record = -1;
  bit          status_waiting = 0;
  logic [63:0] status_record;
  int          sat_seen = 0;
  int          clamp_seen = 0;
  int          negative_seen = 0;

  function automatic bit window_pending(fit_window win);
    return win.complete && !win.aborted && !win.fresh_short && win.seen_count == 0;
  endfunction

  function automatic bit lane_idle_expected();
    fit_window win;
    if (model.trig_en || model.open_window != null || current_window != null)
      return 0;
    for (int k = match_head; k < model.windows.size(); k++) begin
      win = model.windows[k];
      if (window_pending(win) && release_cycle[win.last_index] > now_cycle() - 1200)
        return 0;
    end
    return 1;
  endfunction

  // the window of a trigger at stream sample k, while no resync has moved R against the stream
  function automatic fit_window window_at(longint k);
    foreach (model.windows[n])
      if (model.windows[n].trigger_index == k - stream_ahead)
        return model.windows[n];
    return null;
  endfunction

  task automatic take_pulse(input longint c, input logic [63:0] data);
    fit_window win;
    int        found;

    if (verbose)
      $display("cycle %0d record %016h", c, data);
    dut_records.push_back(data);
    if (current_window != null) begin
      win = current_window;
      if (data !== win.records[win.seen_count])
        fail($sformatf("window n=%0d record %0d: expected %016h, seen %016h", win.trigger_index, win.seen_count, win.records[win.seen_count], data));
    end else begin
      found = -1;
      for (int k = match_head; k < model.windows.size(); k++) begin
        win = model.windows[k];
        if (win.aborted || win.fresh_short)
          continue;
        if (!win.complete)
          break;
        if (win.records[0] === data) begin
          found = k;
          break;
        end
      end
      if (found < 0) begin
        win = null;
        for (int k = match_head; k < model.windows.size(); k++)
          if (window_pending(model.windows[k])) begin
            win = model.windows[k];
            break;
          end
        if (win == null)
          fail($sformatf("pulse record %016h with no complete window in the model", data));
        fail($sformatf("pulse record %016h matches no window; window n=%0d expects %016h", data, win.trigger_index, win.records[0]));
      end
      for (int k = match_head; k < found; k++)
        if (window_pending(model.windows[k]) && !model.windows[k].optional)
          lost_seen++;
      match_head = found + 1;
      win = model.windows[found];
      win.first_record_cycle = c;
      current_window = win;
    end

    if (data[58])
      sat_seen++;
    if (data[59])
      clamp_seen++;
    if (data[55])
      negative_seen++;

    win.seen_count++;
    if (win.seen_count == win.record_count) begin
      win.last_record_cycle = c;
      win.last_release_cycle = release_cycle[win.last_index];
      fitted_seen++;
      current_window = null;

      // fit length from the ports, when the fitter was free and evt_ready high
      if (ready_low_last < win.last_release_cycle && previous_last_record < win.last_release_cycle)
        if (c - win.last_release_cycle - 5 > fit_max)
          fit_max = c - win.last_release_cycle - 5;
      previous_last_record = c;
    end
  endtask

  // complete windows never seen within 1,200 cycles count as lost
  function automatic void settle_lost();
    fit_window win;
    for (int k = match_head; k < model.windows.size(); k++) begin
      win = model.windows[k];
      if (!win.aborted && (!win.complete || release_cycle[win.last_index] > now_cycle() - 1200))
        break;
      if (window_pending(win) && !win.optional)
        lost_seen++;
      match_head = k + 1;
    end
  endfunction

  function automatic longint expected_lost();
    longint n;
    n = lost_seen;
    foreach (model.windows[k])
      if (model.windows[k].fresh_short && !model.windows[k].aborted)
        n++;
    return n;
  endfunction

  // RESIDUAL AT ITS THRESHOLD

  // A window's residual is known when it opens: the pre-trigger samples are in the model's ring
  // and the rest follow the stream under the frozen baseline. RESID_THR is then set to the
  // residual or one below it, so that an energy off by one flips the refit.
  bit     boundary_mode = 0;
  int     boundary_count = 0;
  longint boundary_thr [$];
  longint boundary_index [$];

  // false when the refit does not hinge on the residual
  function automatic bit window_residual(fit_window win, output longint residual);
    longint w;
    longint second_peak;
    longint level;
    longint energy;
    longint c1;
    longint c2;
    longint a;
    longint b;
    level = (model.baseline + 2048) >>> 12;
    energy = 0;
    c1 = 0;
    c2 = 0;
    second_peak = -8192;
    for (int i = 0; i < 256; i++) begin
      if (i <= win.pretrig)
        w = model.y_ring[(win.start_index + i) & 511];
      else
        w = longint'(stream.value(win.start_index + i + stream_ahead)) - level;
      if (i >= win.pretrig + win.sep_min && w > second_peak)
        second_peak = w;
      energy += w * w;
      c1 += w * longint'(signed'(model.template_word[i][31:16]));
      c2 += w * longint'(signed'(model.template_word[i][15:0]));
    end
    a = sat16(rs(c1, model.tshift));
    b = sat16(rs(c2, model.tshift));
    residual = energy - ((a * a + b * b) <<< model.tshift);
    return second_peak > win.trig_thr;
  endfunction

  initial
    forever begin
      wait (boundary_thr.size() > 0);
      cfg_write(9'h003, 32'(boundary_thr.pop_front()));
    end

  // PER CYCLE: STROBES, RELEASES AND RECORDS

  always @(posedge clk_core) begin
    longint k;
    longint c;
    bit     release_now;
    longint residual;

    cyc = now_cycle();
    c = cyc - 1;

    if (scan_capture) begin
      release_next = 0;
      resync_next = resync_request;
      resync_request = 0;
    end else if (in_reset) begin
      if (dsk_stb || dsk_err || evt_valid || dsk_ready)
        fail("an output is active while the lane is in reset");
      release_next = 0;
      resync_next = 0;
    end else begin

      // samples written in cycle c
      if (dsk_stb && c > resync_cycle + 2) begin
        if (c <= resync_cycle + 8)
          fail($sformatf("sample written %0d cycles after a resync", c - resync_cycle));
        if (!write_locked) begin
          if (!dsk_stb_fr)
            fail("first sample after a resync carries no frame flag");
          k = frame_for_cycle(c);
          if (k < 0)
            fail("frame strobe with no frame sample at the pins");
          write_next = k;
          locked_frame = k;
          write_locked = 1;
          ready_due = cyc + 2;
        end
        if (dsk_stb_fr !== stream.is_frame(write_next))
          fail($sformatf("sample %0d: frame flag %0b, the stream has %0b", write_next, dsk_stb_fr, stream.is_frame(write_next)));
        if (write_cycle(write_next) != c)
          fail($sformatf("sample %0d written in cycle %0d, expected e1+2 = %0d", write_next, c, write_cycle(write_next)));
        buffered.push_back(write_next);
        write_next++;
        credit++;
        stb_count++;
        if (dsk_stb_fr && !slot_known) begin
          slot_known = 1;
          slot_origin = cyc;
        end
      end

      if (dsk_err)
        err_count++;

      if (dsk_pop_fr) begin
        if (pop_fr_expect.size() == 0)
          fail("dsk_pop_fr with no frame sample released");
        if (pop_fr_latency < 0)
          pop_fr_latency = int'(c - pop_fr_expect[0]);
        else if (c - pop_fr_expect[0] != pop_fr_latency)
          fail($sformatf("dsk_pop_fr %0d cycles after its release, earlier %0d", c - pop_fr_expect[0], pop_fr_latency));
        void'(pop_fr_expect.pop_front());
      end
      if (pop_fr_expect.size() > 0 && c - pop_fr_expect[0] > 6)
        fail("no dsk_pop_fr for a released frame sample");

      if (check_ready && ready_due > 0 && cyc > ready_due && !dsk_ready)
        fail("dsk_ready low after the frame was found");
      if (check_ready && !write_locked && c > resync_cycle + 4 && dsk_ready)
        fail("dsk_ready high before a frame was found");

      // records of cycle c
      if (!evt_ready) begin
        ready_low_last = c;
        if (ready_fall_cycle < 0) begin
          ready_fall_cycle = c;
          flight_count = 0;
        end
      end else
        ready_fall_cycle = -1;
      if (evt_valid) begin
        records_seen++;
        if (ready_fall_cycle >= 0) begin
          flight_count++;
          if (flight_count > 4)
            fail($sformatf("%0d records sent after evt_ready fell", flight_count));
        end
        if (evt_data[63:62] == 2'b01) begin
          if (!status_waiting)
            fail($sformatf("status record %016h not requested", evt_data));
          status_record = evt_data;
          status_waiting = 0;
        end else if (evt_data[63:62] == 2'b00)
          take_pulse(c, evt_data);
        else
          fail($sformatf("record of unknown kind %016h", evt_data));
      end

      // resync in cycle cyc, with no release beside it
      resync_next = resync_request;
      if (resync_request) begin
        resync_cycle = cyc;
        clear_top_state();
        model.resync(release_count);
      end

      // release in cycle cyc; R counts every release, also one into an empty buffer
      release_now = !resync_request && (release_force || (release_enable && slot_known && is_slot(cyc) && credit > 0));
      resync_request = 0;
      release_next = release_now;
      release_force = 0;
      if (release_now) begin
        if (credit > 0) begin
          credit--;
          k = buffered.pop_front();
          stream_ahead = k - release_count;
          model.push(release_count, stream.value(k));
          if (boundary_mode && model.open_window != null && model.open_window.trigger_index == release_count && !model.open_window.fresh_short)
            if (window_residual(model.open_window, residual)) begin
              boundary_thr.push_back(residual - ((boundary_count % 2 == 0) ? 1 : 0));
              boundary_index.push_back(release_count);
              boundary_count++;
            end
          if (stream.is_frame(k))
            pop_fr_expect.push_back(cyc);
        end
        release_cycle[release_count] = cyc;
        release_count++;
      end
    end
  end

  // A flop sees a value that a resumed task writes at the same rising edge in Verilator,
  // so every input changes at the falling edge, half a cycle ahead of the edge that takes it.
  always @(negedge clk_core) begin
    dsk_rel = release_next && !in_reset;
    dsk_resync = resync_next && !in_reset;
  end

  // CONFIGURATION WRITES

  task automatic cfg_write(input logic [8:0] address, input logic [31:0] data);
    @(negedge clk_core);
    cfg_valid = 1;
    cfg_addr = address;
    cfg_data = data;
    if (address[8])
      model.write_template(address[7:0], data, lane_idle_expected());
    else
      model.write_register(address[3:0], data);
    @(negedge clk_core);
    cfg_valid = 0;
  endtask

  // back to back, one word a cycle
  task automatic template_load(input logic [31:0] words [256], input int first, input int last);
    bit idle;
    idle = lane_idle_expected();
    for (int j = first; j <= last; j++) begin
      @(negedge clk_core);
      cfg_valid = 1;
      cfg_addr = {1'b1, 8'(j)};
      cfg_data = words[j];
      model.write_template(j, words[j], idle);
    end
    @(negedge clk_core);
    cfg_valid = 0;
  endtask

  function automatic logic [31:0] ctrl_word(bit trig_en, bit adc_reset, int shift);
    return {24'd0, 4'(shift), 2'b00, adc_reset, trig_en};
  endfunction

  // STATUS

  task automatic check_status(input string where, input bit check_max, input bit want_idle, input bit want_ready);
    longint lost;
    longint dropped;
    longint fitted;
    longint max_fit;
    int     waited;

    settle_lost();
    status_waiting = 1;
    cfg_write(9'h00F, 32'd0);
    waited = 0;
    while (status_waiting) begin
      @(posedge clk_core);
      waited++;
      if (waited > 4000)
        fail($sformatf("%s: no status record", where));
    end
    lost = status_record[61:46];
    dropped = status_record[45:30];
    fitted = status_record[29:14];
    max_fit = status_record[13:4];
    $display("%s: status lost %0d dropped %0d fitted %0d max_fit_cycles %0d idle %0b ready %0b template %0b",
             where, lost, dropped, fitted, max_fit, status_record[2], status_record[1], status_record[0]);

    if (lost != sat_count(expected_lost()))
      fail($sformatf("%s: lost windows %0d, expected %0d", where, lost, expected_lost()));
    if (dropped != sat_count(model.dropped_writes))
      fail($sformatf("%s: dropped template writes %0d, expected %0d", where, dropped, model.dropped_writes));
    if (fitted != sat_count(fitted_seen))
      fail($sformatf("%s: fitted windows %0d, windows seen %0d", where, fitted, fitted_seen));
    if (status_record[0] !== model.template_valid)
      fail($sformatf("%s: template valid %0b, expected %0b", where, status_record[0], model.template_valid));
    if (status_record[1] !== want_ready)
      fail($sformatf("%s: dsk_ready %0b, expected %0b", where, status_record[1], want_ready));
    if (status_record[2] !== want_idle)
      fail($sformatf("%s: idle %0b, expected %0b", where, status_record[2], want_idle));
    if (check_max && max_fit != ((fit_max > 1023) ? 1023 : fit_max))
      fail($sformatf("%s: max_fit_cycles %0d, longest fit at the ports %0d", where, max_fit, fit_max));
    if (max_fit < ((fit_max > 1023) ? 1023 : fit_max))
      fail($sformatf("%s: max_fit_cycles %0d below a fit of %0d seen at the ports", where, max_fit, fit_max));
  endtask

  function automatic longint sat_count(longint n);
    return (n > 65535) ? 65535 : n;
  endfunction

  // STIMULUS HELPERS

  logic [31:0] template_normal [256];
  logic [31:0] template_negative [256];
  longint      stream_length;

  task automatic wait_cycles(input longint n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_sample(input longint k);
    while (adc_next < k)
      @(posedge clk_core);
  endtask

  // bring up: reset, lane clock, resync, template and registers
  task automatic bring_up(input int length, input int baseline, input int noise, input real phase);
    stream_length = length;
    stream = new(length, baseline, seed, noise, 5 + seed % 50);
    sample_write = new[length + 4000];
    release_cycle = new[length + 4000];
    model = new;
    make_template(16, 16, 1, template_normal);
    make_template(16, 16, -1, template_negative);

    rst_n = 0;
    in_reset = 1;
    wait_cycles(5);
    adc_edge = safe_edge($realtime + 10.0, phase);
    adc_next = 0;
    written = 0;
    adc_running = 1;
    wait_until($realtime + 3.3);
    rst_n = 1;
    wait_cycles(4);
    @(negedge clk_core);
    in_reset = 0;
    top_resync();
  endtask

  task automatic load_and_enable(input logic [31:0] words [256], input int trig_thr, input longint resid_thr);
    template_load(words, 0, 255);
    cfg_write(9'h001, 32'(trig_thr));
    cfg_write(9'h003, 32'(resid_thr));
    cfg_write(9'h000, ctrl_word(1, 0, 4));
  endtask

  // a pulse whose first sample above threshold is index n
  task automatic pulse_at(input longint n, input real amplitude);
    stream.add_pulse(real'(n) - 0.45, amplitude);
  endtask

  task automatic double_at(input longint n, input real amplitude1, input int separation, input real amplitude2);
    pulse_at(n, amplitude1);
    stream.add_pulse(real'(n + separation) - 0.45, amplitude2);
  endtask

  task automatic drain(input int cycles);
    int quiet;
    quiet = 0;
    while (quiet < cycles) begin
      @(posedge clk_core);
      quiet = evt_valid ? 0 : quiet + 1;
    end
  endtask

  task automatic pass();
    $display("records %0d, windows fitted %0d, lost %0d, releases %0d, dsk_err %0d", records_seen, fitted_seen, lost_seen, release_count, err_count);
    $display("BENCH PASS");
    $finish;
  endtask

  // WATCHDOG

  initial begin
    #20ms;
    fail("watchdog: the run did not finish");
  end

  // RUNS

  initial begin
    wait (test_name.len() > 0);
    #1;
    case (test_name)
      "workload":     run_workload();
      "evt_stall":    run_evt_stall();
      "template":     run_template();
      "adc_reset":    run_adc_reset();
      "adc_clock":    run_adc_clock();
      "core_reset":   run_core_reset();
      "resync":       run_resync();
      "flags":        run_flags();
      "registers":    run_registers();
      "cases":        run_cases();
      "scan":         run_scan();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
  end

  // back-to-back refit windows every 256 samples
  task automatic schedule_refits(input longint first, input int count);
    real a1;
    real a2;
    int  separation;
    for (int w = 0; w < count; w++) begin
      a1 = 500.0 + $urandom_range(0, 1000);
      a2 = 300.0 + $urandom_range(0, 1200);
      separation = 30 + $urandom_range(0, 110);
      double_at(first + 256 * w, a1, separation, a2);
    end
  endtask

  task automatic run_workload();
    longint first;
    int     count;
    count = 1000;
    void'($urandom(seed));
    bring_up(count * 256 + 2000, 400, 3, 0.37);
    first = 600;
    schedule_refits(first, count);
    load_and_enable(template_normal, 100, 1000);
    wait_sample(first + 256 * count + 300);
    drain(1500);
    check_status("workload", 1, 0, 1);
    if (fitted_seen != count)
      fail($sformatf("%0d of %0d windows fitted", fitted_seen, count));
    if (err_count != 0)
      fail($sformatf("%0d deskew errors", err_count));
    $display("FIGURE fit_cycles %0d", fit_max);
    pass();
  endtask

  task automatic run_evt_stall();
    longint first;
    int     count;
    longint stall_start;
    longint lost_before;
    count = 30;
    void'($urandom(seed + 11));
    bring_up(count * 256 + 2000, 700, 3, 0.81);
    first = 500;

    // a small trigger pulse ahead of the main one moves q1, so that a window waiting for the
    // fitter has another q1 than the window queued behind it
    for (int w = 0; w < count; w++) begin
      pulse_at(first + 256 * w, 350.0);
      stream.add_pulse(real'(first + 256 * w + 2 + $urandom_range(0, 9)) - 0.45, 900.0 + $urandom_range(0, 600));
      stream.add_pulse(real'(first + 256 * w + 30 + $urandom_range(0, 110)) - 0.4, 300.0 + $urandom_range(0, 1200));
    end
    load_and_enable(template_normal, 100, 1000);

    wait_sample(first + 256 * 8 + 40);
    settle_lost();
    lost_before = lost_seen;
    if (lost_before != 0)
      fail("windows lost before the stall");
    @(negedge clk_core);
    evt_ready = 0;
    stall_start = now_cycle();
    wait_cycles(3000);
    @(negedge clk_core);
    evt_ready = 1;
    $display("evt_ready low from cycle %0d for 3000 cycles", stall_start);

    wait_sample(first + 256 * count + 300);
    drain(1500);
    check_status("evt_stall", 0, 0, 1);
    if (lost_seen < 1 || lost_seen > 7)
      fail($sformatf("%0d windows lost during a 3,000-cycle stall", lost_seen));
    foreach (model.windows[k])
      if (model.windows[k].seen_count == 0 && (model.windows[k].trigger_index < first + 256 * 6 || model.windows[k].trigger_index > first + 256 * 17))
        fail($sformatf("window n=%0d lost away from the stall", model.windows[k].trigger_index));
    pass();
  endtask

  task automatic run_template();
    longint    first;
    longint    dropped_before;
    fit_window fitting;
    longint    write_at;
    void'($urandom(seed + 23));
    bring_up(40000, 520, 2, 0.55);
    first = 600;
    for (int w = 0; w < 40; w++)
      double_at(first + 700 * w, 600.0 + 20 * w, 60, 500.0);
    load_and_enable(template_normal, 100, 1000);

    // load while the trigger runs: every word dropped, the old template stays
    wait_sample(first + 700 * 5 + 100);
    template_load(template_negative, 0, 255);
    if (model.dropped_writes != 256)
      fail("bench: load during traffic was not expected to drop");
    wait_sample(first + 700 * 10 + 100);
    check_status("load during traffic", 0, 0, 1);

    // load cut at 100 words: template invalid, no trigger
    cfg_write(9'h000, ctrl_word(0, 0, 4));
    wait_cycles(1500);
    template_load(template_negative, 0, 99);
    cfg_write(9'h000, ctrl_word(1, 0, 4));
    wait_sample(first + 700 * 12 + 10);
    check_status("load cut at 100 words", 0, 0, 1);
    if (model.template_valid)
      fail("bench: template should be invalid");
    dropped_before = fitted_seen;
    wait_sample(first + 700 * 18 + 100);
    drain(1000);
    if (fitted_seen != dropped_before)
      fail("windows fitted while the template was invalid");

    // a load with a word out of order stays invalid
    cfg_write(9'h000, ctrl_word(0, 0, 4));
    wait_cycles(50);
    template_load(template_negative, 0, 49);
    template_load(template_negative, 51, 255);
    cfg_write(9'h000, ctrl_word(1, 0, 4));
    wait_sample(first + 700 * 21 + 100);
    check_status("load with a gap", 0, 0, 1);

    // complete load: the trigger runs again with the new template
    cfg_write(9'h000, ctrl_word(0, 0, 4));
    wait_cycles(50);
    template_load(template_negative, 0, 255);
    cfg_write(9'h000, ctrl_word(1, 0, 4));

    // trigger off during a fit, then a template word in the next cycle
    wait_sample(first + 700 * 30 + 200);
    fitting = window_at(first + 700 * 30);
    if (fitting == null)
      fail("bench: no window for the pulse at the fit");
    while (!fitting.complete)
      @(posedge clk_core);
    wait_cycles(20);
    dropped_before = model.dropped_writes;
    @(negedge clk_core);
    cfg_valid = 1;
    cfg_addr = 9'h000;
    cfg_data = ctrl_word(0, 0, 4);
    model.write_register(0, cfg_data);
    @(negedge clk_core);
    cfg_addr = {1'b1, 8'd128};
    cfg_data = 32'h7FFF8000;
    model.write_template(128, cfg_data, lane_idle_expected());
    write_at = now_cycle();
    @(negedge clk_core);
    cfg_valid = 0;
    if (model.dropped_writes != dropped_before + 1)
      fail("bench: the template word during the fit was expected to be dropped");
    while (fitting.seen_count < fitting.record_count)
      @(posedge clk_core);
    if (fitting.first_record_cycle <= write_at)
      fail("bench: the fit ended before the template word was written");
    wait_cycles(20);
    check_status("template word during a fit", 0, 1, 1);
    cfg_write(9'h000, ctrl_word(1, 0, 4));
    wait_sample(first + 700 * 40);
    drain(1500);
    check_status("complete load", 0, 0, 1);
    if (negative_seen == 0)
      fail("no window fitted with the reloaded template");
    pass();
  endtask

  // the lane's ADC domain is reset at three points of the lane clock
  task automatic run_adc_reset();
    longint first;
    longint frame;
    real    clear_time;
    int     errors_before;
    int     waited;
    void'($urandom(seed + 37));
    bring_up(60000, 610, 3, 0.12);
    first = 400;
    for (int w = 0; w < 60; w++)
      double_at(first + 900 * w, 700.0, 50, 400.0);
    load_and_enable(template_normal, 100, 1000);

    for (int round = 0; round < 3; round++) begin
      // reset mid-window, clear it a little ahead of a frame sample
      wait_sample(first + 900 * (4 + 8 * round) + 120);
      wait_until(adc_edge + 2.0 + 6.5 * round);
      errors_before = err_count;
      cfg_write(9'h000, ctrl_word(1, 1, 4));
      check_ready = 0;
      wait_cycles(40 + 17 * round);
      if (dsk_ready)
        fail("dsk_ready high while the ADC domain is held in reset");

      frame = adc_next + 64 - ((adc_next - stream.frame_phase) % 64 + 64) % 64;
      while (frame - adc_next < 14)
        frame += 64;
      wait_sample(frame - 9);
      if (err_count != errors_before)
        fail($sformatf("%0d dsk_err pulses while the ADC domain is held in reset", err_count - errors_before));

      // one dsk_err at the end of the hold, answered by a resync as the top does
      clear_time = $realtime;
      cfg_write(9'h000, ctrl_word(1, 0, 4));
      waited = 0;
      while (err_count == errors_before) begin
        @(posedge clk_core);
        waited++;
        if (waited > 6)
          fail("no dsk_err within 6 cycles of the end of the ADC-domain reset");
      end
      top_resync();
      check_ready = 1;
      wait_cycles(60);
      if (!write_locked)
        fail($sformatf("no frame %0.1f ns after the ADC reset ended", $realtime - clear_time));
      if (locked_frame != frame)
        fail($sformatf("frame %0d taken after the ADC reset, the first frame after it is %0d", locked_frame, frame));
      wait_cycles(500);
      if (err_count != errors_before + 1)
        fail($sformatf("%0d dsk_err pulses for the end of one ADC-domain reset", err_count - errors_before));
      check_status($sformatf("ADC reset %0d", round), 0, 0, 1);
    end
    wait_sample(first + 900 * 40);
    drain(1500);
    if (err_count != 3)
      fail($sformatf("%0d dsk_err pulses for 3 ADC-domain resets", err_count));
    check_status("after the ADC resets", 0, 0, 1);
    pass();
  endtask

  task automatic run_adc_clock();
    longint first;
    longint stop_sample;
    void'($urandom(seed + 41));
    bring_up(40000, 480, 3, 0.66);
    adc_fr_on_fall = 1;
    first = 500;
    for (int w = 0; w < 30; w++)
      double_at(first + 800 * w, 650.0, 45, 700.0);
    load_and_enable(template_normal, 100, 1000);

    for (int round = 0; round < 2; round++) begin
      // stop 60 samples into a window, restart at another phase
      stop_sample = first + 800 * (5 + 10 * round) + 60;
      wait_sample(stop_sample);
      adc_stop_ns = 2000.0;
      adc_restart_phase = 0.15 + 0.6 * round + 0.01 * (seed % 20);
      adc_stop_request = 1;
      wait (!adc_stop_request);
      wait_cycles(140);
      top_resync();
      wait_cycles(400);
      if (!write_locked)
        fail("no frame found after the lane clock restarted");
    end
    wait_sample(first + 800 * 30);
    drain(1500);
    if (err_count != 0)
      fail($sformatf("%0d deskew errors around a stopped lane clock", err_count));
    check_status("lane clock stopped and restarted", 0, 0, 1);
    pass();
  endtask

  task automatic run_core_reset();
    longint first;
    longint restart;
    real    drop_time;
    void'($urandom(seed + 53));
    bring_up(40000, 530, 3, 0.28);
    first = 400;
    for (int w = 0; w < 10; w++)
      double_at(first + 600 * w, 800.0, 40, 600.0);
    load_and_enable(template_normal, 100, 1000);

    // reset mid-fit, between core edges
    wait_sample(first + 600 * 4 + 256 - 16 + 20);
    drop_time = $realtime + 1.7;
    wait_until(drop_time);
    rst_n = 0;
    in_reset = 1;
    wait_cycles(2);
    cfg_write(9'h002, 32'd40);
    wait_cycles(10);
    model.reset();
    clear_top_state();
    resync_cycle = -100;
    release_count = 0;
    match_head = 0;
    current_window = null;
    lost_seen = 0;
    fitted_seen = 0;
    fit_max = 0;
    previous_last_record = -1;

    // release between edges; the synchronizer lets go at the second edge
    wait_until($realtime + period * 0.4);
    rst_n = 1;
    @(posedge clk_core);
    @(posedge clk_core);

    // first access: template word 0 in the first cycle out of reset
    @(negedge clk_core);
    in_reset = 0;
    cfg_valid = 1;
    cfg_addr = {1'b1, 8'd0};
    cfg_data = template_normal[0];
    model.write_template(0, template_normal[0], 1);
    @(negedge clk_core);
    cfg_valid = 0;
    template_load(template_normal, 1, 255);
    top_resync();

    restart = adc_next + 300;
    for (int w = 0; w < 12; w++)
      double_at(restart + 650 * w, 750.0, 70, 500.0);
    cfg_write(9'h001, 32'd100);
    cfg_write(9'h003, 32'd1000);
    cfg_write(9'h000, ctrl_word(1, 0, 4));
    wait_sample(restart + 650 * 12 + 200);
    drain(1500);
    check_status("after the core reset", 0, 0, 1);
    if (fitted_seen < 12 || lost_seen != 0)
      fail($sformatf("%0d windows fitted and %0d lost after the core reset", fitted_seen, lost_seen));
    pass();
  endtask

  // first frame sample that reaches the deskew buffer after cycle c
  function automatic longint next_frame_after(longint c);
    longint k;
    k = written - ((written - stream.frame_phase) % 64 + 64) % 64;
    while (write_cycle(k) <= c)
      k += 64;
    return k;
  endfunction

  task automatic wait_for_cycle(input longint c);
    while (now_cycle() < c)
      @(posedge clk_core);
  endtask

  task automatic run_resync();
    fit_window after_lock [$];
    longint frame;
    longint arrival;
    int     errors_before;
    int     low;
    int     high;
    void'($urandom(seed + 67));
    bring_up(30000, 450, 3, 0.91);
    adc_fr_on_fall = 1;
    for (int w = 0; w < 12; w++)
      double_at(3000 + 1500 * w, 700.0, 35, 450.0);
    load_and_enable(template_normal, 100, 1000);

    // TSHIFT 8 against a template scaled for 16 gives amplitudes fine enough to show a baseline a few counts off
    cfg_write(9'h004, 32'd8);
    wait_sample(1500);

    // A frame inside the 8 dropped cycles is dropped and the next one taken. A pulse 20 samples
    // after the frame meets a baseline loaded from the frame sample and barely moved since.
    for (int round = 0; round < 2; round++) begin
      frame = next_frame_after(now_cycle() + 40);
      pulse_at(frame + (round == 0 ? 64 : 0) + 20, 500.0 + 200 * round);
      wait_for_cycle(write_cycle(frame) - (round == 0 ? 4 : 13) - 1);
      top_resync();
      wait_cycles(30);
      if (round == 0 && write_locked)
        fail($sformatf("frame sample %0d taken inside the drop time", frame));
      while (!write_locked)
        @(posedge clk_core);
      if (locked_frame != frame + (round == 0 ? 64 : 0))
        fail($sformatf("frame %0d taken after the resync, expected %0d", locked_frame, frame + (round == 0 ? 64 : 0)));
      wait_cycles(800);
      after_lock.push_back(window_at(locked_frame + 20));
    end

    // release into an empty buffer: after a resync, while the lane waits for its frame
    errors_before = err_count;
    while (write_cycle(next_frame_after(now_cycle() + 12)) < now_cycle() + 60)
      @(negedge clk_core);
    top_resync();
    wait_cycles(14);
    @(negedge clk_core);
    if (write_locked)
      fail("bench: a frame was found before the release into an empty buffer");
    release_force = 1;
    wait_cycles(10);
    if (err_count != errors_before + 1)
      fail($sformatf("%0d dsk_err pulses for one release into an empty buffer", err_count - errors_before));
    top_resync();
    wait_cycles(500);

    // overflow: hold the releases, five samples arrive at a full buffer
    wait_sample(9000);
    errors_before = err_count;
    @(negedge clk_core);
    release_enable = 0;
    while (credit < 8)
      @(negedge clk_core);
    arrival = write_next;
    while (now_cycle() <= write_cycle(arrival + 4))
      @(negedge clk_core);
    top_resync();
    release_enable = 1;
    wait_cycles(20);

    // an arrival one or two cycles after the resync may still meet the full buffer
    low = 0;
    high = 0;
    for (longint n = arrival; write_cycle(n) <= resync_cycle + 2; n++) begin
      if (write_cycle(n) <= resync_cycle + 1)
        low++;
      high++;
    end
    if (err_count - errors_before < low || err_count - errors_before > high)
      fail($sformatf("%0d dsk_err pulses for %0d to %0d writes into a full buffer", err_count - errors_before, low, high));
    $display("overflow: %0d dsk_err pulses", err_count - errors_before);

    wait_sample(3000 + 1500 * 12);
    drain(1500);
    foreach (after_lock[n])
      if (after_lock[n] == null || after_lock[n].seen_count == 0)
        fail($sformatf("no record for the pulse 20 samples after the frame of resync %0d", n));
    check_status("resyncs", 0, 0, 1);
    pass();
  endtask

  task automatic run_flags();
    longint first;
    void'($urandom(seed + 71));
    bring_up(30000, 350, 2, 0.47);
    first = 500;

    // saturated amplitude with a small TSHIFT
    for (int w = 0; w < 4; w++)
      pulse_at(first + 700 * w, 2500.0 + 300 * w);
    // main pulse 6 samples after a small precursor clamps the fine time
    for (int w = 4; w < 8; w++) begin
      stream.add_pulse(real'(first + 700 * w) - 0.3, 220.0);
      stream.add_pulse(real'(first + 700 * w + 6) - 0.3, 1500.0);
    end
    // negative template gives a negative amplitude and a clamp
    for (int w = 8; w < 12; w++)
      double_at(first + 700 * w, 1800.0, 40, 1200.0);
    for (int w = 14; w < 22; w++)
      double_at(first + 700 * w, 900.0 + 50 * w, 35 + 5 * w, 600.0);

    load_and_enable(template_normal, 100, 32'hFFFFFFFF);
    cfg_write(9'h004, 32'd6);
    wait_sample(first + 700 * 4 - 100);
    cfg_write(9'h004, 32'd16);
    wait_sample(first + 700 * 8 - 200);
    cfg_write(9'h000, ctrl_word(0, 0, 4));
    wait_cycles(1200);
    template_load(template_negative, 0, 255);
    cfg_write(9'h004, 32'd4);
    cfg_write(9'h003, 32'd0);
    cfg_write(9'h000, ctrl_word(1, 0, 4));
    wait_sample(first + 700 * 12 + 100);
    drain(1500);
    if (sat_seen == 0 || clamp_seen == 0 || negative_seen == 0)
      fail($sformatf("flags not exercised: saturated %0d, clamped %0d, negative %0d", sat_seen, clamp_seen, negative_seen));
    check_status("flags", 0, 0, 1);

    // pairs with RESID_THR one below and at the residual in turn
    cfg_write(9'h000, ctrl_word(0, 0, 4));
    template_load(template_normal, 0, 255);
    cfg_write(9'h004, 32'd16);
    cfg_write(9'h000, ctrl_word(1, 0, 4));
    boundary_mode = 1;
    wait_sample(first + 700 * 22 + 100);
    drain(1500);
    boundary_mode = 0;
    if (boundary_count < 6)
      fail($sformatf("%0d windows with RESID_THR at their residual", boundary_count));
    foreach (boundary_index[n])
      foreach (model.windows[k])
        if (model.windows[k].trigger_index == boundary_index[n] && model.windows[k].refit != (n % 2 == 0))
          fail($sformatf("bench: window n=%0d refit %0b with RESID_THR at its residual less %0d", boundary_index[n], model.windows[k].refit, (n % 2 == 0) ? 1 : 0));
    check_status("residual at its threshold", 0, 0, 1);
    pass();
  endtask

  // register limits: PRETRIG above 128, SEP_MIN 0, shifts at their ends, then strongly
  // overlapping pairs and a trigger with too few fresh samples
  task automatic run_registers();
    longint    first;
    longint    overlap;
    longint    stale;
    int        close_pairs;
    fit_window win;
    void'($urandom(seed + 83));
    bring_up(40000, 900, 3, 0.05);
    first = 600;
    for (int w = 0; w < 24; w++)
      double_at(first + 800 * w, 400.0 + 40 * w, 20 + 7 * w, 350.0);

    overlap = first + 800 * 24 + 600;
    for (int w = 0; w < 8; w++)
      double_at(overlap + 600 * w, 700.0 + 60 * w, 2 + w % 5, 500.0 + 90 * w);

    // Pulse B comes 10 samples after window A ends and finds 10 fresh samples of 40, so it is lost.
    // The level steps up by 150 while the baseline is frozen for B, so the first free sample triggers C.
    stale = overlap + 600 * 8 + 400;
    pulse_at(stale, 800.0);
    pulse_at(stale + 226, 700.0);
    stream.shift_level(int'(stale + 226 + 120), int'(stale + 226 + 216 + 30), 150);

    load_and_enable(template_normal, 100, 0);

    cfg_write(9'h002, 32'd200);
    cfg_write(9'h005, 32'd0);
    cfg_write(9'h000, ctrl_word(1, 0, 0));
    wait_sample(first + 800 * 6 - 300);
    cfg_write(9'h002, 32'd0);
    cfg_write(9'h005, 32'd255);
    cfg_write(9'h000, ctrl_word(1, 0, 15));
    cfg_write(9'h004, 32'd31);
    cfg_write(9'h006, 32'd100);
    wait_sample(first + 800 * 12 - 300);
    cfg_write(9'h002, 32'd128);
    cfg_write(9'h005, 32'd1);
    cfg_write(9'h004, 32'd0);
    cfg_write(9'h001, 32'h1F00);
    wait_sample(first + 800 * 14 - 300);
    cfg_write(9'h001, 32'd150);
    cfg_write(9'h002, 32'd100);
    cfg_write(9'h004, 32'd15);
    cfg_write(9'h005, 32'd16);
    cfg_write(9'h006, 32'hFFFF);
    cfg_write(9'h000, ctrl_word(1, 0, 10));
    wait_sample(first + 800 * 24);
    drain(1500);
    check_status("registers", 0, 0, 1);

    // pairs 2 to 6 samples apart, second-peak search from 1 and then 3 samples after the trigger
    cfg_write(9'h001, 32'd100);
    cfg_write(9'h002, 32'd16);
    cfg_write(9'h004, 32'd16);
    cfg_write(9'h005, 32'd1);
    cfg_write(9'h006, 32'd256);
    cfg_write(9'h000, ctrl_word(1, 0, 4));
    wait_sample(overlap + 600 * 4 - 200);
    cfg_write(9'h005, 32'd3);
    wait_sample(overlap + 600 * 7 + 300);
    cfg_write(9'h002, 32'd40);
    cfg_write(9'h003, 32'hFFFFFFFF);
    cfg_write(9'h005, 32'd16);
    wait_sample(overlap + 600 * 8);
    close_pairs = 0;
    for (int w = 0; w < 8; w++) begin
      win = window_at(overlap + 600 * w);
      if (win != null && win.refit && win.separation <= 6 && win.seen_count == 2)
        close_pairs++;
    end
    if (close_pairs < 6)
      fail($sformatf("%0d of 8 overlapping pairs refitted with a separation of at most 6", close_pairs));
    check_status("overlapping pairs", 0, 0, 1);

    wait_sample(stale + 226 + 600);
    drain(1500);
    win = window_at(stale + 226);
    if (win == null || !win.fresh_short)
      fail("bench: pulse B was expected to meet too few fresh samples");
    win = window_at(stale + 226 + 216);
    if (win == null || win.seen_count == 0)
      fail("no window at the first sample after the frozen span of the lost window");
    check_status("trigger before PRETRIG fresh samples", 0, 0, 1);
    pass();
  endtask

  // SCAN CAPTURE

  // With scan_mode at 1 and scan_en at 0 the capture flops run on clk_core, the rising edge taking
  // the upper half and the frame bit and the falling edge the lower half. The pins are driven for
  // exactly that, so a capture clock on the wrong edge of clk_core loses the frame bit.
  bit     scan_driving = 0;
  longint scan_sample = 0;
  longint scan_frame_sample = -1;
  longint scan_frame_cycle = -1;

  initial
    forever begin
      logic [11:0] value;
      wait (scan_driving);
      value = 12'(600 + 37 * scan_sample);
      @(negedge clk_core);
      #1.5;
      adc_d = value[11:6];
      adc_fr = (scan_sample == scan_frame_sample);
      @(posedge clk_core);
      if (scan_sample == scan_frame_sample)
        scan_frame_cycle = now_cycle();
      #1.5;
      adc_d = value[5:0];
      adc_fr = 0;
      scan_sample++;
    end

  task automatic run_scan();
    longint first_write;
    int     writes;
    int     errors;
    void'($urandom(seed + 97));
    bring_up(3000, 620, 0, 0.42);
    wait_cycles(600);
    if (!write_locked)
      fail("no frame found in functional mode");

    // lane clock stopped low, then scan_mode raised while clk_core is low, so the switch makes no edge
    adc_running = 0;
    wait_cycles(20);
    @(negedge clk_core);
    scan_capture = 1;
    scan_mode = 1;
    scan_sample = 0;
    scan_frame_sample = 40;
    scan_driving = 1;

    // after a resync the frame sample is written first, then one sample in every cycle until the
    // deskew buffer is full, since nothing is released
    wait_cycles(10);
    top_resync();
    first_write = -1;
    writes = 0;
    errors = 0;
    for (int n = 0; n < 120; n++) begin
      @(negedge clk_core);
      if (dsk_err)
        errors++;
      if (dsk_stb) begin
        if (writes == 0) begin
          if (!dsk_stb_fr)
            fail("scan capture: the first write after the resync carries no frame flag");
          first_write = now_cycle();
        end else begin
          if (dsk_stb_fr)
            fail("scan capture: a second frame flag");
          if (now_cycle() != first_write + writes)
            fail($sformatf("scan capture: write %0d in cycle %0d, the frame was written in cycle %0d", writes, now_cycle(), first_write));
        end
        writes++;
      end
    end
    scan_driving = 0;
    if (writes == 0)
      fail("scan capture: no frame sample written with the capture clocked from clk_core");
    if (first_write - scan_frame_cycle < 2 || first_write - scan_frame_cycle > 8)
      fail($sformatf("scan capture: frame written %0d cycles after its rising edge", first_write - scan_frame_cycle));
    if (writes != 8 || errors == 0)
      fail($sformatf("scan capture: %0d writes and %0d overflow errors with no release, 8 writes and an overflow due", writes, errors));
    $display("scan capture: frame written %0d cycles after its rising edge, %0d writes, %0d overflow errors", first_write - scan_frame_cycle, writes, errors);
    pass();
  endtask

  // MODEL CASES

  // Every lane case of tests/cases is replayed from reset; the lane's records must equal the case's
  // pulses in order, and the bench's own model must agree with the case as well.
  logic [15:0] case_adc [0:9300];
  logic [39:0] case_regs [0:64];
  logic [31:0] case_template [0:255];
  logic [47:0] case_windows [0:1100];
  logic [63:0] case_pulses [0:2100];
  logic [31:0] case_params [0:2];
  logic [63:0] dut_records [$];

  task automatic replay_case(input string name);
    string  folder;
    int     length;
    int     repeats;
    int     lead;
    longint lost_expected;
    longint fitted_expected;
    fit_window win;
    int     n;
    int     extra;

    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "adc.hex"}, case_adc);
    $readmemh({folder, "regs.hex"}, case_regs);
    $readmemh({folder, "template.hex"}, case_template);
    $readmemh({folder, "windows.hex"}, case_windows);
    $readmemh({folder, "pulses.hex"}, case_pulses);
    $readmemh({folder, "params.hex"}, case_params);
    length = case_adc[0];
    repeats = case_params[0];

    // 200 samples of the first value ahead of item 0 leave time for the template and registers
    lead = 200;
    stream_length = lead + length * repeats + 600;
    stream = new(int'(stream_length), 0, seed, 0, lead);
    for (longint k = 0; k < stream_length; k++)
      stream.sample[k] = shortint'((k < lead) ? case_adc[1][11:0] :
                                   (k < lead + length * repeats) ? case_adc[1 + (k - lead) % length][11:0] : case_adc[length][11:0]);
    model = new;
    match_head = 0;
    current_window = null;
    lost_seen = 0;
    fitted_seen = 0;
    fit_max = 0;
    previous_last_record = -1;
    dut_records.delete();

    rst_n = 0;
    in_reset = 1;
    adc_running = 0;
    wait_cycles(5);
    sample_write = new[stream_length + 4000];
    release_cycle = new[stream_length + 4000];
    adc_next = 0;
    written = 0;
    adc_edge = safe_edge($realtime + 10.0, 0.3);
    adc_running = 1;
    wait_until($realtime + 3.3);
    rst_n = 1;
    wait_cycles(4);
    @(negedge clk_core);
    clear_top_state();
    resync_cycle = -100;
    release_count = 0;
    in_reset = 0;
    top_resync();

    template_load(case_template, 0, 255);
    for (int k = 1; k <= case_regs[0]; k++)
      cfg_write({5'd0, case_regs[k][35:32]}, case_regs[k][31:0]);
    if (adc_next >= lead)
      fail($sformatf("%s: registers written after item 0 was sent", name));

    wait_sample(stream_length - 20);
    drain(1500);
    settle_lost();

    // the case's own list
    n = 0;
    lost_expected = 0;
    fitted_expected = 0;
    for (int k = 1; k <= case_windows[0]; k++)
      if (case_windows[k][3:0] == 2)
        lost_expected++;
      else
        fitted_expected++;
    // the case leaves out windows that end after its last sample
    extra = 0;
    foreach (dut_records[k])
      if (k >= case_pulses[0]) begin
        if (longint'(dut_records[k][39:8]) < longint'(length) * repeats - 256)
          fail($sformatf("%s: record %016h beyond the case's %0d", name, dut_records[k], case_pulses[0]));
        extra++;
      end else if (dut_records[k] !== case_pulses[k + 1])
        fail($sformatf("%s: record %0d is %016h, the case has %016h", name, k, dut_records[k], case_pulses[k + 1]));
    if (dut_records.size() < case_pulses[0])
      fail($sformatf("%s: %0d pulse records, the case has %0d", name, dut_records.size(), case_pulses[0]));
    foreach (model.windows[k]) begin
      win = model.windows[k];
      if (win.complete && !win.fresh_short && n < case_pulses[0])
        for (int r = 0; r < win.record_count; r++) begin
          if (win.records[r] !== case_pulses[n + 1])
            fail($sformatf("%s: bench model record %0d is %016h, the case has %016h", name, n, win.records[r], case_pulses[n + 1]));
          n++;
        end
    end
    check_status(name, 0, 0, 1);
    if (expected_lost() != lost_expected || fitted_seen < fitted_expected || fitted_seen > fitted_expected + extra)
      fail($sformatf("%s: %0d windows lost and %0d fitted, the case has %0d and %0d", name, expected_lost(), fitted_seen, lost_expected, fitted_expected));
    $display("%s: %0d records as the case", name, dut_records.size());
  endtask

  task automatic run_cases();
    string only;
    if ($value$plusargs("case=%s", only)) begin
      replay_case(only);
      pass();
    end
    replay_case("lane_single");
    replay_case("lane_saturation");
    replay_case("lane_clamp");
    replay_case("lane_registers");
    replay_case("lane_baseline");
    replay_case("lane_refit_loop");
    pass();
  endtask

endmodule
