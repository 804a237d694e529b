# Buckie-DPP

Buckie-DPP is a four-channel digital pulse processor for neutron time-of-flight detectors in IHP SG13G2 at a 140 MHz core clock. Four double-data-rate ADC lanes enter on the west edge. Each lane is a hardened partition (`dpp_lane`, placed four times) that captures and aligns its ADC, removes the baseline, catches pulses into windows in a pair of SRAMs and fits each window with a template and its derivative, refitting it as two pulses when the residual is high. The top (`dpp_chip`) decodes in-band commands, releases samples to all four lanes in the same cycle, merges the fitted events, stamps their time of flight against the beam-pulse marker, fills a 1,024-bin histogram in four two-port SRAMs and sends events, histogram dumps and status to the readout FPGA on the east edge.

![Routed chip: pad ring and seal, the four lanes with their SRAMs on the west, the turned histogram SRAMs along the east edge](runs/chip_routed.png)

**Status: not signed off.** The lane has been rebuilt from a clean checkout to GDS and through a full `signoff run`: 27 checks pass, and hold at the fast corner (15 ps on two SRAM inputs), the load on two SRAM outputs and the recorded figures stay open in `signoff/pending`. The chip has been routed to a sealed and filled GDS (the picture below). Its first full sign-off fails on setup (-1.225 ns), electrical limits, fill DRC, eight unlisted crossings, gate-level deskew errors and the lane's open items. RTL freeze is not declared.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Setup, slow corner, placed lane | -0.36 ns or better at placement (trial target) | +0.061 ns, TNS 0 | lane place 2, 7591660 |
| Setup, slow corner, placed chip top | -0.36 ns or better at placement (trial target) | +0.095 ns, TNS 0 | chip place 1, 2549039 |
| Setup and hold, lane, signed off (extracted, 5% OCV, all corners) | 0 violations | setup +0.104 ns (func, slow); hold -0.015 ns at the fast corner on 2 endpoints, +0.013 ns elsewhere | lane sign-off 2, f93bf39 |
| Setup and hold, chip, signed off | 0 violations | setup -1.225 ns at the slow corner (28 endpoints), hold +0.052 ns at the fast corner, shift removal -0.097 ns | chip sign-off 1 |
| Benches, mutants, coverage | every run passes; 26 of 30 and 14 of 20 control mutants; 90% of lines and branches | lane: 10 runs pass, gate-level runs 20 of 20, mutants 26 of 30 and 20 of 20, coverage 99.3% lines and 97.4% branches; chip: 8 runs pass, mutants 26 of 30 and 16 of 20, coverage 97.6% and 95.6% | CI dry run on 5e15c42; lane sign-off 2; chip coverage from a `--only coverage` run |
| Fit length, `N_MAC` = 4 | at most 560 cycles | 525 (lane bench workload), 524 (chip bench workload), 553 worst case (fitter, s = 1) | `signoff --only bench` |
| Frame-to-window latency | at most 14 core cycles, fixed across lane phases | 11 or 12 core edges from the pin edge, depending on phase; fixed at 9 from the first synchronizer edge | latency bench; open, see below |
| Same-cycle release | all four lanes | holds in every phase and offset run | latency bench, chip bench `deskew` |
| Histogram increment and forwarding | one core cycle | met at placement: the bank paths are above the top's worst slack of +0.095 ns | chip place 1, 2549039 |
| Starting utilization | 52% | lane 51.8% at floorplan, top column 51.9% | lane place 2, chip place 1 |
| Channels between partitions | 40 um or less | 30 um | chip place 1 |
| Layers | lane Metal1 to Metal5 with a TopMetal1 grid, top all layers with TopMetal2 power | as specified in the flow settings; checked by the floorplan check | `check_floorplan` |
| Static IR drop | 3% per rail (1.5% lane, 1.5% chip) | lane 0.06% (0.70 mV); chip 1.17% VDD, 0.97% VSS | lane sign-off 2, chip sign-off 1 |
| Core clock skew and insertion | 0.7 ns, at most 6.0 ns | 0.21 ns over top and lane registers with the lane view's insertion (0.43 ns with the lane's own report), at most 4.41 ns of insertion (slow); sign-off's own skew figure reads 0.94 ns, not yet reconciled | chip sign-off 1 |
| Lane clock skew and insertion | 0.5 ns, 2.5 to 4.0 ns in all placements | inside the lane: skew 0.19 ns, 2.43 to 2.62 ns from the port at the slow corner; from the pad not yet measured on a routed chip | lane sign-off 1 and 2 |
| Gray pointer buses | 5.0 ns to the first stage, 1.0 ns spread | 0.50 ns and 0.11 ns (slow), 0.21 ns and 0.05 ns (fast) on the lane after the clock tree; not yet on the routed lane | `make gray-report` |
| Lane size | planned 16,000 cells | 27,828 logic cells at `N_MAC` = 4 (30,587 placed); the plan was corrected | lane size, 7591660 |
| Top size | planned 11,000 cells | 20,172 placed cells with scan and repair buffers | chip place 1, 2549039 |

## What is closed and what is open

Closed: the specification, the interface note, the review table, the bit-true reference model and its cases, the full RTL at `N_MAC` = 4, the lane and chip benches on the RTL with mutants and coverage, the four-state check, the scan flush of the placed lane, placement of both levels at 140 MHz with early sign-off passing, and the lane's DRC, LVS, routing, antenna, IR, power, equivalence and gate-level checks in sign-off.

Open:
- The lane's full sign-off fails on hold at the fast corner (15 ps on two window-SRAM data inputs), the load on two window-SRAM outputs (82 and 76 fF against 64 fF) and the missing recorded figures. The first wants a delay-cell ECO on the routed database, the second the two flops behind each output at the macro's pins.
- The frame-to-window latency takes two values across lane phases (11 or 12 core edges from the pin edge). A count of core edges after an asynchronous pin edge always varies by one with phase, so the reading "one count for every phase" cannot be met by a synchronizer. It is listed in `signoff/pending` (`latency_fixed`).
- The chip's sign-off fails on setup after extraction (the merger's select across the lane column), slew on `scan_mode`, three loads, fill DRC (GFil.j and density), eight unlisted crossings, three deskew errors in gate-level simulation and the lane's open run; see the chip sign-off record. Flat timing, the clock report and the Gray report have not been run on the routed databases.
- RTL freeze is not declared.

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
