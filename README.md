# Buckie-DPP

Buckie-DPP is a four-channel digital pulse processor for neutron time-of-flight detectors in IHP SG13G2 at a 140 MHz core clock. Four double-data-rate ADC lanes enter on the west edge. Each lane is a hardened partition (`dpp_lane`, placed four times) that captures and aligns its ADC, removes the baseline, catches pulses into windows in a pair of SRAMs and fits each window with a template and its derivative, refitting it as two pulses when the residual is high. The top (`dpp_chip`) decodes in-band commands, releases samples to all four lanes in the same cycle, merges the fitted events, stamps their time of flight against the beam-pulse marker, fills a 1,024-bin histogram in four two-port SRAMs and sends events, histogram dumps and status to the readout FPGA on the east edge.

![Routed chip: pad ring and seal, the four lanes with their SRAMs on the west, the turned histogram SRAMs along the east edge](runs/chip_routed.png)

**Status: release 1.0 is signed off; release 1.1 (clock gating) is in progress.** Release 1.0 is the build of `make signoff` run 2, from a fresh clone (04137f3, fast-forwarded during its first phase to dfbc506, which changes only the recorded figures): SIGNOFF PASS at the lane (30 checks) and at the chip (31 checks), with its flat timing, clock, Gray bus, scan flush, four-state, stricter antenna and hand-off steps passing and the latency as the listed miss `latency_fixed` ("17 passed, 0 failed" in 4 h 25 min), and `signoff run --release` passing at both levels. Commit 0d5893b records that release; the repository holds no tag. The documentation's page "Release 1.0" says what is delivered, how to rebuild it and its known limits.

Release 1.1 adds integrated clock gates and smaller clock buffers against the power goals of the specification (35.0 mW per lane and 175.0 mW for the chip on the bench workload). The gated RTL passes the locked benches, the gates-open comparison and the new directed tests, and the first gated lane came out at 28.80 mW (run record "Lane with clock gates, first build"). One `make signoff` of release 1.1 at both levels has not been run yet.

## RTL freeze

RTL freeze is declared at commit 29bbe99. The RTL under `rtl/` is that of commit 9a43b61 and is frozen. The outlines that 52% starting utilization gives the frozen netlist, with the core height from the west pad column, are derived in the specification (section "RTL freeze"): the lane is 1,372.8 x 840.0 um and the chip 2,500 x 4,380 um with a 1,760 um core, of which the top column takes 387.2 um.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Setup and hold, lane (extracted, 5% OCV, all corners, both modes) | 0 violations | setup +0.058 ns, hold +0.011 ns (shift, fast), no electrical violation | make signoff run 2 (dfbc506), equal to lane sign-off 6 |
| Setup and hold, chip | 0 violations | setup +0.156 ns (func, slow), recovery met, hold +0.054 ns (fast), no electrical violation | make signoff run 2 (dfbc506) |
| Flat timing across the hierarchy | 0 violations | func setup +0.058 ns and hold +0.119 ns (slow), +1.966 ns and +0.054 ns (fast); shift hold +0.158 ns (slow) and +0.054 ns (fast); readout at the FPGA pins +8.318 ns setup, +2.705 ns hold | flat reports of make signoff run 2 (dfbc506) |
| Benches, mutants, coverage | every run passes; 85% of mutants, 90% of lines and branches | lane: 15 bench items, mutants 27 of 30 and 20 of 20, coverage 99.3% and 97.4%; chip: 18 bench items (with `test=dsk_saturate`), mutants 27 of 30 and 19 of 20, coverage 98.9% and 96.6%; gate-level runs pass on both levels | make signoff run 2 (dfbc506) |
| Fit length, `N_MAC` = 4 | at most 560 cycles | 525 (lane bench workload), 553 worst case (fitter, s = 1) | make signoff run 2 (dfbc506) (525); lane sign-off 6 (553) |
| Frame-to-window latency | at most 14 core cycles, fixed across lane phases | 11 or 12 core edges from the pin edge, depending on phase; fixed at 9 from the first synchronizer edge | latency step of make signoff run 2 (dfbc506); open, see below |
| Same-cycle release | all four lanes, frame offsets up to four lane cycles | holds in all 50 setups, offsets 0 to 4 lane cycles | latency record (26a2001), chip bench `deskew` |
| Starting utilization | 52% | lane 51.9% at the floorplan, top column 51.1% | RTL freeze, specification |
| Channels between partitions | 40 um or less | 30 um | chip floorplan |
| Static IR drop | 3% per rail (1.5% lane, 1.5% chip) | lane 0.06% (0.70 mV); chip 1.17% (14.0 mV) | make signoff run 2 (dfbc506) |
| Core clock skew and insertion | 0.7 ns, at most 6.0 ns | 0.611 ns and 4.523 ns (slow), 0.333 ns and 2.037 ns (fast), top and lanes together | flat reports of make signoff run 2 (dfbc506) |
| Lane clock skew and insertion | 0.5 ns, 2.5 to 4.0 ns from the pad in all placements | skew 0.018 ns, insertion 2.823 to 3.673 ns (slow) in all four placements | flat reports of make signoff run 2 (dfbc506) |
| DRC | no marker | lane 0; chip 0 with the kit's main and extra rules and density (1,221 bond-pad markers inside the kit's pad cells are not counted by the sign-off) | make signoff run 2 (dfbc506) |
| LVS | clean | lane 11 of 11 items; chip 26 of 26 items | make signoff run 2 (dfbc506) |
| Clock slew | 150 ps | lane 68.9 ps, chip 73.1 ps | make signoff run 2 (dfbc506) |
| Power, bench workload, release 1.0 | no goal in release 1.0 | lane 45.32 mW, chip 227.19 mW with the four lanes (typical corner, no glitch power) | make signoff run 2 (dfbc506) |
| Power, quiet workload, release 1.0 | for the record | lane 41.50 mW, chip 211.16 mW with the four lanes at their quiet power | `scripts/power/quiet_power.sh` on a rebuild of 0d5893b |
| Power, bench workload, release 1.1 | lane at most 35.0 mW, chip at most 175.0 mW | lane 28.80 mW (first gated lane, not yet signed off); chip not yet measured | lane gating 1 (RTL of 98b24a5, flow of e0ece01) |
| Power, quiet workload, release 1.1 | for the record | lane 24.40 mW; chip not yet measured | lane gating 1, same build |
| Gray pointer buses | 5.0 ns to the first stage, 1.0 ns spread | worst of eight in every placement: 0.514 ns and 0.108 ns (slow), 0.212 ns and 0.037 ns (fast); all eight tabled | flat reports of make signoff run 2 (dfbc506) |
| Scan | five chains, every flop, flushed on the final netlists | all five chip chains flush on the final netlists, chains 0 to 3 through the lane copies (3,322 flops each) and chain 4 through the top (3,362 flops), with every one of the 16,650 flops on exactly one chain; the lane's own chain flushes | make signoff run 2 (dfbc506) |
| Four-state check | no control output unknown after reset | lane and chip pass (5,037 and 30,765 core cycles) | make signoff run 2 (dfbc506) |
| Antennas across block edges (stricter deck) | no gate above the deck's tolerance | passes: 16 markers on four gates inside the top logic at ratios 200.1 to 200.3, within the tolerance of 220 that the sign-off command's closing guide gives this deck; none at a lane edge | make signoff run 2 (dfbc506) |
| Setup before the chip's ECO | close to the target | +0.0275 ns on the routed chip (ECO's extraction), against -1.161 ns (TNS -11.80) in run 1 | make signoff run 2 (dfbc506) |
| Lane size | planned 16,000 cells | 27,633 logic cells at `N_MAC` = 4 (32,405 placed); the plan was corrected | make signoff run 2 (dfbc506) |
| Top size | planned 11,000 cells | 17,938 cells in the top at the floorplan; 22,236 placed | RTL freeze; make signoff run 2 (dfbc506) |

## What is closed and what is open

Closed: the specification, the interface note, the review table, the bit-true reference model and its cases, the full RTL at `N_MAC` = 4 and its freeze, the benches with mutants and coverage in CI, the four-state check, the lane and the chip signed off by one `make signoff` in one command (SIGNOFF PASS at both levels, run 2, with every own check passing or listed), the chip's setup before its ECO (+0.0275 ns, against -1.161 ns before the chip flow's changes at the causes), the stricter antenna check on the chip GDS inside `make signoff`, the scripted ECO on the routed database at both levels, the scan flush of all five chains, the flat timing, clock and Gray bus reports (all eight buses tabled), the hand-off views with their manifest and check, the deskew and latency record over frame offsets of 0 to 4 lane cycles, and the release bars on both levels (SIGNOFF PASS at the lane and the chip).

Open:
- The frame-to-window latency takes two values across lane phases (11 or 12 core edges from the pin edge, 74.5 to 81.2 ns). A count of core edges after an asynchronous pin edge always varies by one with phase, so the reading "one count for every phase" cannot be met by a synchronizer. It is listed in `signoff/pending` (`latency_fixed`), and the latency record gives the table over frame offsets.
- The stricter antenna deck marks four gates inside the top logic at ratios 200.1 to 200.3 (above the rule's 200, within the closing guide's tolerance of 220). Each is fed by a `buf_1` whose output diffusion the router counts as a diode and the deck does not; the flow does not yet repair nets by that stricter count.
- The ECO's first round on the routed chip still buffers nets that its 20% capacitance margin catches (29 capacitance, 4 slew, 5 fanout), and its reroute costs one path 0.38 ns, which the second round recovers. Not analysed further.
- Mutants that no bench run catches: chip 9, 10 and 23 and chip control mutant 97, and lane 3, 4 and 15. Both levels are above their bars. The bench and mutants record gives, for each, our reasoning why no legal use of the ports reaches it (reasoning, not a proof).
- The sign-off command does not check fill density on the lane, and at a release of over 10,000 cells it leaves out the kit's extra DRC rules; the sign-off runs of `make signoff` run them on both levels (0 markers; 862 rules on the lane, 863 and density on the chip), against 590 rules on the lane and 591 and density on the chip at their releases.

## Running it

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's self-test and checks the generated cases, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the latency bench, the four-state check, the gates-open comparison (every locked bench run, the quiet benches and the directed tests on the gated RTL and on a build whose gates pass the clock straight through, compared at every port in every cycle), the lane flow through global placement with its placement check and a scan flush, and early sign-off on the placed lane and the synthesized chip. It ends with one line `N passed, N failed`.

Other targets: `make lane-place`, `make lane-final`, `make lane-views`, `make chip-place`, `make chip-final`, `make xcheck`, `make scan-flush`, `make latency`, `make gray-report`, `make clock-report`, `make flat-timing`, `make antenna-strict` (the stricter antenna deck on the chip GDS) and `make antenna-strict-selftest`, `make directed-tests`, `make gates-open`, `make quiet-power` (the quiet workload on the built databases by the sign-off command's power check), `make power-estimate` and `make gate-table` (the power plan's tables, which need a built release 1.0 beside the checkout), `make handoff` (gathers both levels' views into `build/handoff/` from a signed-off build, checks them, and `make handoff-selftest` shows the check failing), and `make signoff`, which rebuilds both levels to GDS and signs them off in five phases with steps side by side (lane to views; lane sign-off beside the chip build; chip sign-off beside the stricter antenna check; scan flushes, four-state check, latency bench and flat reports; hand-off), prints each step's wall time and ends in one summary line. The release bars are applied afterwards on the built tree, each level with its own output folder: `signoff run signoff/lane.toml --release --out build/signoff_release/lane`, then the same for `signoff/chip.toml`. The project's own checks keep a measured miss (exit status 2) as a row of `signoff/pending` under a key without a colon.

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
