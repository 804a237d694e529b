# Buckie-DPP

Buckie-DPP is a four-channel digital pulse processor for neutron time-of-flight detectors in IHP SG13G2 at a 140 MHz core clock. Four double-data-rate ADC lanes enter on the west edge. Each lane is a hardened partition (`dpp_lane`, placed four times) that captures and aligns its ADC, removes the baseline, catches pulses into windows in a pair of SRAMs and fits each window with a template and its derivative, refitting it as two pulses when the residual is high. The top (`dpp_chip`) decodes in-band commands, releases samples to all four lanes in the same cycle, merges the fitted events, stamps their time of flight against the beam-pulse marker, fills a 1,024-bin histogram in four two-port SRAMs and sends events, histogram dumps and status to the readout FPGA on the east edge.

![Routed chip: pad ring and seal, the four lanes with their SRAMs on the west, the turned histogram SRAMs along the east edge](runs/chip_routed.png)

**Status: release 1.1 (clock gating) is signed off at both levels by `make signoff` run 6, one command from a fresh clone of 7f5e668; release 1.0 stays as it was.** Release 1.1 adds integrated clock gates to both levels and smaller clock buffers against the power goals of the specification (at most 35.0 mW per lane and 175.0 mW for the chip on the bench workload). Run 6 ran in one piece, with `build/` linked to an empty folder and nothing kept from an earlier tree: SIGNOFF PASS at the lane (30 checks) and at the chip (31 checks), with its flat timing, clock, Gray bus, scan flush, four-state and hand-off steps passing and the stricter antenna check and the latency as the listed misses `antenna_strict` and `latency_fixed` (the first since removed with the repair) ("17 passed, 0 failed" in 8,316 s). Every figure of run 6 equals that of run 5, which had given the same verdicts on d34d090 in the tree of run 4 (a fresh clone of 831e6b8 whose chip missed setup by -0.535 ns after its ECO), keeping the stages whose inputs had not changed; the commits between d34d090 and 7f5e668 change records only. `signoff run --release` on the build of run 6, each level with its own output folder, gives SIGNOFF PASS at the lane (30 checks, 1,356 s, the lock compared) and at the chip (31 checks; mutants 26 of 30, 86.7% by the locked bench alone against the bar of 85%). The documentation's page "Releases" says what each release delivers, how to rebuild it and its known limits, and the run records "make signoff, runs 4 and 5" and "make signoff, run 6" give every step. After the release, `make signoff` run 7 (a fresh clone of 5a6097f, with a lane ECO round of diodes at the SRAM inputs, f4db304) cleared the stricter antenna miss (0 gates above 220 on the chip's GDS) and passed the lane's sign-off and release bar, but its chip missed setup after the ECO (-0.132 ns); run 7b, in a copy of its tree with a chip ECO step for that path (c2e94f9), missed setup by -0.067 ns on a path that the ECO's shift round lengthens. The flow was therefore returned to that of release 1.1, and the run record "make signoff, run 7 (the antenna repair) and run 7b (the chip's second ECO round)" gives both runs.

Release 1.2 is in progress and not signed off. Its flow (ca1e90c and later) puts the lane's diode round back, places the chip at a density of 0.46 with margins on the repair after global routing, moves the shift hold repairs' delay cells to their sinks with a func round after the ECO's shift round, and gives the chip's tree a slew target. In trials on copies of run 7's databases (run record "Chip timing before the ECO, the shift repairs and the clock slew (trials A to E)") the routed chip met setup before its ECO on run 7's lane (+0.145 and +0.078 ns, against -0.416 ns in run 7) and left two short paths to it on release 1.1's lane (-0.276 ns), and the chips of trials A and C passed every check of the chip's sign-off except the record of their main figures (routed wire, excepted endpoints, and in C setup slack above the recorded one), with 138.2 mW on the bench workload; the stricter antenna deck marked no gate on trial C's GDS. No `make signoff` has run on this flow yet, so release 1.1 stays the signed-off release.

Release 1.0 is the build of `make signoff` run 2 (from a fresh clone of 04137f3, fast-forwarded during its first phase to dfbc506): SIGNOFF PASS at the lane (30 checks) and at the chip (31 checks) and at both release bars. Commit 0d5893b records that release; the repository holds no tag.

## RTL freeze

RTL freeze for release 1.1 is declared with the commit that adds the specification's section "RTL freeze, release 1.1": the RTL under `rtl/` is that of commit 98b24a5 (the clock gates) and is frozen. The reasons are the runs on that RTL: the locked lane and chip benches pass, the gates-open comparison of every port in every cycle passes on every locked bench run, the quiet benches and the directed tests (and fails with one enable tied low), and the directed tests of histogram forwarding, baseline precompute, each reset in mid-traffic and the gated-ungated race pass in Verilator and Icarus. A later RTL change needs a reason from a report, a review or a failing test.

Release 1.0's freeze was declared at commit 29bbe99 on the RTL of 9a43b61. The outlines that 52% starting utilization gives that netlist, with the core height from the west pad column, are derived in the specification (section "RTL freeze"): the lane is 1,372.8 x 840.0 um and the chip 2,500 x 4,380 um with a 1,760 um core, of which the top column takes 387.2 um. Release 1.1 keeps them.

## Targets and results

Release 1.1 figures come from `make signoff` run 6 (a fresh clone of 7f5e668) unless the row says otherwise; each equals that of run 5 (d34d090).

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Setup and hold, lane (extracted, 5% OCV, all corners, both modes) | 0 violations | setup +0.065 ns (func, slow), hold +0.051 ns (func and shift, fast), no electrical violation | make signoff run 6 (7f5e668); release 1.0: +0.058 and +0.011 ns |
| Setup and hold, chip | 0 violations | setup +0.102 ns (func, slow), recovery +1.951 ns, hold +0.044 ns (fast), no electrical violation | make signoff run 6 (7f5e668); release 1.0: +0.156 and +0.054 ns |
| Flat timing across the hierarchy | 0 violations | func setup +0.081 ns and hold +0.137 ns (slow), +1.960 ns and +0.044 ns (fast); shift hold +0.137 ns (slow) and +0.044 ns (fast); readout at the FPGA pins +8.418 ns setup, +2.742 ns hold | flat reports of make signoff run 6 (7f5e668) |
| Benches, mutants, coverage | every run passes; 85% of mutants, 90% of lines and branches | lane: 15 bench items, mutants 27 of 30 (90.0% by the locked bench alone) and 20 of 20, lines 99.3% and branches 94.5%; chip: 18 bench items, mutants 27 of 30 (86.7% by the locked bench alone, 90% in release 1.0) and 18 of 20, lines 98.8% and branches 93.6%; gate-level runs pass on both levels | make signoff run 6 (7f5e668) |
| Fit length, `N_MAC` = 4 | at most 560 cycles | 525 (lane bench workload), 553 worst case (fitter, s = 1) | make signoff run 6 (525); lane sign-off 6 of release 1.0 (553; the fitter's RTL is gated but its schedule is unchanged) |
| Frame-to-window latency | at most 14 core cycles, fixed across lane phases | 11 or 12 core edges from the pin edge, depending on phase; fixed at 9 from the first synchronizer edge | latency step of make signoff run 6; open, see below |
| Same-cycle release | all four lanes, frame offsets up to four lane cycles | holds in all 50 setups, offsets 0 to 4 lane cycles | latency record (26a2001), chip bench `deskew` |
| Starting utilization | 52% | lane 51.9% at the floorplan, top column 51.1% | RTL freeze of release 1.0, specification |
| Channels between partitions | 40 um or less | 30 um | chip floorplan |
| Static IR drop | 3% per rail (1.5% lane, 1.5% chip) | lane 0.03% (0.36 mV); chip 0.69% (8.29 mV) | make signoff run 6 (7f5e668) |
| Core clock skew and insertion | 0.7 ns, at most 6.0 ns | 0.599 ns and 4.690 ns (slow), 0.256 ns and 2.039 ns (fast), top and lanes together | flat reports of make signoff run 6; release 1.0: 0.611 ns and 4.523 ns |
| Lane clock skew and insertion | 0.5 ns, 2.5 to 4.0 ns from the pad in all placements | skew 0.019 ns, insertion 2.901 to 3.747 ns (slow) in all four placements | flat reports of make signoff run 6 |
| DRC | no marker | lane 0 (862 rules); chip 0 with the kit's main and extra rules (863) and density (1,221 bond-pad markers inside the kit's pad cells are not counted by the sign-off) | make signoff run 6 (7f5e668) |
| LVS | clean | lane 11 of 11 items; chip 26 of 26 items | make signoff run 6 (7f5e668) |
| Clock slew | 150 ps | lane 65.5 ps, chip 142.4 ps; release 1.2's tree stage raises any clock buffer whose clock pins read over 140 ps at its slow estimate, which did not bound the trial chips: 128.0 ps (A) and 139.3 ps (C) under a buf_16 leaf whose scattered sinks the tree stage read at 74 to 80 ps | make signoff run 6 (7f5e668); release 1.0: 68.9 and 73.1 ps; ca1e90c; trial A's sign-off |
| Power, bench workload, release 1.0 | no goal in release 1.0 | lane 45.32 mW, chip 227.19 mW with the four lanes (typical corner, no glitch power) | make signoff run 2 (dfbc506) |
| Power, bench workload, release 1.1 | lane at most 35.0 mW, chip at most 175.0 mW | lane 28.56 mW (clock network 8.17, flops 13.03, SRAMs 5.97, other 1.39); chip 138.71 mW with the four lanes (the top 24.45 mW: clock network 10.78, flops 7.31, pads 6.06, other logic 0.31) | make signoff run 6 (7f5e668) |
| Power, quiet workload, release 1.0 | for the record | lane 41.50 mW, chip 211.16 mW with the four lanes at their quiet power | `scripts/power/quiet_power.sh` on a rebuild of 0d5893b |
| Power, quiet workload, release 1.1 | for the record | lane 24.16 mW, chip 119.61 mW with the four lanes at their quiet power | `scripts/power/quiet_power.sh` on the build of make signoff run 6 (7f5e668) |
| Gray pointer buses | 5.0 ns to the first stage, 1.0 ns spread | worst of eight in every placement: 0.508 ns and 0.109 ns (slow), 0.211 ns and 0.045 ns (fast) | flat reports of make signoff run 6 |
| Scan | five chains, every flop, flushed on the final netlists | all five chip chains flush on the final netlists, chains 0 to 3 through the lane copies (3,322 flops each) and chain 4 through the top (3,370 flops), with every one of the 16,658 flops on exactly one chain; the lane's own chain flushes | make signoff run 6 (7f5e668) |
| Four-state check | no control output unknown after reset | lane and chip pass (5,037 and 30,765 core cycles) | make signoff run 6 (7f5e668) |
| Antennas (stricter deck) | no gate above the deck's tolerance | release 1.1: missed and listed (`antenna_strict`): in each lane copy the two gates behind the pin `A_ADDR[4]` of the window SRAM `u_window.u_buf0`, at a ratio of 244.3 against 220 (170 um of Metal3 from the pin, the driving buffer joined only through a Metal4 jog; earlier records named the tied pin `A_BIST_ADDR[5]` beside it); three gates between 200 and 220 in the top stand within the tolerance; a lane ECO diode round cleared it in make signoff runs 7 and 7b (0 gates above 220, two at 200.2), but their chips missed setup; the round is in the flow again for release 1.2 (d5aa3f3), trial C's GDS of that flow has no marker and the row has left `signoff/pending` | make signoff runs 3 to 6; runs 7 and 7b (5a6097f, c2e94f9) |
| Setup before the chip's ECO | close to the target | -0.267 ns on the routed chip (ECO's extraction), +0.113 ns after its two func rounds; release 1.2's flow in trials: +0.145 ns (A) and +0.078 ns (C) on run 7's lane, -0.276 ns on two endpoints on release 1.1's lane (B) | make signoff runs 4 and 5; trials A to C (9706f1a, d5aa3f3), not a make signoff |
| Lane size | planned 16,000 cells | 27,652 logic cells at `N_MAC` = 4 (32,894 placed); the plan was corrected | make signoff run 4 (831e6b8) |
| Top size | planned 11,000 cells | 17,651 cells in the top after synthesis; 23,610 placed | make signoff run 6 (7f5e668) |

## What is closed and what is open

Closed in release 1.1: the lock of the specification's limits copied in, the power breakdown and load duty of release 1.0 and the estimate table, the review of the gating plan (CG1 to CG5 in the design review), the gated RTL and its freeze, the gate table, the gates-open comparison and the directed tests, the flow for the gates (placement at their flops' centroid, a buffered subtree under each gate, a balance script for gated and ungated sinks, the gate check at every saved database, smaller clock buffers, the tree's fanout split), the lane ECO's shift hold round, the chip ECO's buffer choice (the cause of its first-round loss), the quiet-workload figures before and after, and the power goals at both levels. Release 1.0's items stay closed as its page lists them.

Open:
- Release 1.2 (the stricter antenna repair with a chip that meets setup before its ECO) waits for one `make signoff` from a fresh clone of the current flow, with `signoff run --release` at both levels on its build. The record file's chip figures were renewed from trial C (`signoff run --record --only exceptions,slack,routing` on its build): the chip of the new placement has 10% more routed wire (2.105 against 1.921 mm), its setup slack moved (+0.178 against +0.035 ns) and its excepted endpoints count router diodes on the `rst_n` and `scan_in` nets (98, against 96 in run 6 and 100 in run 7b), which move between builds; the sign-offs of trials A and C failed only on those figures. A build whose figures differ again (trial A read +0.039 ns of setup) would fail that check once more.
- The stricter antenna deck marks two gates inside each lane's window SRAM at 244.3 in release 1.1 (the build of run 6), behind the pin `A_ADDR[4]`, whose wire reaches its driving buffer only through a Metal4 jog. The lane ECO's diode round clears it (make signoff runs 7 and 7b, and trial C's GDS of the current flow: no marker), so the row `antenna_strict` has left `signoff/pending`, and the check must pass in the next `make signoff`.
- The routed chip's setup before its ECO still moves by 0.2 to 0.4 ns between builds of one flow (trials A to C), and the ECO's `repair_design` splits nets whose fanout only router diodes push over 8 with buffers at the driver on no wire (in trial A one such buffer cost 0.29 ns, won back by the ECO's third func round).
- A shift round whose cells stand at their sinks gives less hold delay than its repair estimated (trial A's first shift round ended 0.042 ns short, the second closed it; trial C ended at +0.041 ns against the round's 0.05 ns margin).
- The frame-to-window latency takes two values across lane phases (11 or 12 core edges from the pin edge, 74.5 to 81.2 ns). A count of core edges after an asynchronous pin edge always varies by one with phase, so the reading "one count for every phase" cannot be met by a synchronizer. It is listed in `signoff/pending` (`latency_fixed`), and the latency record gives the table over frame offsets.
- The locked chip bench alone catches 26 of the gated RTL's 30 mutants (86.7%), above the specification's 85% and below release 1.0's 90%; with the project's extra benches 27 of 30. Survivors and the reasoning for each are in the bench and mutants record (reasoning, not a proof); control mutant 97 survives because each gated register keeps its release 1.0 load condition beside the gate's identical enable.
- Three gate enables open more often than their groups' values change (the lane's peak trackers, `ro_format`'s record body, `cmd_decode`'s packet and T0 candidate); each is the outer load condition of release 1.0's RTL (specification, "RTL freeze, release 1.1").
- The gates' test enable is `scan_en` or the core reset, not `scan_en` alone as the plan had it, since a two-state simulator clears a gated register only at a clock edge (specification, "Clock gating"). Groups over 64 flops sit under one gate (up to 129), and groups whose load condition is deep logic stay ungated.
- In `hist_bank` the stage address and dump fields are gated on an increment or dump in their stage, as the plan gives them, where release 1.0 loaded them every cycle; they differ from release 1.0 only in cycles whose valid bit is low.
- A command packet under way when the readout reset ends is counted as dropped, where the specification says it is ignored (as in release 1.0; found by the directed tests).
- Release 1.1's chip clock slew is 142.4 ps at its worst sink (`u_ro_format/u_dump/bin_select[0]`), inside the 150 ps limit with little room; the tree stage's slew target of release 1.2 does not bound it: trials A and C read 128.0 and 139.3 ps under a `buf_16` leaf whose sinks lie 400 um and more apart, so a limit on the leaf nets' span is still to be made.
- Lane mutant 27 was proved equivalent by sign-off in runs 5 and 6 and survived in run 7 on the same RTL, where its analyses reached no verdict within their CPU limits; the release bar of the same build set it aside (run record of runs 7 and 7b). The command decided differently on the same input; the bar passed either way.
- The sign-off command does not check fill density on the lane, and at a release of over 10,000 cells it leaves out the kit's extra DRC rules; the sign-off runs of `make signoff` run them on both levels.

## Running it

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's self-test and checks the generated cases, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the latency bench, the four-state check, the gates-open comparison (every locked bench run, the quiet benches and the directed tests on the gated RTL and on a build whose gates pass the clock straight through, compared at every port in every cycle), the lane flow through global placement with its placement check and a scan flush, and early sign-off on the placed lane and the synthesized chip. It ends with one line `N passed, N failed`.

Other targets: `make lane-place`, `make lane-final`, `make lane-views`, `make chip-place`, `make chip-final`, `make xcheck`, `make scan-flush`, `make latency`, `make gray-report`, `make clock-report`, `make flat-timing`, `make antenna-strict` (the stricter antenna deck on the chip GDS) and `make antenna-strict-selftest`, `make directed-tests`, `make gates-open`, `make quiet-power` (the quiet workload on the built databases by the sign-off command's power check), `make power-estimate` and `make gate-table` (the power plan's tables, which need a built release 1.0 beside the checkout), `make lane-picture` and `make chip-gates-picture` (layout pictures with the clock gates and gated flops marked), `scripts/gated_paths.tcl` (worst gated and ungated paths and gating checks of a final database), `make handoff` (gathers both levels' views into `build/handoff/` from a signed-off build, checks them, and `make handoff-selftest` shows the check failing), and `make signoff`, which rebuilds both levels to GDS and signs them off in five phases with steps side by side (lane to views; lane sign-off beside the chip build; chip sign-off beside the stricter antenna check; scan flushes, four-state check, latency bench and flat reports; hand-off), prints each step's wall time and ends in one summary line. The release bars are applied afterwards on the built tree, each level with its own output folder: `signoff run signoff/lane.toml --release --out build/signoff_release/lane`, then the same for `signoff/chip.toml`. The project's own checks keep a measured miss (exit status 2) as a row of `signoff/pending` under a key without a colon.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in slang front end), Verilator, Icarus Verilog, KLayout, Python 3 (with NumPy for the layer parasitics fit), the klayout Python module of `$PYTHON_EXE` for the antenna self-test and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `lane/`, `top/`, `mem/` (SRAM wrappers), `common/` (two-flop synchronizer, reset synchronizer, clock multiplexer, clock buffer and, from release 1.1, the clock gate wrapper) |
| `tb/` | lane, chip and latency benches, four-state bench |
| `model/` | bit-true reference model and case generator |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS configurations and Tcl hooks per level |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
