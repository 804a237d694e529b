`timescale 1ns/1ps

module lane_quiet_tb;

  `include "tb/dpp_ref.svh"

  // DUT PORTS

  logic        clk_core = 0;
  logic        rst_n = 1;                      // falls after time 0, so that the asynchronous resets act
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
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (1'b0),
    .scan_out   (scan_out)
  );

  // RUN SETTINGS

  // The stream and the end point are those of the locked lane bench's workload run, so that both runs
  // last the same time: 1,000 window periods of 256 samples after sample 600, 300 samples more, then
  // 1,500 cycles for the drain and the status record.
  localparam int  BASELINE = 400;
  localparam int  NOISE = 3;                   // counts either side of the baseline, far below TRIG_THR
  localparam int  TRIG_THR = 100;
  localparam int  LAST_SAMPLE = 600 + 256 * 1000 + 300;
  localparam int  DRAIN_CYCLES = 1500;
  localparam real LANE_PHASE = 0.37;

  string  test_name;
  int     seed = 1;
  real    period = 7.142857;

  // the rest of the time step still runs after $finish, so the failing process stops here
  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s (cycle %0d, %0.3f ns)", test_name, reason, now_cycle(), $realtime);
    $finish;
    wait (0);
  endtask

  // five lane cycles in fourteen core cycles
  function automatic real lane_cycle();
    return 2.8 * period;
  endfunction

  function automatic longint now_cycle();
    return longint'($floor($realtime / period + 0.25));
  endfunction

  task automatic wait_until(input real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  task automatic wait_cycles(input longint n);
    repeat (n) @(posedge clk_core);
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

  // ADC LANE

  // Upper half and frame flag 6 ns before the rising edge, lower half 4 ns after it, so that each
  // half is stable from 6 ns before to 4 ns after the edge that takes it.
  adc_stream stream;
  real       adc_edge = 0.0;
  longint    adc_next = 0;
  bit        adc_running = 0;

  initial begin
    wait (adc_running);
    forever begin
      wait_until(adc_edge - 6.0);
      adc_d = stream.value(adc_next)[11:6];
      adc_fr = stream.is_frame(adc_next);
      wait_until(adc_edge);
      adc_clk = 1;
      wait_until(adc_edge + 4.0);
      adc_d = stream.value(adc_next)[5:0];
      adc_fr = 0;
      wait_until(adc_edge + lane_cycle() / 2.0);
      adc_clk = 0;
      adc_next++;
      adc_edge += lane_cycle();
    end
  end

  // a lane edge at least 0.2 ns away from every rising core edge
  function automatic real safe_edge(real after, real fraction);
    real step;
    step = period / 5.0;
    return $floor(after / step) * step + step + 0.2 + fraction * (step - 0.4);
  endfunction

  // TOP SIDE OF THE LANE

  // A credit for every strobe, a release on the slots 0, 3, 6, 8 and 11 of the 14-cycle pattern
  // while a credit is held, the origin one cycle after the frame strobe arrives, and strobes ignored
  // for 8 cycles after a resync.
  bit     in_reset = 1;
  bit     resync_request = 0;
  bit     resync_next = 0;
  bit     release_next = 0;
  longint resync_cycle = -100;
  int     credit = 0;
  bit     locked = 0;
  longint slot_origin = 0;
  longint strobes = 0;                         // since the frame strobe
  longint releases = 0;                        // since the frame strobe
  int     most_credit = 0;
  longint frame_releases [$];                  // cycles of releases that pop a frame sample
  int     pop_latency = -1;
  longint pops = 0;
  bit     status_due = 0;
  logic [63:0] status_record;

  function automatic bit is_slot(longint c);
    int phase;
    phase = int'((c - slot_origin) % 14);
    return phase == 0 || phase == 3 || phase == 6 || phase == 8 || phase == 11;
  endfunction

  always @(posedge clk_core) begin
    longint cyc;
    longint c;
    bit     release_now;
    cyc = now_cycle();
    c = cyc - 1;                               // the outputs seen now were set in cycle c

    if (in_reset) begin
      release_next = 0;
      resync_next = 0;
    end else begin

      // no event, no error
      if (dsk_err)
        fail("dsk_err on a quiet input");
      if (evt_valid) begin
        if (evt_data[63:62] != 2'b01)
          fail($sformatf("record %016h on a quiet input", evt_data));
        if (!status_due)
          fail($sformatf("status record %016h not requested", evt_data));
        status_record = evt_data;
        status_due = 0;
      end

      // strobes: the frame sample first after a resync, then every sample, a frame flag every 64
      if (dsk_stb && c > resync_cycle + 8) begin
        if (!locked) begin
          if (!dsk_stb_fr)
            fail("the first sample after a resync carries no frame flag");
          locked = 1;
          slot_origin = cyc;
        end
        if (dsk_stb_fr !== (strobes % 64 == 0))
          fail($sformatf("strobe %0d after the frame has frame flag %0b", strobes, dsk_stb_fr));
        strobes++;
        credit++;
        if (credit > most_credit)
          most_credit = credit;
      end
      if (locked && c > slot_origin + 4 && !dsk_ready)
        fail("dsk_ready low after the frame was found");
      if (!locked && c > resync_cycle + 4 && dsk_ready)
        fail("dsk_ready high before a frame was found");

      // a frame sample leaves the buffer once for every frame sample released, at one latency
      if (dsk_pop_fr) begin
        if (frame_releases.size() == 0)
          fail("dsk_pop_fr with no frame sample released");
        if (pop_latency < 0)
          pop_latency = int'(c - frame_releases[0]);
        else if (c - frame_releases[0] != pop_latency)
          fail($sformatf("dsk_pop_fr %0d cycles after its release, earlier %0d", c - frame_releases[0], pop_latency));
        void'(frame_releases.pop_front());
        pops++;
      end
      if (frame_releases.size() > 0 && c - frame_releases[0] > 6)
        fail("no dsk_pop_fr for a released frame sample");

      // resync or release in cycle cyc
      resync_next = resync_request;
      if (resync_request) begin
        resync_cycle = cyc;
        credit = 0;
        locked = 0;
        strobes = 0;
        releases = 0;
        frame_releases.delete();
      end
      release_now = !resync_request && locked && is_slot(cyc) && credit > 0;
      resync_request = 0;
      release_next = release_now;
      if (release_now) begin
        if (releases % 64 == 0)
          frame_releases.push_back(cyc);
        credit--;
        releases++;
      end
    end
  end

  // every input changes at the falling edge, half a cycle ahead of the edge that takes it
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

  task automatic cfg_write(input logic [8:0] address, input logic [31:0] data);
    @(negedge clk_core);
    cfg_valid = 1;
    cfg_addr = address;
    cfg_data = data;
    @(negedge clk_core);
    cfg_valid = 0;
  endtask

  task automatic template_load(input logic [31:0] words [256]);
    for (int j = 0; j < 256; j++) begin
      @(negedge clk_core);
      cfg_valid = 1;
      cfg_addr = {1'b1, 8'(j)};
      cfg_data = words[j];
    end
    @(negedge clk_core);
    cfg_valid = 0;
  endtask

  // STATUS

  task automatic check_status();
    int waited;
    status_due = 1;
    cfg_write(9'h00F, 32'd0);
    waited = 0;
    while (status_due) begin
      @(posedge clk_core);
      waited++;
      if (waited > 100)
        fail("no status record");
    end
    $display("status: lost %0d dropped %0d fitted %0d max_fit_cycles %0d idle %0b ready %0b template %0b",
             status_record[61:46], status_record[45:30], status_record[29:14], status_record[13:4],
             status_record[2], status_record[1], status_record[0]);
    if (status_record[61:46] != 0 || status_record[29:14] != 0 || status_record[13:4] != 0)
      fail("a window was lost or fitted on a quiet input");
    if (status_record[45:30] != 0)
      fail("template writes dropped");
    if (status_record[2:0] !== 3'b011)
      fail("status flags are not: busy with the trigger on, ready, template valid");
  endtask

  // WATCHDOG

  initial begin
    #1;
    wait_until(1.2 * (LAST_SAMPLE * lane_cycle() + DRAIN_CYCLES * period));
    fail("watchdog: the run did not finish");
  end

  // RUN

  initial begin
    wait (test_name.len() > 0);
    #1;
    if (test_name != "quiet")
      fail($sformatf("unknown test %s", test_name));
    run_quiet();
  end

  task automatic run_quiet();
    logic [31:0] template_words [256];
    lane_model   model;
    real         start_ns;

    // the model sees no trigger in the stream
    stream = new(LAST_SAMPLE + 2000, BASELINE, seed, NOISE, 5 + seed % 50);
    make_template(16, 16, 1, template_words);
    model = new;
    foreach (template_words[j])
      model.write_template(j, template_words[j], 1);
    model.write_register(1, 32'(TRIG_THR));
    model.write_register(3, 32'd1000);
    model.write_register(0, 32'h41);
    for (longint k = 0; k < stream.sample.size(); k++)
      model.push(k, stream.value(k));
    if (model.windows.size() != 0)
      fail($sformatf("bench: the quiet stream opens %0d windows in the model", model.windows.size()));

    // bring up as the workload run does
    #1;
    rst_n = 0;
    wait_cycles(5);
    adc_edge = safe_edge($realtime + 10.0, LANE_PHASE);
    adc_running = 1;
    wait_until($realtime + 3.3);
    rst_n = 1;
    wait_cycles(4);
    @(negedge clk_core);
    in_reset = 0;
    top_resync();
    template_load(template_words);
    cfg_write(9'h001, 32'(TRIG_THR));
    cfg_write(9'h003, 32'd1000);
    cfg_write(9'h000, 32'h41);

    // quiet stream to the workload run's last sample, then its drain time
    start_ns = $realtime;
    while (adc_next < LAST_SAMPLE)
      @(posedge clk_core);
    wait_cycles(DRAIN_CYCLES);
    if (!locked)
      fail("no frame found");
    if (releases < LAST_SAMPLE - 200)
      fail($sformatf("%0d samples released of %0d sent", releases, adc_next));
    if ((releases + 63) / 64 - pops > 1 || pops > (releases + 63) / 64)
      fail($sformatf("%0d dsk_pop_fr for %0d releases", pops, releases));
    if (most_credit > 3)
      fail($sformatf("%0d credits held at once, the releases fall behind", most_credit));
    check_status();
    $display("quiet: %0d samples released in %0.1f us, %0d frame pops, at most %0d credits, run ends at %0.1f ns",
             releases, ($realtime - start_ns) / 1000.0, pops, most_credit, $realtime);
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
