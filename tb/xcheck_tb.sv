`timescale 1ns/1ps

module xcheck_tb #(
  parameter bit LANE = 0           // 1: dpp_lane alone, 0: dpp_chip
);

  localparam real CORE_PERIOD = 7.142857;
  localparam real ADC_PERIOD  = 20.0;
  localparam int  RESET_CYCLES = 20;
  localparam int  LIMIT_CYCLES = 60000;

  // CLOCKS AND RESET
  logic       clk_core = 0;
  logic       rst_n = 0;
  logic [3:0] adc_clk = 0;
  real        adc_phase [4] = '{3.3, 8.9, 14.1, 17.6};

  always #(CORE_PERIOD / 2) clk_core = !clk_core;

  for (genvar n = 0; n < 4; n++) begin : g_adc_clock
    initial begin
      #(adc_phase[n]);
      forever #(ADC_PERIOD / 2) adc_clk[n] = !adc_clk[n];
    end
  end

  // ADC STREAMS
  // A flat baseline with a small ramp, a pulse every 400 samples and the frame flag on every 64th sample. Each
  // half moves 5 ns after the edge ahead of the one that takes it.
  logic [3:0][5:0] adc_d  = '0;
  logic [3:0]      adc_fr = '0;

  for (genvar n = 0; n < 4; n++) begin : g_adc_data
    int          count = 0;
    logic [11:0] sample = '0;
    always @(adc_clk[n]) begin
      #5;
      if (!adc_clk[n]) begin
        sample    = 12'd2000 + 12'(count % 16) + (((count % 400) >= 100 && (count % 400) < 106) ? 12'd600 : 12'd0);
        adc_d[n]  = sample[11:6];
        adc_fr[n] = (count % 64) == 0;
        count     = count + 1;
      end else begin
        adc_d[n]  = sample[5:0];
        adc_fr[n] = 1'b0;
      end
    end
  end

  // CONTROL OUTPUTS
  // Gathered into one vector per level so that the check names each bit.
  logic [31:0] control;
  logic [63:0] data;
  logic        data_valid;
  logic        word_valid;
  string       control_name [32];
  int          control_count;
  string       data_name;
  logic        stimulus_done = 0;

  // CHIP
  if (!LANE) begin : g_chip
    logic        ro_clk;
    logic [15:0] ro_d;
    logic        ro_valid;
    logic [4:0]  scan_out;
    logic [3:0]  cmd_d = 0;
    logic        cmd_stb = 0;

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

    assign control    = {25'd0, scan_out, ro_clk, ro_valid};
    assign data       = {48'd0, ro_d};
    assign data_valid = 1'b1;   // ro_d must be 0 between records, so it is checked in every cycle
    assign word_valid = ro_valid;

    initial begin
      control_name[0] = "ro_valid";
      control_name[1] = "ro_clk";
      for (int k = 0; k < 5; k++) begin
        control_name[2 + k] = $sformatf("scan_out[%0d]", k);
      end
      control_count = 7;
      data_name     = "ro_d";
    end

    task automatic send_nibble(input logic [3:0] nibble, input logic strobe);
      @(posedge ro_clk);
      #5;
      cmd_d   = nibble;
      cmd_stb = strobe;
    endtask

    // Nibbles move 5 ns after the forwarded clock edge, and one idle period follows each packet.
    task automatic send_packet(input logic [3:0] kind, input int length, input logic [43:0] payload);
      logic [3:0] check;
      check = kind ^ 4'(length);
      send_nibble(kind, 1'b1);
      send_nibble(4'(length), 1'b1);
      for (int k = length - 1; k >= 0; k--) begin
        check = check ^ payload[4 * k +: 4];
        send_nibble(payload[4 * k +: 4], 1'b1);
      end
      send_nibble(check, 1'b1);
      send_nibble(4'h0, 1'b0);
    endtask

    // Template load and trigger enable in all lanes, a T0, then a status request and a histogram dump while
    // events flow, so that every record kind passes the readout
    initial begin
      wait (rst_n);
      repeat (300) @(posedge clk_core);
      for (int j = 0; j < 256; j++) begin
        send_packet(4'h2, 11, {4'hF, 8'(j), 16'(j < 40 ? 40 * j : 0), 16'(j < 40 ? 1600 - 40 * j : 0)});
      end
      send_packet(4'h1, 10, {4'hE, 4'h0, 32'h41});
      send_packet(4'h3, 2, 44'h00);
      repeat (5000) @(posedge clk_core);
      send_packet(4'h5, 0, 44'h0);
      send_packet(4'h4, 0, 44'h0);
      repeat (10000) @(posedge clk_core);
      stimulus_done = 1'b1;
    end
  end

  // LANE
  else begin : g_lane
    logic        dsk_stb;
    logic        dsk_stb_fr;
    logic        dsk_pop_fr;
    logic        dsk_err;
    logic        dsk_ready;
    logic        dsk_rel = 0;
    logic        evt_valid;
    logic [63:0] evt_data;
    logic        cfg_valid = 0;
    logic [8:0]  cfg_addr = 0;
    logic [31:0] cfg_data = 0;
    logic        scan_out;
    logic [3:0]  strobe_delay = '0;

    dpp_lane dut (
      .clk_core   (clk_core),
      .rst_n      (rst_n),
      .adc_clk    (adc_clk[0]),
      .adc_d      (adc_d[0]),
      .adc_fr     (adc_fr[0]),
      .dsk_stb    (dsk_stb),
      .dsk_stb_fr (dsk_stb_fr),
      .dsk_pop_fr (dsk_pop_fr),
      .dsk_err    (dsk_err),
      .dsk_ready  (dsk_ready),
      .dsk_rel    (dsk_rel),
      .dsk_resync (1'b0),
      .evt_valid  (evt_valid),
      .evt_data   (evt_data),
      .evt_ready  (1'b1),
      .cfg_valid  (cfg_valid),
      .cfg_addr   (cfg_addr),
      .cfg_data   (cfg_data),
      .scan_mode  (1'b0),
      .scan_en    (1'b0),
      .scan_in    (1'b0),
      .scan_out   (scan_out)
    );

    assign control    = {25'd0, scan_out, evt_valid, dsk_ready, dsk_err, dsk_pop_fr, dsk_stb_fr, dsk_stb};
    assign data       = evt_data;
    assign data_valid = evt_valid;
    assign word_valid = evt_valid;

    initial begin
      control_name[0] = "dsk_stb";
      control_name[1] = "dsk_stb_fr";
      control_name[2] = "dsk_pop_fr";
      control_name[3] = "dsk_err";
      control_name[4] = "dsk_ready";
      control_name[5] = "evt_valid";
      control_name[6] = "scan_out";
      control_count = 7;
      data_name     = "evt_data";
    end

    // Release each sample four cycles after its strobe, which keeps releases at least two cycles apart.
    always @(posedge clk_core) begin
      strobe_delay <= {strobe_delay[2:0], (dsk_stb === 1'b1)};
      dsk_rel      <= strobe_delay[3];
    end

    task automatic cfg_write(input logic [8:0] addr, input logic [31:0] value);
      @(posedge clk_core);
      #1;
      cfg_valid = 1'b1;
      cfg_addr  = addr;
      cfg_data  = value;
      @(posedge clk_core);
      #1;
      cfg_valid = 1'b0;
    endtask

    // Template load and trigger enable, so that windows reach the fitter, then a STATUS write
    initial begin
      wait (rst_n);
      repeat (20) @(posedge clk_core);
      for (int j = 0; j < 256; j++) begin
        cfg_write({1'b1, 8'(j)}, {16'(j < 40 ? 40 * j : 0), 16'(j < 40 ? 1600 - 40 * j : 0)});
      end
      cfg_write(9'h000, 32'h41);
      repeat (4000) @(posedge clk_core);
      cfg_write(9'h00F, 32'd0);
      repeat (500) @(posedge clk_core);
      stimulus_done = 1'b1;
    end
  end

  // RESET
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    #1;
    rst_n = 1'b1;
  end

  // CHECK
  // Outputs are sampled on the falling core edge, half a period after the registers that drive them.
  int  failures = 0;
  int  words = 0;
  bit  reported [33];   // one per control bit, the last for the data
  int  cycle = 0;

  always @(negedge clk_core) begin
    if (rst_n) begin
      cycle = cycle + 1;
      for (int k = 0; k < control_count; k++) begin
        if ($isunknown(control[k])) begin
          failures = failures + 1;
          if (!reported[k]) begin
            reported[k] = 1'b1;
            $display("XCHECK: %s is %b at %0.3f ns, cycle %0d after reset", control_name[k], control[k], $realtime, cycle);
          end
        end
      end
      if (word_valid === 1'b1) begin
        words = words + 1;
      end
      if ($isunknown(data_valid) || (data_valid && $isunknown(data))) begin
        failures = failures + 1;
        if (!reported[32]) begin
          reported[32] = 1'b1;
          $display("XCHECK: %s is %h at %0.3f ns, cycle %0d after reset", data_name, data, $realtime, cycle);
        end
      end
    end
  end

  // A run in which no record reached the port has not checked the data, so it fails too.
  initial begin
    wait (rst_n);
    while (!stimulus_done && cycle < LIMIT_CYCLES) begin
      @(negedge clk_core);
    end
    if (!stimulus_done) begin
      failures = failures + 1;
      $display("XCHECK: stimulus not finished after %0d core cycles", LIMIT_CYCLES);
    end
    if (words == 0) begin
      $display("XCHECK: no valid cycle of %s in %0d core cycles", data_name, cycle);
    end
    if (failures == 0 && words > 0) begin
      $display("XCHECK PASS: %s, %0d core cycles after reset, no control output X or Z, %0d valid cycles of %s",
               LANE ? "dpp_lane" : "dpp_chip", cycle, words, data_name);
    end else begin
      $display("XCHECK FAIL: %s, %0d unknown output samples in %0d core cycles after reset",
               LANE ? "dpp_lane" : "dpp_chip", failures, cycle);
    end
    $finish;
  end

endmodule
