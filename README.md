# Buckie-DPP

Buckie-DPP is a four-channel digital pulse processor for neutron time-of-flight detectors in IHP SG13G2 at a 140 MHz core clock. Four double-data-rate ADC lanes enter on the west edge. Each lane is a hardened partition (`dpp_lane`, placed four times) that captures and aligns its ADC, removes the baseline, catches pulses into windows in a pair of SRAMs and fits each window with a template and its derivative, refitting it as two pulses when the residual is high. The top (`dpp_chip`) decodes in-band commands, releases samples to all four lanes in the same cycle, merges the fitted events, stamps their time of flight against the beam-pulse marker, fills a 1,024-bin histogram in four two-port SRAMs and sends events, histogram dumps and status to the readout FPGA on the east edge.

![Routed chip of release 1.4 (drawn from the GDS of make signoff-chip run 12; make signoff run 14 built the same GDS again, equal but for its header dates): pad ring and seal, the four lanes with their SRAMs on the west, the turned histogram SRAMs along the east edge](runs/chip_routed_run12.png)

**Status: release 1.4 is signed off. `make signoff` run 14, one run from a fresh clone of 73d1f7e, gave SIGNOFF PASS at the lane (30 checks) and at the chip (31 checks), and the stricter antenna check, the five scan flushes, the four-state check, the latency bench, the Gray, clock and flat timing reports and the hand-off passed; the release bars on its build gave SIGNOFF PASS at both levels (lane 30 checks, chip 31 checks).** Release 1.4 is the RTL of commit 1f1c5eb with ECO 1's change (c1e3d69): a window that ends above `TRIG_THR` holds the trigger so that the baseline follows a lasting level, every `STATUS` write gives one status record, the T0 offset constant is 5 so that a pulse with the beam pulse is filed against its own T0, and a command packet cut by the end of the readout reset is ignored (design review E1 to E4, specification "RTL freeze, release 1.4"). Each fix has a directed test that fails on the RTL before it, and the locked benches hold the changed rules (the trigger hold in the reference model, a beam ToF of 0 to 3 samples in the chip bench). Run record "make signoff, run 14 (release 1.4)".

Release 1.3 (release 1.2's chip with functional ECO 1) is signed off by `make signoff` run 9, a fresh clone of 4338b6d: SIGNOFF PASS at the lane (30 checks), at release 1.2's chip (31) and at the ECO'd chip `chip_eco1` (32), with every own check and the hand-off passing. Its patch and scripts stay in `eco/`, outside the build and CI, and run at commit 12dfe45. Release 1.2 is signed off by run 8 (f5e2eac), release 1.1 by run 6 (7f5e668) and release 1.0 by run 2 (dfbc506). The documentation's page "Releases" gives what each release delivers, how to rebuild it and its known limits.

## RTL freeze

The RTL of release 1.4 is that of commit 1f1c5eb (specification, "RTL freeze, release 1.4"). It opens the freeze for the four faults of design review E1 to E4, each with a directed test that fails before its fix, and since two of them are in the lane partition the chip is laid out again rather than patched.

RTL freeze for release 1.1 is declared with the commit that adds the specification's section "RTL freeze, release 1.1": the RTL under `rtl/` is that of commit 98b24a5 (the clock gates) and is frozen. The reasons are the runs on that RTL: the locked lane and chip benches pass, the gates-open comparison of every port in every cycle passes on every locked bench run, the quiet benches and the directed tests (and fails with one enable tied low), and the directed tests of histogram forwarding, baseline precompute, each reset in mid-traffic and the gated-ungated race pass in Verilator and Icarus. A later RTL change needs a reason from a report, a review or a failing test.

Release 1.0's freeze was declared at commit 29bbe99 on the RTL of 9a43b61. The outlines that 52% starting utilization gives that netlist, with the core height from the west pad column, are derived in the specification (section "RTL freeze"): the lane is 1,372.8 x 840.0 um and the chip 2,500 x 4,380 um with a 1,760 um core, of which the top column takes 387.2 um. Release 1.1 keeps them.

## Targets and results

Release 1.4's figures come from `make signoff` run 14 (a fresh clone of 73d1f7e); release 1.2's (run 8, f5e2eac) stand beside them, and rows without a release 1.4 figure are release 1.2's.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Setup and hold, lane (extracted, 5% OCV, all corners, both modes) | 0 violations | setup +0.080 ns (func, slow), hold +0.054 ns (shift, fast), no electrical violation | make signoff run 14; release 1.2: +0.065 and +0.053 ns (run 8) |
| Setup and hold, chip | 0 violations | setup +0.068 ns (func, slow), recovery +1.006 ns, hold +0.051 ns (fast, func and shift alike), no electrical violation | make signoff run 14; release 1.2: +0.178 ns, recovery +0.695 ns, +0.041 ns (run 8); release 1.1: +0.102 ns, recovery +1.951 ns, +0.044 ns; release 1.0: +0.156 and +0.054 ns |
| Flat timing across the hierarchy | 0 violations | func setup +0.068 ns and hold +0.112 ns (slow), +1.872 ns and +0.051 ns (fast); shift hold +0.112 ns (slow) and +0.045 ns (fast); lane boundaries +2.966 ns setup and +0.340 ns hold (slow), +0.120 ns hold (fast); ADC capture from the pins +4.211 ns setup and +0.340 ns hold (slow), +4.085 ns and +1.578 ns (fast); readout at the FPGA pins +8.123 ns setup, +2.780 ns hold | flat reports of make signoff run 14; release 1.2: func +0.081 and +0.126 ns, shift fast hold +0.041 ns, readout +8.359 and +2.580 ns (run 8) |
| Benches, mutants, coverage | every run passes; 85% of mutants, 90% of lines and branches | every locked run passes (lane 15 of 15, chip 18 of 18, on the RTL and on the netlists); by the locked benches alone, as the release bars count them: lane mutants 27 of 30 (90.0%) and control 18 of 20, lines 99.3% and branches 94.2%; chip mutants 26 of 30 (86.7%) and control 18 of 20, lines 98.9% and branches 93.2%; with the project's directed tests in the sign-off runs, lane control 20 of 20 and branches 94.4%, chip branches 93.6% | make signoff run 14 and its release bars; release 1.2: lane 27 of 30, chip 26 of 30 (run 8) |
| Fit length, `N_MAC` = 4 | at most 560 cycles | 525 (lane bench workload), 553 worst case (fitter, s = 1) | make signoff run 14 (525); lane sign-off 6 of release 1.0 (553; the fitter's RTL is gated but its schedule is unchanged) |
| Frame-to-window latency | at most 14 core cycles, fixed across lane phases | 11 or 12 core edges from the pin edge, depending on phase; fixed at 9 from the first synchronizer edge | latency step of make signoff run 14; open, see below |
| Same-cycle release | all four lanes, frame offsets up to four lane cycles | holds in all 50 setups, offsets 0 to 4 lane cycles | latency record (26a2001), chip bench `deskew` |
| Starting utilization | 52% | lane 51.9% at the floorplan, top column 51.1% | RTL freeze of release 1.0, specification |
| Channels between partitions | 40 um or less | 30 um | chip floorplan |
| Static IR drop | 3% per rail (1.5% lane, 1.5% chip) | lane 0.035% (0.42 mV); chip 0.70% (8.39 mV) | make signoff run 14; release 1.2: lane 0.36 mV, chip 8.24 mV (run 8) |
| Core clock skew and insertion | 0.7 ns, at most 6.0 ns | 0.563 ns and 4.793 ns (slow), 0.244 ns and 2.091 ns (fast), top and lanes together | flat reports of make signoff run 14; release 1.2: 0.557 ns and 4.736 ns (run 8); release 1.1: 0.599 ns and 4.690 ns; release 1.0: 0.611 ns and 4.523 ns |
| Lane clock skew and insertion | 0.5 ns, 2.5 to 4.0 ns from the pad in all placements | skew 0.018 ns, insertion 2.889 to 3.735 ns (slow) in all four placements | flat reports of make signoff run 14; release 1.2: 0.019 ns, 2.901 to 3.745 ns (run 8) |
| DRC | no marker | lane 0; chip 0 with the kit's main and extra rules and density (1,221 bond-pad markers inside the kit's pad cells are not counted by the sign-off) | make signoff run 14; release 1.2: the same, with 862 and 863 rules (run 8) |
| LVS | clean | lane 11 of 11 items; chip 26 of 26 items | make signoff run 14 |
| Clock slew | 150 ps | lane 63.5 ps, chip 82.5 ps (at `u_cmd_rx/pin_d[2]`) | make signoff run 14; release 1.2: lane 65.6 ps, chip 139.3 ps (run 8) |
| Power, bench workload, release 1.0 | no goal in release 1.0 | lane 45.32 mW, chip 227.19 mW with the four lanes (typical corner, no glitch power) | make signoff run 2 (dfbc506) |
| Power, bench workload, release 1.1 | lane at most 35.0 mW, chip at most 175.0 mW | lane 28.56 mW (clock network 8.17, flops 13.03, SRAMs 5.97, other 1.39); chip 138.71 mW with the four lanes (the top 24.45 mW: clock network 10.78, flops 7.31, pads 6.06, other logic 0.31) | make signoff run 6 (7f5e668) |
| Power, bench workload, release 1.2 | lane at most 35.0 mW, chip at most 175.0 mW | lane 28.57 mW (clock network 8.17, flops 13.03, SRAMs 5.97, other 1.39); chip 138.17 mW with the four lanes (the top 23.87 mW: clock network 10.13, flops 7.31, pads 6.12, other logic 0.32) | make signoff run 8 (f5e2eac) |
| Power, bench workload, release 1.4 | lane at most 35.0 mW, chip at most 175.0 mW | lane 28.84 mW (clock network 8.39, flops 13.10, SRAMs 5.97, other 1.38); chip 139.89 mW with the four lanes (the top 24.55 mW: clock network 10.75, flops 7.30, pads 6.12, other logic 0.38) | make signoff run 14 |
| Power, quiet workload, release 1.0 | for the record | lane 41.50 mW, chip 211.16 mW with the four lanes at their quiet power | `scripts/power/quiet_power.sh` on a rebuild of 0d5893b |
| Power, quiet workload, release 1.1 | for the record | lane 24.16 mW, chip 119.61 mW with the four lanes at their quiet power | `scripts/power/quiet_power.sh` on the build of make signoff run 6 (7f5e668) |
| Power, quiet workload, release 1.2 | for the record | lane 24.16 mW, chip 119.06 mW with the four lanes at their quiet power | `scripts/power/quiet_power.sh` on the build of make signoff run 8 (f5e2eac) |
| Gray pointer buses | 5.0 ns to the first stage, 1.0 ns spread | worst of eight in every placement: 1.112 ns and 0.706 ns (slow), 0.459 ns and 0.293 ns (fast) | flat reports of make signoff run 14; release 1.2: 0.508 ns and 0.109 ns (slow), 0.211 ns and 0.045 ns (fast) (run 8) |
| Scan | five chains, every flop, flushed on the final netlists | all five chip chains flush on the final netlists, chains 0 to 3 through the lane copies (3,331 flops each) and chain 4 through the top (3,371 flops), with every one of the 16,695 flops on exactly one chain; the lane's own chain flushes (3,331 flops) | make signoff run 14; release 1.2: 3,322 and 3,370 flops (run 8) |
| Four-state check | no control output unknown after reset | lane and chip pass (5,037 and 30,765 core cycles) | make signoff run 14; release 1.2 the same (run 8) |
| Antennas (stricter deck) | no gate above the deck's tolerance | release 1.4: no gate above 220 on the chip's sealed and filled GDS; its 8 markers lie on two gates of the top at a ratio of 213.4 (near 2,007 x 2,762 um), within the tolerance (make signoff run 14); release 1.2: 0 markers on the chip's sealed and filled GDS, with the lane ECO's 57 diodes in line with the SRAM inputs; release 1.1 missed it (listed as `antenna_strict`): in each lane copy the two gates behind the pin `A_ADDR[4]` of the window SRAM `u_window.u_buf0` at a ratio of 244.3 against 220 (the driving buffer joined only through a Metal4 jog), and three gates between 200 and 220 in the top stood within the tolerance | make signoff run 8 (f5e2eac); release 1.1: make signoff runs 3 to 6 |
| Setup before the chip's ECO | close to the target | release 1.4: -0.025 ns on the routed chip (ECO's extraction), +0.068 ns after the ECO's rounds (make signoff run 14); release 1.2: +0.078 ns on the routed chip (ECO's extraction; hold +0.114 ns), +0.178 ns after its first func round (six cells); the repair after global routing took the chip from -1.645 ns on 177 endpoints to +0.118 ns | make signoff run 8 (f5e2eac), as in trial C; release 1.1: -0.267 ns routed, +0.113 ns after two func rounds (runs 4 and 5) |
| Lane size | planned 16,000 cells | 27,758 logic cells at `N_MAC` = 4 (33,046 placed with the diodes; 27,652 and 32,955 in release 1.2); the plan was corrected | make signoff run 14; make signoff run 4 (831e6b8) |
| Top size | planned 11,000 cells | 17,665 cells in the top after synthesis; 24,028 placed | make signoff run 14; release 1.2: 17,651 and 23,855 (run 8); release 1.1: 23,610 placed |
| Faults found after sign-off (design review E1 to E4) | the specification's rules ("Command capture and decode", "Trigger and window", "Events", "T0 offset constant") | `chip_reset_cut` (8 cases), `lane_level_step`, `lane_level_step_large`, `lane_level_step_lost`, `lane_status_wait`, `lane_status_meet` and `chip_t0_beam` pass on release 1.4's RTL; all but `lane_status_meet`, which answers a mutant, fail on the RTL before the fixes (on the lane step 9 pulse records and 9 lost windows where 2 and 0 are due; 5 status records for 6 writes; 5 of 16 beam-pulse events against the previous T0) | `make directed-tests` on 139d217; the sign-off benches of both levels run them |

## What is closed and what is open

Closed in release 1.4: the locked benches with the changed rules (the lane's `test=registers` and the chip's `test=adc_reset` pass, and their rows of `signoff/pending` are gone), one `make signoff` from a fresh clone that signs off both levels (run 14), the readout clock buffer's fanout (the chip's tree stage gives the readout reset synchronizer a `buf_8` of its own), the shift rounds' hold cells that broke func setup (now in front of their endpoints), the baseline held frozen by a lasting level (E2), T0 filing at the beam pulse (E3), lost status records (E4) and the packet cut by the readout reset (E1, ECO 1's change, now in the RTL), each with its directed test, the specification, interface and reference model stating the new rules (the T0 offset derivation sampled by `model/t0_offset.py`), and the documents' open points on deskew, resync, status records, template invalidation, register writes, T0 latching and the ADC capture window, which now says that no delay cell sits on the capture paths and that flat timing reports the capture margins.

Closed in release 1.3: ECO 1 (signed off by make signoff run 9).

Closed in release 1.2: the stricter antenna check (the lane ECO's diodes at the SRAM inputs; 0 markers on the chip's GDS in run 8), the chip's setup before its ECO (cause: the top column packed to 84% after the tree stage, with detoured wires that the repair after global routing did not see; fixed by placement density and repair margins), shift hold cells at their sinks with a func round after the shift round, pin-swapped cells rerouted by the ECO, the trace of run 7b's four added excepted endpoints (router diodes on the `scan_in` nets), the cause of the chip's clock slew in release 1.1, `.ci/run` installing Icarus when it is missing, and the record of lane mutant 27's differing verdicts.

Closed in release 1.1: the lock of the specification's limits copied in, the power breakdown and load duty of release 1.0 and the estimate table, the review of the gating plan (CG1 to CG5 in the design review), the gated RTL and its freeze, the gate table, the gates-open comparison and the directed tests, the flow for the gates (placement at their flops' centroid, a buffered subtree under each gate, a balance script for gated and ungated sinks, the gate check at every saved database, smaller clock buffers, the tree's fanout split), the lane ECO's shift hold round, the chip ECO's buffer choice (the cause of its first-round loss), the quiet-workload figures before and after, and the power goals at both levels. Release 1.0's items stay closed as its page lists them.

Open:
- Under the trigger hold a negative `TRIG_THR` gives one window and then holds the trigger, where release 1.2 triggered window after window. The specification gives no meaning to a negative threshold beyond the compare, and the locked `test=registers` is the only user of one.
- `chip_t0_beam` runs on the RTL, without pad, clock-to-output or Gray-bus delays, so a pulse reaches the core up to about 6 ns sooner than in silicon; the ToF range of 0 to 3 samples at the corners comes from the derivation and `model/t0_offset.py`, not from a timed simulation. The limit of 255 waiting status records is not tested.
- The chip's global placement diverges on release 1.4's netlist at the default step bound and converges at 1.02 (`flow/chip/config.mk`), so a small netlist change can stop the chip build again.
- The chip's shift rounds put hold cells in front of their endpoints (`flow/chip/eco_hold.tcl`), which times each pass without parasitics on the nets it has just split, and gives an endpoint's func paths the whole cell: a flop or SRAM input that misses shift hold and has little func setup slack would fail func setup by the cell's delay. The func round after it may size, swap pins and buffer, but removes no delay cell. On run 14's chip the rounds cost func setup 0.004 ns. The ECO's first func round loses setup on the buffers that `repair_design` puts on nets over the fanout limit (from -0.025 to -0.171 ns in run 14, won back by the second func round), and a buffering move of `repair_timing` can stop a func round with `RSZ-0074` (seen once, run record "make signoff, runs 11 to 13 (release 1.4)").
- The chip's Gray pointer buses spread over up to 0.706 ns at the slow corner in release 1.4 (0.109 ns in release 1.2), within the limit of 1.0 ns (flat reports of run 14); the cause was not looked into.
- The excepted endpoints in the record file count router diodes and bond pad pins on the `rst_n` and `scan_in` nets, which move with routing and ECO rounds (98 in run 8, 100 in runs 7b and 14), so a build whose routing changes may fail the record check until its figures are renewed.
- The routed chip's setup before its ECO moved by 0.2 to 0.4 ns between builds of one flow in the trials (A to C); run 8 repeated trial C (+0.078 ns), but a change in the lane's views can move it again. The ECO's `repair_design` splits nets whose fanout only router diodes push over 8 with buffers at the driver on no wire (in trial A one such buffer cost 0.29 ns, won back by the ECO's third func round; in run 8 the round changed nothing).
- A shift round whose cells stand at their sinks gives less hold delay than its repair estimated (trial A's first shift round ended 0.042 ns short and the second closed it; in run 8 the first round ended at +0.041 ns against its 0.05 ns margin).
- The frame-to-window latency takes two values across lane phases (11 or 12 core edges from the pin edge, 74.5 to 81.2 ns). A count of core edges after an asynchronous pin edge always varies by one with phase, so the reading "one count for every phase" cannot be met by a synchronizer. It is listed in `signoff/pending` (`latency_fixed`), and the latency record gives the table over frame offsets.
- The locked chip bench catches 26 of the gated RTL's 30 mutants (86.7% in run 14's sign-off and release bar; survivors 11, 12, 24 and 31), above the specification's 85% and below release 1.0's 90%; the project's extra benches catch none of the four. Survivors and the reasoning for each are in the bench and mutants record (reasoning, not a proof); chip control mutant 97 survives because each gated register keeps its release 1.0 load condition beside the gate's identical enable. The locked lane bench alone leaves control mutants 94 and 97 (`u_event.push` and `!push_status` stuck at 1 in `lane_event`), which the project's directed tests `queue_full` and `lane_status_meet` catch in the lane's sign-off (control 20 of 20 there); the release bar counts the locked bench only.
- Three gate enables open more often than their groups' values change (the lane's peak trackers, `ro_format`'s record body, `cmd_decode`'s packet and T0 candidate); each is the outer load condition of release 1.0's RTL (specification, "RTL freeze, release 1.1").
- The gates' test enable is `scan_en` or the core reset, not `scan_en` alone as the plan had it, since a two-state simulator clears a gated register only at a clock edge (specification, "Clock gating"). Groups over 64 flops sit under one gate (up to 129), and groups whose load condition is deep logic stay ungated.
- In `hist_bank` the stage address and dump fields are gated on an increment or dump in their stage, as the plan gives them, where release 1.0 loaded them every cycle; they differ from release 1.0 only in cycles whose valid bit is low.
- The tree stage's slew target raises only clock buffers below `buf_16`, so a rebuild is not held under the chip's 150 ps clock slew limit by a margin: release 1.2 read 139.3 ps (at `u_evt_merge/hist_inc[1]`, under a `buf_16` leaf whose five loads span 552 um), release 1.4 reads 82.5 ps. A step that clones such a leaf took a copy of run 8's chip to 118.0 ps (trial F in the run record "make signoff, run 8 (release 1.2)"); it is not in the flow.
- Lane mutant 27 was proved equivalent by sign-off in runs 5, 6 and 8 and survived in run 7 on the same RTL, where its analyses reached no verdict within their CPU limits (run record of runs 7 and 7b). The command decided differently on the same input; the bar passed either way.
- The sign-off command does not check fill density on the lane, and at a release of over 10,000 cells it leaves out the kit's extra DRC rules; the sign-off runs of `make signoff` run them on both levels.

## Running it

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's self-test and checks the generated cases, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the latency bench, the four-state check, the stricter antenna deck's self-test, the gates-open comparison (every locked bench run, the quiet benches and the directed tests on the gated RTL and on a build whose gates pass the clock straight through, compared at every port in every cycle; a locked run listed in `signoff/pending` would have to fail alike on both builds, and none is listed), the lane flow through global placement with its placement check and a scan flush, and early sign-off on the placed lane and the synthesized chip. It ends with one line `N passed, N failed`.

Other targets: `make lane-place`, `make lane-final`, `make lane-views`, `make chip-place`, `make chip-final`, `make xcheck`, `make scan-flush`, `make latency`, `make gray-report`, `make clock-report`, `make flat-timing` (with the ADC capture margins from the chip's pins), `make antenna-strict` (the stricter antenna deck on the chip GDS) and `make antenna-strict-selftest`, `make directed-tests`, `make gates-open`, `make quiet-power` (the quiet workload on the built databases by the sign-off command's power check), `make power-estimate` and `make gate-table` (the power plan's tables, which need a built release 1.0 beside the checkout), `make lane-picture` and `make chip-gates-picture` (layout pictures with the clock gates and gated flops marked), `scripts/gated_paths.tcl` (worst gated and ungated paths and gating checks of a final database), `make handoff` (gathers the views of the lane and the chip into `build/handoff/` from a signed-off build, checks them, and `make handoff-selftest` shows the check failing), and `make signoff`, which rebuilds both levels to GDS and signs them off in five phases with steps side by side (lane to views; lane sign-off beside the chip build; chip sign-off beside the stricter antenna check; scan flushes, four-state check, latency bench and flat reports; hand-off), prints each step's wall time and ends in one summary line. `make signoff-chip` runs its chip half on a tree whose lane is built and signed off. The release bars are applied afterwards on the built tree, each level with its own output folder: `signoff run signoff/lane.toml --release --out build/signoff_release/lane`, then the same for `signoff/chip.toml`. The project's own checks keep a measured miss (exit status 2) as a row of `signoff/pending` under a key without a colon.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in slang front end), Verilator, Icarus Verilog, KLayout, Python 3 (with NumPy for the layer parasitics fit), the klayout Python module of `$PYTHON_EXE` for the antenna self-test and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `lane/`, `top/`, `mem/` (SRAM wrappers), `common/` (two-flop synchronizer, reset synchronizer, clock multiplexer, clock buffer and, from release 1.1, the clock gate wrapper) |
| `tb/` | lane, chip and latency benches, four-state bench |
| `model/` | bit-true reference model and case generator |
| `tests/cases/` | generated test cases |
| `tests/` | directed tests, quiet benches, gates-open models, and the antenna self-test |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS configurations and Tcl hooks per level |
| `eco/` | ECO 1 of release 1.3, outside the build and CI, which runs at commit 12dfe45: the patch of the RTL and its test (`eco1.patch`, now in the RTL), the netlist patch of the routed database (`cone_patch.py`, `patch.tcl`), its make stages (`eco.mk`) and its sign-off configuration (`chip_eco1.toml`, `chip_eco1.json`) |
| `signoff/` | sign-off configurations (`lane`, `chip`), locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
