Bench, mutants and coverage
===========================

``signoff run --only bench,mutants`` on both levels, and ``--only coverage`` once, on the RTL as of commit dc43506 and later (the CI dry run on 5e15c42 repeated bench and mutants with the same result).

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Mutants, all
     - Mutants, control
     - Lines
     - Branches
   * - lane
     - 10 runs pass, 4.3 s of simulation
     - 26 of 30 (24 before the added checks)
     - 20 of 20
     - 99.3%
     - 97.4%
   * - chip
     - 8 runs pass, 6.8 s of simulation
     - 26 of 30 (23 before)
     - 16 of 20 (15 before)
     - 97.6%
     - 95.6%

Survivors that stay, with the reason no bench run sees them:

- lane 3 and 15, chip 23: an SRAM's read enable stuck at 1 during a write. The template and window SRAMs are written only when their read data is not used.
- lane 4: the deskew pops in a resync cycle. The top never sends a release and a resync in the same cycle.
- lane 12: the clock multiplexer's test input inverted, which shows only in scan mode, which no bench run uses.
- chip 9: one address bit of the histogram's power-up clear inverted, which still clears all 256 bins in another order.
- chip 10: a readout flag held at 0 where it is already 0.
- chip 25: the saturation of the deskew error counter, which needs 65,519 errors (since caught by ``test=dsk_saturate``, see the last section).
- chip control 91, 97, 98 and 101 were not analysed further, since the control bar passes.

After the chip bench's reset change (``rst_n`` falls after time 0, three ADC edges in reset), a CI dry run on da72647 caught 25 of 30 chip mutants, below the 85% bar. The new survivor was chip 12, bit 3 of word 11 of the dump's chunk buffer stuck at 0. The reset change had moved every time of flight by a few samples, and bin 11 of the histogram test then took one pulse group (4 counts) instead of two, so no dumped count at word 11 had bit 3 set. The histogram test's groups now start at sample 7,130 instead of 7,000, which puts two groups 70 samples inside the edges of bin 11 (12 counts). ``signoff run --only lock,bench,mutants`` on that bench gives 15 of 15 bench items and 26 of 30 mutants again, with 9, 10, 23 and 25 surviving as before. Only word 11 was moved into reach. Bins at other words still take 4, 8 or 12 counts as the groups fall, so bits 0 and 1 of a dumped count, and bit 3 at some words, are still tested only by chance.

Known weakness: the chip bench's check of strobes in flight at a resync (``test=adc_reset``) fails a copy of the RTL without the 8-cycle strobe-ignore window in 5 of 8 seeds only, because a stale credit on any lane other than the latest one has no visible effect.

The largest uncovered code is the elastic buffer's write into a full buffer, which the design cannot reach (the core side reads continuously and the core reset clears both sides), the saturation of the scaled overlaps and the ``N_MAC``-dependent paths of the fitter.

Survivors of the d574bb7 draw
-----------------------------

We took the survivors of the mutant draw on commit d574bb7 and gave the benches new runs for those that a legal use of the ports can reach. The chip figures before come from ``signoff run signoff/chip.toml -j 4 --only lock,design,bench,mutants``, the lane figures before from the CI dry run of the same commit (``signoff run signoff/lane.toml -j 8 --only lock,design,bench,mutants,coverage``). The figures after come from ``signoff run signoff/NAME.toml -j 4 --only lock,design,bench,mutants,coverage`` on both levels with the new benches. Only the benches changed, so both runs drew the same mutants.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Mutants, all
     - Mutants, control
     - Lines
     - Branches
   * - lane, before
     - 10 runs pass, 10.7 s of simulation
     - 26 of 30
     - 20 of 20
     - 99.3%
     - 97.4%
   * - lane, after
     - 11 runs pass, 12.3 s of simulation
     - 27 of 30
     - 20 of 20
     - 99.3%
     - 97.4%
   * - chip, before
     - 8 runs pass, 13.4 s of simulation
     - 26 of 30
     - 16 of 20
     - not run
     - not run
   * - chip, after
     - 10 runs pass, 18.6 s of simulation
     - 26 of 30
     - 19 of 20
     - 98.9%
     - 96.6%

New runs:

- lane ``test=scan`` kills lane 12 (``clk_core`` inverted at the test input of the capture clock multiplexer). With ``scan_mode`` at 1 and ``scan_en`` at 0, as in a scan capture cycle, the capture flops run on ``clk_core``. The run stops the lane clock, raises ``scan_mode`` while ``clk_core`` is low, drives the upper half and the frame bit around each rising edge of ``clk_core`` and the lower half around each falling edge, and sends a resync. The frame sample must be the first write into the deskew buffer, followed by a write in every cycle until the buffer is full. Clocked on the falling edge, the capture never sees the frame bit and writes nothing.
- chip ``test=congestion`` kills chip 91 and 98. Back-to-back refit windows on all lanes (every 260 samples) meet three dumps in a row, so the readout backs up into the lanes, the fitters wait on full queues, windows wait for the fitter and some are lost. Every window must give its events or be counted lost by its lane (11 of 40 per lane are lost in this run), the fitted count must match, and four status requests afterwards must each report ``max_fit_cycles`` 1023 on every lane. Chip 98 (the window's PRETRIG reloaded from the queued copy while it waits) gives the first waiting window a time 16 samples off. Chip 91 (bit 7 of lane 0's queue entry 2 never written) shows in the status record that passes through that entry, whose ``max_fit_cycles`` then reads 1015. No pulse record shows it, because every pulse time of the chip runs has bit 7 at 0 (a fine time of 0 to 127) except the first pulse of one close pair in ``test=deskew``, which is lane 0's first record and passes entry 0.
- chip ``test=residual`` kills chip 101 (``readback_d2`` inverted in lane 0's window, which corrupts the sliding energy once the ring wraps). RESID_THR is written before each window to the window's residual from a first pass of the model, or one below it, in turn, so the refit decision of every window hinges on an exact energy. A pulse under the trigger threshold, 70 samples ahead of each trigger, leaves the ring while the window fills. The model takes the same thresholds at the same samples.

Survivors that stay, with our reasoning. This is reasoning from the RTL and the specification, not a proof:

- lane 3 and chip 23 (``A_REN`` of a template SRAM held at 1 during a write). The macro model then writes through, so ``A_DOUT`` shows the written word after a write instead of the last read. Template words are written only while the lane is idle, when no sweep is in flight. The read data is registered and enters an accumulator only in the slot of a read that the sweep issued two cycles before, and template B's data is replaced by 0 where no read was issued. Every read that is used therefore overwrites ``A_DOUT`` first.
- lane 15 (``A_REN`` of window buffer 1 held at 1 during a write). Every capture write is followed in the next cycle by the read of the entry three places ahead, and the read-back pipeline takes the SRAM output of that read. The flop behind the SRAM takes ``A_DOUT`` one cycle after each access, so the written-through word sits in it for one cycle that neither the read-back nor the fitter uses. The fitter reads only the buffer it owns, which capture does not write.
- lane 4 (the deskew pops in a resync cycle). This needs ``dsk_rel`` and ``dsk_resync`` in the same cycle. ``dsk_control`` drops a release that meets a resync, and both leave it through the same two register stages. The lane counts every release, so a release in a resync cycle would also advance R, which the interface rules out during a resync.
- chip 9 (bit 6 of ``clear_addr`` inverted at the flop in histogram bank 0). The clear then walks 0x40, 0x01, 0x42, 0x03 and so on, and still ends on 0xFF after 256 cycles. We enumerated the sequence: it writes each of the 256 bins once, and ready rises in the same cycle. Nothing reads the bank while it clears (a dump read needs the clear done, and the merger takes no record until every bank is ready), so only the order of the zero writes differs.
- chip 10 (``last_was_chunk`` forced to 0 in the branch that sends the body of an event or status record). That branch runs only after ``start_top`` or ``start_record``, which clear the flag at the same edge, and only ``start_chunk`` sets it, together with ``sending_chunk``, which selects the chunk branch instead. The flag is already 0 there.
- chip 97 (lane 1's template write enable taken as ``!tmpl_write && idle``). The lane then writes the last accepted word again in every idle cycle without a template write, so each word reaches the SRAM one cycle late and is then rewritten with the same value. A word would be lost only if another template word arrived, or idle ended, in the cycle after it. At the chip pins, packets reach a lane at least 16 core cycles apart (three nibbles and a gap at one nibble per ``ro_clk`` period), and idle ends only through a CTRL write or a core reset, which leaves the template invalid anyway. The lane bench writes template words back to back, which is how the lane draw would catch this change.

Not run: gatesim on the new runs. The lane's scan run drives only ports and holds ``scan_en`` at 0, as the inserted-scan setting does for the netlists, but it has not been simulated on the synthesized or final netlist yet.

Known weakness: nearly every pulse of the chip bench has a fine time of 0 to 127, so bit 7 of the time field and negative fine times reach the readout only through the first pulse of one close pair in ``test=deskew`` (one event per lane).

Deskew error counter at its limit
---------------------------------

Chip 25 (bit 4 of the deskew error count forced to 0 in ``value != 16'hFFFF``) makes the counter wrap to 0 at the 65,536th deskew error where it should hold 0xFFFF. We looked for the fastest legal way to make that many errors. One schedule reaches it in a single run of about a minute, which is now ``test=dsk_saturate``.

``dsk_control`` counts one error per core cycle, however many lanes are in error in that cycle. Every error starts a resync, which ignores lane errors for 8 cycles and makes every lane drop samples until its next frame flag. Errors can therefore come from only two sources:

- Frame-driven errors (the watchdog, a slot without a credit, a deskew-buffer overflow or underflow). Each one needs a frame flag found after the last resync, so there is at most one per frame group, one in 64 samples (1.28 us).
- The end of an unmasked lane's ADC-domain reset, one per register packet that clears ``CTRL.adc_reset``. A register packet and its gap take 14 ``ro_clk`` periods (400 ns), and one packet to all lanes sets the bit for four clears, so this source gives at most 2.0 errors per us.

An elastic-buffer overflow needs the core side in reset, which also clears the counter. We found no schedule of ``LANE_MASK`` writes that gives more than one error per two packets, and T0, dump and status packets give none. The bound is therefore 2.78 errors per us, or 23.6 ms of simulated time for 65,536 errors.

We measured the rates with a rate run in a scratch copy of the chip bench, built with the bench's own Verilator command line (from ``build/signoff/chip/bench/build.log.cmd``) and run on one thread. In that copy only, the counts come from the counter's value at the start and the end of each schedule, read through a hierarchical reference. The committed run reads the status record.

.. list-table::
   :header-rows: 1

   * - Schedule
     - Lane clocks
     - Errors per us
     - Simulation speed
     - 65,536 errors
   * - set all lanes, clear lanes 0 to 3, back to back
     - running
     - 2.28 (91 in 40 us)
     - 284 us/s
     - 28.8 ms, about 100 s
   * - the same, locked to the frame groups (16 errors in 6.4 us)
     - running
     - 2.50 (4,800 in 1.92 ms)
     - 284 to 339 us/s
     - 26.2 ms, 77.7 s measured
   * - lane 3 held in reset, no packets (watchdog only)
     - running
     - 0.80 (21 in 26.1 us)
     - 292 us/s
     - 81.5 ms, about 280 s
   * - set all lanes, clear lanes 0 to 3, back to back
     - lane 0 only
     - 2.16 (4,313 in 2 ms)
     - 430 us/s
     - 30.4 ms, about 70 s
   * - set all lanes, clear lanes 0 to 3, back to back
     - stopped
     - 2.00 (3,999 in 2 ms)
     - 500 to 700 us/s
     - 32.8 ms, 60 to 66 s measured

With the lane clocks running, even the bound of 23.6 ms takes about 70 s at the measured speed, because four lane clocks on their own phases cost about half the simulation speed. With the clocks stopped, the frame-driven errors are lost but the run is shorter in wall time. We take stopped lane clocks as a legal use of the ports. The specification (Resets) has the ADC-domain reset act while the lane clock is stopped and the lane give ``dsk_err`` when the hold ends, and the architecture's test list has a lane clock that stops.

``test=dsk_saturate`` brings the chip up, stops all four lane clocks and reads the status. It then sends rounds of one register write to all lanes that sets ``adc_reset`` and four writes to single lanes that clear it. After 16,382 rounds the status must show exactly four more deskew errors and resyncs per round (65,529 in this run), and after two more rounds both counters must read 0xFFFF. For the mutant we copied the RTL to a scratch directory and gave ``u_deskew_errors`` alone a counter with bit 4 at 0 in its comparison.

.. list-table::
   :header-rows: 1

   * - RTL
     - Deskew errors, resyncs at the end
     - Result
     - Wall time
   * - unchanged
     - 65,535 and 65,535
     - BENCH PASS
     - 63.4 s, 65.7 s
   * - chip 25
     - 1 and 65,535
     - BENCH FAIL
     - 59.5 s, 65.8 s

The runs were ``obj/bench +verilator+seed+1 +test=dsk_saturate +period_ns=7.14286`` from the project's root, and the mutant's run added ``+verilator+rand+reset+1`` as the mutant runs do. Each simulates 32.8 ms at 500 to 555 us/s, on a machine with a load of 7 to 12. A 2 ms run of the same schedule in the scratch copy reached 673 us/s, so an idle machine may need about 50 s.

The cost is large. The chip's ten other runs take about 17 s together, and this run alone takes about 60 s, so sign-off will note that the runs exceed 40 s. Gate-level simulation repeats every run from four starts on two netlists, and on those netlists the bench so far ran at 140 to 280 us/s. The bench watchdog now allows 36 ms for this run only.

With the run added, ``signoff run signoff/chip.toml --only lock,design,bench,mutants,coverage`` at three jobs passed 18 of 18 bench items, caught 27 of 30 mutants (survivors 9, 10 and 23) and 19 of 20 control mutants (survivor 97), and passed coverage, in 1,213 s. Its bench note reads "the runs took 76 s in all; over 40 s makes gatesim and mutants slow".

``signoff run signoff/chip.toml --only gatesim`` at two jobs, on the synthesized and final netlists of the chip build of bca6161, passed 22 of 22 items with the new run in 922 s.

Not run: a check that the mid-run count fails on a bad input. Only the final check has been seen to fail, on chip 25.

Release 1.1: the gated RTL
--------------------------

The CI dry run on feccb8b (RTL of 98b24a5, with the clock gates) ran ``signoff run --only lock,design,bench,mutants,coverage`` on both levels with the locked benches and the project's extra benches (the quiet workload at both levels, the lane's directed ``queue_full`` and ``second_pass`` runs, the chip's directed ``reset`` and ``second_pass`` runs). The mutants are drawn anew on the gated RTL, so their numbers do not match release 1.0's.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all, with the extra benches
     - Mutants, all, locked bench alone (binds at a release)
     - Mutants, control
     - Lines, branches (locked bench alone)
   * - lane
     - 27 of 30 (survivors 3, 4, 16; 0 and 27 equivalent)
     - 90.0%
     - 20 of 20 (101 equivalent)
     - 98.8%, 93.2%
   * - chip
     - 27 of 30 (survivors 11, 12, 23; 25 and 27 equivalent)
     - 86.7% (26 of 30; one more is caught only by the directed ``second_pass`` run)
     - 18 of 20 (survivors 97, 98)
     - not printed by this run

Release 1.0's locked chip bench caught 27 of 30 of its own mutants (90%). With the gated RTL the locked chip bench alone reaches 86.7%: above the specification's bar of 85%, below release 1.0's 90%. The locked bench may not change, and the extra benches do not count at a release, so this stays a listed miss of the 1.1 aim of keeping release 1.0's rate. Survivors, with the reason that no bench run sees them (reasoning, not a proof, except where a proof is named):

- lane 3 and 16, chip 23: an SRAM's read enable stuck at 1 during a write, as in release 1.0. The template and window SRAMs are written only when their read data is not used.
- lane 4: the deskew pops in a resync cycle, as in release 1.0. The top never sends a release and a resync in the same cycle.
- chip 11: one address bit of the histogram's power-up clear inverted, which still clears all 256 bins in another order (release 1.0's chip 9).
- chip 12: ``last_was_chunk`` forced to 0 in the body branch of ``ro_format``. That branch is reached only after a top or record start, each of which clears ``last_was_chunk``, so it is already 0 there (release 1.0's chip 10).
- chip control 97: the load condition inside the gated always block of a skid entry stuck at 1. The gate's enable is the same condition, so the gated register still loads only when it did. This survivor comes from the gates: each gated register keeps its release 1.0 load logic, so that the gates-open build equals release 1.0, and the two copies of the condition mask each other. It is listed for that reason and not answered by a test.
- chip control 98: a lane's template write strobe inverted ahead of the idle check, which delays each template write by one cycle and writes the same word again while no write is pending. Only two template writes in consecutive core cycles would show it, and the command decoder delivers at most one register write every four core cycles.
- equivalents named by the sign-off command: lane 0, 27 and control 101; chip 25 (a gate's test enable inverted, which in the benches' functional mode only holds that gate open) and 27 (a lane's ``gates_open`` reset term stuck, which only opens that lane's gates while the core reset is asserted). Both chip equivalents only open a gate more often.
