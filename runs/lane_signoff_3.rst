Lane signed off again after the machine change, without and with the ECO
========================================================================

The build folder was lost with the machine, so the lane was rebuilt from the committed flow (``make lane-views`` at e31550a, four threads, about 100 minutes to the views) and signed off with ``signoff run signoff/lane.toml -j 4 --record`` (run 3, about 80 minutes on a loaded machine). Every figure of run 3 equals that of sign-off 2 (setup +0.104 ns, hold -0.015 ns, 32,385 placed cells, 45.3 mW, 0.06% IR drop), so the flow repeats exactly at four threads. Run 3 wrote the lane's rows of ``runs/signoff.csv``.

The ECO on the routed database then went into the lane flow (7181df4). It was run on a copy of the same build (``make lane-views`` from the ECO stage on, about 55 minutes), and the copy was signed off with ``signoff run signoff/lane.toml -j 4 --record`` (run 4).

.. code-block:: text

   ECO before   worst slack max 0.1040, worst slack min -0.0147, A_DOUT[0] 0.08 pF and A_DOUT[1] 0.08 pF over 0.06
   RSZ-0038     Inserted 4 buffers in 4 nets.
   RSZ-0032     Inserted 10 hold buffers.
   ECO          changed or moved cells: 14, nets to reroute: 27
   DRT          violations 57, 1, 1, 0; one antenna diode, then 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3 (routed database)
     - Run 4 (with the ECO)
   * - setup, func, slow (ns)
     - +0.104
     - +0.104
   * - hold, worst of both modes and all corners (ns)
     - -0.015 (2 endpoints at the fast corner)
     - +0.014
   * - SRAM output load, worst (fF, limit 64)
     - 81.9 (``u_buf1`` ``A_DOUT[0]``)
     - met
   * - failing checks
     - slack, electrical (both listed), record
     - slack, electrical and record, each only because its pending row had nothing left to list

Run 4 ends in ``SIGNOFF FAIL``: every check passes on the design, and slack, electrical and record fail only with "nothing fails under the pending row ... remove the row" for the hold, capacitance and record rows. Those rows are now removed, and run 4 wrote the lane's rows of ``runs/signoff.csv`` (cell area 494,702 um², hold +0.014 ns). A new full run is still needed to show ``SIGNOFF PASS``. Besides, run 4 passes lock, design, size, structure, equiv, antenna, placement, crossings, bench, lvs, grid, parasitics, corners, routing, power (45.3 mW), coverage, ir, clocks, constrained, exceptions, sdc, macros, gatesim (20 of 20), rtl, mutants, drc and goals.

Cause of the ECO's first failure: ``extract_parasitics`` rewrites the stored wiring of every net (paths reordered and the router's 57,028 patches dropped), and the first version extracted in the same session before ``detailed_route``. The router then read the untouched nets as broken routing and reported about 197,000 violations. The script now extracts in a separate session and writes the database before its last extraction, and only the 27 touched nets are rerouted.

The final lane netlist flushes its chain (``scripts/scan_flush.sh`` on ``build/lane/final.odb`` of run 3): 3,322 flops, a walking one arrives 3,321 cycles after ``scan_in``.

Not run: the chip was built and signed off on the lane views of run 3, without the lane ECO, since a chip rebuild on the new views did not fit in the session. The lane's views from run 4 have the same LEF and Liberty timing within a picosecond.

Run 5: the ECO build signed off
-------------------------------

Run 4's build (7181df4) was signed off again in full with the pending rows removed, from a clone at e4b284b with that build in its folder (``signoff run signoff/lane.toml -j 4 --record``, 72 minutes). The verdict is ``SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. Every figure equals run 4's, so ``runs/signoff.csv`` did not change.

.. code-block:: text

   setup_slack_ns 0.103918      hold_slack_ns 0.014437 (shift, fast)
   hold func slow/typ/fast      0.125 / 0.084 / 0.050
   power_mw 45.31               ir_drop_pct 0.0585
   cell_area_um2 494,702        utilisation_pct 57.3
   lines 99.3%, branches 97.4%  mutants 86.7%, control mutants 100%
   clock_slew_ps 74.3           router_violations 0, drc_violations 0

The build predates two later changes to the lane's inputs. The die width in the lane's configuration is now a constant of 1,372.8 um, the width that the floorplan script derives for the frozen netlist, so the outline is unchanged. The hold bound of the falling-edge ADC capture is now 1.6 ns (see the specification's ADC capture window), which changes the lane's timing repair. The run on a build with both is recorded below when it has run.

Run 6: the committed flow at eight threads
------------------------------------------

The machine was replaced again, so the lane was rebuilt from the committed files at bca6161 with the flow pinned to eight threads (``make lane-views``, 1 h 48 min from synthesis to the views). This build has the 1.6 ns falling-edge hold bound and the constant die width, and its benches have the scan-capture run. ``signoff run signoff/lane.toml -j 4 --record`` on it (70 minutes, beside the chip build) gives ``SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, and it wrote the lane's rows of ``runs/signoff.csv``.

.. code-block:: text

   ECO before   worst slack max 0.0584, worst slack min -0.0118
   RSZ-0038     Inserted 4 buffers in 4 nets. (1 slew, 1 fanout, 2 load misses)
   RSZ-0032     Inserted 8 hold buffers.
   ECO          changed or moved cells: 12, nets to reroute: 23
   ECO after    worst slack max 0.0584, worst slack min 0.0546

   setup_slack_ns 0.058308      hold_slack_ns 0.010987 (shift, fast)
   hold func slow/typ/fast      0.154 / 0.096 / 0.055
   power_mw 45.32               ir_drop_pct 0.0585
   cell_area_um2 494,783        utilisation_pct 57.3
   lines 99.3%, branches 97.4%  mutants 90.0% (27 of 30), control mutants 100%
   clock_slew_ps 68.9           router_violations 0, drc_violations 0, lvs 11 of 11

The picture ``runs/lane_routed.png`` now shows this build's GDS (``scripts/gds_picture.py build/lane/final.gds``, 1,000 x 612 pixels). Setup is 0.046 ns below run 5. The worst path is the fitter's accumulator (``u_fitter.tag_a_first_q`` to ``u_fitter.acc_high_q[39]``). The build differs from run 5 in the ADC hold bound and the thread count, and we did not separate the two. The lane's final chain flushes (``scripts/scan_flush.sh`` on ``build/lane/final.odb``: 3,322 flops, 6 on the falling edge, one lockup latch, a walking one 3,321 cycles after ``scan_in``). Not checked by sign-off: fill density (the drc check notes "density was not checked" on the lane).
