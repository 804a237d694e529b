`timescale 1ns/1ps

module latency_tb;

  `include "tb/dpp_ref.svh"

  // DUT PORTS

  logic        clk_core = 0;
  logic        rst_n = 0;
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

  // LIMITS

  localparam int MAX_EDGES = 14;                 // pins to window write
  localparam int E1_TO_WRITE = 9;                // first synchronizer edge to window write
  localparam int FRAME_REPEAT = 320;             // frames at one slot position and one pin phase
  localparam int PHASES = 25;
  localparam int OFFSETS = 5;                    // whole lane cycles of frame offset, 0 to 4
  localparam int SETUPS = PHASES + OFFSETS * 5;
  localparam int RESYNCS = 2;
  localparam int SLOTS [5] = '{0, 3, 6, 8, 11};

  real period = 7.142857;
  int  seed = 1;

  // lane clock locked to the core clock, 5 lane cycles in 14 core cycles
  function automatic real lane_cycle();
    return 2.8 * period;
  endfunction

  // check names the hard check that failed
  task automatic fail(input string check, input string reason);
    $display("LATENCY FAIL (%s): %s (%0.3f ns)", check, reason, $realtime);
    $finish;
    wait (0);
  endtask

  task automatic wait_until(input real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  // CORE CLOCK

  // edge m of the core clock rises at m * period
  initial begin
    longint m;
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
  bit        adc_running [4];

  task automatic adc_driver(input int j);
    real rise;
    forever begin
      wait (adc_running[j]);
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

  initial
    fork
      adc_driver(0);
      adc_driver(1);
      adc_driver(2);
      adc_driver(3);
    join_none

  // falling pin edge that completes sample k of lane j
  function automatic real pin_edge(int j, longint k);
    return lane_start[j] + lane_cycle() * (k + 0.5);
  endfunction

  function automatic int latest_lane(longint k);
    int latest;
    latest = 0;
    for (int j = 1; j < 4; j++)
      if (pin_edge(j, k) > pin_edge(latest, k))
        latest = j;
    return latest;
  endfunction

  // latest frame sample whose latest-lane pin edge lies before t
  function automatic longint frame_before(real t);
    longint k;
    k = stream[0].frame_phase;
    while (pin_edge(latest_lane(k + 64), k + 64) < t)
      k += 64;
    return k;
  endfunction

  // COMMAND PORT

  // each item is {cmd_stb, cmd_d}, driven 2 to 14 ns after a ro_clk rise and taken at the next
  logic [4:0] cmd_queue [$];
  longint     ro_edges = 0;
  real        ro_last_rise = 0.0;

  initial begin
    logic [4:0] item;
    forever begin
      @(posedge ro_clk);
      ro_edges++;
      ro_last_rise = $realtime;
      #(2.0 + $urandom_range(0, 1200) / 100.0);
      item = (cmd_queue.size() > 0) ? cmd_queue.pop_front() : 5'd0;
      cmd_stb = item[4];
      cmd_d = item[3:0];
    end
  end

  // RESYNC register write whose check nibble is taken at the last ro_clk edge before t
  task automatic resync_at(input real t);
    logic [3:0] nibbles [$];
    logic [3:0] check;
    longint     idle;

    @(posedge ro_clk);
    #0.1;
    nibbles = {4'h1, 4'd10, 4'hF, 4'h2, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0};
    check = 0;
    foreach (nibbles[n])
      check ^= nibbles[n];
    nibbles.push_back(check);

    // an item pushed just after edge E is taken at E + 1
    idle = longint'($floor((t - ro_last_rise) / (4.0 * period))) - nibbles.size();
    if (idle < 0)
      fail("bench", "no time left to place the RESYNC packet");
    repeat (idle)
      cmd_queue.push_back(5'd0);
    foreach (nibbles[n])
      cmd_queue.push_back({1'b1, nibbles[n]});
    cmd_queue.push_back(5'd0);
  endtask

  // PROBES

  // The quantities measured here exist only inside the chip: the release at each lane's port,
  // the window SRAM write and the first synchronizer stage of each write pointer.
  logic [3:0] release_at;
  logic [3:0] resync_at_lane;
  logic [3:0] pop_frame;
  logic [3:0] window_write;
  logic [3:0] first_stage [4];

  assign release_at = {dut.u_lane3.dsk_rel, dut.u_lane2.dsk_rel, dut.u_lane1.dsk_rel, dut.u_lane0.dsk_rel};
  assign resync_at_lane = {dut.u_lane3.dsk_resync, dut.u_lane2.dsk_resync, dut.u_lane1.dsk_resync, dut.u_lane0.dsk_resync};
  assign pop_frame = {dut.u_lane3.dsk_pop_fr, dut.u_lane2.dsk_pop_fr, dut.u_lane1.dsk_pop_fr, dut.u_lane0.dsk_pop_fr};
  assign window_write = {
    (dut.u_lane3.u_window.u_buf0.enable && dut.u_lane3.u_window.u_buf0.write) || (dut.u_lane3.u_window.u_buf1.enable && dut.u_lane3.u_window.u_buf1.write),
    (dut.u_lane2.u_window.u_buf0.enable && dut.u_lane2.u_window.u_buf0.write) || (dut.u_lane2.u_window.u_buf1.enable && dut.u_lane2.u_window.u_buf1.write),
    (dut.u_lane1.u_window.u_buf0.enable && dut.u_lane1.u_window.u_buf0.write) || (dut.u_lane1.u_window.u_buf1.enable && dut.u_lane1.u_window.u_buf1.write),
    (dut.u_lane0.u_window.u_buf0.enable && dut.u_lane0.u_window.u_buf0.write) || (dut.u_lane0.u_window.u_buf1.enable && dut.u_lane0.u_window.u_buf1.write)};

  for (genvar k = 0; k < 4; k++) begin : g_stage
    assign first_stage[0][k] = dut.u_lane0.u_efifo.g_wr_sync[k].u_sync.meta;
    assign first_stage[1][k] = dut.u_lane1.u_efifo.g_wr_sync[k].u_sync.meta;
    assign first_stage[2][k] = dut.u_lane2.u_efifo.g_wr_sync[k].u_sync.meta;
    assign first_stage[3][k] = dut.u_lane3.u_efifo.g_wr_sync[k].u_sync.meta;
  end

  // MEASUREMENT

  // Every check runs at the falling edge, in the cycle that the rising edge m began. dsk_pop_fr
  // shows in the cycle in which y is registered, so the window SRAM takes the frame sample at
  // edge m + 1. Only frames 320 samples apart share both the slot position and the pin phase
  // of the frame that set the slot origin, so those are compared and the rest are kept apart.
  bit          measuring = 0;
  longint      origin_frame = -1;
  int          setup = 0;
  int          resyncs_seen = 0;
  int          resyncs_requested = 0;
  longint      releases = 0;
  logic [3:0]  stage_before [4];
  longint      stage_edges [4][$];

  real         phase_of [SETUPS];
  int          latest_of [SETUPS];
  int          edges_of [SETUPS];
  int          e1_of [SETUPS];
  int          frames_of [SETUPS];
  int          resyncs_of [SETUPS];
  int          other_min [SETUPS];
  int          other_max [SETUPS];
  real         pins_ns_of [SETUPS];            // pin edge to window write
  real         ahead_of [SETUPS][4];           // frame pin edge ahead of the latest lane's
  int          release_of [SETUPS][4];         // core edges from the pin edge's cycle to the release
  longint      lane_releases [4][$];
  int          frames_now = 0;                 // origin-position frames since the last origin
  longint      first_release = -1;             // first release since the last origin
  logic [13:0] release_slots = 0;              // release cycles less the first, modulo 14

  // releases since the last origin all fall on one placement of the slot pattern
  function automatic bit on_slot_pattern(logic [13:0] seen);
    logic [13:0] pattern;
    for (int k = 0; k < 14; k++) begin
      pattern = 0;
      foreach (SLOTS[n])
        pattern[(SLOTS[n] + k) % 14] = 1'b1;
      if ((seen & ~pattern) == 0)
        return 1;
    end
    return 0;
  endfunction

  function automatic longint first_change_after(int j, real t);
    foreach (stage_edges[j][n])
      if (stage_edges[j][n] * period > t)
        return stage_edges[j][n];
    return -1;
  endfunction

  always @(negedge clk_core) begin
    longint m;
    longint k;
    longint e1;
    int     latest;
    real    fall;
    int     edges;
    int     from_e1;

    m = longint'($floor($realtime / period));

    for (int j = 0; j < 4; j++) begin
      if (first_stage[j] !== stage_before[j]) begin
        stage_edges[j].push_back(m);
        if (stage_edges[j].size() > 16)
          void'(stage_edges[j].pop_front());
      end
      stage_before[j] = first_stage[j];
    end

    for (int j = 0; j < 4; j++)
      if (release_at[j]) begin
        lane_releases[j].push_back(m);
        if (lane_releases[j].size() > 8)
          void'(lane_releases[j].pop_front());
      end

    if (measuring) begin
      if (release_at != 4'b0000 && release_at != 4'b1111)
        fail("d", $sformatf("release reaches the lanes as %04b", release_at));
      if (release_at == 4'b1111) begin
        releases++;
        if (first_release < 0)
          first_release = m;
        release_slots[(m - first_release) % 14] = 1'b1;
        if (!on_slot_pattern(release_slots))
          fail("d", $sformatf("releases at %014b of the 14-cycle pattern, off the slot offsets", release_slots));
      end
      if (window_write != 4'b0000 && window_write != 4'b1111)
        fail("d", $sformatf("window SRAM writes in the lanes as %04b", window_write));

      if (resync_at_lane != 4'b0000) begin
        if (resync_at_lane != 4'b1111)
          fail("d", $sformatf("resync reaches the lanes as %04b", resync_at_lane));
        resyncs_seen++;
        first_release = -1;
        release_slots = 0;
        origin_frame = -1;
        frames_now = 0;
      end

      if (pop_frame != 4'b0000 && pop_frame != 4'b1111)
        fail("d", $sformatf("frame samples popped as %04b", pop_frame));

      if (pop_frame == 4'b1111) begin
        if (window_write != 4'b1111)
          fail("bench", $sformatf("no window SRAM write in the frame pop cycle (%04b)", window_write));
        k = frame_before((m + 1) * period);
        latest = latest_lane(k);
        fall = pin_edge(latest, k);
        edges = int'(m + 1 - longint'($floor(fall / period)));
        if (edges > MAX_EDGES)
          fail("a", $sformatf("frame %0d: %0d core edges from the pins to the window write, more than %0d", k, edges, MAX_EDGES));

        e1 = first_change_after(latest, fall + lane_cycle() / 2.0);
        if (e1 < 0 || e1 > m)
          fail("c", $sformatf("frame %0d: the pointer of lane %0d never reached the first synchronizer stage", k, latest));
        from_e1 = int'(m + 1 - e1);

        if (origin_frame < 0) begin
          origin_frame = k;
          if (edges_of[setup] < 0) begin
            phase_of[setup] = fall - $floor(fall / period) * period;
            latest_of[setup] = latest;
            pins_ns_of[setup] = (m + 1) * period - fall;

            // The lane registers dsk_rel before the pop, so the release that pops the frame sample
            // is at the lane port two cycles before dsk_pop_fr.
            for (int j = 0; j < 4; j++) begin
              ahead_of[setup][j] = fall - pin_edge(j, k);
              release_of[setup][j] = -1;
              foreach (lane_releases[j][n])
                if (lane_releases[j][n] <= m - 2)
                  release_of[setup][j] = int'(lane_releases[j][n] - longint'($floor(fall / period)));
            end
          end
        end

        if ((k - origin_frame) % FRAME_REPEAT == 0) begin
          if (edges_of[setup] < 0) begin
            edges_of[setup] = edges;
            e1_of[setup] = from_e1;
          end
          if (edges != edges_of[setup])
            fail("b", $sformatf("phase %0.3f ns, frame %0d: %0d core edges from the pins, %0d before", phase_of[setup], k, edges, edges_of[setup]));
          if (from_e1 != E1_TO_WRITE)
            fail("c", $sformatf("phase %0.3f ns, frame %0d: window write %0d core edges after e1, %0d due", phase_of[setup], k, from_e1, E1_TO_WRITE));
          frames_of[setup]++;
          frames_now++;
        end else begin
          other_min[setup] = (edges < other_min[setup]) ? edges : other_min[setup];
          other_max[setup] = (edges > other_max[setup]) ? edges : other_max[setup];
        end
      end
    end
  end

  task automatic wait_frames(input int count, input string where);
    real deadline;
    deadline = $realtime + 3.0 * FRAME_REPEAT * lane_cycle() * count;
    while (frames_now < count) begin
      @(negedge clk_core);
      if ($realtime > deadline)
        fail("b", $sformatf("phase setup %0d, %s: %0d of %0d frames reached the window", setup, where, frames_now, count));
    end
  endtask

  // RUN

  // Phases of the latest lane stay 0.2 ns clear of every fifth of a core period, where a lane
  // edge would meet a core edge in a zero-delay simulation. The other lanes run up to four lane
  // cycles ahead, also clear of core edges.
  function automatic real sweep_phase(int s);
    real step;
    step = period / 5.0;
    return step * (s / 5) + 0.2 + (step - 0.4) * (s % 5) / 4.0;
  endfunction

  function automatic real clear_of_edges(real t);
    real step;
    real r;
    step = period / 5.0;
    r = t - $floor(t / step) * step;
    if (r < 0.2)
      return t + 0.25 - r;
    if (r > step - 0.2)
      return t + step - r + 0.25;
    return t;
  endfunction

  initial begin
    real    base;
    real    phase;
    int     offset;
    int     earliest;
    real    next_origin;
    longint target;
    int     latest;
    int     values [$];
    real    low [int];
    real    high [int];
    int     edges_min;
    int     edges_max;
    int     any_min;
    int     any_max;
    string  miss;

    #1;
    void'($urandom(seed));
    for (int s = 0; s < SETUPS; s++) begin
      edges_of[s] = -1;
      e1_of[s] = -1;
      frames_of[s] = 0;
      resyncs_of[s] = 0;
      other_min[s] = 99;
      other_max[s] = -1;
    end

    for (int s = 0; s < SETUPS; s++) begin
      setup = s;
      rst_n = 0;
      measuring = 0;
      for (int j = 0; j < 4; j++) begin
        adc_running[j] = 0;
        stream[j] = new(8000, 500 + 100 * j, seed + s, 0, 17);
        adc_next[j] = 0;
      end
      wait_until($realtime + 50.0);

      // the frame sample 17 of the latest lane completes at base + phase, 49 core periods after its lane starts
      latest = s % 4;
      base = $ceil(($realtime + 200.0) / period) * period + 14.0 * period;
      if (s < PHASES) begin
        for (int j = 0; j < 4; j++)
          lane_start[j] = (j == latest) ? base + sweep_phase(s)
                                        : clear_of_edges(base + sweep_phase(s) - $urandom_range(500, 78000) / 1000.0);
      end else begin

        // OFFSET SWEEP
        // One lane leads the latest by exactly 0 to 4 lane cycles, so it shares the latest lane's
        // phase, and the other two lie at random between them. Five phases, one in each fifth of
        // the core period, are taken for every offset.
        offset = (s - PHASES) / 5;
        phase = sweep_phase(5 * ((s - PHASES) % 5) + (s - PHASES + offset) % 5);
        earliest = (latest + 1 + s % 3) % 4;
        for (int j = 0; j < 4; j++)
          if (j == latest || offset == 0)
            lane_start[j] = base + phase;
          else if (j == earliest)
            lane_start[j] = base + phase - offset * lane_cycle();
          else
            lane_start[j] = clear_of_edges(base + phase - $urandom_range(500, offset * 20000 - 500) / 1000.0);
      end
      for (int j = 0; j < 4; j++)
        adc_running[j] = 1;
      wait_until($realtime + 33.3);
      origin_frame = -1;
      first_release = -1;
      release_slots = 0;
      frames_now = 0;
      resyncs_seen = 0;
      resyncs_requested = 0;
      rst_n = 1;
      measuring = 1;
      wait_frames(3, "after reset");

      // each resync lands halfway between two frames, so that the next origin frame has the first one's pin phase
      for (int r = 0; r < RESYNCS; r++) begin
        target = origin_frame + FRAME_REPEAT * (frames_now + 1);
        next_origin = pin_edge(latest_lane(target), target);
        resync_at(next_origin - 100.0 * period);
        resyncs_requested++;
        wait (resyncs_seen == resyncs_requested);
        wait_frames(2, $sformatf("after resync %0d", r + 1));
        if (origin_frame != target)
          fail("b", $sformatf("resync %0d: origin set by frame %0d, frame %0d due", r + 1, origin_frame, target));
        resyncs_of[s]++;
      end
      measuring = 0;
      if (resyncs_seen != resyncs_requested)
        fail("d", $sformatf("%0d resyncs seen for %0d requested", resyncs_seen, resyncs_requested));
    end

    // PER-PHASE TABLE

    $display("phase_ns  latest  frames  resyncs  pins_to_write  e1_to_write  other_slots");
    for (int s = 0; s < SETUPS; s++)
      $display("%8.3f  %6d  %6d  %7d  %13d  %11d  %0d to %0d", phase_of[s], latest_of[s], frames_of[s], resyncs_of[s],
               edges_of[s], e1_of[s], other_min[s], other_max[s]);

    // OFFSETS AND RELEASE

    // Offsets are frame pin edges ahead of the latest lane's, in ns and in whole lane cycles.
    // Releases count core edges from the edge at or before the latest lane's frame pin edge.
    $display("OFFSETS seed=%0d period_ns=%0.6f lane_cycle_ns=%0.6f setups=%0d sweep_from=%0d", seed, period, lane_cycle(), SETUPS, PHASES);
    $display("OFFSETS setup phase_ns latest ahead0_ns ahead1_ns ahead2_ns ahead3_ns ahead0_cyc ahead1_cyc ahead2_cyc ahead3_cyc e1_edges e1_ns pins_edges pins_ns release0 release1 release2 release3");
    for (int s = 0; s < SETUPS; s++) begin
      string row;
      row = $sformatf("OFFSETS %5d %8.3f %6d", s, phase_of[s], latest_of[s]);
      for (int j = 0; j < 4; j++)
        row = {row, $sformatf(" %9.3f", ahead_of[s][j])};
      for (int j = 0; j < 4; j++)
        row = {row, $sformatf(" %10d", int'($floor(ahead_of[s][j] / lane_cycle() + 1.0e-6)))};
      row = {row, $sformatf(" %8d %6.3f %10d %7.3f", e1_of[s], e1_of[s] * period, edges_of[s], pins_ns_of[s])};
      for (int j = 0; j < 4; j++)
        row = {row, $sformatf(" %8d", release_of[s][j])};
      $display("%s", row);
    end

    edges_min = 99;
    edges_max = -1;
    any_min = 99;
    any_max = -1;
    for (int s = 0; s < SETUPS; s++) begin
      if (!low.exists(edges_of[s])) begin
        values.push_back(edges_of[s]);
        low[edges_of[s]] = phase_of[s];
        high[edges_of[s]] = phase_of[s];
      end
      low[edges_of[s]] = (phase_of[s] < low[edges_of[s]]) ? phase_of[s] : low[edges_of[s]];
      high[edges_of[s]] = (phase_of[s] > high[edges_of[s]]) ? phase_of[s] : high[edges_of[s]];
      edges_min = (edges_of[s] < edges_min) ? edges_of[s] : edges_min;
      edges_max = (edges_of[s] > edges_max) ? edges_of[s] : edges_max;
      any_min = (other_min[s] < any_min) ? other_min[s] : any_min;
      any_max = (other_max[s] > any_max) ? other_max[s] : any_max;
    end
    any_min = (edges_min < any_min) ? edges_min : any_min;
    any_max = (edges_max > any_max) ? edges_max : any_max;
    $display("FIGURE latency_edges %0d %0d", edges_min, edges_max);
    $display("FIGURE latency_edges_any_slot %0d %0d", any_min, any_max);
    $display("checks: at most %0d edges, one value per phase over frames and resyncs, %0d edges from e1 in every phase, %0d releases in one cycle on all lanes and on the slot pattern",
             MAX_EDGES, E1_TO_WRITE, releases);

    // STRICT READING

    values.sort();
    if (values.size() == 1)
      $display("LATENCY PASS: %0d core edges from the pins for every lane phase in %0d phases", values[0], PHASES);
    else begin
      miss = "";
      foreach (values[n])
        miss = {miss, (n == 0) ? "" : ", ", $sformatf("%0d core edges for lane phases %0.3f to %0.3f ns", values[n], low[values[n]], high[values[n]])};
      $display("LATENCY MISS: %s; %0d edges from e1 in every phase, every latency within %0d", miss, E1_TO_WRITE, MAX_EDGES);
    end
    $finish;
  end

  initial begin
    #5ms;
    fail("bench", "watchdog");
  end

endmodule
