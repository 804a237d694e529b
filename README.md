# Buckie-DPP

Buckie-DPP is a four-channel digital pulse processor for neutron time-of-flight detectors in IHP SG13G2 at a 140 MHz core clock. Four double-data-rate ADC lanes enter on the west edge. Each lane is a hardened partition (`dpp_lane`, placed four times) that captures and aligns its ADC, removes the baseline, catches pulses into windows in a pair of SRAMs and fits each window with a template and its derivative, refitting it as two pulses when the residual is high. The top (`dpp_chip`) decodes in-band commands, releases samples to all four lanes in the same cycle, merges the fitted events, stamps their time of flight against the beam-pulse marker, fills a 1,024-bin histogram in four two-port SRAMs and sends events, histogram dumps and status to the readout FPGA on the east edge.

![Routed chip: pad ring and seal, the four lanes with their SRAMs on the west, the turned histogram SRAMs along the east edge](runs/chip_routed.png)

**Status: not signed off.** RTL freeze is declared (see below). The lane is signed off: its build with the ECO on the routed database (7181df4) gives SIGNOFF PASS in a full `signoff run` (lane sign-off 5). A lane rebuild with a tighter hold bound on the falling-edge ADC capture, which flat timing of the chip calls for, is not yet signed off. The chip's full sign-off fails on setup, clock slew, electrical limits, 19 DRC markers of metal density and one TopMetal2 spacing, and the lane run it reads. Flat timing across the hierarchy fails on hold at the lanes' ADC and reset inputs. The open items stand in `signoff/pending` with their figures.

## RTL freeze

RTL freeze is declared at commit 29bbe99. The RTL under `rtl/` is that of commit 9a43b61 and is frozen. The outlines that 52% starting utilization gives the frozen netlist, with the core height from the west pad column, are derived in the specification (section "RTL freeze"): the lane is 1,372.8 x 840.0 um and the chip 2,500 x 4,380 um with a 1,760 um core, of which the top column takes 387.2 um.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Setup and hold, lane (extracted, 5% OCV, all corners, both modes) | 0 violations | without the ECO: setup +0.104 ns, hold -0.015 ns on 2 endpoints at the fast corner; with the ECO: setup +0.104 ns, hold +0.014 ns, no electrical violation | lane sign-off 3, e31550a; lane sign-off 4, 7181df4 |
| Setup and hold, chip | 0 violations | setup -0.686 ns (20 endpoints, TNS -5.16) at the slow corner, recovery -0.337 ns, func hold met, shift hold -0.033 ns at the fast corner; after the chip ECO on the same routed database: setup -0.033 ns (TNS -0.117), shift hold +0.051 ns, in the ECO's own re-extraction | chip sign-off 2, e31550a; chip ECO, e06fb31 |
| Flat timing across the hierarchy | 0 violations | func setup -0.686 ns (slow); func hold -0.247 ns at the lanes' ADC falling-edge capture (slow); shift hold -3.984 ns at the lanes' pin inputs; readout at the FPGA pins +8.229 ns setup, +2.552 ns hold | flat reports, af22905 |
| Benches, mutants, coverage | every run passes; 85% of mutants, 90% of lines and branches | lane: 14 bench items, mutants 26 of 30 and 20 of 20, coverage 99.3% and 97.4%; chip: 15 bench items, mutants 26 of 30 and 16 of 20 (25 of 30 in the full run, whose bench predates the histogram test's change), coverage 97.6% and 95.6%; gate-level runs pass on both levels | lane sign-off 3; chip sign-off 2; `--only lock,bench,mutants` on 37bf67b; CI dry run on aa705ec |
| Fit length, `N_MAC` = 4 | at most 560 cycles | 525 (lane bench workload), 553 worst case (fitter, s = 1) | lane sign-off 3 |
| Frame-to-window latency | at most 14 core cycles, fixed across lane phases | 11 or 12 core edges from the pin edge, depending on phase; fixed at 9 from the first synchronizer edge | latency bench; open, see below |
| Same-cycle release | all four lanes | holds in every phase and offset run | latency bench, chip bench `deskew` |
| Starting utilization | 52% | lane 51.9% at the floorplan, top column 51.1% | RTL freeze, specification |
| Channels between partitions | 40 um or less | 30 um | chip floorplan |
| Static IR drop | 3% per rail (1.5% lane, 1.5% chip) | lane 0.06% (0.70 mV); chip 1.17% on VDD, 0.97% on VSS | lane sign-off 3, chip sign-off 2 |
| Core clock skew and insertion | 0.7 ns, at most 6.0 ns | 0.561 ns and 4.379 ns (slow), 0.272 ns and 1.923 ns (fast), top and lanes together | flat reports, af22905 |
| Lane clock skew and insertion | 0.5 ns, 2.5 to 4.0 ns from the pad in all placements | skew 0.019 ns, insertion 2.836 to 3.686 ns (slow) in all four placements | flat reports, af22905 |
| DRC | no marker | lane 0; chip 19 (Metal2 and Metal3 density over the lane column, one TM2.bR) | lane sign-off 4, chip sign-off 2 |
| Clock slew | 150 ps | lane met; chip 152.8 ps at the typical corner on 7 clock pins of the command pin registers | chip sign-off 2 |
| Gray pointer buses | 5.0 ns to the first stage, 1.0 ns spread | worst of eight in every placement: 0.514 ns and 0.105 ns (slow), 0.212 ns and 0.036 ns (fast) | flat reports, af22905 |
| Scan | five chains, every flop, flushed on the final netlists | all five chip chains flush on the final netlists, chains 0 to 3 through the lane copies (3,322 flops each) and chain 4 through the top (3,362 flops), with every one of the 16,650 flops on exactly one chain; the lane's own chain flushes | scan flush record (chip sign-off 2 with lane run 3's netlist) |
| Four-state check | no control output unknown after reset | lane and chip pass (5,037 and 30,765 core cycles) | CI dry run on aa705ec |
| Lane size | planned 16,000 cells | 27,633 logic cells at `N_MAC` = 4 (32,385 placed); the plan was corrected | lane sign-off 3 |
| Top size | planned 11,000 cells | 17,938 cells in the top at the floorplan | RTL freeze |

## What is closed and what is open

Closed: the specification, the interface note, the review table, the bit-true reference model and its cases, the full RTL at `N_MAC` = 4 and its freeze, the benches with mutants and coverage in CI, the four-state check, both levels routed to GDS with a full `signoff run`, the scripted ECO on the routed database at both levels, and the flat clock and Gray bus reports.

Open:
- The chip's setup after extraction: -0.686 ns on the merger's select across the lane column in the routed build, -0.033 ns after the chip ECO. The ECO is in the flow, and a full sign-off of the rebuilt chip is still to be run.
- The chip's clock slew (152.8 ps against 150 ps at the typical corner) on the command pin registers, its electrical limits, and fill DRC; see the chip sign-off record.
- Hold at the lanes' ADC falling-edge capture in the flat run (-0.247 ns at the slow corner). The input pads delay a falling `adc_clk` edge 0.74 ns more than a rising data edge, and the lane's Liberty view reads the hold 0.31 ns short (it leaves out the lane's derates and the clock's slew at the pin), so the chip's sign-off does not see it.
- Hold in `shift` in the flat run at the lanes' ADC capture D pins (-3.984 ns) and rst_n removal at `u_lane3`'s reset synchronizers (-3.283 ns). The kit's scan flops check D while scan_en holds them on SCD, and the chip's shift constraints time those inputs from the `clk_core` edge at the pin, about 4.4 ns before the lane flops' clock.
- The frame-to-window latency takes two values across lane phases (11 or 12 core edges from the pin edge). A count of core edges after an asynchronous pin edge always varies by one with phase, so the reading "one count for every phase" cannot be met by a synchronizer. It is listed in `signoff/pending` (`latency_fixed`).
- The chip's levels check reads the lane run without the ECO, which still fails on hold.
- Fill DRC: with a revised fill the chip's DRC fell from 120,907 markers to 19 (18 density windows over the lane column, one TM2.bR). The committed fill script (cc7c398) gives no density marker on a copy of that build's sealed GDS, but the main and extra decks and LVS have not been run on the chip with it. The TM2.bR marker is a router wire beside a TopMetal2 strap over u_hist1 and needs a routing fix.
- The chip's full run caught 25 of 30 mutants, since it compiled its bench before the histogram test's change; that change alone gives 26 of 30.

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
