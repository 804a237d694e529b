# Buckie-DPP

Buckie-DPP is a four-channel digital pulse processor for neutron time-of-flight detectors in IHP SG13G2 at a 140 MHz core clock. Four double-data-rate ADC lanes enter on the west edge. Each lane is a hardened partition (`dpp_lane`, placed four times) that captures and aligns its ADC, removes the baseline, catches pulses into windows in a pair of SRAMs and fits each window with a template and its derivative, refitting it as two pulses when the residual is high. The top (`dpp_chip`) decodes in-band commands, releases samples to all four lanes in the same cycle, merges the fitted events, stamps their time of flight against the beam-pulse marker, fills a 1,024-bin histogram in four two-port SRAMs and sends events, histogram dumps and status to the readout FPGA on the east edge.

![Routed chip: pad ring and seal, the four lanes with their SRAMs on the west, the turned histogram SRAMs along the east edge](runs/chip_routed.png)

**Status: both levels signed off on one build of the committed flow, and flat timing met.** The lane built from bca6161 gives SIGNOFF PASS (lane sign-off 6), and the chip built on its views gives SIGNOFF PASS (chip sign-off 4). On the netlists and parasitics of those two runs, flat timing across the hierarchy, the clock and Gray bus reports, the scan flush of all five chains and the four-state check pass. `make signoff` has not been run in one command: its steps were run as separate commands on that build. One item stays open in `signoff/pending` (`latency_fixed`, see below).

## RTL freeze

RTL freeze is declared at commit 29bbe99. The RTL under `rtl/` is that of commit 9a43b61 and is frozen. The outlines that 52% starting utilization gives the frozen netlist, with the core height from the west pad column, are derived in the specification (section "RTL freeze"): the lane is 1,372.8 x 840.0 um and the chip 2,500 x 4,380 um with a 1,760 um core, of which the top column takes 387.2 um.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Setup and hold, lane (extracted, 5% OCV, all corners, both modes) | 0 violations | setup +0.058 ns, hold +0.011 ns (shift, fast), no electrical violation | lane sign-off 6, bca6161 |
| Setup and hold, chip | 0 violations | setup +0.110 ns (func, slow), recovery met, hold +0.054 ns (fast), no electrical violation | chip sign-off 4, bca6161 |
| Flat timing across the hierarchy | 0 violations | func setup +0.058 ns and hold +0.133 ns (slow), +2.012 ns and +0.054 ns (fast); shift hold +0.142 ns (slow) and +0.054 ns (fast); readout at the FPGA pins +8.213 ns setup, +2.758 ns hold | flat reports on chip sign-off 4 with lane sign-off 6 |
| Benches, mutants, coverage | every run passes; 85% of mutants, 90% of lines and branches | lane: 15 bench items, mutants 27 of 30 and 20 of 20, coverage 99.3% and 97.4%; chip: 17 bench items, mutants 26 of 30 (86.7%) and 19 of 20, coverage 98.9% and 96.6%; gate-level runs pass on both levels | lane sign-off 6, chip sign-off 4 |
| Fit length, `N_MAC` = 4 | at most 560 cycles | 525 (lane bench workload), 553 worst case (fitter, s = 1) | lane sign-off 6 |
| Frame-to-window latency | at most 14 core cycles, fixed across lane phases | 11 or 12 core edges from the pin edge, depending on phase; fixed at 9 from the first synchronizer edge | latency bench; open, see below |
| Same-cycle release | all four lanes | holds in every phase and offset run | latency bench, chip bench `deskew` |
| Starting utilization | 52% | lane 51.9% at the floorplan, top column 51.1% | RTL freeze, specification |
| Channels between partitions | 40 um or less | 30 um | chip floorplan |
| Static IR drop | 3% per rail (1.5% lane, 1.5% chip) | lane 0.06% (0.70 mV); chip 1.17% (14.0 mV) | lane sign-off 6, chip sign-off 4 |
| Core clock skew and insertion | 0.7 ns, at most 6.0 ns | 0.563 ns and 4.388 ns (slow), 0.285 ns and 1.935 ns (fast), top and lanes together | flat reports on chip sign-off 4 |
| Lane clock skew and insertion | 0.5 ns, 2.5 to 4.0 ns from the pad in all placements | skew 0.018 ns, insertion 2.821 to 3.665 ns (slow) in all four placements | flat reports on chip sign-off 4 |
| DRC | no marker | lane 0; chip 0 with the kit's main, extra and density decks (1,221 bond-pad markers inside the kit's pad cells are not counted by the sign-off) | lane sign-off 6, chip sign-off 4 |
| Clock slew | 150 ps | lane 68.9 ps, chip 77.8 ps | lane sign-off 6, chip sign-off 4 |
| Gray pointer buses | 5.0 ns to the first stage, 1.0 ns spread | worst of eight in every placement: 0.514 ns and 0.108 ns (slow), 0.212 ns and 0.037 ns (fast) | flat reports on chip sign-off 4 |
| Scan | five chains, every flop, flushed on the final netlists | all five chip chains flush on the final netlists, chains 0 to 3 through the lane copies (3,322 flops each) and chain 4 through the top (3,362 flops), with every one of the 16,650 flops on exactly one chain; the lane's own chain flushes | scan flush record, chip sign-off 4 |
| Four-state check | no control output unknown after reset | lane and chip pass (5,037 and 30,765 core cycles) | `make xcheck` on 86b1317 |
| Lane size | planned 16,000 cells | 27,633 logic cells at `N_MAC` = 4 (32,405 placed); the plan was corrected | lane sign-off 6 |
| Top size | planned 11,000 cells | 17,938 cells in the top at the floorplan | RTL freeze |

## What is closed and what is open

Closed: the specification, the interface note, the review table, the bit-true reference model and its cases, the full RTL at `N_MAC` = 4 and its freeze, the benches with mutants and coverage in CI, the four-state check, the lane and the chip each signed off in a full `signoff run` (SIGNOFF PASS), the scripted ECO on the routed database at both levels, the scan flush of all five chains, and the flat clock and Gray bus reports.

Open:
- `make signoff` has not been run in one command from a clean checkout. Its steps were run as separate commands on one build of the committed flow (lane sign-off 6, then chip sign-off 4 on the lane's views, with the scan flush, flat timing, clock, Gray bus, four-state and latency steps on the same build), since the lane's sign-off ran beside the chip build to fit the day. By the times of these runs, it takes about six hours in one command at eight threads.
- The frame-to-window latency takes two values across lane phases (11 or 12 core edges from the pin edge). A count of core edges after an asynchronous pin edge always varies by one with phase, so the reading "one count for every phase" cannot be met by a synchronizer. It is listed in `signoff/pending` (`latency_fixed`).
- Mutants that no bench run catches: chip 9, 10, 23 and 25 and chip control mutant 97, and lane 3, 4 and 15. Both levels are above their bars. The bench and mutants record gives, for each, our reasoning why no legal use of the ports reaches it (reasoning, not a proof). Chip 25 needs 65,536 deskew errors, beyond the bench's time budget, and a preload of the counter from the bench is refused by the sign-off's design check.
- The sign-off command does not check fill density on the lane, and the antenna check does not see nets across the lane's edge inside the chip's GDS. A stricter copy of the kit's antenna deck, which counts no diode that only a higher metal joins, was run on the chip's final GDS of chip sign-off 4 and stopped at its 50-minute time-out in its last step, so it gave no result.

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
