Chip timing before the ECO, the shift repairs and the clock slew (trials A to E)
================================================================================

Release 1.1's routed chip reached its ECO at -0.267 ns (make signoff run 6) and run 7's, built on the lane with the diode round, at -0.416 ns, where release 1.0's had met setup before its ECO (+0.0275 ns). The ECO was doing closure work that belongs before routing, and a lane change that kept the lane's port timing moved the routed chip by 0.15 ns. These trials found the cause on run 7's databases, changed the pre-route flow, the shift hold repairs and the tree stage, and ran the chip on copies of saved databases. No ``make signoff`` ran on these changes.

Each trial ran in a tree of its own under ``/var/cache`` with the lane's build copied in, each stage by the committed recipe or, for the ECO rounds, by the recipe's commands:

- Trial A: the chip from synthesis on run 7's lane views (the diode round), with the placement density and repair margins of 9706f1a and run 7's flow otherwise, eight threads; then the ECO rounds of d5aa3f3, the final stage and the chip's sign-off.
- Trial B: the lane of release 1.1 (run 7's routed lane with the ECO rounds of 7f5e668, whose func round gave +0.0650 ns and whose shift round gave +0.0508 ns as in run 6) and the chip flow of d5aa3f3 from synthesis, four threads, through the ECO.
- Trial C: the chip flow of d5aa3f3 on run 7's lane views from trial A's placement (the stages up to placement are those of trial A), eight threads, through the final stage and sign-off, and the stricter antenna check on its GDS.
- Trial D: the tree stage of ca1e90c (the slew target) on trial A's placement, four threads.
- Trial E: the ECO rounds of d5aa3f3 after the shift round, on a copy of run 7's chip after its second func round, four threads.

Cause
-----

We read the 20 worst routed setup paths of run 7's chip (OpenSTA on ``routed.odb`` with the ECO's slow-corner extraction of it) and timed the same endpoints on the global-routed database twice, once with the global-route parasitics (the stage's guides and the fitted layer parasitics of ``flow/chip/layer_rc.tcl``) and once with placement estimates. Run 6's databases are not on this machine, so only run 7's were read.

.. list-table:: Run 7, slack in ns at the slow corner
   :header-rows: 1

   * - Endpoint
     - Routed
     - Global route estimate
     - Placement estimate
   * - ``u_hist2/last_data[2]``
     - -0.416
     - +1.589
     - +2.269
   * - ``u_hist2/last_data[0]``
     - -0.364
     - +0.870
     - +1.864
   * - ``u_hist2/last_data[9]``
     - -0.311
     - +0.890
     - +1.357
   * - ``u_cmd_rx/pin_d[0]`` (``SCD``)
     - -0.205
     - +1.519
     - +0.169
   * - ``u_hist2/last_data[7]``
     - -0.149
     - +0.367
     - +1.440
   * - ``u_hist2/u_sram/u_macro/A_DIN[14]``
     - -0.067
     - +0.969
     - +1.828

Twelve of the 20 end in the forwarding and write-data logic of histogram bank 2, which stands beside its SRAM's pin edge. On the worst path three small gates drive detoured wires. ``_17527_`` (``nor4_2``) drives a net of 197 um half-perimeter that the router laid over 713 um (0.147 pF, 1.94 ns of slew), and global routing already had that length. ``_17959_`` (``o21ai_1``) drives 183 um of half-perimeter that global routing gave 0.008 pF and the detailed router 628 um (0.143 pF). The launch and capture clocks also differ by 0.51 ns once routed, against 0.24 ns estimated. Across the top column the router detoured 73 nets (routed length over twice the half-perimeter plus 100 um), 32.4 mm in excess, clustered where the column meets the ends of the SRAMs at mid-height, and global routing needed six extra passes to clear overflow, its last gcells of overflow over the SRAMs at those ends.

The detours follow from the placement density. With ``PLACE_DENSITY`` 0.60, the top column's cells reached at most 66% in 20 by 200 um windows after global placement and 72% after placement repair. The tree stage then added 16% to the column's cell area (358,395 to 416,125 um², clock buffers, 627 fanout buffers, 296 wire buffers and 132 shift hold cells), and the middle of the column reached 75 to 84% (41 windows above 70%), while its 600 um at each end stayed almost empty.

We also checked the other places where the estimates could part from the routed figures. The placement estimates use the platform's wire values (0.173 fF/um, 2.07 Ohm/um), whose capacitance lies within the fitted range of Metal2 to Metal5 (0.132 to 0.182 fF/um) and whose resistance is five times the fit's, so they read long wires slow, not fast. No maximum wire length is given to ``repair_design`` at the top. The repair after global routing had no slew or load margin, so a 1.95 ns slew passed against Liberty's 2.5 ns, where the tree stage's own repair keeps 50% and 20%. The histogram logic of bank 2 spans 2,442 to 3,289 um along its SRAM's 703 um pin edge, with cells from 11 um off the pins, and the window beside the pins (x 1,968 to 1,988 um) held 20 to 65%, less than the middle of the column.

Fix
---

- ``PLACE_DENSITY`` 0.46 (9706f1a). The densest window after placement repair was 1.1 times the target and the tree stage adds 1.16 times the area, so 0.46 keeps the densest window near 65% after the tree, and the column's empty ends give the room.
- The repair after global routing runs with the tree stage's margins, ``SLEW_MARGIN`` 50 and ``CAP_MARGIN`` 20, set in ``flow/chip/global_route.tcl`` so that no other stage reads them (9706f1a).

Results, trial A
----------------

Trial A is the chip built from synthesis on run 7's lane views with these two changes and run 7's flow otherwise, at eight threads, in a tree of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Trial A
   * - Placement repair, WNS (ns)
     - +0.146
     - +0.111
   * - Densest 20 by 200 um window after placement repair / after the tree
     - 72% / 84%
     - 69% / 77%
   * - Windows above 70% after the tree
     - 41
     - 4
   * - Tree stage, WNS (ns)
     - +0.101
     - +0.121
   * - Global routing: extra passes for overflow, wire length
     - 6, 2,462,817 um
     - 3, 2,647,447 um
   * - Global routing repair: start, end (ns), violating endpoints at start
     - -4.565, -0.257, 414
     - -1.648, +0.101, 168
   * - Routed wire length, DRC markers
     - 1,937,767 um, 0
     - 2,106,597 um, 0
   * - Detoured nets in the top column, excess
     - 73, 32.4 mm
     - 34, 14.0 mm
   * - Routed, before the ECO, setup / hold (ns)
     - -0.416 / not read
     - +0.145 / +0.102

The same flow on trials B and C, with the shift hold cells of the tree stage at their sinks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial B (release 1.1's lane)
     - Trial C (run 7's lane)
   * - Global routing repair: start, end (ns), violating endpoints at start
     - -1.391, +0.105, 171
     - -1.645, +0.118, 177
   * - Extra passes for overflow, routed wire length
     - 3, 2,111,559 um
     - 4, 2,103,211 um
   * - Detoured nets in the top column, excess
     - 39, 17.8 mm
     - 32, 13.9 mm
   * - Routed, before the ECO, setup / hold (ns)
     - -0.276 / +0.140
     - +0.078 / +0.114

On release 1.1's lane two endpoints miss before the ECO, both in the event merger's stage-1 data (``u_evt_merge/s1_data[30]`` at -0.276 ns and ``s1_data[17]`` at -0.078 ns). The worst path crosses a ``nor2_1`` that drives 0.109 pF at a 1.40 ns slew and an ``a21oi_2`` at 0.114 pF. The routed figure still moves by 0.2 to 0.4 ns between builds of the same flow (trials A, B and C), so the change reduces the ECO's work to a few paths rather than making the routed chip independent of the lane's views.

The pictures ``runs/chip_placed_run7.png`` and ``runs/chip_placed_trial_a.png`` show both placements (the scripts of ``make chip-picture``, cells in red, SRAMs in orange): at 0.60 the top column's cells leave its ends and the gaps beside the SRAMs' ends empty, and at 0.46 they fill the column's height.

The worst routed paths of trial A, and their estimates at global routing:

.. list-table:: Trial A, slack in ns at the slow corner
   :header-rows: 1

   * - Endpoint
     - Routed
     - Global route estimate
     - Placement estimate
   * - ``u_evt_merge/s1_data[21]``
     - +0.145
     - +1.816
     - +0.491
   * - ``u_evt_merge/s1_data[8]``
     - +0.150
     - +1.736
     - +0.692
   * - ``u_evt_merge/s1_data[17]``
     - +0.181
     - +1.399
     - +0.733
   * - ``u_ro_format/u_dump/word[6]``
     - +0.188
     - +2.404
     - +1.745

The global-route column comes from a session of our own that read the stage's guides back (``read_guides``) into the saved database. On the whole chip it reads -0.150 ns for run 7 and +0.738 ns for trial A, where the stage's own repair ended at -0.257 and +0.101 ns, so it is optimistic, and only the stage's own figures in the first table compare between runs. The placement estimates of the same endpoints read 0.3 to 1.6 ns more slack than routing gives in trial A, against 0.4 to 2.7 ns in run 7. The routed chip now meets setup before its ECO with 0.145 ns.

Shift hold repairs
------------------

Both shift hold repairs, the tree stage's (``flow/chip/shift_hold.tcl``) and the ECO's shift round, time hold in ``shift`` alone and leave their delay cells beside the driver, where the last cell of a chain drives the whole wire to its sink on no wire estimate. In run 7b such a chain on ``scan_in[4]`` broke the port's func maximum delay (run record "make signoff, run 7 (the antenna repair) and run 7b (the chip's second ECO round)"). Since d5aa3f3 both repairs move their new cells to the middle of their loads, the last of a chain first (``flow/common/hold_sinks.tcl``), and the chip's ECO follows its shift round with a func round that may only size, swap pins and buffer (no delay cell and no buffer removed) and then a second shift round.

Trial E ran the three new rounds on a copy of run 7's chip after its second func round, at four threads. The shift round moved all 64 of its cells to their sinks, and the ``scan_in[4]`` path met its func maximum delay with +0.262 ns (+0.165 ns after run 7's own shift round). Its longest wire stays behind the tree stage's ``hold4039`` (0.246 pF), which only the tree stage's own repair, rerun, can move. The func round found the path of run 7's miss at -0.1325 ns and swapped pins on three cells, and changed no other cell. In the ECO script as it stood those three cells' nets kept their wires, which end on the swapped pins, so cells with swapped pins now count as changed and have their nets rerouted (d5aa3f3). The round run again with that change ended at -0.0529 ns, and the second shift round found nothing to do (hold +0.0506 ns). Run 7's chip, built with the placement of release 1.1, is not a candidate, so this trial tested the rounds alone.

Trial A's ECO ran the five rounds of d5aa3f3 at eight threads, by the ECO's own extraction:

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Func setup after (ns)
     - Hold after (ns)
   * - routed database
     - none
     - +0.1448
     - +0.1022 (func)
   * - func 1 (lockup, drivers, design, setup)
     - 17 fanout buffers on 13 nets, one lockup buffer
     - +0.1063
     - +0.1022 (func)
   * - func 2 (drivers, design, setup)
     - 3 fanout buffers
     - -0.1884
     - +0.1020 (func)
   * - shift (hold, cells at their sinks)
     - 64 delay cells
     - not timed in the round
     - -0.0422 (shift, fast; -0.5077 before)
   * - func 3 (sizing, pin swaps, buffers only)
     - one cell resized
     - +0.0999
     - +0.1226 (func)
   * - shift 2 (hold, cells at their sinks)
     - 4 delay cells
     - not timed in the round
     - +0.0503 (shift, fast)

Two weaknesses show here. The routed chip has nets whose fanout exceeds Liberty's 8 only because the antenna repairs after the last pre-route repair hung diodes on them (21 nets of the routed database, one to ten diodes each), and the ECO's ``repair_design`` splits them with buffers placed at the driver and sized on no wire. In the second func round one such buffer (``fanout4382``) joined a chain of three ``buf_4`` that each drive 0.27 to 0.35 pF, and the path from ``u_clk_rst/ro_enable`` to ``u_ro_format/u_dump/chunk_index[0]`` lost 0.29 ns, which the third func round won back by resizing one cell. And a shift round whose cells stand at their sinks gives less delay than its repair estimated, since the driver then carries the long wire and the delay cells short ones: the first shift round ended 0.042 ns short of hold, and the second one closed it.

Trial A's final stage (fill, GDS, seal ring, the flow's reports on the final extraction): func setup +0.239 ns and hold +0.152 ns at the slow corner, setup +1.778 ns and hold +0.047 ns at the fast corner, by the flow's own timing report.

Sign-off of trials A and C
--------------------------

Both chips went through ``signoff run signoff/chip.toml`` (trial A at six jobs, trial C at eight), with run 7's lane sign-off beside them for the levels check, and the stricter antenna check ran on trial C's GDS (``scripts/antenna_strict.sh``, four threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial A
     - Trial C
   * - Verdict
     - SIGNOFF FAIL chip: 30 passed, failed: record
     - SIGNOFF FAIL chip: 30 passed, failed: record
   * - Record items outside the file's figures
     - wire length 2.113 m (1.921 m), excepted endpoints 98 (96)
     - wire length 2.105 m (1.921 m), excepted endpoints 98 (96), setup slack 0.178 ns (0.035)
   * - Setup, func, slow (ns)
     - +0.039
     - +0.178
   * - Hold, func and shift, fast (ns)
     - +0.050
     - +0.041
   * - Power, bench workload (mW)
     - 138.16
     - 138.17
   * - Clock slew, typical (ps)
     - 128.0 (``u_hist1/older_data[1]``)
     - 139.3 (``u_evt_merge/hist_inc[1]``)
   * - Placed cells, cell area
     - 23,988, 425,678 um²
     - 23,855, 424,512 um²
   * - DRC, LVS, mutants
     - 0, 26 of 26, 90.0%
     - 0, 26 of 26, 90.0%
   * - Stricter antenna deck on the chip's GDS
     - not run
     - PASS, 0 markers, no gate above 220

Every timing, electrical, physical and function check passed on both chips. The record check compares the main figures with ``runs/signoff.csv`` in both directions, and three of them moved with the new placement: 10% more routed wire, two more router diodes on the ``scan_in`` nets (the figure counts their inputs, see the record of runs 7 and 7b), and in trial C more setup slack than the file's 0.035 ns. Trial A's sign-off setup slack (+0.039 ns) is far below the ECO's own extraction of the same database (+0.100 ns) and the flow's final report (+0.239 ns), and trial C's (+0.178 ns) equals its ECO figure, so the ECO's extraction is not a safe stand-in for sign-off on every build.

The chip's rows of ``runs/signoff.csv`` were renewed from trial C's build (``signoff run signoff/chip.toml --record --only exceptions,slack,routing``): excepted endpoints 98, hold slack 0.0406 ns, setup slack 0.178 ns and wire length 2.105 m, since the placement change moved them. Trial A's build would fail the renewed setup figure (its +0.039 ns lies 0.139 ns from it, at the edge of the 0.143 ns tolerance), so the next full run may need the figures renewed again.

Clock slew
----------

Release 1.1's chip read 142.4 ps of clock slew at ``u_ro_format/u_dump/bin_select[0]``, 5% under the limit of 150 ps. Run 7b read 109.2 ps at the same pin, and its tree is run 7's, since the ECO does not touch the tree. Sign-off reads clock slew at the typical corner (``typ_1p20V_25C``) on its own extraction. On run 7's final database the pin hangs straight off ``clkbuf_5_27_0_clk_core_tap_reg1``, a ``buf_8`` of the H-tree with no gate above it, which drives four ungated flops (``bin_select[0]``, ``u_dsk_control/lane_rel[1]``, ``u_hist1/last_data[2]`` and ``u_hist1/older_data[1]``) and one dummy load, 632 um apart in half-perimeter, over 769 um of routed wire (0.133 pF of its 0.148 pF). The tree builder takes no slew limit (neither constraint file sets one, ``clock_tree_synthesis`` has no such option here, and ``repair_design`` leaves clock nets alone), so nothing stopped it. Run 6's database is not on this machine, so that its 142.4 ps came from the same buffer rests on its being the same pin.

The tree stage's own placement estimate gave the pin 90.3 ps at the typical corner and 125.7 ps at the slow one. Over all 3,371 clock pins sign-off's typical figure was at most 0.869 times the tree stage's slow estimate, on this net, and the pin's gap from the stage's typical estimate was 19 ps (the routed wire 22% longer than the estimate). Since ca1e90c the tree stage raises each ``clkbuf_*`` buffer whose register or gate clock pins read more than 140 ps at its slow estimate to ``buf_16`` (``raise_clock_drivers`` in ``flow/common/clock_fanout.tcl``), which by that ratio would keep sign-off near 122 ps, 28 ps under the limit. On run 7's tree a target of 120 ps raised this one buffer and the pin's estimate fell to 83 ps; with sign-off's own extraction on a copy of the final database with the buffer swapped and the wires as routed, the pin read 79.3 ps. At 140 ps the step changes nothing on run 7's tree, nor on the tree of trial C, whose clock pins under ``clkbuf_*`` buffers all read under 100 ps at the slow estimate (``bin_select[0]`` 38.7 ps): the tree stage run again with the step gave a database identical, byte for byte, to trial C's (trial D). The target does not hold on the new placement. Trial A's chip read 128.0 ps at sign-off (``u_hist1/older_data[1]``, with ``u_hist1/last_data[2]`` at 127.8 ps and ``u_evt_merge/hist_inc[1]`` at 126.7 ps), under one leaf, ``clkbuf_5_27__f_clk_core_tap_reg1``, already a ``buf_16``, whose five loads its tree stage read at 74 to 80 ps at the slow estimate: 1.7 times, not 0.869. Its sinks are spread as in run 7 (the same flops of ``u_hist1`` and the dump), so the cause is the leaf's span and its routed wire, which a stronger buffer cannot shorten. A target on the leaf nets' span (cloning a leaf buffer whose loads lie too far apart, as ``split_clock_fanout`` does for fanout) is the next change, and it is not made or tried yet. Trial C read 139.3 ps under the same leaf (``u_evt_merge/hist_inc[1]``), 11 ps under the limit. The chip's clock slew therefore stays open.

The tree builder made all 717 leaf buffers ``buf_16``, where its log and ``clock_trunk.tcl`` say ``buf_4``; why was not traced, and it bears on clock power, not on slew.
