# Buckie-DPP

Buckie-DPP is a four-channel digital pulse processor for neutron time-of-flight detectors in IHP SG13G2 at a 140 MHz core clock. Four double-data-rate ADC lanes enter on the west edge. Each lane is a hardened partition (`dpp_lane`, placed four times) that captures and aligns its ADC, removes the baseline, catches pulses into windows in a pair of SRAMs and fits each window with a template and its derivative, refitting it as two pulses when the residual is high. The top (`dpp_chip`) decodes in-band commands, releases samples to all four lanes in the same cycle, merges the fitted events, stamps their time of flight against the beam-pulse marker, fills a 1,024-bin histogram in four two-port SRAMs and sends events, histogram dumps and status to the readout FPGA on the east edge.

![Routed chip: pad ring and seal, the four lanes with their SRAMs on the west, the turned histogram SRAMs along the east edge](runs/chip_routed.png)

**Status: both levels signed off; flat timing open.** The lane's build with the ECO (7181df4) gives SIGNOFF PASS (lane sign-off 5), and the chip built on its views gives SIGNOFF PASS (chip sign-off 3, flow of 0d2bce3). Flat timing across the hierarchy, which the chip's sign-off does not see through the lane views, misses hold at the lanes' falling-edge ADC capture by 0.208 ns at the slow corner. The lane's constraints now carry a tighter hold bound there (9b5f61b), and with the lane rebuilt under it the same chip meets that hold in flat timing (+0.132 ns) but misses setup by 0.007 ns on one ADC input. The chip has not yet been rebuilt and signed off on the rebuilt lane. The open items stand in `signoff/pending` with their figures.

## RTL freeze

RTL freeze is declared at commit 29bbe99. The RTL under `rtl/` is that of commit 9a43b61 and is frozen. The outlines that 52% starting utilization gives the frozen netlist, with the core height from the west pad column, are derived in the specification (section "RTL freeze"): the lane is 1,372.8 x 840.0 um and the chip 2,500 x 4,380 um with a 1,760 um core, of which the top column takes 387.2 um.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Setup and hold, lane (extracted, 5% OCV, all corners, both modes) | 0 violations | setup +0.104 ns, hold +0.014 ns (shift, fast), no electrical violation | lane sign-off 5, 7181df4 |
| Setup and hold, chip | 0 violations | setup +0.018 ns (func, slow), recovery met, hold +0.052 ns (fast), no electrical violation | chip sign-off 3, 0d2bce3 |
| Flat timing across the hierarchy | 0 violations | func setup +0.004 ns and hold -0.208 ns at the lanes' falling-edge ADC capture (slow), func fast and shift at both corners met; readout at the FPGA pins +8.323 ns setup, +2.739 ns hold; with the lane rebuilt under the tighter hold bound: hold +0.132 ns, setup -0.007 ns on adc0_d[4] (chip not rebuilt on it) | chip sign-off 3 with lane sign-off 5, constraints of 52ec860 |
| Benches, mutants, coverage | every run passes; 85% of mutants, 90% of lines and branches | lane: 14 bench items, mutants 26 of 30 and 20 of 20, coverage 99.3% and 97.4%; chip: 15 bench items, mutants 26 of 30 (86.7%) and 16 of 20, coverage 97.6% and 95.6%; gate-level runs pass on both levels | lane sign-off 5, chip sign-off 3 |
| Fit length, `N_MAC` = 4 | at most 560 cycles | 525 (lane bench workload), 553 worst case (fitter, s = 1) | lane sign-off 5 |
| Frame-to-window latency | at most 14 core cycles, fixed across lane phases | 11 or 12 core edges from the pin edge, depending on phase; fixed at 9 from the first synchronizer edge | latency bench; open, see below |
| Same-cycle release | all four lanes | holds in every phase and offset run | latency bench, chip bench `deskew` |
| Starting utilization | 52% | lane 51.9% at the floorplan, top column 51.1% | RTL freeze, specification |
| Channels between partitions | 40 um or less | 30 um | chip floorplan |
| Static IR drop | 3% per rail (1.5% lane, 1.5% chip) | lane 0.06% (0.70 mV); chip 1.17% (14.0 mV) | lane sign-off 5, chip sign-off 3 |
| Core clock skew and insertion | 0.7 ns, at most 6.0 ns | 0.538 ns and 4.369 ns (slow), 0.271 ns and 1.931 ns (fast), top and lanes together | flat reports on chip sign-off 3 |
| Lane clock skew and insertion | 0.5 ns, 2.5 to 4.0 ns from the pad in all placements | skew 0.019 ns, insertion 2.823 to 3.665 ns (slow) in all four placements | flat reports on chip sign-off 3 |
| DRC | no marker | lane 0; chip 0 with the kit's main, extra and density decks (1,221 bond-pad markers inside the kit's pad cells are not counted by the sign-off) | lane sign-off 5, chip sign-off 3 |
| Clock slew | 150 ps | lane 74.3 ps, chip 82.6 ps | lane sign-off 5, chip sign-off 3 |
| Gray pointer buses | 5.0 ns to the first stage, 1.0 ns spread | worst of eight in every placement: 0.514 ns and 0.105 ns (slow), 0.212 ns and 0.036 ns (fast) | flat reports on chip sign-off 3 |
| Scan | five chains, every flop, flushed on the final netlists | all five chip chains flush on the final netlists, chains 0 to 3 through the lane copies (3,322 flops each) and chain 4 through the top (3,362 flops), with every one of the 16,650 flops on exactly one chain; the lane's own chain flushes | scan flush record, chip sign-off 3 |
| Four-state check | no control output unknown after reset | lane and chip pass (5,037 and 30,765 core cycles) | CI dry run on aa705ec |
| Lane size | planned 16,000 cells | 27,633 logic cells at `N_MAC` = 4 (32,400 placed); the plan was corrected | lane sign-off 5 |
| Top size | planned 11,000 cells | 17,938 cells in the top at the floorplan | RTL freeze |

## What is closed and what is open

Closed: the specification, the interface note, the review table, the bit-true reference model and its cases, the full RTL at `N_MAC` = 4 and its freeze, the benches with mutants and coverage in CI, the four-state check, the lane and the chip each signed off in a full `signoff run` (SIGNOFF PASS), the scripted ECO on the routed database at both levels, the scan flush of all five chains, and the flat clock and Gray bus reports.

Open:
- Hold at the lanes' falling-edge ADC capture in flat timing (-0.208 ns at the slow corner on chip sign-off 3). The input pads delay a falling `adc_clk` edge 0.74 ns more than a rising data edge, and the lane's Liberty view reads that hold 0.31 ns short (it leaves out the lane's derates and the clock's slew at the pin), so the chip's sign-off does not see it. The lane's constraints now keep 0.9 ns for it (9b5f61b). The lane rebuilt with them has not finished its sign-off in this record, and the chip has not been rebuilt on its views; on the old chip it gives +0.132 ns of hold and -0.007 ns of setup on one ADC input.
- The committed flow is therefore ahead of the signed-off builds: the lane's falling-edge hold bound (9b5f61b) and the chip's shift constraints (52ec860) are not in them, and `make signoff` has not yet been run end to end from a clean checkout.
- The frame-to-window latency takes two values across lane phases (11 or 12 core edges from the pin edge). A count of core edges after an asynchronous pin edge always varies by one with phase, so the reading "one count for every phase" cannot be met by a synchronizer. It is listed in `signoff/pending` (`latency_fixed`).
- Four of 30 chip mutants survive in chip sign-off 3 (the histogram clear address, the readout's chunk flag, a lane template SRAM's write enable and the deskew error counter's saturation), and four of 20 control mutants, in the lane's event queue, template write, window take and readback. Both rates are above their bars, but each survivor still needs a test that catches it (see the bench and mutants record).

## Running it

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's self-test and checks the generated cases, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the latency bench, the four-state check, the lane flow through global placement with its placement check and a scan flush, and early sign-off on the placed lane and the synthesized chip. It ends with one line `N passed, N failed`.

Other targets: `make lane-place`, `make lane-final`, `make lane-views`, `make chip-place`, `make chip-final`, `make xcheck`, `make scan-flush`, `make latency`, `make gray-report`, `make clock-report`, `make flat-timing`, and `make signoff`, which rebuilds both levels to GDS, runs the sign-off command on both and the project's own checks, and ends in one summary line. The project's own checks keep a measured miss (exit status 2) as a row of `signoff/pending` under a key without a colon.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in slang front end), Verilator, Icarus Verilog, KLayout, Python 3 (standard library only) and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `lane/`, `top/`, `mem/` (SRAM wrappers), `common/` (synchronizers, clock gate, clock mux, clock buffer) |
| `tb/` | lane, chip and latency benches, four-state bench |
| `model/` | bit-true reference model and case generator |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS configurations and Tcl hooks per level |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
