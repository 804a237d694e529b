`timescale 1ns/1ps

module hist_bank_tb;

  // DUT PORTS

  logic        clk = 0;
  logic        rst_n = 1;                      // falls after time 0, so that the asynchronous reset acts
  logic        ready;
  logic        inc_valid = 0;
  logic [7:0]  inc_addr = 0;
  logic        dump_valid = 0;
  logic [7:0]  dump_addr = 0;
  logic        dump_accept;
  logic        dump_rvalid;
  logic [7:0]  dump_raddr;
  logic [31:0] dump_rdata;

  // The gated bank has a scan enable for its gates' test pins; the runner defines UNIT_SCAN_EN when the port is there.
  hist_bank dut (
    .clk         (clk),
    .rst_n       (rst_n),
`ifdef UNIT_SCAN_EN
    .scan_en     (1'b0),
`endif
    .ready       (ready),
    .inc_valid   (inc_valid),
    .inc_addr    (inc_addr),
    .dump_valid  (dump_valid),
    .dump_addr   (dump_addr),
    .dump_accept (dump_accept),
    .dump_rvalid (dump_rvalid),
    .dump_raddr  (dump_raddr),
    .dump_rdata  (dump_rdata)
  );

  // RUN SETTINGS

  real    period = 7.142857;
  longint cycle = 0;
  int     trace_file = 0;
  string  trace_name;
  string  step_name = "reset";

  task automatic fail(input string reason);
    $display("BENCH FAIL hist_bank (%s): %s (cycle %0d)", step_name, reason, cycle);
    $finish;
    wait (0);
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    if ($value$plusargs("trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      if (trace_file == 0)
        fail($sformatf("cannot open %s", trace_name));
      $fdisplay(trace_file, "# rst_n ready inc_valid inc_addr dump_valid dump_addr dump_accept dump_rvalid dump_raddr dump_rdata");
    end
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(period * 40000.0);
    fail("watchdog: the run did not finish");
  end

  // EXPECTED COUNTS
  // An increment and a dump read of one bin in the same cycle: the increment is counted first and
  // goes into this dump. An increment after the dump read was taken goes into the next dump.
  longint count [256];
  longint expect_addr [$];
  longint expect_value [$];
  longint expect_cycle [$];
  longint last_dump [256];
  int     latency = -1;
  bit     dump_waiting = 0;
  longint ready_cycle = -1;
  longint reset_cycle = 0;
  longint dumps = 0;
  longint increments = 0;
  longint joined = 0;

  initial
    foreach (count[b]) begin
      count[b] = 0;
      last_dump[b] = -1;
    end

  // PORT TRACE
  // Every port a quarter period after each rising edge, when the registers have settled.
  always @(posedge clk) begin
    #(period / 4.0);
    if (trace_file != 0)
      $fdisplay(trace_file, "%0d %b %b %b %02h %b %02h %b %b %02h %08h", cycle, rst_n, ready, inc_valid, inc_addr,
                dump_valid, dump_addr, dump_accept, dump_rvalid, dump_raddr, dump_rdata);
  end

  final
    if (trace_file != 0) begin
      $fdisplay(trace_file, "end %0d", cycle);
      $fclose(trace_file);
    end

  // CHECKS AT THE RISING EDGE
  always @(posedge clk) begin
    cycle++;
    if (rst_n && reset_cycle > 0) begin
      if (ready && ready_cycle < 0) begin
        ready_cycle = cycle;
        if (cycle - reset_cycle > 258)
          fail($sformatf("ready %0d cycles after reset, the bins are cleared in 256", cycle - reset_cycle));
      end
      if (!ready && ready_cycle >= 0)
        fail("ready fell");
      if (dump_accept && !dump_valid)
        fail("dump_accept without a dump request");

      if (inc_valid) begin
        increments++;
        if (count[inc_addr] < 64'hFFFFFFFF)
          count[inc_addr]++;
      end
      if (dump_valid && dump_accept) begin
        if (inc_valid && inc_addr == dump_addr)
          joined++;
        expect_addr.push_back(dump_addr);
        expect_value.push_back(count[dump_addr]);
        expect_cycle.push_back(cycle);
        count[dump_addr] = 0;
        dump_waiting = 0;
      end

      if (dump_rvalid) begin
        if (expect_addr.size() == 0)
          fail($sformatf("dump data for bin %0d with no dump read taken", dump_raddr));
        if (latency < 0)
          latency = int'(cycle - expect_cycle[0]);
        if (cycle - expect_cycle[0] != latency || latency > 4)
          fail($sformatf("dump data %0d cycles after its read was taken, the first took %0d", cycle - expect_cycle[0], latency));
        if (dump_raddr !== 8'(expect_addr[0]) || dump_rdata !== 32'(expect_value[0]))
          fail($sformatf("dump of bin %0d gives %0d, expected bin %0d with %0d", dump_raddr, dump_rdata, expect_addr[0], expect_value[0]));
        last_dump[expect_addr[0]] = expect_value[0];
        dumps++;
        void'(expect_addr.pop_front());
        void'(expect_value.pop_front());
        void'(expect_cycle.pop_front());
      end
      if (expect_cycle.size() > 0 && cycle - expect_cycle[0] > 4)
        fail($sformatf("no dump data for bin %0d", expect_addr[0]));
    end else if (!rst_n && (dump_rvalid || dump_accept))
      fail("dump port active in reset");
  end

  // STIMULUS
  // Inputs change at the falling edge. A dump request stays up until the bank takes it.

  task automatic drive(input bit inc, input int inc_bin, input bit dump, input int dump_bin);
    @(negedge clk);
    if (dump) begin
      if (dump_waiting)
        fail("bench: a second dump request while one waits");
      dump_waiting = 1;
      dump_addr = 8'(dump_bin);
    end
    dump_valid = dump_waiting;
    inc_valid = inc;
    inc_addr = 8'(inc_bin);
  endtask

  task automatic idle(input int cycles = 1);
    repeat (cycles)
      drive(0, 0, 0, 0);
  endtask

  task automatic inc(input int bin);
    drive(1, bin, 0, 0);
  endtask

  // flush the pipeline, then dump one bin and compare with the count the rules give
  task automatic dump_expect(input int bin, input longint value);
    int waited;
    idle(4);
    drive(0, 0, 1, bin);
    waited = 0;
    while (dump_waiting || expect_addr.size() > 0) begin
      idle();
      waited++;
      if (waited > 20)
        fail($sformatf("dump of bin %0d not answered", bin));
    end
    if (last_dump[bin] != value)
      fail($sformatf("bin %0d dumped %0d, the rules give %0d", bin, last_dump[bin], value));
  endtask

  // RUN

  initial begin
    @(negedge clk);
    rst_n = 0;
    repeat (3) @(negedge clk);
    #(period / 4.0);
    rst_n = 1;
    reset_cycle = cycle;
    while (!ready) begin
      @(posedge clk);
      if (cycle - reset_cycle > 300)
        fail("bins not cleared 300 cycles after reset");
    end

    // CG2 case: bin 5 in cycles 0 and 2
    step_name = "bin 5 in cycles 0 and 2";
    inc(5); idle(); inc(5);
    dump_expect(5, 2);
    inc(5); idle(); inc(5); idle(); inc(5); idle(); inc(5);
    dump_expect(5, 4);

    step_name = "back to back";
    inc(5); inc(5);
    dump_expect(5, 2);
    repeat (7) inc(5);
    dump_expect(5, 7);
    inc(5); inc(5); idle(); inc(5); idle(); idle(); inc(5); idle(); idle(); idle(); inc(5);
    dump_expect(5, 5);

    step_name = "interleaved bins";
    inc(5); inc(9); inc(5); inc(9); inc(5);
    dump_expect(5, 3);
    dump_expect(9, 2);
    inc(5); inc(5); inc(9); inc(5); inc(9); inc(9); inc(5);
    dump_expect(5, 4);
    dump_expect(9, 3);

    // the increment in the dump's own cycle goes into the dump, later ones into the next
    step_name = "across a dump";
    inc(5); inc(5); drive(1, 5, 1, 5); inc(5); inc(5);
    idle(4);
    if (last_dump[5] != 3)
      fail($sformatf("dump joined by an increment gave %0d, 3 due", last_dump[5]));
    dump_expect(5, 2);
    inc(5); idle(); drive(1, 5, 1, 5); idle(); inc(5);
    idle(4);
    if (last_dump[5] != 2)
      fail($sformatf("dump joined by an increment gave %0d, 2 due", last_dump[5]));
    dump_expect(5, 1);

    // a dump read in an idle cycle, increments right behind it see the cleared bin
    step_name = "dump between increments";
    inc(5); inc(5); drive(0, 0, 1, 5); inc(5); inc(5);
    idle(4);
    if (last_dump[5] != 2)
      fail($sformatf("dump between increments gave %0d, 2 due", last_dump[5]));
    dump_expect(5, 2);
    inc(5); drive(0, 0, 1, 5); idle(); inc(5); idle(); inc(5);
    idle(4);
    if (last_dump[5] != 1)
      fail($sformatf("dump between increments gave %0d, 1 due", last_dump[5]));
    dump_expect(5, 2);

    // a dump of one bin waits while another bin is incremented
    step_name = "dump behind increments of another bin";
    inc(5); inc(5);
    drive(1, 9, 1, 5); inc(9); inc(9); inc(5); inc(9);
    idle(6);
    dump_expect(9, 4);
    dump_expect(5, 0);

    step_name = "increments after a long idle";
    inc(5);
    idle(12);
    inc(5); idle(); inc(5);
    idle(12);
    inc(5);
    dump_expect(5, 4);

    // random traffic over a few bins, so that most increments meet another one in flight
    step_name = "random";
    for (int n = 0; n < 6000; n++) begin
      int pick;
      pick = $urandom_range(0, 99);
      if (pick < 60)
        drive(1, pick % 3 == 0 ? 5 : pick % 3 == 1 ? 6 : 133, !dump_waiting && pick >= 52, 5 + (pick % 2));
      else if (pick < 66)
        drive(1, $urandom_range(0, 255), 0, 0);
      else
        drive(0, 0, !dump_waiting && pick >= 92, pick % 2 == 0 ? 5 : 133);
    end
    if (joined < 10)
      fail($sformatf("only %0d dumps joined by an increment of their bin", joined));

    // every bin once more
    step_name = "full dump";
    for (int b = 0; b < 256; b++)
      dump_expect(b, count[b]);
    for (int b = 0; b < 256; b++)
      if (count[b] != 0)
        fail($sformatf("bin %0d not cleared by its dump", b));

    $display("%0d increments, %0d dumps, %0d dumps joined by an increment, dump latency %0d cycles, ready %0d cycles after reset",
             increments, dumps, joined, latency, ready_cycle - reset_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
