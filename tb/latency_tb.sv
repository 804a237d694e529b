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
    .cmd_d     (4'd0),
    .cmd_stb   (1'b0)
  );

  real period = 7.142857;
  int  seed = 1;

  // lane clock locked to the core clock, 5 lane cycles in 14 core cycles
  function automatic real lane_cycle();
    return 2.8 * period;
  endfunction

  task automatic fail(input string reason);
    $display("LATENCY FAIL: %s (%0.3f ns)", reason, $realtime);
    $finish;
    wait (0);
  endtask

  task automatic wait_until(input real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  // CORE CLOCK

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

  // INTERNAL PROBES

  logic [3:0] release_at;
  logic [3:0] pop_frame;
  logic [3:0] window_write;

  assign release_at = {dut.u_lane3.dsk_rel, dut.u_lane2.dsk_rel, dut.u_lane1.dsk_rel, dut.u_lane0.dsk_rel};
  assign pop_frame = {dut.u_lane3.dsk_pop_fr, dut.u_lane2.dsk_pop_fr, dut.u_lane1.dsk_pop_fr, dut.u_lane0.dsk_pop_fr};
  assign window_write = {
    (dut.u_lane3.u_window.u_buf0.enable && dut.u_lane3.u_window.u_buf0.write) || (dut.u_lane3.u_window.u_buf1.enable && dut.u_lane3.u_window.u_buf1.write),
    (dut.u_lane2.u_window.u_buf0.enable && dut.u_lane2.u_window.u_buf0.write) || (dut.u_lane2.u_window.u_buf1.enable && dut.u_lane2.u_window.u_buf1.write),
    (dut.u_lane1.u_window.u_buf0.enable && dut.u_lane1.u_window.u_buf0.write) || (dut.u_lane1.u_window.u_buf1.enable && dut.u_lane1.u_window.u_buf1.write),
    (dut.u_lane0.u_window.u_buf0.enable && dut.u_lane0.u_window.u_buf0.write) || (dut.u_lane0.u_window.u_buf1.enable && dut.u_lane0.u_window.u_buf1.write)};

  // MEASUREMENT

  // dsk_pop_fr shows in the cycle in which y is registered, so the window SRAM takes the frame sample
  // at the edge that ends that cycle; edges are counted from the falling pin edge that completes it.
  // The 14-cycle slot pattern spaces five samples 3, 3, 2, 3, 3 cycles apart against 2.8 at the
  // pins, so only frames at the position of the one that set the slot origin are compared, every
  // fifth frame.
  bit     measuring = 0;
  longint origin_frame = -1;
  int     other_min = 99;
  int     other_max = -1;
  int     latency = -1;
  int     measured = 0;
  int     same_cycle = 0;

  always @(posedge clk_core) begin
    longint k;
    real    pin_edge;
    real    write_edge;
    int     edges;

    if (measuring) begin
      if (release_at != 4'b0000 && release_at != 4'b1111)
        fail($sformatf("release reaches the lanes as %04b", release_at));
      if (release_at == 4'b1111)
        same_cycle++;
      if (pop_frame != 4'b0000 && pop_frame != 4'b1111)
        fail($sformatf("frame samples popped as %04b", pop_frame));

      if (pop_frame == 4'b1111) begin
        if (window_write != 4'b1111)
          fail($sformatf("no window SRAM write at the end of the frame pop cycle (%04b)", window_write));
        write_edge = $realtime;
        k = frame_before(write_edge);
        pin_edge = -1.0;
        for (int j = 0; j < 4; j++)
          if (lane_start[j] + lane_cycle() * (k + 0.5) > pin_edge)
            pin_edge = lane_start[j] + lane_cycle() * (k + 0.5);
        edges = int'($floor(write_edge / period + 0.5)) - int'($floor(pin_edge / period));
        if (origin_frame < 0)
          origin_frame = k;
        if ((k - origin_frame) % 320 == 0) begin
          if (latency < 0)
            latency = edges;
          else if (edges != latency)
            fail($sformatf("frame %0d: %0d core edges from the pins to the window write, %0d before", k, edges, latency));
          measured++;
        end else begin
          other_min = (edges < other_min) ? edges : other_min;
          other_max = (edges > other_max) ? edges : other_max;
        end
      end
    end
  end

  // latest frame sample whose latest-lane pin edge lies before t
  function automatic longint frame_before(real t);
    longint k;
    k = stream[0].frame_phase;
    while (latest_pin_edge(k + 64) < t)
      k += 64;
    return k;
  endfunction

  function automatic real latest_pin_edge(longint k);
    real edge_time;
    edge_time = -1.0;
    for (int j = 0; j < 4; j++)
      if (lane_start[j] + lane_cycle() * (k + 0.5) > edge_time)
        edge_time = lane_start[j] + lane_cycle() * (k + 0.5);
    return edge_time;
  endfunction

  // RUN

  // each setup sweeps the phase of the latest lane across one core period in steps of a fifth of the
  // spacing of lane edges, with the other lanes placed at random up to four lane cycles ahead of it
  initial begin
    int  setups;
    real step;
    real phase;
    real ahead;
    int  latest;
    int  setup_latency [$];

    setups = 25;
    step = period / 5.0;
    #1;
    void'($urandom(seed));
    for (int s = 0; s < setups; s++) begin
      rst_n = 0;
      measuring = 0;
      for (int j = 0; j < 4; j++) begin
        adc_running[j] = 0;
        stream[j] = new(8000, 500 + 100 * j, seed + s, 0, 17);
        adc_next[j] = 0;
      end
      wait_until($realtime + 50.0);

      // latest lane phase from the sweep, the others up to four lane cycles ahead of it
      latest = s % 4;
      phase = 0.2 + (step - 0.4) * ((s * 7) % 25) / 25.0 + step * (s % 5);
      for (int j = 0; j < 4; j++) begin
        ahead = (j == latest) ? 0.0 : $urandom_range(0, 80000) / 1000.0;
        lane_start[j] = $ceil(($realtime + 200.0) / period) * period + 14.0 * period + phase - ahead;
      end
      for (int j = 0; j < 4; j++)
        adc_running[j] = 1;
      wait_until($realtime + 33.3);
      latency = -1;
      measured = 0;
      origin_frame = -1;
      rst_n = 1;
      measuring = 1;

      // the first frame after reset sets the slot origin, then every fifth frame is compared
      wait_until($realtime + 64.0 * lane_cycle() * 12.0);
      measuring = 0;
      if (measured < 2)
        fail($sformatf("setup %0d: %0d frames reached the window", s, measured));
      setup_latency.push_back(latency);
      $display("setup %0d: latest lane %0d, phase %0.3f ns, %0d core edges from the pins to the window write over %0d frames",
               s, latest, phase, latency, measured);
    end

    foreach (setup_latency[s])
      if (setup_latency[s] != setup_latency[0])
        fail($sformatf("latency %0d in setup %0d, %0d in setup 0", setup_latency[s], s, setup_latency[0]));
    if (setup_latency[0] > 14)
      fail($sformatf("latency %0d core cycles, more than 14", setup_latency[0]));
    $display("frames at the other slot positions: %0d to %0d core cycles", other_min, other_max);
    $display("LATENCY PASS: %0d core cycles for every lane phase in %0d setups, releases in one cycle on all lanes (%0d releases)",
             setup_latency[0], setups, same_cycle);
    $finish;
  end

  initial begin
    #5ms;
    fail("watchdog");
  end

endmodule
