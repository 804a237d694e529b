Releases
========

Each release is the build of one ``make signoff`` from a fresh clone, named by its commit. The repository holds no tag. The README's targets table gives the figures of the latest release beside those of the earlier ones where they changed.

Release 1.4
-----------

Release 1.4 is laid out again from its RTL (commit 1f1c5eb with ECO 1's change of c1e3d69), which fixes the four faults of design review E1 to E4: a packet cut by the end of the readout reset is ignored, a window that ends above ``TRIG_THR`` holds the trigger so that the baseline follows a lasting level, every ``STATUS`` write gives one status record, and the T0 offset constant is 5. Ports, pad order, outlines, budgets, constraints and the specification's limits are those of release 1.2. It is signed off by ``make signoff`` run 14, a fresh clone of 73d1f7e: SIGNOFF PASS at the lane (30 checks) and at the chip (31 checks), with every own check and the hand-off passing, and SIGNOFF PASS at both levels' release bars (run record "make signoff, run 14 (release 1.4)").

What changed
~~~~~~~~~~~~

- RTL: ``cmd_rx`` (``pin_stb`` set by the core reset, new scan flop ``ro_started``), ``lane_trigger`` (the trigger hold, two flops), ``lane_event`` (an 8-bit count of waiting status records in place of one flag) and ``cmd_decode`` (offset constant 5).
- Tests: the directed tests ``chip_reset_cut``, ``lane_level_step``, ``lane_level_step_large``, ``lane_level_step_lost``, ``lane_status_wait``, ``lane_status_meet`` and ``chip_t0_beam``, all in the sign-off benches of their level; the model's unit test ``test_level_step``.
- Locked benches: ``tb/dpp_ref.svh`` holds the trigger hold and ``tb/chip_tb.sv`` takes a beam ToF of 0 to 3 samples, as the locked benches of the specification give them.
- Flow: the chip's global placement takes a step bound of 1.02 (e7c5e5c); the chip's tree stage gives the two flops of the readout reset synchronizer a ``buf_8`` of its own on ``clk_ro``, which keeps the ``clk_ro`` buffer at eight loads (a44cd3b); the chip ECO's shift rounds put their hold cells in front of their endpoints (``flow/chip/eco_hold.tcl``, 2ee9075); ``make signoff`` applies no ECO, ``make signoff-chip`` runs the chip's half of it, and ``scripts/run_phases.sh`` stops after a failed build step (d039f11). Flat timing reports the ADC capture margins.
- Figures (run 14): lane setup +0.080 ns, hold +0.054 ns, 28.84 mW; chip setup +0.068 ns, hold +0.051 ns, 139.89 mW with the four lanes, IR drop 8.39 mV, clock slew 82.5 ps, DRC 0, LVS 26 of 26; the README's targets table gives the rest.

How to rebuild
~~~~~~~~~~~~~~

From a clean checkout with ``build/`` empty::

   make signoff
   signoff run signoff/lane.toml --release -j 3 --out build/signoff_release/lane
   signoff run signoff/chip.toml --release -j 3 --out build/signoff_release/chip

Known limits
~~~~~~~~~~~~

- A negative ``TRIG_THR`` gives one window and then holds the trigger.
- The README's open items give the rest.

Release 1.3
-----------

Release 1.3 is release 1.2's chip with functional ECO 1: a command packet that is under way when the readout domain leaves reset is ignored and not counted (design review E1). The lane, the locked benches, the ports, pad order, outline, budgets, constraints and limits are those of release 1.2. It is signed off by ``make signoff`` run 9, a fresh clone of 4338b6d: SIGNOFF PASS at the lane (30 checks), at release 1.2's chip (31 checks) and at the ECO'd chip ``chip_eco1`` (32 checks), with every own check and the hand-off passing (run record "make signoff, run 9 (release 1.3)"). Run 9 rebuilt release 1.2's chip byte for byte as run 8 built it and the ECO'd chip as trial 2 built it, so the figures below, from trial 2 (run record "ECO 1 on release 1.2's chip (trials 1 and 2)"), are those of the signed-off database. Its patch, scripts and sign-off configuration are in ``eco/`` and run at commit 12dfe45; release 1.4 carries its change in the RTL.

What changed
~~~~~~~~~~~~

- RTL, as the patch ``eco/eco1.patch`` that make applies to a copy in ``build/eco1/src``: in ``cmd_rx``, ``pin_stb`` is cleared to 1 by the core reset and samples ``cmd_stb`` from the second ``clk_ro`` edge on, through the new flop ``ro_started``. ``rtl/`` itself stays release 1.2's.
- Test, in the same patch: the directed test ``chip_reset_cut`` (eight packets cut by the reset), an extra bench of ``signoff/chip_eco1.toml``. It fails on release 1.2's RTL and passes on the patched RTL (``make eco1-test``).
- Layout, by ``eco/patch.tcl`` on release 1.2's final database: the input cones of ``pin_stb``, ``ro_started`` and ``nibble_stb`` copied from the patched RTL's netlist (four gates and a scan flop), the two ``u_rst_ro`` flops moved from the single ``clk_ro`` buffer to a new ``buf_8`` to keep that buffer within the fanout limit, four freed cells removed, no start cell moved, 19 nets rerouted by the patch and 52 in all by sign-off's count. The chip ECO's timing rounds follow and changed nothing in the trials, then the chip's final stage.
- Flow: ``flow/common/eco.tcl`` is back at f5e2eac's content, so that make rebuilds release 1.2's database with the scripts that signed it off; the ``clock_span`` step of the run record "make signoff, run 8 (release 1.2)" is gone with it.
- Sign-off: ``signoff/chip_eco1.toml`` includes the chip's locked limits unchanged, takes its design from the patched copy, holds ports, pins, pin order, outline, placement and clock tree to release 1.2's database with each exception named and its reason, and bounds the ECO's size. ``make handoff`` gathers the ECO'd chip.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 8)
     - ECO 1, trial 2
   * - Sign-off of the chip
     - SIGNOFF PASS ``chip``, 31 checks
     - SIGNOFF PASS ``chip_eco1``, 31 checks
   * - ECO size (sign-off's frozen check)
     - n/a
     - 7 cells added, 5 removed (the renamed flop counts in both), 0 moved, 52 nets rerouted
   * - Setup and hold, chip
     - +0.178 ns and +0.041 ns
     - +0.178 ns and +0.041 ns
   * - Power, bench workload, chip with four lanes
     - 138.17 mW
     - 138.17 mW
   * - Clock slew, chip
     - 139.3 ps
     - 127.4 ps at the same pin, ``u_evt_merge/hist_inc[1]``, whose leaf net the ECO's router rerouted (0.205 to 0.189 pF by sign-off's typical extraction)
   * - Cell area, chip
     - 424,512 um²
     - 424,582 um²
   * - Stricter antenna deck, chip GDS
     - 0 markers
     - 0 gates above 220
   * - Scan, chain 4
     - 3,370 flops
     - 3,371 flops; all five chains flush, 16,659 flops each on one chain
   * - Mutants, chip (locked bench alone)
     - 86.7%
     - 86.7% (sign-off's mutants check)

Release bars
~~~~~~~~~~~~

``signoff run signoff/chip_eco1.toml --release -j 3`` on trial 2's build gave SIGNOFF PASS (32 checks; not applicable: rebuilt, faults), the lock compared and the record check passing, mutants 26 of 30 (86.7%) by the locked bench alone and control 18 of 20, the same four survivors as release 1.2's. On run 9's build the same command gave SIGNOFF PASS with 32 checks in 2,934 s; the lane's and release 1.2's chip bars were not run again on it.

How to rebuild
~~~~~~~~~~~~~~

Release 1.3 is rebuilt from a clean checkout of commit 12dfe45 by ``make signoff`` with ``build/`` empty, which builds release 1.2 on the way, then the release bars of all three configurations:

::

   make signoff
   signoff run signoff/lane.toml --release -j 3 --out build/signoff_release/lane
   signoff run signoff/chip.toml --release -j 3 --out build/signoff_release/chip
   signoff run signoff/chip_eco1.toml --release -j 3 --out build/signoff_release/chip_eco1

``make eco1-final`` builds the ECO'd chip alone; its stages (synthesis of the patched RTL, patch, timing rounds, final) took 14 min 15 s in trial 2 on a release 1.2 build.

Known limits
~~~~~~~~~~~~

- ``eco/cone_patch.py`` finds the registers to re-cone by their flop kind and by new registers. A change of logic between registers that keep their kind would need ``--register``; sign-off's equivalence check on the patched database is what shows that no register was missed.
- The ECO keeps release 1.2's clock tree, so the clock slew margin of release 1.2 stays open apart from the readout clock's split.
- Release 1.2's other limits hold.

Release 1.2
-----------

Release 1.2 is release 1.1 with the stricter antenna repair in the flow and a chip that meets setup before its ECO. The RTL, the locked benches, the ports, outlines, budgets, clocks, scan and the specification's limits are those of release 1.1. It is the build of ``make signoff`` run 8, one command from a fresh clone of commit f5e2eac with nothing kept from an earlier tree; the run record "make signoff, run 8 (release 1.2)" gives every step, and the run record "Chip timing before the ECO, the shift repairs and the clock slew (trials A to E)" gives the trials that found the causes and chose the flow.

What changed
~~~~~~~~~~~~

- Lane ECO: a round of diodes puts an ``sg13g2_antennanp`` in line with each input pin of the lane's SRAMs that logic drives over a wire reaching Metal4 or above (57 pins), so that the stricter antenna deck counts a diode at the lower layers behind them (d5aa3f3, the round of f4db304). The integration notes, "Changes for release 1.2", say what this changes in the lane's views.
- Chip placement and global routing: the top is placed at a density of 0.46 (0.60 before), since after the tree stage the middle of the top column reached 75 to 84% and the router detoured 73 nets by 32 mm there; the repair after global routing works with a slew margin of 50% and a capacitance margin of 20% (9706f1a).
- Chip tree stage: a slew target raises each ``clkbuf_*`` buffer whose clock pins read over 140 ps at the slow estimate to ``buf_16`` (ca1e90c); it raised none in run 8. The tree stage's shift hold repair puts its delay cells at the middle of their loads (d5aa3f3).
- Chip ECO: five rounds (func, func_2, shift with its hold cells moved to their sinks, func_3 that may only size, swap pins and buffer, shift_2); a cell whose pins a round swapped has its nets rerouted (d5aa3f3).
- CI: ``.ci/run`` installs Debian's ``iverilog`` when no Icarus is on PATH and checks that it runs (998e26c).
- Records: the chip's figures in ``runs/signoff.csv`` were renewed from trial C's build (f5e2eac), since the placement change moved the routed wire, the setup slack and the excepted endpoints; run 8 repeats them.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 6)
     - Release 1.2 (run 8)
   * - Power, bench workload, lane
     - 28.56 mW
     - 28.57 mW
   * - Power, bench workload, chip with four lanes
     - 138.71 mW
     - 138.17 mW
   * - Power, quiet workload, lane and chip
     - 24.16 mW and 119.61 mW
     - 24.16 mW and 119.06 mW
   * - Setup and hold, lane
     - +0.065 ns and +0.051 ns
     - +0.065 ns and +0.053 ns
   * - Setup and hold, chip
     - +0.102 ns and +0.044 ns
     - +0.178 ns and +0.041 ns
   * - Routed chip before its ECO, setup (ECO's extraction)
     - -0.267 ns
     - +0.078 ns
   * - Stricter antenna deck, chip GDS
     - 2 gates in each lane copy at 244.3 (listed miss)
     - 0 markers
   * - ``clk_core`` skew and insertion, slow corner (flat)
     - 0.599 ns and 4.690 ns
     - 0.557 ns and 4.736 ns
   * - Clock slew, lane and chip
     - 65.5 ps and 142.4 ps
     - 65.6 ps and 139.3 ps
   * - Cell area, lane and chip
     - 492,697 um² and 421,630 um²
     - 493,107 um² and 424,512 um²
   * - Routed wire, chip
     - 1.921 m (the record file's figure, which run 6 met within 2%)
     - 2.105 m
   * - Mutants, lane and chip (locked bench alone)
     - 90.0% and 86.7%
     - 90.0% and 86.7%

How to rebuild
~~~~~~~~~~~~~~

Release 1.2 is rebuilt from commit f5e2eac by ``make signoff`` in a clean checkout with ``build/`` empty, then the release bars:

::

   make signoff
   signoff run signoff/lane.toml --release -j 3 --out build/signoff_release/lane
   signoff run signoff/chip.toml --release -j 3 --out build/signoff_release/chip

Releases 1.1 (commit 7f5e668) and 1.0 (commit 0d5893b) are rebuilt in the same way (see below). A rebuild of an earlier release beside the locked limits of a later one fails only where those limits changed (release 1.0's ``lock`` check, since the power goals came with release 1.1). All need the tools that the README lists and the IHP SG13G2 kit in ``$PDK_ROOT``.

Release bars
~~~~~~~~~~~~

``signoff run --release -j 3`` on the build of run 8, each level with its own output folder, the lane's beside phase 2 and the chip's beside phases 3 to 5:

::

   SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults

The lane's release run took 1,757 s with the lock compared, the chip's 3,888 s. Their figures equal those of run 8's sign-off runs (chip setup +0.178 ns, hold +0.041 ns, 138.17 mW). At the release the mutants count by the locked benches alone: lane 27 of 30 (90.0%), control 19 of 20; chip 26 of 30 (86.7%), control 18 of 20. The kit's extra DRC rules are left out at a release of over 10,000 cells, as in the earlier releases.

Run times
~~~~~~~~~

On this machine (15 cores), with the flow at eight threads, run 8 took 12,124 s (3 h 22 min): phase 1, the lane to its views, 4,590 s; phase 2, the lane's sign-off (2,427 s) beside the chip build (4,382 s) and the lane's scan flush, 4,382 s; phase 3, the chip's sign-off (2,893 s) beside the stricter antenna check (2,697 s at four threads), 2,893 s; phase 4, the five scan flushes, latency bench, four-state check and flat reports, 232 s; phase 5, hand-off, 27 s. A CI dry run ran beside phase 1 and the lane's release bar beside phase 2, the chip's beside phases 3 to 5. ``make test`` (CI) took 33 minutes in the CI dry run on f5e2eac, at six sign-off jobs beside phase 1.

Known limits
~~~~~~~~~~~~

- The chip's clock slew is 139.3 ps at its worst sink (``u_evt_merge/hist_inc[1]``), 11 ps inside the 150 ps limit. The tree stage's slew target does not bound it: the leaf above that sink is already a ``buf_16``, and its five loads span 552 um of the top column. A step that clones such leaves was tried after the release on a copy of run 8's chip (118.0 ps, trial F in the run record) and is not in the release's flow.
- The routed chip's setup before its ECO moved by 0.2 to 0.4 ns between builds of the same flow in the trials; run 8 met it with +0.078 ns, and a change in the lane's views can move it again.
- The record file's excepted endpoints count router diodes and bond pad pins on the ``rst_n`` and ``scan_in`` nets, which move with routing and ECO rounds.
- The frame-to-window latency from the pins takes two values across lane phases (listed as ``latency_fixed``), as in release 1.0 and 1.1 (see below).
- The locked chip bench alone catches 86.7% of the gated RTL's mutants, above the bar of 85% and below release 1.0's 90%.
- Power is an estimate: the bench workload's activity without cell delays (no glitch power), at the typical corner; the chip's figure takes each lane's power from the lane's own sign-off run.
- Release 1.1's limits on the gate enables and the gates' test enable, and release 1.0's on the output pads' board load, fill density on the lane and the kit's extra DRC rules at a release hold as listed below. No silicon exists; every figure is from the tools on this machine.

Release 1.1
-----------

Release 1.1 is release 1.0 with integrated clock gates in both levels, against the power goals that the specification gained (at most 35.0 mW per lane and 175.0 mW for the chip on the bench workload). Function, ports, outlines, budgets, clocks and scan are those of release 1.0. It is the build of ``make signoff`` run 6, one command from a fresh clone of commit 7f5e668 with nothing kept from an earlier tree; the run record "make signoff, run 6" gives every step. Every figure of run 6 equals that of run 5 (commit d34d090, run in the tree of run 4 after a fast-forward; run record "make signoff, runs 4 and 5"); the commits between d34d090 and 7f5e668 change records only.

What changed
~~~~~~~~~~~~

- RTL: 19 clock gates in each lane and 48 in the top, each a ``clock_gate`` wrapper around one ``sg13g2_slgcp_1``, on the groups and with the enables of the specification's section "Clock gating"; test enable ``scan_en`` or the core reset. The RTL is frozen at the content of 98b24a5 (specification, "RTL freeze, release 1.1").
- Tests: directed tests of histogram forwarding, baseline precompute, each reset in mid-traffic and a gated-ungated race; the gates-open comparison; quiet-workload benches at both levels; directed lane and chip benches as extra benches of sign-off.
- Flow: the gates are listed from the RTL and held against every saved database; each is placed at its flops' centroid; the tree builder hangs a buffered subtree under each gate; a balance script moves gated subtrees to suitable taps; both trees use ``buf_16`` at the root, ``buf_8`` inside and ``buf_4`` at the leaves (release 1.0's were ``buf_16`` throughout); the chip tree splits any tree buffer with more than 8 loads; the lane ECO repairs shift hold in a second round; the chip ECO's func rounds insert no buffer weaker than ``buf_4`` and no delay cell.
- Power plan, gate table and review: the specification's sections "Clock gating" and "Power plan", and CG1 to CG5 in the design review.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 2)
     - Release 1.1 (runs 5 and 6)
   * - Power, bench workload, lane
     - 45.32 mW
     - 28.56 mW
   * - Power, bench workload, chip with four lanes
     - 227.19 mW
     - 138.71 mW
   * - Power, quiet workload, lane and chip
     - 41.50 mW and 211.16 mW
     - lane 24.16 mW and chip 119.61 mW
   * - Setup and hold, lane
     - +0.058 ns and +0.011 ns
     - +0.065 ns and +0.051 ns
   * - Setup and hold, chip
     - +0.156 ns and +0.054 ns
     - +0.102 ns and +0.044 ns
   * - ``clk_core`` skew and insertion, slow corner (flat)
     - 0.611 ns and 4.523 ns
     - 0.599 ns and 4.690 ns
   * - Clock slew, lane and chip
     - 68.9 ps and 73.1 ps
     - 65.5 ps and 142.4 ps
   * - Cell area, lane and chip
     - 494,783 um² and 398,266 um²
     - 492,697 um² and 421,630 um²

How to rebuild
~~~~~~~~~~~~~~

Release 1.1 is rebuilt from commit 7f5e668 (d34d090 gives the same build) by ``make signoff`` in a clean checkout with ``build/`` empty, then the release bars:

::

   make signoff
   signoff run signoff/lane.toml --release -j 3 --out build/signoff_release/lane
   signoff run signoff/chip.toml --release -j 3 --out build/signoff_release/chip

Release 1.0 is rebuilt from commit 0d5893b in the same way (see below). Both need the tools that the README lists and the IHP SG13G2 kit in ``$PDK_ROOT``.

Release bars
~~~~~~~~~~~~

``signoff run --release -j 3`` on the build of run 6, each level with its own output folder, both started when run 6 had ended and run side by side:

::

   SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults

The lane's release run took 1,356 s with the lock compared; the chip's reached its last check (mutants) at 2,834 s. The same commands on the build of runs 4 and 5 had given the same verdicts and figures. Setup, hold and power equal those of the sign-off runs (chip setup +0.102 ns, hold +0.044 ns, 138.71 mW). At the release the chip's mutants count by the locked bench alone: 26 of 30 (86.7%), control 18 of 20. The kit's extra DRC rules are left out at a release of over 10,000 cells, as in release 1.0.

Run times
~~~~~~~~~

On this machine (15 cores), with the flow at eight threads: run 4 took 8,235 s (phase 1, the lane to its views, 3,539 s; phase 2, the lane's sign-off beside the chip build, 2,742 s; phase 3, the chip's sign-off beside the stricter antenna check, 1,774 s; phases 4 and 5, 180 s), with a copy of the ECO trial and other runs beside it for part of the time. Run 5, which kept the lane and the chip up to its routed database, took 3,647 s (phase 2, the lane's sign-off beside the chip's ECO and final stages, 1,668 s; phase 3 1,782 s; phases 4 and 5 196 s). Run 6, from a fresh clone in one piece, took 8,316 s (phase 1 3,256 s; phase 2 2,774 s; phase 3 2,075 s; phases 4 and 5 211 s), with lane ECO trials on eight threads and stricter antenna checks on four beside it for part of the time. ``make test`` (CI) takes about 27 minutes (45 minutes in the CI dry run on c2e94f9, on the machine that ran run 7, which took phase 1 in 7,543 s and phase 2 in 5,624 s).

Known limits
~~~~~~~~~~~~

- The stricter antenna deck marks two gates inside each lane's window SRAM at a ratio of 244.3 against the tolerance of 220, behind the SRAM pin ``A_ADDR[4]``, whose wire reaches its driving buffer only through a Metal4 jog (listed as ``antenna_strict``; records up to run 5 named the tied pin ``A_BIST_ADDR[5]`` beside it). A lane ECO round of diodes at the SRAM inputs cleared it in ``make signoff`` runs 7 and 7b, but the chips of those runs missed setup after their ECO (-0.132 and -0.067 ns), so release 1.1's flow kept its miss (run record "make signoff, run 7 (the antenna repair) and run 7b (the chip's second ECO round)"); release 1.2 closes it.
- The locked chip bench alone catches 86.7% of the gated RTL's mutants, above the bar of 85% and below release 1.0's 90%; the project's extra benches bring it to 90%, but do not count at a release.
- Three gate enables open more often than their groups change, and the gates' test enable includes the core reset; see the specification's sections "Clock gating" and "RTL freeze, release 1.1".
- The chip's clock slew is 142.4 ps at its worst sink, inside the 150 ps limit with little room.
- Power is an estimate: the bench workload's activity without cell delays (no glitch power), at the typical corner; the chip's figure takes each lane's power from the lane's own sign-off run.
- Release 1.0's limits on the latency, the output pads' board load, fill density on the lane and the kit's extra DRC rules at a release hold as listed below. No silicon exists; every figure is from the tools on this machine.

Release 1.0
-----------

Release 1.0 of Buckie-DPP is the lane partition ``dpp_lane`` and the chip ``dpp_chip`` as built and signed off by ``make signoff`` run 2, from a fresh clone of commit 04137f3 whose checkout was fast-forwarded during the run's first phase to dfbc506, a commit that changes only the recorded figures (``runs/signoff.csv``), so that every stage was built from the inputs of dfbc506. The run record "make signoff, second run in one command" gives every step, verdict and wall time of that run, and the README's targets table takes its figures from it.

What is delivered
~~~~~~~~~~~~~~~~~

- The RTL of both levels, frozen at commit 29bbe99 (the content of 9a43b61), with the specification, the interface note and the design review table.
- The bit-true reference model with its generated cases, the lane, chip, latency and four-state benches, and the mutant and coverage runs of the sign-off command.
- The flows of both levels (``flow/``), their constraints for the ``func`` and ``shift`` modes (``constraints/``) and the sign-off configurations (``signoff/``).
- The hand-off views of both levels, gathered by ``make handoff`` into ``build/handoff/`` with a manifest of sizes, checksums and the commit: the lane's GDS, LEF abstract, Liberty at three corners, netlists with and without supply pins, SPEF at three corners, SDC of both modes and pin order; the chip's sealed and filled GDS, netlists, SPEF, SDC and pad order. The integration notes list each file and say which sign-off judged it. No generated file is committed.
- The run records in ``runs/`` and the layout pictures ``runs/lane_routed.png`` and ``runs/chip_routed.png``.

How to rebuild
~~~~~~~~~~~~~~

From a clean checkout, with ``build/`` empty (or a link to an empty folder), the tools that the README lists and the IHP SG13G2 kit in ``$PDK_ROOT``:

::

   make signoff     # both levels to GDS, both sign-off runs, the own checks, then make handoff
   make handoff     # again, on its own: gathers and checks the views of the built levels, rebuilds nothing

Release 1.0 stays buildable from commit 0d5893b by the same commands. The locked limits of the specification were later extended with power goals (``power_mw`` at most 35.0 at the lane and 175.0 at the chip, for release 1.1), so a rebuild of 0d5893b beside the newer locked limits fails only its ``lock`` check, whose copies of the limits are those of release 1.0.

``make signoff`` runs in five phases with its steps side by side and the flow pinned at eight threads, so that a rebuild gives the same databases. Every stage is redone when the content of its inputs changes, not their dates. The release bars are then applied by the sign-off command on each level, each with its own output folder:

::

   signoff run signoff/lane.toml --release -j 3 --out build/signoff_release/lane
   signoff run signoff/chip.toml --release -j 8 --out build/signoff_release/chip

Release bars
~~~~~~~~~~~~

``signoff run --release`` on the build of run 2:

::

   SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults

Every figure of the two release runs equals that of run 2's sign-off runs (chip setup +0.156 ns, hold +0.054 ns, 227.19 mW, mutants 27 of 30). At a release of over 10,000 cells the sign-off command leaves out the kit's extra DRC rules (590 rules on the lane and 591 with density on the chip, against 862 and 863 in the sign-off runs of ``make signoff``, which found no marker either).

Run times
~~~~~~~~~

On this machine (15 cores), with the flow at eight threads and nothing else running at eight threads, ``make signoff`` run 2 took 15,889 s (4 h 25 min):

.. list-table::
   :header-rows: 1

   * - Phase
     - Steps, side by side
     - Wall time (s)
   * - 1
     - lane to GDS and views
     - 6,626
   * - 2
     - lane sign-off (four cores); chip to GDS (eight threads); lane scan flush
     - 5,067
   * - 3
     - chip sign-off (eight cores); stricter antenna check on the chip GDS (four threads)
     - 3,857
   * - 4
     - five chip scan flushes, four-state check, latency bench, flat timing, clock and Gray reports
     - 287
   * - 5
     - hand-off views, their check and its self-test
     - 52

Within phase 2 the lane sign-off took 4,002 s and the chip build 5,067 s; in phase 3 the chip sign-off took 3,857 s and the antenna check 3,264 s. ``make handoff`` alone on a built tree takes about a minute. The release runs took 43 minutes (lane) and 75 minutes (chip) at three cores each, beside phases 2 to 4. Run 6, from a fresh clone in one piece, took 8,316 s (phase 1 3,256 s; phase 2 2,774 s; phase 3 2,075 s; phases 4 and 5 211 s), with lane ECO trials on eight threads and stricter antenna checks on four beside it for part of the time. ``make test`` (CI) takes about 27 minutes (45 minutes in the CI dry run on c2e94f9, on the machine that ran run 7, which took phase 1 in 7,543 s and phase 2 in 5,624 s).

Known limits
~~~~~~~~~~~~

- The frame-to-window latency from the pins is 11 or 12 core edges, depending on the lane clock's phase to the core (74.5 to 81.2 ns); it is 9 edges from the first synchronizer edge in every phase, and every latency is within the specification's 14. The specification's reading "fixed across lane phases" is met from the first synchronizer edge and not from the pins, which no synchronizer can meet. It is listed in ``signoff/pending`` as ``latency_fixed``.
- The stricter antenna deck marks four gates in the top logic at ratios 200.1 to 200.3 against the rule's 200. The check lets them stand within the tolerance of 220 that the sign-off command's closing guide gives this deck.
- Seven mutants survive the benches (chip 9, 10, 23 and control 97; lane 3, 4 and 15), with both levels above their bars. The reasoning for each is in the bench and mutants record; it is reasoning, not a proof.
- Power is an estimate: the bench workload's activity without cell delays (no glitch power), at the typical corner; the chip's figure takes each lane's power from the lane's own sign-off run.
- The output pads drive a board load of 10 pF, above their Liberty capacitance limit and inside their delay tables (see the integration notes, "What integration must keep").
- Fill density is not checked on the lane by the sign-off command, and the kit's extra DRC rules are left out at a release of over 10,000 cells (the sign-off runs of ``make signoff`` run them on both levels, with no marker).
- No silicon exists; every figure is from the tools on this machine.
