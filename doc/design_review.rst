Buckie-DPP design review
========================

The plan was reviewed against the requirements before design work. The review worked concrete cases through the plan and recomputed its budgets, and every finding below came with a failing case. The plan was changed as stated, and the specification carries the result.

A run is named by the plusarg of its bench, so ``test=deskew`` is started with ``+test=deskew``. The lane bench and the chip bench are self-checking against the reference model, and the latency run has its own bench (``tb/latency_tb.sv``).

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1 Release loop
     - A lane delivers a sample every 2.8 core cycles, but the status that all four lanes hold a sample came back to the top through a registered loop of 3 to 5 cycles. Acting on that stale status, the top released up to three times for one sample of the latest lane, which then underflowed while the other lanes popped the next index. Waiting for fresh status instead gave one release in 4 cycles (35 MS/s against 50 MS/s), and the 8-entry buffers overflowed within one window. The registered ``evt_`` loop had the same fault.
     - High
     - Every deskew write sends a one-cycle ``dsk_stb``, and ``dsk_control`` keeps a credit count per lane and releases only when every unmasked lane has a credit. Depth 8 still holds a frame offset of four lane cycles, with the earliest lane at 7 entries. ``evt_merge`` takes events through a skid buffer of four records per lane.
     - chip bench ``test=deskew``, latency bench
   * - R2 Stopped or reset lane
     - With ``adc2_clk`` stopped no release was issued, the other lanes filled their buffers within 320 ns, the elastic buffer overran silently and no error was raised. After an ADC-domain reset the write pointer restarted at 0 while the read pointer stood at 13, so the core side saw three stale entries, and the asynchronous reset changed three Gray bits at once.
     - High
     - A sticky overflow flag on the write side crosses to the core as a deskew error. The ADC-domain reset clears both sides of the elastic buffer and ends in a resync of all four lanes. A watchdog resyncs when one lane's credits reach the depth while another's stay at zero, and ``LANE_MASK`` leaves a dead lane out.
     - chip bench ``test=adc_stop`` and ``test=adc_reset``, lane bench ``test=adc_clock`` and ``test=adc_reset``
   * - R3 Ping-pong swap
     - At ``N_MAC`` = 2 a refit window took about 800 cycles (926 with three products in pass 1) against a window period of 717. The unconditional swap handed capture the buffer that pass 2 was still reading, and the single-port conflict corrupted the fit. Under back-to-back refits one window in three was lost, 67% of the rate rather than 90%. The same happened at ``N_MAC`` = 4 while ``evt_ready`` stayed low.
     - High
     - A buffer returns to capture only when the fitter releases it. Triggers meanwhile lose their windows, which are counted. The window energy is summed during capture. ``N_MAC`` stays at 4, the only setting that meets 560 cycles.
     - lane bench ``test=workload`` and ``test=evt_stall``, chip bench ``test=workload``
   * - R4 Time of flight
     - Stamped at the merger, an event arrived 900 to 1,200 cycles after its trigger depending on the refit and on queueing. Two neutrons with the same time of flight were stamped 2.1 us apart, and a pulse 3 us before a T0 was filed against the new beam pulse with a time of flight near zero.
     - High
     - The lanes count the common releases, so all four share one sample index. Each event carries its window's index plus the fitted offset. A T0 latches the same index with a stated offset, and an event older than the latest T0 is filed against the previous one.
     - chip bench ``test=t0``
   * - R5 Template loads and packets
     - Template words arrive every 32 to 44 core cycles but were written only while the fitter was idle, 157 of every 717 cycles under back-to-back refits, so most were lost without an error. A load cut off after 100 words had already overwritten the template. A T0 sent during a 2,048-nibble load waited 58 us.
     - Medium
     - Template words are taken only while the lane is idle and are dropped and counted otherwise. An incomplete load leaves the template invalid and the trigger off. ``cmd_stb`` frames every packet, which carries its length and a check nibble, and long transfers are split into short packets.
     - lane bench ``test=template``, chip bench ``test=packets``
   * - R6 Readout launch edge
     - Launched on the falling edge of ``clk_ro``, the readout data at the slow corner with 10 pF left about -0.6 ns of setup at the FPGA. The pad mismatch under on-chip variation (0.43 ns), clock to output (0.52 ns) and the ``clk_ro`` tree behind the forwarded clock (about 2.1 ns) used up the 2.43 ns that the falling edge left.
     - High
     - The divider, the forwarded clock's buffer and the output registers sit together beside the east pads. The output registers run on ``clk_core`` and load only in the core cycle after ``clk_ro`` rises, under a multicycle exception backed by a bench assertion. The specification derives 8.0 ns of setup and 1.5 ns of hold margin at the slow corner (section Readout and command ports).
     - the readout assertion in every chip bench run, and the flat timing report of ``ro_d`` and ``ro_valid`` against ``clk_ro_fwd`` at each corner in its own session
   * - R7 Frame-to-window latency
     - Worked in nanoseconds, the FIFO write at the next lane edge, the Gray route, the wait for a core edge and a late-resolving first stage spread the planned 13 cycles over 10.8 to 13.7, so the count took two or three values across lane phases. A mid-height register in ``dsk_control`` pushed the worst case past 14.
     - Medium
     - The latency is given in nanoseconds with minimum and maximum per step at both corners. The elastic buffer reads straight into the deskew head and the baseline takes one stage. Releases fall on fixed slots of the 14-cycle pattern, learned at resync from the latest lane with one cycle of margin. The specification states the reference instant and how the synchronizer spread is absorbed (section Frame-to-window latency).
     - latency bench; the count from the pins takes two values across lane phases (11 and 12 core edges), which stays open as ``latency_fixed``

The review also recomputed the pad count and die size, the lane and top areas at 52% with the kit's SRAM sizes, the SRAM-to-flop paths (the two-port macro's clock to output is 5.15 to 5.57 ns), the two-stage 16x16 multipliers, the histogram increment with forwarding in one cycle, the ADC input window, the Gray bus bounds and the command capture on ``clk_ro``, and found no fault in them. The 10 pF board load lies above the output pads' Liberty capacitance limit but inside their delay tables.

Second review of the plan
-------------------------

After the fixes above, six further cases were held against the plan. Each is settled in the specification or the interface note.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 37 17

   * - Case
     - Failing case
     - Severity
     - Settled by
     - Covered by
   * - 1 Index stops at a resync
     - The release count stops while a resync drops samples, so indices after the resync no longer match a T0 latched before it. Events fitted after the resync would get a time of flight short by the dropped samples.
     - High
     - A resync aborts open windows and clears both T0 valid states. Later events carry flag 4 and stay out of the histogram until the next T0. Specification, Release and resync and Event merge and time of flight.
     - chip bench ``test=histogram`` (a resync between T0s), ``test=adc_stop`` and ``test=adc_reset``
   * - 2 Refit without overlaps
     - The two-pulse solve needs the overlap sums of the template and its derivative with each other at the pulses' separation. No pass formed them, so the refit had nothing to solve with.
     - High
     - ``q1`` and ``q2`` are found while the window is captured. Pass 1 takes all four window correlations, pass 2 forms the four template overlaps at the found separation, and the solve makes three Jacobi steps. Specification, Trigger and window, Fitter and Fitter schedule.
     - lane bench ``test=registers`` (strongly overlapping pairs), ``test=workload`` and ``test=cases``, chip bench ``test=workload``
   * - 3 T0 behind another packet
     - A T0 that waits behind another packet is latched up to one packet later, so its index moves by the wait.
     - Medium
     - The T0 packet carries the wait W in readout periods, and the latched index is corrected by ``floor(10*W/7)``. Interface note, T0 markers, and specification, T0 offset constant.
     - chip bench ``test=t0`` (a T0 behind a register write, W above 0)
   * - 4 Template write during a fit
     - A template word written while the fitter sweeps mixes old and new words in one fit, with no sign in the result.
     - High
     - Template words are taken only while the lane is idle, and idle is reported in the lane status record. Interface note, Outcomes where requests meet, and specification, Command capture and decode.
     - lane bench ``test=template`` (a template word right after the trigger is disabled during a fit)
   * - 5 Stale pre-trigger samples
     - A buffer that has just become active still holds samples of an older window, so a trigger soon after the switch would take stale pre-trigger samples.
     - Medium
     - The active buffer counts its fresh samples. A trigger with fewer than ``PRETRIG`` fresh samples loses its window, which is counted, and the baseline stays frozen for the window's length. Specification, Trigger and window.
     - lane bench ``test=registers`` (a trigger before ``PRETRIG`` fresh samples)
   * - 6 Strobes in flight at a resync
     - Strobes launched before a resync reach the top after it and become credits for samples that the lanes have dropped, so the first release mixes indices.
     - High
     - The lanes drop samples for 8 cycles after a resync and the top ignores strobes for the same 8 cycles. Specification, Deskew and Release and resync.
     - chip bench ``test=adc_reset`` (a short ADC reset ended while the latest lane's frame strobe is in flight)

Every bench run named here passes on the RTL. The latency bench holds the latency within 14 core edges and fixed per phase, and the stricter reading of R7 stays open.

Review of the clock gating plan (release 1.1)
---------------------------------------------

The release 1.1 plan for clock gates was reviewed against the requirements and the release 1.0 figures by reading and calculation. Each finding changed the plan as stated, and the specification's sections "Clock gating" and "Power plan" carry the result.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CG1 Power targets
     - Taking 35% off the lane's clock and flop power (37.9 mW) left 24.7 + 6.0 + 1.4 = 32.04 mW against a goal of 32.0 mW before any gate's own power, and the chip 162.3 mW against 160.0 mW. On the bench workload the fitter's accumulators and multiply-accumulate registers load in most cycles, so the 35% had no basis.
     - High
     - The load duty of every register was measured in release 1.0's bench workload, and each group's saving estimated from release 1.0's sign-off power of each instance, before the RTL changed. The goals are 35.0 mW per lane and 175.0 mW for the chip, each about 27% off its level's clock and flop power.
     - the estimate table in the specification (34.17 mW lane, 160.76 mW chip for the plan's groups); the gate table of the RTL; sign-off's power check in make signoff run 5 (lane 28.56 mW against 45.32 mW in release 1.0; chip 138.71 mW against 227.19 mW); the quiet workload by ``scripts/power/quiet_power.sh`` (lane 41.50 mW and chip 211.16 mW before; lane 24.16 mW and chip 119.61 mW after)
   * - CG2 Histogram forwarding
     - The forwarding pair loads every cycle. With the stage gated on an increment, bin 5 incremented in cycles 0 and 2 forwards a value one increment old and a count is lost. Gated valid bits never clear after the last increment, so stale hits follow.
     - High
     - The stage valid bits, the hit flags and the forwarding pair stay ungated. Only address and data fields are gated, on an increment or dump in their stage.
     - directed test ``hist_bank`` (bin 5 in cycles 0 and 2, back to back, across a dump, 6,000 random cycles), seen to fail with the forwarding pair or the valid bits gated; gates-open comparison of every port in every cycle; locked chip bench
   * - CG3 Baseline precompute
     - The step, sample and corrected registers compute every cycle ahead of the release. Gated on the release, the update uses the previous sample's step, so with shift 2 and samples 100 then 120 the average runs one step behind the model.
     - High
     - Only ``average`` may be gated, on its release 1.0 load condition. The precompute registers stay ungated. ``average`` itself stays ungated in the RTL, since its load passes the trigger's threshold compare.
     - directed tests ``baseline`` (the plan's example, a step during a freeze, steps in quiet input, against the model) and lane ``test=baseline_step``, seen to fail with the step precompute loaded only on a release
   * - CG4 Gate drive
     - ``sg13g2_slgcp_1`` has drive strength 1. With 64 clock pins and their wire it would give about 0.73 ns of transition and exceed the fanout limit of 8, and it is ``dont_use``, so repair cannot resize it.
     - Medium
     - The tree builder hangs a buffered subtree under each gate, so each gate drives one buffer. A balance script places gated subtrees on taps whose arrival suits them.
     - sign-off's slew, fanout and clock checks in make signoff run 5 (clock slew lane 65.5 ps, chip 142.4 ps; no pin over the fanout limit once the chip tree splits overloaded buffers, which run 3 missed at one gate's subtree root); the flow's gate check at every saved database; the clock reports with gated and ungated sinks apart (flat report of run 5 at the slow corner: in the top gated registers 4.345 to 4.690 ns and ungated 4.407 to 4.631 ns; in each lane copy 1,039 gated flops over 0.084 ns and 2,147 ungated over 0.227 ns; worst skew between gated and ungated registers over top and lanes 0.424 ns, within the core skew of 0.599 ns)
   * - CG5 Worst-path margin
     - The lane's worst path, ``tag_a_first_q`` to ``acc_high_q[39]``, had +0.058 ns. A gate on ``acc_high_q`` would put launch and capture on different branches, and 5% OCV on the extra 0.5 ns of unshared clock takes about 0.05 ns, for about 0.5 mW of saving.
     - Medium
     - Registers whose worst setup path had less than 0.2 ns of slack in release 1.0 stay ungated (the accumulators, multiply-accumulate registers and Jacobi estimates at the lane). Every gated top group had at least 0.45 ns in release 1.0.
     - routed slow-corner timing in ``func`` at both levels in make signoff run 5 (lane setup +0.065 ns; chip +0.102 ns and +0.044 ns; flat setup +0.081 ns, hold +0.044 ns), with the worst gated and ungated paths and the gating checks in the run record "make signoff, runs 4 and 5". Run 4 missed setup by 0.535 ns at the gates' test-enable pins after the chip ECO's first round had put weak buffers on that net, which the ECO's buffer choice now prevents

Faults found after sign-off
---------------------------

Each fault below was seen at the ports of the lane or the chip on legal input after the layout had been signed off. Every fix went into the RTL with a directed test that fails on the RTL before it, and the chip was laid out again from that RTL for release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1 Packet cut by the readout reset
     - ``rst_n`` is released while the host sends a packet, so that the readout domain leaves reset inside it. In release 1.2 the readout reset holds ``pin_stb`` at 0, so the decoder's drain state, which the core reset sets, ends on the first nibble that the core side passes, before the readout domain wakes. The rest of the packet is then framed as a new one: it is dropped and counted, or executed where it reads as a well-formed packet (a status request or a T0 in the ``chip_reset_cut`` cases).
     - Medium
     - ``pin_stb`` is cleared to 1 by the core reset and samples ``cmd_stb`` from the second ``clk_ro`` edge on, through the new flop ``ro_started``. A packet with ``cmd_stb`` high at that edge, the last inside the readout reset, is ignored and not counted, and one that starts at the first accepted edge is taken. Specification, "Command capture and decode".
     - directed test ``chip_reset_cut``, an extra bench of the chip's sign-off, seen to fail on release 1.2's RTL in every one of its eight cases; directed test ``chip_reset`` and the locked chip bench
   * - E2 Baseline held by a lasting level
     - With ``trig_en`` set and the input flat, a step of +250 counts that stays opens a window, and the trigger then fires on the first sample after every window, opened and lost in turn. The baseline is frozen from each trigger to the end of its window, so it never moves, pulse records and lost windows keep coming on a flat input, and ``y`` stays at the step until a resync.
     - High
     - A window whose last sample is above ``TRIG_THR`` holds the trigger until a free sample is at or below it, and the baseline moves on the held samples. The first sample after a lost window may still open a window. Specification, "Trigger and window".
     - directed tests ``lane_level_step``, ``lane_level_step_large`` and ``lane_level_step_lost``, seen to fail on the RTL before the fix; model unit test ``test_level_step``
   * - E3 T0 filing at the beam pulse
     - A pulse that reaches the pins with the beam pulse gets a ToF of -1, 0 or +1 sample with the offset constant 4, and every case at -1 is filed against the previous T0 with flag 5 and a ToF of one beam period.
     - High
     - The offset constant is 5, so such a pulse gets a ToF of 0 to 3 samples and is filed against its own T0. Specification, "T0 offset constant".
     - directed test ``chip_t0_beam`` (see its README row), seen to fail on release 1.2's RTL; ``model/t0_offset.py``
   * - E4 Status writes while a record waits
     - With ``evt_ready`` low, six ``STATUS`` writes give five status records, since one flag keeps the waiting record and a write while it is set is lost without a count.
     - Medium
     - An 8-bit count of waiting status records. Specification, "Events".
     - directed test ``lane_status_wait``, seen to fail on release 1.2's RTL
