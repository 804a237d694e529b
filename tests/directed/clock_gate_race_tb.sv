`timescale 1ns/1ps

module clock_gate_race_tb;

  // PORTS OF THE GATE

  logic clk = 0;
  logic rst_n = 1;                             // falls after time 0, so that the asynchronous reset acts
  logic enable;                                // a register, as every enable in the RTL
  logic test_enable = 0;
  wire  gated_clock;

  clock_gate dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  // REGISTERS ON BOTH SIDES OF THE GATE
  // Data moves from an ungated register to a gated one and back on consecutive edges. If the gated
  // edge were taken after the ungated registers' updates, held would equal source and not lag it by one.
  logic       enable_next = 0;                 // bench input to the enable register
  logic [7:0] source;                          // ungated
  logic [7:0] held;                            // gated, takes source
  logic [7:0] back;                            // ungated, takes held
  logic [7:0] loads;                           // gated, counts its own loads

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source <= 8'd0;
      back   <= 8'd0;
      enable <= 1'b0;
    end else begin
      source <= source + 8'd1;
      back   <= held;
      enable <= enable_next;
    end
  end

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      held  <= 8'd0;
      loads <= 8'd0;
    end else begin
      held  <= source;
      loads <= loads + 8'd1;
    end
  end

  // RUN SETTINGS

  real    period = 7.142857;
  bit     gates_open = 0;                      // the wrapper under test passes the clock through
  int     trace_file = 0;
  string  trace_name;
  longint cycle = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL clock_gate_race: %s (cycle %0d, %0.3f ns)", reason, cycle, $realtime);
    $finish;
    wait (0);
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    gates_open = $test$plusargs("gates_open");
    if ($value$plusargs("trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      if (trace_file == 0)
        fail($sformatf("cannot open %s", trace_name));
      $fdisplay(trace_file, "# enable test_enable source held back loads");
    end
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(period * 2000.0);
    fail("watchdog: the run did not finish");
  end

  final
    if (trace_file != 0) begin
      $fdisplay(trace_file, "end %0d", cycle);
      $fclose(trace_file);
    end

  // EDGES OF THE GATED CLOCK
  int edges_in_cycle = 0;

  always @(posedge gated_clock)
    edges_in_cycle++;

  // EXPECTED STATE
  // Updated in the low phase for the rising edge just passed. The gate is open at an edge when the
  // enable register or the test enable was 1 while the clock was low before it.
  logic [7:0] expect_source = 0;
  logic [7:0] expect_held = 0;
  logic [7:0] expect_back = 0;
  logic [7:0] expect_loads = 0;
  logic       expect_enable = 0;
  bit         gate_open = 0;
  int         moves = 0;
  int         holds = 0;
  logic [31:0] lfsr = 32'h1D872B41;

  // the same pattern in every simulator
  function automatic logic [31:0] next_random(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  task automatic check_cycle();
    logic [7:0] old_source;
    logic [7:0] old_held;
    old_source = expect_source;
    old_held = expect_held;
    expect_source = old_source + 8'd1;
    expect_back = old_held;
    if (gate_open) begin
      expect_held = old_source;
      expect_loads = expect_loads + 8'd1;
    end
    expect_enable = enable_next;

    if (edges_in_cycle != (gate_open ? 1 : 0))
      fail($sformatf("%0d gated edges in a cycle with the gate %0s", edges_in_cycle, gate_open ? "open" : "shut"));
    if (gated_clock !== 1'b0)
      fail("gated clock high while the clock is low");
    if (source !== expect_source || back !== expect_back)
      fail($sformatf("ungated registers source %0d back %0d, expected %0d and %0d", source, back, expect_source, expect_back));
    if (held !== expect_held)
      fail($sformatf("gated register holds %0d, expected %0d (source was %0d before the edge and is %0d after it)",
                     held, expect_held, old_source, source));
    if (loads !== expect_loads)
      fail($sformatf("gated register loaded %0d times, expected %0d", loads, expect_loads));
    if (enable !== expect_enable)
      fail("enable register out of step");
    if (gate_open && old_source != old_held)
      moves++;
    if (!gate_open)
      holds++;
    if (trace_file != 0)
      $fdisplay(trace_file, "%0d %b %b %02h %02h %02h %02h", cycle, enable, test_enable, source, held, back, loads);
  endtask

  // one cycle: inputs set in the low phase, checked in the next low phase
  task automatic step(input bit enable_value, input bit test_value);
    enable_next = enable_value;
    test_enable = test_value;
    gate_open = gates_open || expect_enable || test_value;
    edges_in_cycle = 0;
    @(negedge clk);
    #(period / 4.0);
    cycle++;
    check_cycle();
  endtask

  // RUN

  initial begin
    @(negedge clk);
    #(period / 4.0);
    rst_n = 0;
    repeat (3) @(negedge clk);
    #(period / 4.0);
    rst_n = 1;
    edges_in_cycle = 0;

    // gate enabled: a move on every edge
    step(1, 0);
    repeat (40)
      step(1, 0);

    // enable and test enable in a fixed pseudo-random pattern
    for (int n = 0; n < 300; n++) begin
      lfsr = next_random(lfsr);
      step(lfsr[3], lfsr[9] & lfsr[17] & lfsr[25]);
    end

    // open by the test enable alone, then closed
    repeat (20)
      step(0, 1);
    repeat (10)
      step(0, 0);

    // the enable rising and falling on alternate cycles
    for (int n = 0; n < 40; n++)
      step(n % 2, 0);

    if (moves < 100)
      fail($sformatf("only %0d moves through the gate", moves));
    if (!gates_open && holds < 50)
      fail($sformatf("only %0d cycles with the gate closed", holds));
    $display("%0d cycles, %0d moves through the gate, %0d cycles closed", cycle, moves, holds);
    $display("BENCH PASS");
    $finish;
  end

endmodule
