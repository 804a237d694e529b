# Buckie-DPP

Buckie-DPP is a four-channel digital pulse processor for neutron time-of-flight detectors in IHP SG13G2 at a 140 MHz core clock. Four double-data-rate ADC lanes enter on the west edge. Each lane is a hardened partition (`dpp_lane`, placed four times) that captures and aligns its ADC, removes the baseline, catches pulses into windows in a pair of SRAMs and fits each window with a template and its derivative, refitting it as two pulses when the residual is high. The top (`dpp_chip`) decodes in-band commands, releases samples to all four lanes in the same cycle, merges the fitted events, stamps their time of flight against the beam-pulse marker, fills a 1,024-bin histogram in four two-port SRAMs and sends events, histogram dumps and status to the readout FPGA on the east edge.

![Routed chip of release 1.2 (make signoff run 8): pad ring and seal, the four lanes with their SRAMs on the west, the turned histogram SRAMs along the east edge](runs/chip_routed_run8.png)

**Status: release 1.3, release 1.2's chip with functional ECO 1 (a command packet cut by the end of the readout reset is ignored and not counted), is not yet signed off: the `make signoff` that rebuilds release 1.2 and applies the ECO (run 9, a fresh clone of 4338b6d) was in its third phase when this was written. Release 1.2 stays the signed-off release.** In run 9 the lane signed off again (SIGNOFF PASS, 30 checks), release 1.2's chip was rebuilt byte for byte as run 8 built it (routed, ECO and final databases), and the ECO's databases equal those of trial 2 (run record "make signoff, run 9 (release 1.3, first phases)"). The ECO was judged on copies of release 1.2's signed-off chip (run record "ECO 1 on release 1.2's chip (trials 1 and 2)"): the directed test `chip_reset_cut` fails on release 1.2's RTL in all eight of its cases and passes on the patched RTL; the patch adds five cells beside `u_cmd_rx` and one clock buffer, frees four cells and moves none; and sign-off of the ECO'd chip (`signoff/chip_eco1.toml`) in trial 2 gives SIGNOFF PASS (31 checks: frozen, the goals on the ECO's size, equivalence with the patched netlist and RTL, DRC and LVS among them), with setup +0.178 ns, hold +0.041 ns and 138.17 mW as in release 1.2, and the stricter antenna check, the five scan flushes, the flat reports and the hand-off pass on it; `signoff run --release` on that build gives SIGNOFF PASS (32 checks, mutants 26 of 30 by the locked bench alone, the same survivors as release 1.2's). The ECO follows the specification's rule for a change after sign-off: `rtl/`, `tb/` and the flow scripts that build release 1.2 are as they were at f5e2eac, the RTL change and the new test are the patch `eco/eco1.patch` that make applies to a copy in `build/eco1/src`, and `eco/` holds the scripts that bring release 1.2's final database to the patched netlist (specification, "ECO 1, release 1.3").

Release 1.2 (the stricter antenna repair, with a chip that meets setup before its ECO) is signed off at both levels by `make signoff` run 8, one command from a fresh clone of f5e2eac. Run 8 ran in one piece, with `build/` linked to an empty folder and nothing kept from an earlier tree: SIGNOFF PASS at the lane (30 checks) and at the chip (31 checks), the stricter antenna check passing (0 markers on the chip's GDS), its flat timing, clock, Gray bus, scan flush, four-state and hand-off steps passing, and the latency as the only listed miss, `latency_fixed` ("17 passed, 0 failed" in 12,124 s). The power goals hold: 28.57 mW per lane (at most 35.0) and 138.17 mW for the chip (at most 175.0) on the bench workload. The routed chip met setup before its ECO (+0.078 ns by the ECO's extraction, against -0.267 ns in release 1.1), and the chip signs off at +0.178 ns of setup and +0.041 ns of hold. `signoff run --release` on run 8's build, each level with its own output folder, gives SIGNOFF PASS at the lane (30 checks, 1,757 s, the lock compared) and at the chip (31 checks, 3,888 s; mutants 26 of 30, 86.7% by the locked bench alone against the bar of 85%). Release 1.2 keeps release 1.1's RTL, benches, ports and limits. Its flow puts the lane ECO's diode round at the SRAM inputs back (d5aa3f3), places the chip's top at a density of 0.46 with slew and capacitance margins on the repair after global routing (9706f1a), moves the shift hold repairs' delay cells to their sinks and follows the chip ECO's shift round with a func round that may only size, swap pins and buffer (d5aa3f3), and gives the chip's tree stage a slew target (ca1e90c). The documentation's page "Releases" says what each release delivers, how to rebuild it and its known limits; the run records "make signoff, run 8 (release 1.2)" and "Chip timing before the ECO, the shift repairs and the clock slew (trials A to E)" give the run and the trials behind the flow.

Release 1.1 (clock gating) is the build of `make signoff` run 6, one command from a fresh clone of 7f5e668: SIGNOFF PASS at the lane (30 checks) and at the chip (31 checks) and at both release bars, with the stricter antenna check (`antenna_strict`) and the latency (`latency_fixed`) as listed misses; every figure of run 6 equals that of run 5 (d34d090). Runs 7 and 7b, the first attempts at the antenna repair (5a6097f, c2e94f9), cleared the antenna miss but their chips missed setup after the ECO (-0.132 and -0.067 ns), and the flow went back to release 1.1's until the trials had found the cause (run record "make signoff, run 7 (the antenna repair) and run 7b (the chip's second ECO round)").

Release 1.0 is the build of `make signoff` run 2 (from a fresh clone of 04137f3, fast-forwarded during its first phase to dfbc506): SIGNOFF PASS at the lane (30 checks) and at the chip (31 checks) and at both release bars. Commit 0d5893b records that release; the repository holds no tag.

## RTL freeze

RTL freeze for release 1.1 is declared with the commit that adds the specification's section "RTL freeze, release 1.1": the RTL under `rtl/` is that of commit 98b24a5 (the clock gates) and is frozen. The reasons are the runs on that RTL: the locked lane and chip benches pass, the gates-open comparison of every port in every cycle passes on every locked bench run, the quiet benches and the directed tests (and fails with one enable tied low), and the directed tests of histogram forwarding, baseline precompute, each reset in mid-traffic and the gated-ungated race pass in Verilator and Icarus. A later RTL change needs a reason from a report, a review or a failing test.

Release 1.0's freeze was declared at commit 29bbe99 on the RTL of 9a43b61. The outlines that 52% starting utilization gives that netlist, with the core height from the west pad column, are derived in the specification (section "RTL freeze"): the lane is 1,372.8 x 840.0 um and the chip 2,500 x 4,380 um with a 1,760 um core, of which the top column takes 387.2 um. Release 1.1 keeps them.

## Targets and results

Release 1.2 figures come from `make signoff` run 8 (a fresh clone of f5e2eac) unless the row says otherwise; release 1.1's (run 6, 7f5e668) stand beside those that changed.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Setup and hold, lane (extracted, 5% OCV, all corners, both modes) | 0 violations | setup +0.065 ns (func, slow), hold +0.053 ns (shift, fast), no electrical violation | make signoff run 8 (f5e2eac); release 1.1: +0.065 and +0.051 ns; release 1.0: +0.058 and +0.011 ns |
| Setup and hold, chip | 0 violations | setup +0.178 ns (func, slow), recovery +0.695 ns, hold +0.041 ns (fast), no electrical violation | make signoff run 8 (f5e2eac); release 1.1: +0.102 ns, recovery +1.951 ns, +0.044 ns; release 1.0: +0.156 and +0.054 ns |
| Flat timing across the hierarchy | 0 violations | func setup +0.081 ns and hold +0.126 ns (slow), +1.870 ns and +0.041 ns (fast); shift hold +0.126 ns (slow) and +0.041 ns (fast); lane boundaries +2.017 ns setup and +0.290 ns hold (slow); readout at the FPGA pins +8.359 ns setup, +2.580 ns hold | flat reports of make signoff run 8 (f5e2eac); release 1.1: hold +0.137 and +0.044 ns, readout +8.418 and +2.742 ns |
| Benches, mutants, coverage | every run passes; 85% of mutants, 90% of lines and branches | lane: 15 bench items, mutants 27 of 30 (90.0% by the locked bench alone) and 20 of 20, lines 99.3% and branches 94.5%; chip: 18 bench items, mutants 27 of 30 (86.7% by the locked bench alone, 90% in release 1.0) and 18 of 20, lines 98.8% and branches 93.6%; gate-level runs pass on both levels | make signoff run 8 (f5e2eac), as in release 1.1 |
| Fit length, `N_MAC` = 4 | at most 560 cycles | 525 (lane bench workload), 553 worst case (fitter, s = 1) | make signoff run 8 (525); lane sign-off 6 of release 1.0 (553; the fitter's RTL is gated but its schedule is unchanged) |
| Frame-to-window latency | at most 14 core cycles, fixed across lane phases | 11 or 12 core edges from the pin edge, depending on phase; fixed at 9 from the first synchronizer edge | latency step of make signoff run 8; open, see below |
| Same-cycle release | all four lanes, frame offsets up to four lane cycles | holds in all 50 setups, offsets 0 to 4 lane cycles | latency record (26a2001), chip bench `deskew` |
| Starting utilization | 52% | lane 51.9% at the floorplan, top column 51.1% | RTL freeze of release 1.0, specification |
| Channels between partitions | 40 um or less | 30 um | chip floorplan |
| Static IR drop | 3% per rail (1.5% lane, 1.5% chip) | lane 0.03% (0.36 mV); chip 0.69% (8.24 mV) | make signoff run 8 (f5e2eac); release 1.1: 8.29 mV |
| Core clock skew and insertion | 0.7 ns, at most 6.0 ns | 0.557 ns and 4.736 ns (slow), 0.217 ns and 2.044 ns (fast), top and lanes together | flat reports of make signoff run 8; release 1.1: 0.599 ns and 4.690 ns; release 1.0: 0.611 ns and 4.523 ns |
| Lane clock skew and insertion | 0.5 ns, 2.5 to 4.0 ns from the pad in all placements | skew 0.019 ns, insertion 2.901 to 3.745 ns (slow) in all four placements | flat reports of make signoff run 8; release 1.1: 2.901 to 3.747 ns |
| DRC | no marker | lane 0 (862 rules); chip 0 with the kit's main and extra rules (863) and density (1,221 bond-pad markers inside the kit's pad cells are not counted by the sign-off) | make signoff run 8 (f5e2eac) |
| LVS | clean | lane 11 of 11 items; chip 26 of 26 items | make signoff run 8 (f5e2eac) |
| Clock slew | 150 ps | lane 65.6 ps, chip 139.3 ps at `u_evt_merge/hist_inc[1]`, under a `buf_16` leaf whose five loads span 552 um; the tree stage's slew target (raise any clock buffer whose pins read over 140 ps at its slow estimate, ca1e90c) raised no buffer, so it does not bound this figure | make signoff run 8 (f5e2eac); release 1.1: 65.5 and 142.4 ps; release 1.0: 68.9 and 73.1 ps |
| Power, bench workload, release 1.0 | no goal in release 1.0 | lane 45.32 mW, chip 227.19 mW with the four lanes (typical corner, no glitch power) | make signoff run 2 (dfbc506) |
| Power, bench workload, release 1.1 | lane at most 35.0 mW, chip at most 175.0 mW | lane 28.56 mW (clock network 8.17, flops 13.03, SRAMs 5.97, other 1.39); chip 138.71 mW with the four lanes (the top 24.45 mW: clock network 10.78, flops 7.31, pads 6.06, other logic 0.31) | make signoff run 6 (7f5e668) |
| Power, bench workload, release 1.2 | lane at most 35.0 mW, chip at most 175.0 mW | lane 28.57 mW (clock network 8.17, flops 13.03, SRAMs 5.97, other 1.39); chip 138.17 mW with the four lanes (the top 23.87 mW: clock network 10.13, flops 7.31, pads 6.12, other logic 0.32) | make signoff run 8 (f5e2eac) |
| Power, quiet workload, release 1.0 | for the record | lane 41.50 mW, chip 211.16 mW with the four lanes at their quiet power | `scripts/power/quiet_power.sh` on a rebuild of 0d5893b |
| Power, quiet workload, release 1.1 | for the record | lane 24.16 mW, chip 119.61 mW with the four lanes at their quiet power | `scripts/power/quiet_power.sh` on the build of make signoff run 6 (7f5e668) |
| Power, quiet workload, release 1.2 | for the record | lane 24.16 mW, chip 119.06 mW with the four lanes at their quiet power | `scripts/power/quiet_power.sh` on the build of make signoff run 8 (f5e2eac) |
| Gray pointer buses | 5.0 ns to the first stage, 1.0 ns spread | worst of eight in every placement: 0.508 ns and 0.109 ns (slow), 0.211 ns and 0.045 ns (fast) | flat reports of make signoff run 8, as in release 1.1 |
| Scan | five chains, every flop, flushed on the final netlists | all five chip chains flush on the final netlists, chains 0 to 3 through the lane copies (3,322 flops each) and chain 4 through the top (3,370 flops), with every one of the 16,658 flops on exactly one chain; the lane's own chain flushes | make signoff run 8 (f5e2eac) |
| Four-state check | no control output unknown after reset | lane and chip pass (5,037 and 30,765 core cycles) | make signoff run 8 (f5e2eac) |
| Antennas (stricter deck) | no gate above the deck's tolerance | release 1.2: 0 markers on the chip's sealed and filled GDS, with the lane ECO's 57 diodes in line with the SRAM inputs; release 1.1 missed it (listed as `antenna_strict`): in each lane copy the two gates behind the pin `A_ADDR[4]` of the window SRAM `u_window.u_buf0` at a ratio of 244.3 against 220 (the driving buffer joined only through a Metal4 jog), and three gates between 200 and 220 in the top stood within the tolerance | make signoff run 8 (f5e2eac); release 1.1: make signoff runs 3 to 6 |
| Setup before the chip's ECO | close to the target | +0.078 ns on the routed chip (ECO's extraction; hold +0.114 ns), +0.178 ns after its first func round (six cells); the repair after global routing took the chip from -1.645 ns on 177 endpoints to +0.118 ns | make signoff run 8 (f5e2eac), as in trial C; release 1.1: -0.267 ns routed, +0.113 ns after two func rounds (runs 4 and 5) |
| Lane size | planned 16,000 cells | 27,652 logic cells at `N_MAC` = 4 (32,955 placed with the 57 diodes; 32,894 in release 1.1); the plan was corrected | make signoff run 8 (f5e2eac); make signoff run 4 (831e6b8) |
| Top size | planned 11,000 cells | 17,651 cells in the top after synthesis; 23,855 placed | make signoff run 8 (f5e2eac); release 1.1: 23,610 placed |
| ECO 1 (release 1.3): cut packet after a reset | ignored and not counted (specification, "Resets") | `chip_reset_cut` fails on release 1.2's RTL in all eight cases (1 dropped packet in six, a status request or a T0 executed from the tail in two) and passes on the patched RTL | run record "ECO 1 on release 1.2's chip (trials 1 and 2)" (4338b6d); `make eco1-test` |
| ECO 1: size and sign-off of the ECO'd chip | goals on the ECO's size (specification, "ECO 1, release 1.3"): at most 7 cells added, 5 removed, 0 moved, 76 nets rerouted | 7 added, 5 removed, 0 moved, 52 nets rerouted; SIGNOFF PASS `chip_eco1` (31 checks), setup +0.178 ns, hold +0.041 ns, 138.17 mW, clock slew 127.4 ps, stricter antenna deck 0 gates | trial 2 on a copy of make signoff run 8's chip (4338b6d); not yet from a `make signoff` |

## What is closed and what is open

In progress for release 1.3: ECO 1 (the packet cut by the readout reset), with its test, patch, scripts, sign-off configuration and hand-off in the repository and judged on copies of release 1.2's chip; it is closed once a `make signoff` signs off `chip_eco1`.

Closed in release 1.2: the stricter antenna check (the lane ECO's diodes at the SRAM inputs; 0 markers on the chip's GDS in run 8), the chip's setup before its ECO (cause: the top column packed to 84% after the tree stage, with detoured wires that the repair after global routing did not see; fixed by placement density and repair margins), shift hold cells at their sinks with a func round after the shift round, pin-swapped cells rerouted by the ECO, the trace of run 7b's four added excepted endpoints (router diodes on the `scan_in` nets), the cause of the chip's clock slew in release 1.1, `.ci/run` installing Icarus when it is missing, and the record of lane mutant 27's differing verdicts.

Closed in release 1.1: the lock of the specification's limits copied in, the power breakdown and load duty of release 1.0 and the estimate table, the review of the gating plan (CG1 to CG5 in the design review), the gated RTL and its freeze, the gate table, the gates-open comparison and the directed tests, the flow for the gates (placement at their flops' centroid, a buffered subtree under each gate, a balance script for gated and ungated sinks, the gate check at every saved database, smaller clock buffers, the tree's fanout split), the lane ECO's shift hold round, the chip ECO's buffer choice (the cause of its first-round loss), the quiet-workload figures before and after, and the power goals at both levels. Release 1.0's items stay closed as its page lists them.

Open:
- The excepted endpoints in the record file count router diodes and bond pad pins on the `rst_n` and `scan_in` nets, which move with routing and ECO rounds (98 in run 8, 100 in run 7b), so a build whose routing changes may fail the record check until its figures are renewed.
- The routed chip's setup before its ECO moved by 0.2 to 0.4 ns between builds of one flow in the trials (A to C); run 8 repeated trial C (+0.078 ns), but a change in the lane's views can move it again. The ECO's `repair_design` splits nets whose fanout only router diodes push over 8 with buffers at the driver on no wire (in trial A one such buffer cost 0.29 ns, won back by the ECO's third func round; in run 8 the round changed nothing).
- A shift round whose cells stand at their sinks gives less hold delay than its repair estimated (trial A's first shift round ended 0.042 ns short and the second closed it; in run 8 the first round ended at +0.041 ns against its 0.05 ns margin).
- The frame-to-window latency takes two values across lane phases (11 or 12 core edges from the pin edge, 74.5 to 81.2 ns). A count of core edges after an asynchronous pin edge always varies by one with phase, so the reading "one count for every phase" cannot be met by a synchronizer. It is listed in `signoff/pending` (`latency_fixed`), and the latency record gives the table over frame offsets.
- The locked chip bench alone catches 26 of the gated RTL's 30 mutants (86.7% at the release bars of runs 6 and 8), above the specification's 85% and below release 1.0's 90%; with the project's extra benches 27 of 30. Survivors and the reasoning for each are in the bench and mutants record (reasoning, not a proof); control mutant 97 survives because each gated register keeps its release 1.0 load condition beside the gate's identical enable.
- Three gate enables open more often than their groups' values change (the lane's peak trackers, `ro_format`'s record body, `cmd_decode`'s packet and T0 candidate); each is the outer load condition of release 1.0's RTL (specification, "RTL freeze, release 1.1").
- The gates' test enable is `scan_en` or the core reset, not `scan_en` alone as the plan had it, since a two-state simulator clears a gated register only at a clock edge (specification, "Clock gating"). Groups over 64 flops sit under one gate (up to 129), and groups whose load condition is deep logic stay ungated.
- In `hist_bank` the stage address and dump fields are gated on an increment or dump in their stage, as the plan gives them, where release 1.0 loaded them every cycle; they differ from release 1.0 only in cycles whose valid bit is low.
- In releases 1.0 to 1.2 a command packet under way when the readout reset ends is counted as dropped, or executed where its tail reads as a well-formed packet, where the specification says it is ignored. ECO 1 (release 1.3) corrects it; until a `make signoff` has signed off the ECO'd chip, the signed-off chip is release 1.2's.
- The chip's clock slew is 139.3 ps at its worst sink in release 1.2 (`u_evt_merge/hist_inc[1]`; 142.4 ps at `u_ro_format/u_dump/bin_select[0]` in release 1.1), 11 ps inside the 150 ps limit. The tree stage's slew target raised no buffer in run 8: the leaf that sets the figure is already a `buf_16`, and its five loads span 552 um of the column's height (`hist_inc[1]` stands 321 um above it, three `u_hist1` flops 170 to 230 um below), so a routine rebuild is not yet held under the limit by a margin. A step that clones such a leaf took a copy of run 8's chip to 118.0 ps (trial F in the run record "make signoff, run 8 (release 1.2)"); it is not in the flow, since ECO 1 leaves release 1.2's tree as it is and `flow/common/eco.tcl` is back at f5e2eac's content. ECO 1 splits only the readout clock `clk_ro`, whose single `buf_8` its new flop took over the fanout limit: the two `u_rst_ro` flops, 660 um away, now hang on a `buf_8` of their own.
- Lane mutant 27 was proved equivalent by sign-off in runs 5, 6 and 8 and survived in run 7 on the same RTL, where its analyses reached no verdict within their CPU limits (run record of runs 7 and 7b). The command decided differently on the same input; the bar passed either way.
- The sign-off command does not check fill density on the lane, and at a release of over 10,000 cells it leaves out the kit's extra DRC rules; the sign-off runs of `make signoff` run them on both levels.

## Running it

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's self-test and checks the generated cases, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the latency bench, the four-state check, the gates-open comparison (every locked bench run, the quiet benches and the directed tests on the gated RTL and on a build whose gates pass the clock straight through, compared at every port in every cycle), ECO 1's function (`make eco1-function`: `signoff run --only lock,design,bench` on `chip_eco1`, with make applying the patch to a copy first) and its test on both RTLs (`make eco1-test`: `chip_reset_cut` must pass on the patched RTL and fail on release 1.2's, and every other directed test pass on both), the lane flow through global placement with its placement check and a scan flush, and early sign-off on the placed lane and the synthesized chip. It ends with one line `N passed, N failed`.

Other targets: `make lane-place`, `make lane-final`, `make lane-views`, `make chip-place`, `make chip-final`, `make xcheck`, `make scan-flush`, `make latency`, `make gray-report`, `make clock-report`, `make flat-timing`, `make antenna-strict` (the stricter antenna deck on the chip GDS) and `make antenna-strict-selftest`, `make directed-tests`, `make gates-open`, `make quiet-power` (the quiet workload on the built databases by the sign-off command's power check), `make power-estimate` and `make gate-table` (the power plan's tables, which need a built release 1.0 beside the checkout), `make lane-picture` and `make chip-gates-picture` (layout pictures with the clock gates and gated flops marked), `scripts/gated_paths.tcl` (worst gated and ungated paths and gating checks of a final database), `make handoff` (gathers the views of the lane and of the ECO'd chip into `build/handoff/` from a signed-off build, checks them, and `make handoff-selftest` shows the check failing), `make eco1-final` (release 1.2's chip with ECO 1, in `build/eco1`), `make eco1-picture` (the ECO's cells marked), and `make signoff`, which rebuilds both levels to GDS, applies the ECO and signs off the lane, release 1.2's chip and the ECO'd chip in five phases with steps side by side (lane to views; lane sign-off beside the chip build and the ECO; both chips' sign-off beside the stricter antenna check of each; scan flushes, four-state checks, latency bench and flat reports of both chips; hand-off of the lane and the ECO'd chip), prints each step's wall time and ends in one summary line. The release bars are applied afterwards on the built tree, each level with its own output folder: `signoff run signoff/lane.toml --release --out build/signoff_release/lane`, then the same for `signoff/chip.toml` and `signoff/chip_eco1.toml`. The project's own checks keep a measured miss (exit status 2) as a row of `signoff/pending` under a key without a colon.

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
| `eco/` | ECO 1: the patch of the RTL and its test (`eco1.patch`), the netlist patch of the routed database (`cone_patch.py`, `patch.tcl`) and its make stages (`eco.mk`) |
| `signoff/` | sign-off configurations (`lane`, `chip`, and `chip_eco1` for the ECO'd chip), locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
