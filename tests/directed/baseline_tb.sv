`timescale 1ns/1ps

module baseline_tb;

  `include "tb/dpp_ref.svh"

  // DUT PORTS

  logic        clk = 0;
  logic        rst_n = 1;                      // falls after time 0, so that the asynchronous reset acts
  logic [11:0] head = 0;
  logic        pop = 0;
  logic        resync = 0;
  logic        freeze = 0;
  logic [3:0]  bl_shift = 4'd2;
  logic [12:0] y;
  logic [12:0] corrected;
  logic        loading;

  // A gated unit has a scan enable for its gates' test pins; the runner defines UNIT_SCAN_EN when the port is there.
  lane_baseline dut (
    .clk       (clk),
    .rst_n     (rst_n),
`ifdef UNIT_SCAN_EN
    .scan_en   (1'b0),
`endif
    .head      (head),
    .pop       (pop),
    .resync    (resync),
    .freeze    (freeze),
    .bl_shift  (bl_shift),
    .y         (y),
    .corrected (corrected),
    .loading   (loading)
  );

  // RUN SETTINGS

  real    period = 7.142857;
  longint cycle = 0;
  int     trace_file = 0;
  string  trace_name;
  string  step_name = "reset";

  task automatic fail(input string reason);
    $display("BENCH FAIL baseline (%s): %s (cycle %0d)", step_name, reason, cycle);
    $finish;
    wait (0);
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    if ($value$plusargs("trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      if (trace_file == 0)
        fail($sformatf("cannot open %s", trace_name));
      $fdisplay(trace_file, "# rst_n head pop resync freeze bl_shift y corrected loading");
    end
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(period * 100000.0);
    fail("watchdog: the run did not finish");
  end

  // PORT TRACE
  always @(posedge clk) begin
    #(period / 4.0);
    if (trace_file != 0)
      $fdisplay(trace_file, "%0d %b %03h %b %b %b %h %04h %04h %b", cycle, rst_n, head, pop, resync, freeze, bl_shift, y, corrected, loading);
  end

  final
    if (trace_file != 0) begin
      $fdisplay(trace_file, "end %0d", cycle);
      $fclose(trace_file);
    end

  // EXPECTED VALUES
  // The model's lane arithmetic with the trigger off; a frozen sample is marked by moving the
  // model's frozen span over it.
  lane_model model;
  longint    index = 0;
  longint    pops = 0;
  longint    frozen_pops = 0;
  longint    loads = 0;
  int        gaps [5];
  int        seen_y [$];

  always @(posedge clk) begin
    int expect_y;
    cycle++;
    if (rst_n && pop) begin
      if (freeze)
        model.run_end = index;
      model.bl_shift = bl_shift;
      if (loading !== model.first_sample)
        fail($sformatf("sample %0d: loading %0b, expected %0b", index, loading, model.first_sample));
      if (!model.first_sample && corrected !== 13'(longint'(head) - ((model.baseline + 2048) >>> 12)))
        fail($sformatf("sample %0d: corrected %0d, expected %0d", index, signed'(corrected), longint'(head) - ((model.baseline + 2048) >>> 12)));
      model.push(index, head);
      expect_y = model.y_ring[index & 511];
      if (y !== 13'(expect_y))
        fail($sformatf("sample %0d (x = %0d, shift %0d%s): y = %0d, the model gives %0d; the average is now %0.4f",
                       index, head, model.shift_k(), freeze ? ", frozen" : "", signed'(y), expect_y, real'(model.baseline) / 4096.0));
      seen_y.push_back(int'(signed'(y)));
      pops++;
      if (freeze)
        frozen_pops++;
      index++;
    end
  end

  // STIMULUS
  // A sample sits at the head for at least the cycle before its pop and the pop cycle, and pops are
  // at least two cycles apart, as the lane guarantees. Earlier cycles of a longer gap show another
  // value at the head, as an empty deskew buffer does before its write.

  task automatic sample(input int x, input int gap = 2, input bit frozen = 0);
    if (gap < 2)
      fail("bench: pops closer than two cycles");
    for (int c = 0; c < gap; c++) begin
      @(negedge clk);
      head = (c < gap - 2) ? 12'($urandom_range(0, 4095)) : 12'(x);
      pop = (c == gap - 1);
      freeze = (c == gap - 1) && frozen;
    end
    gaps[(gap > 4) ? 4 : gap]++;
  endtask

  task automatic set_shift(input int value);
    @(negedge clk);
    pop = 0;
    freeze = 0;
    bl_shift = 4'(value);
    @(negedge clk);
  endtask

  task automatic resync_lane();
    @(negedge clk);
    pop = 0;
    freeze = 0;
    resync = 1;
    @(negedge clk);
    resync = 0;
    model.resync(index);
  endtask

  // the gaps of the release slots: 3, 3, 2, 3, 3
  function automatic int slot_gap(int k);
    return (k % 5 == 2) ? 2 : 3;
  endfunction

  // RUN

  initial begin
    model = new;
    @(negedge clk);
    rst_n = 0;
    repeat (3) @(negedge clk);
    rst_n = 1;
    repeat (2) @(negedge clk);

    // the plan's case: shift 2, samples 100 then 120 give averages 100, 105, 108.75
    step_name = "shift 2, 100 then 120";
    set_shift(2);
    sample(100);
    for (int k = 0; k < 6; k++)
      sample(120);
    if (seen_y.size() < 5 || seen_y[0] != 0 || seen_y[1] != 20 || seen_y[2] != 15 || seen_y[3] != 11 || seen_y[4] != 8)
      fail($sformatf("y %p, expected 0, 20, 15, 11, 8 from averages 100, 105, 108.75, 111.5625", seen_y));

    // CG3 case: the level moves while the average is frozen, then the freeze ends with pops two cycles apart
    step_name = "step right after a freeze";
    for (int k = 0; k < 20; k++)
      sample(120, slot_gap(k));
    for (int k = 0; k < 12; k++)
      sample(k < 4 ? 120 : 300, 2, 1);
    for (int k = 0; k < 12; k++)
      sample(300, 2);
    for (int k = 0; k < 8; k++)
      sample(300, 2, 1);
    sample(40, 2, 1);
    for (int k = 0; k < 12; k++)
      sample(40, slot_gap(k));

    // a lone frozen pop between free ones, and a freeze that ends on a level change
    step_name = "single frozen samples";
    for (int k = 0; k < 10; k++)
      sample(200 + 50 * (k % 2), 2, k % 3 == 1);
    for (int k = 0; k < 6; k++)
      sample(700, 3, k < 3);
    sample(900, 2);
    sample(900, 2);

    // step changes in quiet input at several shifts, with the shift limits
    step_name = "steps in quiet input";
    for (int shift = 0; shift < 16; shift++) begin
      set_shift(shift);
      for (int k = 0; k < 10; k++)
        sample(1000 + ((shift % 2) ? 37 : -23), slot_gap(k));
      for (int k = 0; k < 10; k++)
        sample(1000 + ((shift % 2) ? -400 : 650), slot_gap(k + 3));
    end

    // the full range of the sample, where the average's rounding and the sign of y meet their ends
    step_name = "ends of the range";
    set_shift(2);
    for (int k = 0; k < 8; k++)
      sample(4095, 2);
    for (int k = 0; k < 8; k++)
      sample(0, 2);
    for (int k = 0; k < 8; k++)
      sample(4095, 2);
    set_shift(10);
    for (int k = 0; k < 8; k++)
      sample(0, 3);

    // a resync: the next sample loads the average and gives 0
    step_name = "resync";
    resync_lane();
    sample(2048, 3);
    sample(2100, 2);
    resync_lane();
    sample(500, 2, 1);
    sample(520, 2);

    // random levels, steps and freezes at random gaps
    step_name = "random";
    for (int k = 0; k < 3000; k++) begin
      int level;
      if (k % 200 == 0)
        set_shift($urandom_range(0, 15));
      if (k % 977 == 500)
        resync_lane();
      level = (k % 37 < 20) ? 1500 : 1500 + 300 * ((k / 37) % 5) - 600;
      sample(level + $urandom_range(0, 8), $urandom_range(2, 5), (k % 50) > 40);
    end

    if (gaps[2] < 800 || frozen_pops < 300)
      fail($sformatf("bench: %0d pops two cycles apart and %0d frozen", gaps[2], frozen_pops));
    @(negedge clk);
    pop = 0;
    $display("%0d samples, %0d frozen, %0d two cycles after the previous pop", pops, frozen_pops, gaps[2]);
    $display("BENCH PASS");
    $finish;
  end

endmodule
