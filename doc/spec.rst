Buckie-DPP specification
========================

Buckie-DPP is a four-channel digital pulse processor for neutron time-of-flight detectors, built in IHP SG13G2 with a 140 MHz core clock. Each of the four ADC lanes is one hardened partition (``dpp_lane``, placed as ``u_lane0`` to ``u_lane3``) that captures its ADC, aligns it with the other lanes, removes the baseline, catches pulses into windows and fits each window with a template. The top (``dpp_chip``) decodes commands, releases samples to all lanes in step, merges the fitted events, stamps their time of flight, fills a 1,024-bin histogram and formats the readout. Ports, packets, registers and records are given in the interface note. This document fixes the function bit for bit, the timing of the pipelines and the physical plan.

Lane function
-------------

Samples flow west to east through the lane. All arithmetic below is on two's complement integers. Two functions are used:

- ``rs(x, k)`` is ``x`` for ``k = 0`` and ``floor((x + 2^(k-1)) / 2^k)`` for ``k >= 1`` (round half up, by an arithmetic shift).
- ``sat16(x)`` limits ``x`` to -32,768 .. 32,767.

Capture and elastic buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~

``lane_capture`` registers ``adc_d`` and ``adc_fr`` on the rising edge and ``adc_d`` on the falling edge of ``adc_clk``. At the next rising edge the assembled 13-bit word (frame flag and 12-bit sample) is written into ``lane_efifo``, an 8-entry flop FIFO with 4-bit Gray-coded write and read pointers. Each pointer crosses into the other domain through a two-flop synchronizer. A write into a full FIFO is dropped and sets a sticky overflow flag in the ADC domain, which crosses to the core through a synchronizer and gives one ``dsk_err`` pulse. The flag is cleared by the ADC-domain reset.

The core side reads an entry as soon as the synchronized write pointer shows one, so the FIFO only fills while the ADC domain runs and the core side is held in reset.

Deskew
~~~~~~

``lane_deskew`` is an 8-entry buffer in the core domain. After ``dsk_resync`` it drops every sample for 8 cycles and then every sample until one carries the frame flag. With ``dsk_resync`` 1 at the lane's input in cycle c, the 8 cycles are those in which a sample's ``dsk_stb`` would fall in cycles c + 2 to c + 9. From the frame sample on it writes every sample and sends ``dsk_stb`` (with ``dsk_stb_fr`` for a frame-flagged sample) in the cycle of each write, and ``dsk_ready`` rises with the frame sample's ``dsk_stb``. Each ``dsk_rel`` pops the head. A release into an empty buffer gives a ``dsk_err`` pulse. A sample that finds the buffer full is dropped with a ``dsk_err`` pulse and no ``dsk_stb``. A popped sample with the frame flag gives a ``dsk_pop_fr`` pulse.

Each lane counts releases in a 32-bit counter R, cleared by the core reset. The sample popped by a release has index R, and R then advances.

Baseline
~~~~~~~~

``lane_baseline`` holds a 24-bit unsigned average ``B`` with 12 fractional bits. For a released 12-bit sample ``x``:

- ``y = x - floor((B + 2048) / 4096)``, a 13-bit signed value.
- When the baseline is not frozen, ``B = B + floor(((x * 4096) - B) / 2^k)`` with ``k`` the ``bl_shift`` register limited to 2 .. 10.
- The first sample released after a resync or a core reset loads ``B = x * 4096`` and gives ``y = 0``.

The baseline is frozen from the trigger sample to the last sample of its window, for opened and for lost windows alike, and moves on every other released sample.

Trigger and window
~~~~~~~~~~~~~~~~~~

A trigger fires on a sample with ``y > TRIG_THR`` (signed) when ``trig_en`` is 1, the template is valid, no window (opened or lost) is running and the trigger is not held. The trigger sample has window position ``P``, the ``PRETRIG`` register taken at that sample. The window then holds the 256 samples from index ``n - P`` to ``n - P + 255``, where ``n`` is the trigger sample's index, and its start index is ``S = n - P``.

``lane_window`` owns two 256x16 single-port SRAMs. One of them is the active buffer and takes every released sample as a ring, whether or not a window is open, and counts its fresh samples, those written since it became active. A resync restarts the count. A trigger opens a window only if an active buffer exists and holds at least ``P`` fresh samples. Otherwise the window is lost: the lost-window counter advances and the trigger logic waits for the window's length (``256 - P`` samples from the trigger sample), with the baseline frozen.

A window whose last sample has ``y > TRIG_THR`` holds the trigger until a released sample outside any window has ``y <= TRIG_THR``. The baseline moves on the held samples, so it follows a level that stays raised (time constant ``2^k`` samples) and ``y`` returns to about 0. A pulse that outlasts a window therefore gives one window, and windows cannot follow one another while the baseline is frozen. The one exception is the first sample after a lost window: a trigger on it still fires if its window can open, so that a pulse that was lost for want of a buffer or of fresh samples is caught while it lasts. A resync or a core reset clears the hold.

When the last sample of an open window is written, the buffer is handed to the fitter if the fitter is free, or waits for it. The other buffer becomes active if the fitter has released it, otherwise no buffer is active until the fitter releases one. The fitter releases a buffer once pass 1 has read it. Window word ``w[i]`` is the 13-bit ``y`` of sample ``S + i``, sign-extended to 16 bits.

While it captures a window, ``lane_window`` also computes, with no extra fitter cycles:

- the energy ``E = sum(w[i]^2)`` over all 256 samples, kept as a sliding sum over the ring so that the pre-trigger samples count;
- ``q1``, the position of the largest ``w[i]`` for ``P <= i <= min(P + SEP_MIN - 1, 255)``, the first one on ties;
- ``q2``, the position of the largest ``w[i]`` for ``P + SEP_MIN <= i <= 255``, the first one on ties, and its value ``m2``. The second peak exists only if this range is not empty.

The separation is ``s = q2 - q1`` when the second peak exists, and 0 otherwise.

Fitter
~~~~~~

``lane_fitter`` reads the window and two template SRAMs (A and B, the same contents). Template word ``j`` holds ``t[j]`` and ``d[j]``, and reads outside 0 .. 255 count as 0. ``T`` is ``TSHIFT`` at the hand-over.

Pass 1 sweeps ``i`` from 0 to 255, reading ``w[i]``, template A at ``i`` and template B at ``i - s``, and forms four 40-bit sums:

- ``C1 = sum(w[i] * t[i])``, ``C2 = sum(w[i] * d[i])``
- ``C3 = sum(w[i] * t[i - s])``, ``C4 = sum(w[i] * d[i - s])``

Single-pulse fit and residual:

- ``a = sat16(rs(C1, T))``, ``b = sat16(rs(C2, T))``
- ``Q = E - ((a * a + b * b) * 2^T)``, in 64 bits, signed

The window is refitted as two pulses when the second peak exists, ``m2 > TRIG_THR`` and ``Q > RESID_THR``. Otherwise the result is one pulse with amplitude ``a``, fine time ``f(a, b)`` and time ``(S + P) * 256 + f(a, b)``.

Pass 2 sweeps ``i`` from ``s`` to 255, reading template A at ``i`` and template B at ``i - s``, and forms the overlaps ``O1 = sum(t[i] * t[i - s])``, ``O2 = sum(t[i] * d[i - s])``, ``O3 = sum(d[i] * t[i - s])``, ``O4 = sum(d[i] * d[i - s])``. They are scaled to Q15: ``r_k = sat16(rs(O_k, T - 15))`` for ``T >= 15`` and ``sat16(O_k * 2^(15 - T))`` for ``T < 15``.

The two-pulse solve starts from ``c1 = sat16(rs(C1, T))``, ``c2 = sat16(rs(C2, T))``, ``c3 = sat16(rs(C3, T))``, ``c4 = sat16(rs(C4, T))`` with ``(a1, b1, a2, b2) = (c1, c2, c3, c4)`` and makes exactly three Jacobi steps, each computing all four from the previous values:

- ``a1' = sat16(c1 - rs(a2 * r1 + b2 * r2, 15))``
- ``b1' = sat16(c2 - rs(a2 * r3 + b2 * r4, 15))``
- ``a2' = sat16(c3 - rs(a1 * r1 + b1 * r3, 15))``
- ``b2' = sat16(c4 - rs(a1 * r2 + b1 * r4, 15))``

The first pulse has amplitude ``a1`` and time ``(S + P) * 256 + f(a1, b1)`` and is written first. The second has amplitude ``a2`` and time ``(S + P + s) * 256 + f(a2, b2)``.

The fine time ``f(a, b)`` is 0 with the clamp flag when ``a <= 0``. Otherwise it is ``trunc(b * DT_SCALE / a)`` (rounded toward zero), limited to -255 .. 255, with the clamp flag when it was limited. ``DT_SCALE`` is the register taken at the hand-over, and the product ``b * DT_SCALE`` is exact (32 bits signed). The saturation flag of a pulse is set when its final amplitude is -32,768 or 32,767. Times are taken modulo 2^40.

``N_MAC`` multiply-accumulate units (16x16 signed multipliers in two pipeline stages, 40-bit accumulators) share the four products of each sweep position. A sweep takes ``ceil(4 / N_MAC)`` cycles per position. The solves and divisions reuse the same multipliers or small dedicated units, as the RTL chooses, within the cycle budget below.

Events
~~~~~~

``lane_event`` queues up to four records for the ``evt_`` port. The fitter waits when the queue is full. Every ``STATUS`` register write queues one status record, which waits for room in the queue like a pulse. A count of waiting records (8 bits) keeps them, one record leaving in each cycle with room that no fitter result takes. A write while 255 records wait is ignored. A status record holds the counts of the cycle in which it enters the queue.

Lane pipeline timing
--------------------

The cycle numbers below are fixed by this specification, and the benches rely on them.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - ``dsk_rel`` is 1 at the lane's input port
   * - 1
     - release registered; the head is popped and ``y`` is computed
   * - 2
     - ``y`` registered; the window SRAM takes it at the clock edge that ends this cycle; ``dsk_pop_fr`` for a frame-flagged sample
   * - 3
     - if that sample ended a window and the fitter was free, the fitter takes the buffer (hand-over)
   * - F
     - the fitter writes the window's last result into the event queue
   * - F + 2
     - with an empty queue and ``evt_ready`` high, ``evt_valid`` is 1 for that record

The fit takes ``F - 3`` cycles. With ``N_MAC = 4`` the longest fit is at most 560 cycles.

On the ADC side, the sample completed at a falling edge of ``adc_clk`` is written into the elastic buffer at the next rising edge. The write pointer's first synchronizer stage takes it at the next core edge (e1), the second at e1 + 1, and the sample is written into the deskew buffer with ``dsk_stb`` at e1 + 2.

Top function
------------

Command capture and decode
~~~~~~~~~~~~~~~~~~~~~~~~~~

``cmd_rx`` takes ``cmd_d`` and ``cmd_stb`` into registers beside the east pads on every rising edge of ``clk_ro``. Because ``clk_ro`` is ``clk_core`` divided by four, the nibble is passed to the core domain as a timed synchronous path. A core register takes it one core period after the ``clk_ro`` edge that captured it, and the decoder sees one nibble in that core cycle and none in the other three.

The core reset puts the decoder in its drain state, which ends on the first nibble with ``cmd_stb`` low, so a packet under way when the readout domain leaves reset is not framed. ``u_rst_ro`` holds ``pin_d`` until the second ``clk_ro`` edge after ``clk_ro`` starts, the last edge inside the readout reset, and ``pin_stb`` must still see ``cmd_stb`` on that edge. The core reset therefore sets ``pin_stb`` to 1, and it takes ``cmd_stb || !ro_started``, where the flop ``ro_started`` on ``clk_ro`` is cleared by the core reset and set by the first ``clk_ro`` edge. The decoder stays in drain up to the second edge and leaves it there only if ``cmd_stb`` is low, and the first nibble that it can frame is the one of the third edge. The core reset's recovery and removal at these two flops are timed as paths between the two synchronous clocks.

``cmd_decode`` frames packets on ``cmd_stb``, checks the type, length and check nibble, and executes a packet once its check nibble has been checked. Register writes and template words go to the lanes on the ``cfg_`` port. A lane takes a template word only while it is idle and counts it as dropped otherwise, so the fitter never reads a template SRAM while it is written.

Release and resync
~~~~~~~~~~~~~~~~~~

Both the ADC clocks (50 MHz) and ``clk_core`` (140 MHz) are derived from the facility reference, so five lane periods last exactly as long as fourteen core periods (100 ns). The k-th sample of a group of five reaches the core domain 2.8k core cycles after the first, and the release slots are the nearest whole cycles, round(2.8k) = 0, 3, 6, 8 and 11. The pattern repeats every 14 cycles.

``dsk_control`` registers each lane's ``dsk_stb`` at its input. A strobe is said to arrive in the cycle in which it leaves that input register, and a strobe that arrives in a slot's own cycle counts as a credit for that slot. After a resync the slot origin is the cycle after the arrival of the last unmasked lane's ``dsk_stb_fr``. The release is registered once at the die's mid-height and once more beside each lane, so all four lanes receive ``dsk_rel`` in the same cycle.

The later samples of a group do not arrive on the rounded pattern. The table gives the arrival offsets of the latest lane for the five ranges of its wait ``w`` (the time from the frame sample's pointer reaching the first synchronizer stage to the core edge that takes it, as a fraction of a core period), and the margin of each slot over the arrival.

.. list-table:: Slot margin of the latest lane (cycles)
   :header-rows: 1

   * - Wait w
     - Arrival offsets, k = 0 to 4
     - Margin, k = 0 to 4
   * - 0.8 to 1.0
     - 0, 2, 5, 8, 11
     - 1, 2, 2, 1, 1
   * - 0.6 to 0.8
     - 0, 3, 5, 8, 11
     - 1, 1, 2, 1, 1
   * - 0.4 to 0.6
     - 0, 3, 6, 8, 11
     - 1, 1, 1, 1, 1
   * - 0.2 to 0.4
     - 0, 3, 6, 9, 11
     - 1, 1, 1, 0, 1
   * - 0 to 0.2
     - 0, 3, 6, 9, 12
     - 1, 1, 1, 0, 0

A pointer that lands within the setup and hold window of a core edge can be taken one cycle early or late. We enumerated the lane phase in steps of 1/20,000 of a core period and allowed either outcome for every pointer that lands within 50 ps of an edge. The margin of every sample then stays between 0 and 2 cycles. The one cycle of margin therefore absorbs the synchronizer spread, and a credit is never missing at its slot in normal operation.

A sample stays in the latest lane's deskew buffer from its write to its pop for the margin plus 5 cycles, at most 7. The earliest lane, up to four lane cycles (11.2 core cycles) ahead, keeps a sample for at most 18.2 cycles, which is never more than 7 samples at one per 2.8 cycles. The depth of 8 covers that.

At a resync the top sends ``dsk_resync`` to all lanes from the same mid-height register, clears every credit and ignores ``dsk_stb`` for 8 cycles. The lanes drop samples for the same 8 cycles, so strobes that were already in flight never become credits. The release count R stops while a resync runs, so sample indices after it do not count the dropped samples. For that reason the resync aborts open windows in the lanes and clears both T0 valid states in the top.

Event merge and time of flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``evt_merge`` takes records from the four lanes' skid buffers in round-robin order. For a pulse record it forms the distance from the latest T0, ``time - 256 * T0`` in 40 bits. A negative distance means the event is older than the latest T0, and it is then filed against the previous T0 with flag 5. ToF is the distance from the chosen T0, modulo 2^32. If the chosen T0 is not valid the event carries flag 4 and is not histogrammed. The T0 state is sampled once per record, so a T0 that lands while a record is in the merger never splits it.

The histogram bin is ``(ToF >> 8) >> HIST_SHIFT``. A bin of 1,024 or more is counted as a histogram range miss. Only events that are histogrammed (``EVT_CTRL[1]`` set and a valid T0) count as range misses. An event older than both T0 markers gets a negative ToF, which wraps to a large value, so it ends as a range miss too.

When the readout cannot take more records the merger lowers ``evt_ready``. The lanes then hold their records, the fitters wait on full queues and new windows are lost and counted in the lanes, so no event is dropped without a count.

Histogram banks
~~~~~~~~~~~~~~~

Bin b lives in bank ``b mod 4`` at address ``b / 4``. Each ``hist_bank`` accepts one increment per cycle in a three-stage pipeline:

- stage 1 registers the address and reads port B;
- stage 2 registers the read data straight from the SRAM pins;
- stage 3 selects the count from the read data or from one of the two increments still in flight to the same address, adds one (a bin at 0xFFFFFFFF stays there) and writes port A.

The add and the forward select close in one core cycle. A dump enters the same pipeline as a read that writes 0, so every increment is counted in exactly one dump. ``hist_dump`` walks the bins in order and hands each group of 16 to the readout as one chunk.

Readout formatting
~~~~~~~~~~~~~~~~~~

``ro_format`` sends whole records, one 16-bit word per ``clk_ro`` period, alternating between event records and dump chunks when both wait. Status records are sent between records of the other kinds. The output registers run on ``clk_core`` beside the east pads and load only in the core cycle after ``clk_ro`` rises. ``ro_valid`` and ``ro_d`` are 0 between records.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Defined on
     - Period (ns)
     - Notes
   * - ``clk_core``
     - port ``clk_core``
     - 7.143, 40.0 in ``shift``
     - every core register, SRAM and the readout output registers
   * - ``clk_adc0`` .. ``clk_adc3`` (``clk_adc`` in the lane)
     - port ``adcN_clk``
     - 20.0
     - both edges, asynchronous to ``clk_core`` and to each other
   * - ``clk_ro``
     - ``u_clk_rst/u_ro_buf/u_buf/X``
     - 28.571
     - ``clk_core`` divided by 4 in ``ro_div``, clocks ``cmd_rx`` only
   * - ``clk_ro_fwd``
     - port ``ro_clk``
     - 28.571
     - copy of ``clk_ro`` at the pin, reference of the ``ro_*`` and ``cmd_*`` ports

The setup uncertainty is 3% of each period and the hold uncertainty 50 ps. ``clk_ro`` is defined on the buffer after the divider, not on the ``ro_div`` register, so that the clock tree is built from a cell output. Paths between ``clk_core`` and ``clk_ro`` are timed in both directions and carry no synchronizer. The readout outputs carry a multicycle exception from ``clk_core`` to ``clk_ro_fwd`` because they launch only on the edge after ``clk_ro`` rises. The chip bench asserts that ``ro_d`` and ``ro_valid`` change only in that cycle.

The ADC domains meet the core only in the elastic buffers. Their Gray pointers and the overflow flag cross through two-flop synchronizers and carry a maximum delay of 5.0 ns to the first stage with no hold check. The FIFO words carry the same bound, so a word has settled before its pointer can be seen.

The ``func`` mode holds ``scan_mode`` and ``scan_en`` at 0. In ``shift`` both are 1 and the chip runs from ``clk_core`` at 25 MHz:

- every clock multiplexer (``u_capture/u_adc_clk_mux`` in each lane and ``u_clk_rst/u_ro_clk_mux``) selects ``clk_core``;
- the reset synchronizers hold their outputs inactive;
- every flop is a scan flop, chains 0 to 3 run through lanes 0 to 3 and chain 4 through the top, and no chain ends on a synchronizer's first stage.

Clock gating
~~~~~~~~~~~~

Release 1.0 clocked every ``clk_core`` flop on every edge, and clock network and flops took 84% of the chip's power on the bench workload. Release 1.1 adds integrated clock gates as a power measure. Every gate is one ``clock_gate`` (``rtl/common``), which holds one ``sg13g2_slgcp_1``, a latch-based gate with a test enable. No other logic touches a clock.

A gate serves a group of at least 8 flops that load together, and its ``enable`` is the condition under which the release 1.0 RTL loads them. The gated registers keep their load logic as it was, so the gate only stops edges that would not have changed them, and a build whose gates pass the clock straight through (the gates-open build) behaves exactly as release 1.0. Where a group's registers load under different conditions, the enable is their OR.

The test enable of every gate is ``gates_open``, which is ``scan_en`` or the core reset:

- in ``shift`` every gate is open and every flop shifts;
- in scan capture (``scan_mode`` 1, ``scan_en`` 0) the reset synchronizers hold the core reset inactive, so each gate follows its functional enable;
- while the core reset is asserted every gate is open. The asynchronous clear needs no clock, but a reset held low from time zero has no edge in a two-state simulator, where a flop is cleared only at a clock edge. Without this term the locked lane bench left gated configuration registers at 0 instead of their reset values.

The enable comes from a flop or through a few levels of logic, since the gate's clock pin sits one subtree ahead of its flops and its setup check has less time than a flop-to-flop path. The gating checks are timed from Liberty in both modes at both corners.

Not gated:

- the ``clk_adc`` domain, the synchronizers and reset synchronizers, the release path to the lanes and the credit counters;
- the ``clk_ro`` divider, the ``cmd_rx`` registers and the readout output registers;
- the SRAM read-data flops;
- in ``hist_bank`` the stage valid bits, the hit flags and the forwarding pair, which load every cycle so that an older increment is never forwarded stale (design review CG2);
- in ``lane_baseline`` the step, sample and corrected registers, which precompute every cycle (CG3), and ``average``, whose load passes the trigger's threshold compare;
- registers whose worst setup path had less than 0.2 ns of slack in release 1.0 (CG5), such as the fitter's accumulators, the multiply-accumulate registers and the Jacobi estimates (+0.195 ns);
- groups whose load condition is deep logic (the window energy, the deskew buffer entries, the merger's second stage and record registers), and groups below 8 flops.

In ``hist_bank`` the stage address fields and the dump fields loaded every cycle in release 1.0. They are gated on an increment or dump in their stage, as the plan gives them. Their values then differ from release 1.0 only in cycles whose valid bit is low, which no port reads.

The tree builder puts a buffered subtree under each gate, so a gate drives one buffer, and the gates are placed at the centroid of their flops. A balance script then moves each gated subtree to the tap whose arrival suits it and delays early groups of flops (``flow/common/balance_gates.tcl``). Release 1.0's lane tree was built of ``sg13g2_buf_16`` alone (611 buffers, 18.2 mW of the lane's 18.9 mW of clock network). The lane tree now takes ``buf_16`` at the root, ``buf_8`` inside and ``buf_4`` at the leaves.

Power plan
~~~~~~~~~~

Before the RTL changed, the load duty of every register was measured in the locked benches' workload runs on release 1.0's RTL, and the saving of each candidate group was estimated from release 1.0's sign-off power of each instance. The estimate below is that plan. It counts groups that the RTL later left ungated (see above), and it does not count the smaller clock buffers.

.. include:: power_estimate.inc

The goals are at most 35.0 mW per lane and 175.0 mW for the chip on the bench workload, each about 27% off its level's clock and flop power.

Sign-off's power check on release 1.1 (make signoff run 5) gives 28.56 mW per lane and 138.71 mW for the chip on the bench workload, and the quiet workload lane 24.16 mW and chip 119.61 mW. Both lie below the estimate, which leaves out the smaller clock buffers: the lane's clock network fell from 18.92 mW to 8.17 mW, its flops from 19.02 mW to 13.03 mW.

Resets
------

``rst_n`` asserts every domain at once and each domain leaves reset through its own synchronizer. No port accepts a transfer while the logic behind it is in reset, and every port accepts one in the first cycle after its logic leaves reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it clears
     - Ports meanwhile
     - After it ends
   * - Core domain (``rst_n``, released by ``u_rst_core`` in the top and in each lane)
     - every core register, counter, credit, T0 state and the release count, ``ro_div``
     - lane outputs and ``evt_ready`` held at 0, ``cfg_`` writes and strobes ignored, ``ro_clk``, ``ro_valid`` and ``ro_d`` held at 0
     - the lanes search for the frame and the top learns a slot origin as after a resync, without the 8-cycle quiet time. ``clk_ro`` starts within three core cycles. The histogram banks write every bin to 0 in their first 256 cycles, because the SRAMs power up with random contents, and the merger takes no record until they are done
   * - A lane's ADC domain (``CTRL.adc_reset``, released by ``u_rst_adc``)
     - capture registers, both sides of the elastic buffer and its overflow flag
     - the lane sends no ``dsk_stb`` and reports ``dsk_ready`` 0
     - the lane gives one ``dsk_err`` pulse when the hold ends, the top answers with a resync of all four lanes, and the lane finds the frame again
   * - Readout-clock domain (``rst_n``, released by ``u_rst_ro`` two ``clk_ro`` edges after ``clk_ro`` starts)
     - ``pin_d`` in ``cmd_rx`` (``pin_stb`` and ``ro_started`` follow the core reset, see "Command capture and decode")
     - ``cmd_d`` and ``cmd_stb`` are ignored
     - a packet already under way is ignored until ``cmd_stb`` has been low for one period, and is not counted

The ADC-domain reset is asserted asynchronously through ``u_rst_adc``, so it acts even while the lane clock is stopped, and it needs two lane clock edges to end. The read side of the elastic buffer is held by the same register bit in the core domain, so both pointers restart at 0 together and the core side never sees stale entries. While an unmasked lane is held in reset the release stops, and the watchdog resyncs the chip until the lane returns. A lane that stays in reset for long should be masked first.

Timing budgets
--------------

The figures in this section are a hand calculation from the kit's Liberty tables (``sg13g2_sdfrbpq_1``, ``sg13g2_mux2_2``, ``sg13g2_buf_4``, ``sg13g2_IOPadIn`` and ``sg13g2_IOPadOut16mA``) at input slews of 0.1 to 0.3 ns and loads of 5 to 20 fF, with the 10 pF board load on the output pads. Route delays are estimates until placement. The targets bound the lane clock insertion at the slow corner only, and we take the fast corner insertion as 0.45 to 0.55 times the slow figure, the kit's fast-to-slow ratio for these cells.

.. list-table:: Cell figures (ns)
   :header-rows: 1

   * - Arc
     - Slow
     - Fast
   * - Flop clock to output
     - 0.34 to 0.50
     - 0.16 to 0.23
   * - Flop setup
     - 0.27 to 0.41
     - 0.10 to 0.18
   * - Flop hold
     - -0.32 to -0.18
     - -0.15 to -0.06
   * - Input pad, rising and falling
     - 0.13 to 0.86
     - 0.05 to 0.51
   * - 16 mA output pad into 10 pF
     - 4.05 to 4.35
     - 1.50 to 1.92

Frame-to-window latency
~~~~~~~~~~~~~~~~~~~~~~~

The reference instant is the falling edge of the latest lane's ``adcN_clk`` at the pin that completes its frame-flagged sample. The latency ends at the core edge on which the window SRAM takes that sample. The ADC clock is taken with a 50% duty cycle. The lane clock insertion is counted from the pin, so it includes the input pad, 0.13 to 0.16 ns for a rising edge at the slow corner and 0.05 to 0.07 ns at the fast corner.

.. list-table:: Frame-to-window latency (ns)
   :header-rows: 1

   * - Step
     - Slow min
     - Slow max
     - Fast min
     - Fast max
   * - Falling edge to the next rising edge at the pins
     - 10.00
     - 10.00
     - 10.00
     - 10.00
   * - Lane clock insertion to the FIFO write
     - 2.50
     - 4.00
     - 1.10
     - 2.20
   * - ``wr_gray`` clock to output
     - 0.34
     - 0.50
     - 0.16
     - 0.23
   * - Gray bus to the first synchronizer stage
     - 0.10
     - 5.00
     - 0.05
     - 5.00
   * - First-stage setup
     - 0.27
     - 0.41
     - 0.10
     - 0.18
   * - Wait for the core edge e1 that takes the pointer
     - 0.00
     - 7.14
     - 0.00
     - 7.14
   * - e1 to the window SRAM write, 9 core cycles
     - 64.29
     - 64.29
     - 64.29
     - 64.29
   * - Core clock skew, synchronizer to window SRAM
     - -0.70
     - 0.70
     - -0.70
     - 0.70
   * - Total for the frame sample that sets the slot
     - 76.80
     - 92.04
     - 75.00
     - 89.74
   * - Later samples, position in the slot pattern
     - -2.86
     - 2.86
     - -2.86
     - 2.86
   * - Total for any sample
     - 73.94
     - 94.90
     - 72.14
     - 92.60

The nine cycles from e1 are the second synchronizer stage, the deskew write with ``dsk_stb``, the top's input register, the slot cycle with its one cycle of margin, the mid-height and lane-side release registers, the lane's release register and the baseline register, and the SRAM write edge. Every sample is released on its fixed slot, so the count from e1 is 9 for the frame sample that set the slot, in every lane phase, and the synchronizer spread of later samples is absorbed by the slot margin. The latency in nanoseconds moves with lane phase only by the wait for the core edge and the pattern position, and it stays below 100 ns (14 core cycles) by 5.1 ns at the slow corner and 7.4 ns at the fast corner.

Counted from the pin edge, the latency takes two values across lane phases, because the pin edge is not synchronous to the core. For a delay D from the pin edge to the first synchronizer stage and a lane phase p after a core edge, the first stage takes the sample on core edge ceil((p + D) / T) after the pin edge, which changes by one as p crosses T - D modulo T. No design with a synchronizer can give one pin-referenced count for every phase, so we hold the count fixed where it can be fixed: for each phase it is the same at every frame and every resync, and from e1 it is 9 in every phase. The latency bench (tb/latency_tb.sv, run by scripts/run_latency.sh) asserts these, the 14-edge bound and the same-cycle release on all four lanes, and it reports the pin-referenced count per phase. On the RTL it measured 11 core edges for lane phases of 0.2 to 4.1 ns after a core edge and 12 edges for 4.5 to 6.9 ns. The stricter reading of one count for every phase is listed as an open item.

ADC capture window
~~~~~~~~~~~~~~~~~~

Data and frame are valid from 4.5 ns before to 2.5 ns after each edge at the pins. With x the data path delay minus the clock path delay from the pins to a capture flop, a bit is captured correctly when ``t_hold + 0.05 - 2.5 <= x <= 4.5 - t_setup - 0.6``.

.. list-table:: Capture window (ns)
   :header-rows: 1

   * - Item
     - Slow
     - Fast
   * - Allowed x
     - -2.63 to 3.49
     - -2.51 to 3.72
   * - Pad rise and fall difference
     - ±0.73
     - ±0.45
   * - Lane clock skew
     - ±0.25
     - ±0.15
   * - Routing between bits (estimate)
     - ±0.20
     - ±0.10
   * - On-chip variation of 5% on both paths
     - ±0.40
     - ±0.20

``lane_capture`` takes the pins straight into the capture flops, and no delay cell is placed on ``adcN_d`` or ``adcN_fr`` by design. The window is met by the lane's hold repair against its own input bounds and by the chip's repair at the tree stage, which can put hold buffers on these inputs in the top (chip sign-off 3 recorded a 1.67 ns buffer on ``adc0_d[4]``). Only flat timing of the chip sees the window whole, and its ADC capture line gives the margins from the pins.

The rising and falling edges of the lane clock pass the input pad with different delays, so the falling-edge insertion is about 0.6 ns longer at the slow corner. Both edges must meet the insertion target.

The lane is built and timed without the pads, so its constraints carry the pad difference for the falling-edge capture, whose clock is the late edge and whose data can be the early one. Its hold bound at the lane's pins is 1.6 ns after the falling edge instead of 2.5 ns. With the bound at 2.5 ns, flat timing of the chip missed hold on ``u_capture.fall_data`` by up to 0.247 ns at the slow corner, while the chip's sign-off through the lane's Liberty view read it as met.

Readout and command ports
~~~~~~~~~~~~~~~~~~~~~~~~~

The forwarded clock leaves the core edge that loads ``ro_div`` = 2 and passes the divider flop, the scan multiplexer, the source buffer and the output pad. The data leave the next core edge and pass an output register and the same kind of pad. The FPGA needs the data stable from 11 ns before to 3 ns after its capture edge, so a change must fall between 3.05 ns and 16.71 ns after the forwarded edge, counting the uncertainties of ``clk_ro_fwd``.

.. list-table:: Readout timing at the FPGA pins (ns)
   :header-rows: 1

   * - Item
     - Slow
     - Fast
   * - Core edge to ``ro_clk`` at the pin
     - 4.8 to 5.8
     - 1.9 to 2.7
   * - Load edge to ``ro_d`` at the pin
     - 4.5 to 5.2
     - 1.7 to 2.3
   * - Core clock skew between the divider and the output registers
     - ±0.7
     - ±0.7
   * - On-chip variation of 5% on both paths
     - ±0.55
     - ±0.25
   * - Data change after the forwarded edge, nominal
     - 6.6
     - 6.9
   * - Data change after the forwarded edge, range
     - 4.6 to 8.7
     - 5.3 to 8.5
   * - Setup margin at the FPGA
     - 8.0
     - 8.2
   * - Hold margin at the FPGA
     - 1.5
     - 2.2

The 10 pF board load lies above the output pads' Liberty capacitance limit (2.1 pF slow, 6.5 pF fast) but inside their delay tables, which reach 15 pF. Command nibbles are launched by the FPGA 2 to 14 ns after its ``ro_clk`` edge and taken by ``cmd_rx`` on the next ``clk_ro`` edge, which reaches the ``cmd_rx`` registers 3.7 to 4.5 ns (slow) or 1.3 to 2.0 ns (fast) before the forwarded edge reaches the pin. This leaves 7.4 ns of setup and 6.0 ns of hold at the slow corner, and 10.8 ns and 3.4 ns at the fast corner.

T0 offset constant
~~~~~~~~~~~~~~~~~~

The interface note latches ``T0 = R - floor(10*W/7) - C`` with ``C = 5``. We take the beam pulse at a rising edge B of ``ro_clk`` at the pins, and the pulse as the sample completed at the ADC pins at ``t_s``, up to one sample after B.

- The T0 packet has five nibbles, so its check nibble is launched at B + W + 4 and captured by ``clk_ro`` at the edge the pins see as B + W + 5. That edge is ``D_ro`` earlier inside the chip, and the core takes the nibble one core period later. The decoder uses R in the cycle that follows.
- R moves past the pulse's sample one cycle before the window SRAM takes it, 8 core cycles after its e1, so at ``L_R = (e1 - t_s) + 57.14`` ns after ``t_s``.
- In samples of 20 ns, the packet path from B to the latch exceeds the sample path by ``10*W/7 + Z`` with ``Z = (150.0 - D_ro - L_R + (B - t_s)) / 20``.
- R counts one past the last released sample, so ``R = n + 1 + floor(10*W/7 + Z)`` for the pulse's sample index n, and its ToF in samples is ``C - 1 - (floor(10*W/7 + Z) - floor(10*W/7))``.

.. list-table:: T0 path difference
   :header-rows: 1

   * - Item
     - Slow
     - Fast
   * - ``D_ro`` (ns)
     - 4.8 to 5.8
     - 1.9 to 2.7
   * - ``e1 - t_s`` (ns)
     - 13.2 to 27.1
     - 11.4 to 24.8
   * - ``L_R``, with ±2.86 ns of pattern position (ns)
     - 67.5 to 87.1
     - 65.7 to 84.8
   * - Z (samples)
     - 1.86 to 3.89, centre 2.87
     - 2.13 to 4.12, centre 3.12

The centre of Z is 3 samples at both corners, so ``C = 1 + 3 = 4`` would centre the ToF of such a pulse on zero. Its spread of about one sample either side would then send every case at -1 to the previous T0 (see "Event merge and time of flight"), so we take ``C = 5``, which keeps the ToF of such a pulse at 0 or more. ``model/t0_offset.py`` samples 40,000 cases per corner at random W from 0 to 63, delays within the table, pattern position and pulse time within one sample after B:

.. list-table:: ToF of a pulse with the beam pulse, C = 5
   :header-rows: 1

   * - Corner
     - 0
     - 1
     - 2
     - 3
   * - Slow
     - 6.4%
     - 66.5%
     - 27.1%
     - 10 cases
   * - Fast
     - 17.2%
     - 70.3%
     - 12.5%
     - none

A ToF of 3 needs Z below 2, which only the slow ends of every range together give, with W a multiple of 7. The spread comes from the choice of the sample nearest the beam pulse, the rounding of W and the latency range. The constant depends on the pipeline depths above, so a change to the release path or to the command path must be followed by this calculation.

Gray pointer buses
~~~~~~~~~~~~~~~~~~

Every write and read pointer bus of the eight elastic buffers must reach its first synchronizer stage within 5.0 ns, with at most 1.0 ns between its fastest and slowest bit, at both corners. A Gray bus is only safe while the synchronizer never sees bits of two pointer steps in flight together. The read pointer can step every core cycle, so a spread of 1.0 ns leaves more than 6 ns of that period clear. The 5.0 ns bound enters the latency table above. A report gives the delay and spread of all eight buses in each placement.

Clock targets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Skew
     - Insertion from the pad
     - Where
   * - ``clk_core``
     - 0.7 ns
     - 6.0 ns or less
     - across the top and all four lanes
   * - each ``adcN_clk``
     - 0.5 ns
     - 2.5 to 4.0 ns, both edges
     - capture and FIFO write registers, in all four placements

The ``clk_core`` trunk runs from the north pad to the top column's mid-height and splits north and south, with one tap per lane port. The SRAM clock pins may arrive up to 0.5 ns early to give the read-data flops room, inside the 0.7 ns skew. A lane's clock tree is fixed inside the partition, so the four placements differ only in the route from the pad to the ``adc_clk`` port. Each lane's pads face the lane, which keeps that route short and alike in all four.

Fitter schedule
---------------

Every sweep position needs four products, so a sweep takes ``ceil(4 / N_MAC)`` cycles per position. Pass 1 covers 256 positions. When the window has a second peak above ``TRIG_THR``, pass 2 follows at once and covers ``256 - s`` positions, at most 255. It holds three issue slots, two while pass 1's sums are scaled and one for the squares of the residual, and the residual decision is made while it runs. A window without a refit abandons pass 2. The three Jacobi steps use the multipliers in pairs, so ``N_MAC`` = 3 solves like 2. Two dividers find the two fine times in parallel at two quotient bits per cycle.

.. list-table:: Longest fit in core cycles (refit with s = 1)
   :header-rows: 1

   * - Term
     - ``N_MAC`` = 4
     - 3
     - 2
   * - Hand-over to the first read
     - 1
     - 1
     - 1
   * - Pass 1, 256 positions
     - 256
     - 512
     - 512
   * - Pass 2, 255 positions and 3 held slots
     - 258
     - 513
     - 513
   * - Fill (read, read register, two multiplier stages, two accumulator halves)
     - 6
     - 6
     - 6
   * - Scaling of the four overlaps
     - 2
     - 2
     - 2
   * - Three Jacobi steps
     - 15
     - 18
     - 18
   * - Two fine-time divisions in parallel
     - 6
     - 6
     - 6
   * - Two records into the queue
     - 2
     - 2
     - 2
   * - Total
     - 546
     - 1,060
     - 1,060

A single-pulse fit takes about 275 cycles at ``N_MAC`` = 4 and 531 at 2 or 3. The fitter's cycle-accurate count at s = 1, from its own test bench, is 553 cycles at ``N_MAC`` = 4 and about 1,070 at 2 and 3, seven more than the table because of turnarounds between the steps. Only ``N_MAC`` = 4 meets the 560-cycle target, with 7 cycles to spare. At 2 or 3 a refit window takes 1.48 window periods of 717 cycles. Under back-to-back refits the fitter then takes two windows in three and the third is lost, which is 67% of the window rate. A window-level calculation with the buffer rules of this specification (3,000 back-to-back windows, ``PRETRIG`` = 16) gives this figure. The first plan had about 630 cycles at 3 and 800 at 2, because its pass 1 formed only the two single-pulse correlations and fitted one position per cycle even at ``N_MAC`` = 2. Pass 1 now takes all four window correlations, which doubles it below ``N_MAC`` = 4. The measured figure is ``FIGURE fit_cycles`` from the workload run.

Physical plan
-------------

The plan was first sized from the planned cell counts (16,000 per lane, 11,000 in the top) and has since been derived again from the lane's synthesis and placement, which gave about 28,000 logic cells per lane (run record "Lane size at the first synthesis"). The figures below are from the placed lane and the placed chip (run records "Lane placement at 140 MHz" and "Chip placement at 140 MHz") and move until RTL freeze. Utilization is counted as sign-off counts it, cells and macros over the core.

Lane
~~~~

The lane is 840 um tall (220 rows of 3.78 um inside its core, which keeps one row height above and below), so that four lanes and three channels fit the core height. Its width follows from 52% starting utilization of its cells and SRAMs, counted without the synthesis buffers that the floorplan removes, and is rounded up to ten sites.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - SRAMs (kit LEF views)
     - 2 x 236.80 x 118.78 um (256x16) and 2 x 416.64 x 118.78 um (256x32), 155,231 um²
   * - Standard cells at the floorplan
     - 433,036 um²
   * - Core height
     - 220 x 3.78 = 831.6 um
   * - Core width at 52%
     - (433,036 + 155,231) / (0.52 x 831.6) = 1,360.4 um, rounded up to 1,363.2 um
   * - Lane outline
     - 1,363.2 + 2 x 4.8 = 1,372.8 x 840.0 um, 51.9% at the floorplan

Die and core
~~~~~~~~~~~~

The west pad column sets the height. Each lane's eight signal pads stand at the heights of its ADC pins (80 um pitch, 140 to 700 um above the lane's bottom edge), with the lane's IOVDD/IOVSS pair at the two ends of its group, so a group is 10 pads and two 1 um fillers, 802 um. With a lane pitch of 870 um only 68 um remain between groups, so the two core VDD/VSS pairs (162 um each with fillers) stand at the ends of the column. The pads stand 140 um inside the die edge (bond pads and seal ring) and are 180 um deep, so each end of the column costs 320 um.

.. list-table::
   :header-rows: 1

   * - Size
     - Derivation
     - um
   * - Pad column
     - 162 + 3 x 870 + 802 + 162
     - 3,736
   * - Die height
     - 3,736 + 2 x 320, rounded up
     - 4,380
   * - Core height
     - 4,380 - 2 x 370, in whole rows
     - 3,636.4
   * - Top column
     - (334,036 um² of cells + 385,067 um² of SRAMs) / (0.52 x 3,636.4)
     - 380.3
   * - Core width
     - lane 1,372.8 + top column 380.3 = 1,753.1, rounded up
     - 1,760
   * - Die width
     - core + 2 x 370
     - 2,500

The top column is then 387.2 um wide, 51.1% at the floorplan.

Four lanes of 840 um and three channels of 30 um take 3,450 um, centred on the core so that the channel between lanes 1 and 2 lies on the die's mid-height. The strips of 94 um below and above the lane column get no rows west of the top column. Counted over the whole core, with the lanes as macros, the chip is far above 52%, so the 52% target applies to each lane's core and to the top column.

Floorplan
~~~~~~~~~

- The four lanes stand in a column on the west side of the core, lane 0 in the south, with plain channels of 30 um between them.
- Inside a lane, capture and the elastic buffer sit at the west edge facing the lane's pads. The window SRAMs stand on the south edge with their pins facing north and the template SRAMs on the north edge with their pins facing south, and the fitter lies between them. Every other port is on the east edge.
- The histogram SRAMs are turned so that they are 137 um wide, and stand on the core's east edge with their pins facing west, two at each end. The gap of about 805 um at mid-height carries the readout and command nets to the east pads.
- The readout divider, its clock buffer and multiplexer, the command pin registers and the readout output registers are held in a 40 um band at the core's east edge in the mid-height gap. The mid-height release registers of ``dsk_control`` stand at the die's mid-height, and one release register pair stands beside each lane's ``dsk_rel`` pin.
- The top logic fills the column between the lanes' east edges and the histogram SRAMs.

Layers and power
~~~~~~~~~~~~~~~~

The lanes route signals on Metal1 to Metal5 and carry their grid on TopMetal1, with their supply pins there. The top routes signals on Metal2 to TopMetal1 and keeps TopMetal2 for its supply straps, which join the lanes' TopMetal1 pins and are fed from the core ring and the supply pads. TopMetal2 carries no signal because its straps are 8 um wide and a wire beside one needs 5 um of space over a long parallel run, which the router did not always keep.

The static IR drop of 3% per rail is shared out because the drops of the two levels add. A lane may drop 1.5% from its supply pins to any of its cells, and the chip 1.5% from the pads to every cell and lane pin. At the typical corner (1.2 V) that is 18 mV for each level.

RTL freeze
----------

RTL freeze is declared with the commit that adds this section. The RTL under ``rtl/`` is unchanged since commit 9a43b61 and is frozen at that content. From here on a change to the RTL goes in as an ECO, a patch in ``eco/`` applied to a copy, with its own sign-off configuration.

The last RTL changes before freeze came from placement runs: the merger keeps its pick as a one-hot register (71ab719) and the deskew control updates its credits from ``release_now`` (42ddaa3). The routed chip's setup miss on the merger's select after extraction is left to repair on the routed database rather than to a new register stage, because the path is one long net across the lane column behind a weak driver.

The outline follows from the frozen netlist at 52% starting utilization with the core height from the west pad column (see "Die and core" above). The figures come from the floorplans of the build made for this freeze (``make chip-final`` at commit e31550a).

.. list-table::
   :header-rows: 1

   * - Item
     - Lane
     - Chip
   * - Cells at the floorplan
     - 433,036 um² (without synthesis buffers)
     - 334,036 um², 17,938 cells in the top
   * - SRAMs
     - 155,231 um²
     - 385,067 um²
   * - Core
     - 1,363.2 x 831.6 um at (4.8, 3.78)
     - 1,760 x 3,640 um at (370, 370), 3,636.4 um of rows
   * - Die
     - 1,372.8 x 840.0 um
     - 2,500 x 4,380 um
   * - Utilization at the floorplan
     - 51.9%
     - 51.1% over the top column

RTL freeze, release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

The freeze above was opened once, for the power goals that the specification gained for release 1.1, since clock gates can only be added in the RTL. The RTL of release 1.1 is that of commit 98b24a5 (the clock gates of the section "Clock gating"), and it is frozen at that content. The reasons that it may be frozen are the runs on that content: the locked lane and chip benches pass on the RTL (``signoff run --only lock,design,bench,mutants,coverage`` at both levels in ``make test``), the gates-open comparison passes on every locked bench run, the quiet benches and the directed tests, and it was seen to fail with one enable tied low, and the directed tests of histogram forwarding, baseline precompute, each reset in mid-traffic and the gated-ungated race pass in Verilator and Icarus.

Three groups have a gate enable that opens more often than their value changes: the lane's peak trackers (the enable is a window start or a window member, duty 0.333 on the bench workload, while a new peak changes them in about 1.2% of cycles, both read from release 1.0's bench simulation), the record body of ``ro_format`` (``ro_enable``, duty 0.25, against about 0.027 for a body load) and the packet and T0-candidate fields of ``cmd_decode`` (a nibble, duty 0.25, against 0.004 to 0.05). Each enable is the outer load condition of the release 1.0 RTL. The exact conditions would put a 13-bit compare, or the packet's position compare, into the enable, deeper than the two levels of logic that the plan allows ahead of a gate, and they were not adopted. The saving left in these groups was not estimated.

From here on an RTL change needs a reason from a report, a review or a failing test, and goes in with the run that shows it.

RTL freeze, release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

The RTL of release 1.4 is that of the commit that adds this section. It changes four rules, each with a directed test that fails on the RTL of release 1.2:

.. list-table::
   :header-rows: 1

   * - Module
     - Rule
     - Section
   * - ``cmd_rx``
     - a packet cut by the end of the readout reset is ignored and not counted
     - "Command capture and decode"
   * - ``lane_trigger``
     - a window that ends above threshold holds the trigger, so the baseline follows a lasting level
     - "Trigger and window"
   * - ``lane_event``
     - every ``STATUS`` write gives one status record
     - "Events"
   * - ``cmd_decode``
     - T0 offset constant 5, so a pulse with the beam pulse is never filed against the previous T0
     - "T0 offset constant"

Two of the changes are in the lane partition, which all four lanes share, so the chip is laid out again from the RTL instead of patched. The patch and scripts of the functional ECO that carried the ``cmd_rx`` change on release 1.2's chip stay in ``eco/`` outside the build, and run at commit 12dfe45.
