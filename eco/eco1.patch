--- a/rtl/top/cmd_rx.sv
+++ b/rtl/top/cmd_rx.sv
@@ -14,15 +14,29 @@
 
   logic [3:0] pin_d;
   logic       pin_stb;
+  logic       ro_started;            // set by the first clk_ro edge after the core reset
 
   // PIN REGISTERS
   always_ff @(posedge clk_ro or negedge rst_ro_n) begin
     if (!rst_ro_n) begin
-      pin_d   <= 4'd0;
-      pin_stb <= 1'b0;
+      pin_d <= 4'd0;
     end else begin
-      pin_d   <= cmd_d;
-      pin_stb <= cmd_stb;
+      pin_d <= cmd_d;
+    end
+  end
+
+  // STROBE REGISTER
+  // The strobe reads high from the core reset up to the second clk_ro edge, the last one inside the readout
+  // reset, and samples cmd_stb from that edge on. cmd_decode leaves the drain state of its reset only once it
+  // sees the strobe low, so a packet under way when the readout domain leaves reset is ignored, and one whose
+  // first nibble comes at the first edge after it is taken.
+  always_ff @(posedge clk_ro or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      ro_started <= 1'b0;
+      pin_stb    <= 1'b1;
+    end else begin
+      ro_started <= 1'b1;
+      pin_stb    <= cmd_stb || !ro_started;
     end
   end
 
--- a/scripts/directed_tests.sh
+++ b/scripts/directed_tests.sh
@@ -175,8 +175,10 @@
 
 if build chip_directed_tb chip ""; then
   run chip_reset $OUT/obj/chip_directed_tb/sim pass +test=reset +trace=$OUT/chip_reset.trace
+  run chip_reset_cut $OUT/obj/chip_directed_tb/sim pass +test=reset_cut +trace=$OUT/chip_reset_cut.trace
 else
   verdict chip_reset FAIL "build failed: $(grep -m 1 '%Error' $OUT/logs/chip_directed_tb.build.log) ($OUT/logs/chip_directed_tb.build.log)"
+  verdict chip_reset_cut FAIL "build failed: $(grep -m 1 '%Error' $OUT/logs/chip_directed_tb.build.log) ($OUT/logs/chip_directed_tb.build.log)"
 fi
 
 # RACE TEST
--- a/tests/directed/README.rst
+++ b/tests/directed/README.rst
@@ -34,6 +34,10 @@
      - ``dpp_chip``
      - ``rst_n`` while a window fills on all lanes, readout pins at 0 during the reset, a register write whose first nibble is taken at the third ``ro_clk`` edge (the first that the readout domain accepts) followed by a status request, then events on all lanes with one ToF alignment and a dump that holds only the events since the reset.
      - resets
+   * - ``chip_reset_cut``
+     - ``dpp_chip``
+     - Eight packets cut by ``rst_n``, with ``cmd_stb`` high throughout, so that the first nibble that the readout domain accepts (the third ``ro_clk`` edge) is the second, a middle or the check nibble of a register write or a T0, or the start of a tail that reads as a well-formed status request or T0. After each cut a status request must show no dropped packet, no lane out of idle and no template word, and the packet sent whole afterwards must take effect (a T0 shows in the ``t0_seq`` of the next event). ``+cut=NAME`` runs one case.
+     - ECO 1
    * - ``lane_queue_full``
      - ``dpp_lane``
      - With ``evt_ready`` low, four ``STATUS`` writes after reset fill the event queue, so that its write pointer is back at the record at its head. ``CTRL`` then clears idle and a template word is dropped. The four records must leave as they were queued, and a fifth shows the new fields.
--- a/tests/directed/chip_directed_tb.sv
+++ b/tests/directed/chip_directed_tb.sv
@@ -233,6 +233,10 @@
   longint      dump_bins [1024];
   int          next_chunk = 0;
   int          dumps_seen = 0;
+  int          lane_status_count [4];
+  int          top_status_count = 0;
+  bit          keep_events = 0;                // store event headers instead of checking them against the model
+  logic [15:0] event_headers [$];
 
   function automatic int length_of(logic [3:0] kind);
     case (kind)
@@ -300,7 +304,12 @@
 
   task automatic take_record();
     case (words[0][15:12])
-      4'h1: take_event(words[0][11:10], words[0][9:4], words[0][3:0], words[1], {words[2], words[3]});
+      4'h1:
+        if (keep_events) begin
+          event_headers.push_back(words[0]);
+          events_seen[words[0][11:10]]++;
+        end else
+          take_event(words[0][11:10], words[0][9:4], words[0][3:0], words[1], {words[2], words[3]});
       4'h2: begin
         if (words[0][9:4] != next_chunk)
           fail($sformatf("dump chunk %0d where chunk %0d was due", words[0][9:4], next_chunk));
@@ -314,11 +323,13 @@
         for (int k = 0; k < 6; k++)
           lane_status[words[0][9:8]][k] = words[k];
         lane_status_seen[words[0][9:8]] = 1;
+        lane_status_count[words[0][9:8]]++;
       end
       4'h4: begin
         for (int k = 0; k < 5; k++)
           top_status[k] = words[k];
         top_status_seen = 1;
+        top_status_count++;
       end
       default: ;
     endcase
@@ -430,6 +441,7 @@
     case (test_name)
       "reset": run_reset();
       "second_pass": run_second_pass();
+      "reset_cut": run_reset_cut();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   end
@@ -657,4 +669,309 @@
     pass();
   endtask
 
+  // RESET INSIDE A PACKET
+  // Each case pulses rst_n while the host sends one packet with cmd_stb high throughout. ro_clk edges 1
+  // and 2 after the release fall inside the readout reset and see nibbles first - 2 and first - 1, and
+  // edge 3, the first that the readout domain accepts, sees nibble first. With first at 1, edge 1 sees
+  // the gap before the packet. The rest of the packet must be ignored and not counted, and the packet
+  // sent whole afterwards must be executed. Only lane 0 triggers, on the template of ones.
+  typedef logic [3:0] nibble_list [$];
+
+  string cut_name;                             // +cut=NAME runs one case alone
+  int    cuts_run = 0;
+
+  function automatic nibble_list checked(nibble_list body);
+    logic [3:0] check;
+    check = 0;
+    foreach (body[k])
+      check ^= body[k];
+    body.push_back(check);
+    return body;
+  endfunction
+
+  function automatic nibble_list register_packet(logic [3:0] target, logic [3:0] address, logic [31:0] data);
+    nibble_list body;
+    body = {4'h1, 4'd10, target, address};
+    for (int k = 7; k >= 0; k--)
+      body.push_back(data[4 * k +: 4]);
+    return checked(body);
+  endfunction
+
+  // The wait nibbles are taken by division, because Verilator 5.046 puts a part-select such as
+  // wait_periods[3:0] into a queue of nibbles with its upper bits still set.
+  function automatic nibble_list t0_packet(int wait_periods);
+    return checked({4'h3, 4'd2, 4'(wait_periods / 16 % 16), 4'(wait_periods % 16)});
+  endfunction
+
+  function automatic void send_nibbles(nibble_list packet);
+    foreach (packet[k])
+      cmd_queue.push_back({1'b1, packet[k]});
+    cmd_queue.push_back(5'd0);
+  endfunction
+
+  function automatic bit cut_wanted(string name);
+    return cut_name.len() == 0 || cut_name == name;
+  endfunction
+
+  function automatic logic [3:0] idle_flags();
+    logic [3:0] idle;
+    for (int j = 0; j < 4; j++)
+      idle[j] = lane_status[j][5][2];
+    return idle;
+  endfunction
+
+  task automatic wait_readout_quiet();
+    drain_commands();
+    while (words.size() > 0 || ro_valid)
+      @(posedge ro_clk);
+  endtask
+
+  task automatic cut_by_reset(input string name, input nibble_list packet, input int first);
+    longint     release_cycle;
+    int         index;
+    logic [4:0] due;
+
+    // nibbles 0 to first - 2 before the reset
+    wait_readout_quiet();
+    @(posedge ro_clk);
+    #6.0;
+    for (int k = 0; k <= first - 2; k++)
+      cmd_queue.push_back({1'b1, packet[k]});
+    while (cmd_queue.size() > 0) begin
+      @(posedge ro_clk);
+      #6.0;
+    end
+
+    // Assert rst_n after the driver has put nibble first - 2 on the pins. ro_clk stops in the reset, so
+    // that nibble stays there until edge 1, and the driver pops the rest from edge 1 on.
+    @(negedge clk_core);
+    #1.3;
+    rst_n = 0;
+    in_reset = 1;
+    words.delete();
+    for (int k = first - 1; k < packet.size(); k++)
+      cmd_queue.push_back({1'b1, packet[k]});
+    cmd_queue.push_back(5'd0);
+    repeat (20) @(posedge clk_core);
+    #(period * 0.4);
+    rst_n = 1;
+    release_cycle = cycle;
+
+    // edges 1 and 2 inside the readout reset, edge 3 the first accepted
+    for (int ro_edge = 1; ro_edge <= 3; ro_edge++) begin
+      @(posedge ro_clk);
+      if (ro_edge == 1) begin
+        if (cycle - release_cycle > 5)
+          fail($sformatf("%s: ro_clk started %0d core edges after rst_n rose", name, cycle - release_cycle));
+        in_reset = 0;
+      end
+      index = first - 3 + ro_edge;
+      due = (index < 0) ? 5'd0 : {1'b1, packet[index]};
+      if ({cmd_stb, cmd_d} !== due)
+        fail($sformatf("bench: %s: ro_clk edge %0d after the reset sees cmd_stb %b cmd_d %h, %b and %h due", name, ro_edge,
+                       cmd_stb, cmd_d, due[4], due[3:0]));
+    end
+    drain_commands();
+  endtask
+
+  // the cut packet and any shorter packet in its tail must leave no trace
+  task automatic cut_case(input string name, input nibble_list packet, input int first);
+    int         lane_before [4];
+    int         top_before;
+    int         unrequested [5];
+    int         total;
+    logic [3:0] idle;
+    logic [3:0] template_valid;
+    int         template_dropped;
+
+    cuts_run++;
+    $display("%s: %0d-nibble packet, rst_n released so that nibble %0d is the first accepted", name, packet.size(), first);
+    wait_readout_quiet();
+    lane_before = lane_status_count;
+    top_before = top_status_count;
+    cut_by_reset(name, packet, first);
+
+    // records started by the tail have left by now, histogram clearing included
+    repeat (200) @(posedge ro_clk);
+    total = 0;
+    for (int j = 0; j < 4; j++)
+      unrequested[j] = lane_status_count[j] - lane_before[j];
+    unrequested[4] = top_status_count - top_before;
+    foreach (unrequested[k])
+      total += unrequested[k];
+
+    request_status({name, ", after the cut"});
+    idle = idle_flags();
+    template_dropped = 0;
+    for (int j = 0; j < 4; j++) begin
+      template_valid[j] = lane_status[j][5][0];
+      template_dropped += lane_status[j][2];
+    end
+    $display("%s: after the cut %0d dropped packets, unrequested status records lanes %0d %0d %0d %0d top %0d, idle flags %04b, template valid flags %04b",
+             name, top_status[1], unrequested[0], unrequested[1], unrequested[2], unrequested[3], unrequested[4], idle, template_valid);
+    if (top_status[1] != 0 || total != 0 || idle != 4'hF || template_valid != 4'h0 || template_dropped != 0)
+      fail($sformatf("%s: after the cut %0d dropped packets, %0d unrequested status records (lanes %0d %0d %0d %0d, top %0d), idle flags %04b, template valid flags %04b, %0d dropped template writes; 0, 0, 1111, 0000 and 0 due",
+                     name, top_status[1], total, unrequested[0], unrequested[1], unrequested[2], unrequested[3], unrequested[4], idle,
+                     template_valid, template_dropped));
+  endtask
+
+  // CTRL with trig_en, sent whole, clears the idle flag of its lanes
+  task automatic check_trigger_write(input string name, input nibble_list packet, input logic [3:0] lanes);
+    logic [3:0] idle;
+    send_nibbles(packet);
+    request_status({name, ", sent whole"});
+    idle = idle_flags();
+    if (top_status[1] != 0 || idle != ~lanes)
+      fail($sformatf("%s: after the whole packet %0d dropped packets and idle flags %04b, 0 and %04b due", name, top_status[1], idle, ~lanes));
+  endtask
+
+  // a STATUS write, sent whole, gives its lane's record and no other
+  task automatic check_status_write(input string name, input nibble_list packet, input int lane);
+    int lane_before [4];
+    int top_before;
+    int records [5];
+    wait_readout_quiet();
+    lane_before = lane_status_count;
+    top_before = top_status_count;
+    send_nibbles(packet);
+    drain_commands();
+    repeat (100) @(posedge ro_clk);
+    for (int j = 0; j < 4; j++)
+      records[j] = lane_status_count[j] - lane_before[j];
+    records[4] = top_status_count - top_before;
+    $display("%s: the whole STATUS write to lane %0d gives status records lanes %0d %0d %0d %0d top %0d", name, lane,
+             records[0], records[1], records[2], records[3], records[4]);
+    foreach (records[k])
+      if (records[k] != ((k == lane) ? 1 : 0))
+        fail($sformatf("%s: the whole STATUS write to lane %0d gave status records lanes %0d %0d %0d %0d top %0d", name, lane,
+                       records[0], records[1], records[2], records[3], records[4]));
+    request_status({name, ", sent whole"});
+    if (top_status[1] != 0)
+      fail($sformatf("%s: %0d dropped packets after the whole packet", name, top_status[1]));
+  endtask
+
+  task automatic pulse_event(input string name, output logic [15:0] header);
+    longint start;
+    int     headers_before;
+    headers_before = event_headers.size();
+    start = adc_next[0] + 40;
+    stream[0].sample[start] += 300;
+    stream[0].sample[start + 1] += 300;
+    for (int n = 0; n < 2000 && event_headers.size() == headers_before; n++)
+      @(posedge ro_clk);
+    if (event_headers.size() == headers_before)
+      fail($sformatf("%s: no event from the pulse at sample %0d of lane 0", name, start));
+    header = event_headers[headers_before];
+    if (header[11:10] != 2'd0)
+      fail($sformatf("%s: event header %04h from lane %0d, where only lane 0 triggers", name, header, header[11:10]));
+  endtask
+
+  // Before the whole T0 an event carries flag 4 (no valid T0). After it the event is filed against
+  // the first T0 since the reset, so t0_seq 2 shows a cut T0 that was counted even if a resync has
+  // cleared its valid state.
+  task automatic check_t0(input string name, input nibble_list t0);
+    logic [15:0] header;
+    send_sum_template();
+    send_register(4'h0, 4'h4, 32'd0);
+    send_register(4'h0, 4'h0, 32'h31);
+    drain_commands();
+
+    pulse_event(name, header);
+    $display("%s: event before the whole T0 has flags %02h t0_seq %0d", name, header[9:4], header[3:0]);
+    if (header[8] !== 1'b1)
+      fail($sformatf("%s: event before the whole T0 has flags %02h and t0_seq %0d, so a T0 in the cut packet took effect; flag 4 (no valid T0) due",
+                     name, header[9:4], header[3:0]));
+
+    send_nibbles(t0);
+    drain_commands();
+    pulse_event(name, header);
+    $display("%s: event after the whole T0 has flags %02h t0_seq %0d", name, header[9:4], header[3:0]);
+    if (header[9:8] !== 2'b00 || header[3:0] !== 4'd1)
+      fail($sformatf("%s: event after the whole T0 has flags %02h and t0_seq %0d; flags 4 and 5 clear and t0_seq 1 due",
+                     name, header[9:4], header[3:0]));
+    request_status({name, ", after the whole T0"});
+    if (top_status[1] != 0)
+      fail($sformatf("%s: %0d dropped packets after the whole T0", name, top_status[1]));
+  endtask
+
+  task automatic check_tail(input string name, input nibble_list packet, input int first);
+    logic [3:0] check;
+    check = 0;
+    for (int k = first; k < packet.size(); k++)
+      check ^= packet[k];
+    if (check != 0 || packet.size() - first != packet[first + 1] + 3)
+      fail($sformatf("bench: %s: the tail from nibble %0d is no packet", name, first));
+  endtask
+
+  task automatic run_reset_cut();
+    nibble_list packet;
+    nibble_list tail;
+    void'($value$plusargs("cut=%s", cut_name));
+    bring_up(100000);
+    keep_events = 1;
+
+    // register writes of trig_en, seen in the idle flags
+    if (cut_wanted("register_type")) begin
+      packet = register_packet(4'hE, 4'h0, 32'h41);
+      cut_case("register_type", packet, 1);
+      check_trigger_write("register_type", packet, 4'b1111);
+    end
+
+    if (cut_wanted("register_middle")) begin
+      packet = register_packet(4'h1, 4'h0, 32'h41);
+      cut_case("register_middle", packet, 6);
+      check_trigger_write("register_middle", packet, 4'b0010);
+    end
+
+    if (cut_wanted("register_check")) begin
+      packet = register_packet(4'h3, 4'h0, 32'h41);
+      cut_case("register_check", packet, 12);
+      check_trigger_write("register_check", packet, 4'b1000);
+    end
+
+    // T0 markers, seen in lane 0's events
+    if (cut_wanted("t0_type")) begin
+      packet = t0_packet(8'h17);
+      cut_case("t0_type", packet, 1);
+      check_t0("t0_type", packet);
+    end
+
+    // the tail 5 0 4 reads as a status request with a wrong check nibble
+    if (cut_wanted("t0_middle")) begin
+      packet = t0_packet(8'h50);
+      cut_case("t0_middle", packet, 2);
+      check_t0("t0_middle", packet);
+    end
+
+    if (cut_wanted("t0_check")) begin
+      packet = t0_packet(8'h2A);
+      cut_case("t0_check", packet, 4);
+      check_t0("t0_check", packet);
+    end
+
+    // STATUS writes whose tail is a status request (5 0 5) or a T0 (3 2 4 1 4)
+    if (cut_wanted("register_tail_status")) begin
+      packet = register_packet(4'h2, 4'hF, 32'h0000_0650);
+      check_tail("register_tail_status", packet, 10);
+      cut_case("register_tail_status", packet, 10);
+      check_status_write("register_tail_status", packet, 2);
+    end
+
+    if (cut_wanted("register_tail_t0")) begin
+      packet = register_packet(4'h0, 4'hF, 32'h4000_3241);
+      tail = t0_packet(8'h41);
+      check_tail("register_tail_t0", packet, 8);
+      foreach (tail[k])
+        if (packet[8 + k] != tail[k])
+          fail("bench: register_tail_t0: the tail is not the T0 of wait 0x41");
+      cut_case("register_tail_t0", packet, 8);
+      check_status_write("register_tail_t0", packet, 0);
+      check_t0("register_tail_t0", tail);
+    end
+
+    if (cuts_run == 0)
+      fail($sformatf("unknown case %s", cut_name));
+    pass();
+  endtask
+
 endmodule
