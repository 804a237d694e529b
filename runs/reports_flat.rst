Flat reports on the routed lane and chip
========================================

We ran the three cross-hierarchy reports on the routed build in build/ (the lane as recorded at e31550a and the chip's final database of the same build). Each report links the chip netlist with the lane netlist in all four copies, reads each lane copy's parasitics under its instance path, and times one mode and one corner a session in OpenSTA. The inputs were the netlists and SPEF files that sign-off wrote for each level (build/signoff/lane and build/signoff/chip, ``layout/final.v`` and ``parasitics/*.spef``), copied to a work folder so that a later sign-off run could not empty them mid-run, and given to the make targets as the sign-off target does:

.. code-block:: text

   make flat-timing clock-report gray-report REPORT_CHIP=.../chip/final.v REPORT_LANE=.../lane/final.v \
     REPORT_CHIP_SPEF_slow=... REPORT_CHIP_SPEF_fast=... REPORT_LANE_SPEF_slow=... REPORT_LANE_SPEF_fast=...

.. code-block:: text

   FLAT func slow FAIL (SPEF parasitics, propagated clocks): setup WNS -0.686 TNS -7.860, hold WNS -0.247 TNS -2.652, lane boundaries setup -0.020 hold -0.247, readout setup 8.229 hold 2.552
   FLAT func fast FAIL (SPEF parasitics, propagated clocks): setup WNS 1.781 TNS 0.000, hold WNS -0.006 TNS -0.022, lane boundaries setup 3.413 hold 0.101, readout setup 9.098 hold 3.237
   FLAT shift slow FAIL (SPEF parasitics, propagated clocks): setup WNS 7.686 TNS 0.000, hold WNS -3.984 TNS -103.268, lane boundaries setup 7.686 hold -3.984
   FLAT shift fast FAIL (SPEF parasitics, propagated clocks): setup WNS 7.280 TNS 0.000, hold WNS -1.779 TNS -47.402, lane boundaries setup 7.280 hold -1.779
   CLOCKS slow PASS (SPEF parasitics, propagated clocks): clk_core skew 0.561 insertion 4.379, lane clocks skew 0.019 insertion 2.836 to 3.686, 0 over
   CLOCKS fast PASS (SPEF parasitics, propagated clocks): clk_core skew 0.272 insertion 1.923, lane clocks skew 0.020 insertion 1.190 to 1.534, 0 over
   GRAY slow PASS (SPEF parasitics, propagated clocks): 8 buses, worst delay 0.514 ns in u_lane1 rd_gray (limit 5.0), worst spread 0.105 ns in u_lane0 wr_gray (limit 1.0), 0 over
   GRAY fast PASS (SPEF parasitics, propagated clocks): 8 buses, worst delay 0.212 ns in u_lane1 rd_gray (limit 5.0), worst spread 0.036 ns in u_lane0 wr_gray (limit 1.0), 0 over

Every driver with a load was annotated in every session. Each session took 60 to 115 s with two threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Slow
     - Fast
   * - ``clk_core`` skew, top and lanes (ns)
     - 0.7
     - 0.561
     - 0.272
   * - ``clk_core`` insertion from the pad (ns)
     - 6.0
     - 4.379
     - 1.923
   * - Lane clock skew, worst edge and placement (ns)
     - 0.5
     - 0.019
     - 0.020
   * - Lane clock insertion from the pad, both edges (ns)
     - 2.5 to 4.0 (fast 1.1 to 2.2)
     - 2.836 to 3.686
     - 1.190 to 1.534
   * - Gray bus delay to the first stage, worst of eight (ns)
     - 5.0
     - 0.514
     - 0.212
   * - Gray bus spread, worst of eight (ns)
     - 1.0
     - 0.105
     - 0.036
   * - Readout setup and hold at the FPGA pins (ns)
     - 0
     - 8.229, 2.552
     - 9.098, 3.237
   * - Setup WNS, ``func`` (ns)
     - 0
     - -0.686
     - +1.781
   * - Hold WNS, ``func`` (ns)
     - 0
     - -0.247
     - -0.006
   * - Hold WNS, ``shift`` (ns)
     - 0
     - -3.984
     - -1.779

The clock and Gray targets are met in all four placements. The Gray figures agree between placements to the picosecond, since the delay is the lane's own wiring and the clock offsets of the four copies differ by a few picoseconds.

Agreement with sign-off
-----------------------

Paths inside one level give the figures of the sign-off command. The chip's worst setup path (``u_evt_merge/pick[1]`` to ``s1_data[63]``) has -0.686 ns in both, and the recovery into the merger's input registers has -0.338 ns flat against -0.337 ns in the chip's sign-off run. The Gray delay of ``wr_gray[0]`` in ``u_lane0`` is 0.419 ns flat against 0.416 ns in a lane-only session on the same SPEF.

What only the flat run shows
----------------------------

- ``shift``: the chip's shift constraints give ``rst_n``, ``adcN_d`` and ``adcN_fr`` a minimum input delay of 0 ns at the pin, and the lanes' registers behind them see ``clk_core`` about 4.4 ns later. The lane capture registers miss hold by up to 3.98 ns and the lane reset synchronizers miss removal by up to 3.28 ns, at both corners. The chip's own shift run reports a worst hold of +0.130 ns at the slow corner, because the lane views are written from the functional constraints and have no such arcs.
- ``func``, slow corner: the falling-edge capture registers ``u_capture.fall_data[*]`` miss hold by up to 0.247 ns in all four lanes. The falling clock edge takes 0.83 ns from the pad to the lane's ``adc_clk`` port and the rising one 0.15 ns, and a rising data edge passes its pad in 0.10 ns, so the clock reaches the register 3.92 ns after the pin edge (late) while the data arrive after 0.97 ns plus the 2.5 ns input delay. The chip's sign-off run, which times each lane by its Liberty view, reports no hold miss at the slow corner (worst +0.065 ns).
- ``func``, slow corner: ``rst_n`` reaches ``u_lane0/u_rst_adc`` 0.02 ns after the 7.14 ns bound of the chip's constraints.
- ``func``, fast corner: the lane's listed hold miss at the window SRAM input ``u_window.u_buf1.u_macro/A_DIN[3]`` stands in all four copies at -0.006 ns.

Checks of the reports
---------------------

Each report was seen to fail on a bad input during development, on a chip placed from a clone with lane views made from the lane's floorplan and on the lane's global-placement, tree and routed databases:

- Gray bus: bit 2 of ``wr_gray`` renamed in the lane netlist and its SPEF gave exit 1 ("launched by ``u_efifo.wr_pointer[2]``, not by a ``wr_gray`` bit"), and a copy with a spread limit of 0.01 ns gave exit 2 with 8 buses over.
- Clocks: a lane database without its clock tree gave exit 1 ("no clock tree: one net drives 3190 clock pins"), and a chip tree balanced against a view without the lane's insertion gave exit 2 (``clk_core`` skew 3.656 ns).
- Flat timing: a missing SPEF gave exit 1, a lane SPEF from an older database gave exit 1 (590 drivers with loads outside their SPEF net), and two SPEF files instead of four gave exit 1.

Not checked
-----------

The lane clock insertion at the fast corner is held to the specification's derived range of 1.1 to 2.2 ns, since the requirement bounds it at the slow corner only. Coupling capacitance in the sign-off SPEF is taken as grounded, as in the sign-off command's own timing. The reports were not run by ``make signoff`` itself, which rebuilds both levels. Through ``scripts/own_check.sh`` with the same inputs, ``gray_buses`` and ``clock_targets`` passed, and ``flat_timing`` failed as a miss that signoff/pending does not list.

Chip sign-off 4 with lane sign-off 6
------------------------------------

The three reports were run again through ``scripts/own_check.sh`` on the netlists and SPEF files that lane sign-off 6 and chip sign-off 4 wrote (the chip built on that lane's views), with the inputs that ``make signoff`` gives them. All three pass, and ``flat_timing`` has left ``signoff/pending``.

.. code-block:: text

   FLAT func slow PASS: setup WNS 0.058 TNS 0.000, hold WNS 0.133 TNS 0.000, lane boundaries setup 2.367 hold 0.133, readout setup 8.213 hold 2.758
   FLAT func fast PASS: setup WNS 2.012 TNS 0.000, hold WNS 0.054 TNS 0.000, lane boundaries setup 4.067 hold 0.109, readout setup 9.085 hold 3.311
   FLAT shift slow PASS: setup WNS 7.917 TNS 0.000, hold WNS 0.142 TNS 0.000, lane boundaries setup 7.917 hold 0.460
   FLAT shift fast PASS: setup WNS 7.215 TNS 0.000, hold WNS 0.054 TNS 0.000, lane boundaries setup 7.215 hold 0.109
   CLOCKS slow PASS: clk_core skew 0.563 insertion 4.388, lane clocks skew 0.018 insertion 2.821 to 3.665, 0 over
   CLOCKS fast PASS: clk_core skew 0.285 insertion 1.935, lane clocks skew 0.020 insertion 1.185 to 1.525, 0 over
   GRAY slow PASS: 8 buses, worst delay 0.514 ns in u_lane1 rd_gray (limit 5.0), worst spread 0.108 ns in u_lane1 wr_gray (limit 1.0), 0 over
   GRAY fast PASS: 8 buses, worst delay 0.212 ns in u_lane0 rd_gray (limit 5.0), worst spread 0.037 ns in u_lane1 wr_gray (limit 1.0), 0 over

.. list-table::
   :header-rows: 1

   * - Figure
     - Chip sign-off 3 with lane sign-off 5
     - Chip sign-off 4 with lane sign-off 6
   * - Hold at the falling-edge ADC capture, slow (ns)
     - -0.208
     - +0.33 (``u_capture.fall_data[2]``, all four lanes)
   * - Setup WNS, ``func``, slow (ns)
     - +0.004
     - +0.058 (the lane fitter's ``acc_high_q[39]``)
   * - Hold WNS, ``func``, slow and fast (ns)
     - -0.208, +0.052
     - +0.133 (``u_capture.rise_frame``), +0.054
   * - Hold WNS, ``shift``, slow and fast (ns)
     - +0.154, +0.052
     - +0.142, +0.054

The worst setup path is inside the lane and equals lane sign-off 6's figure (+0.058 ns). Each session took 61 to 89 s with two threads. Not run: the reports through ``make signoff`` itself, whose sign-off steps were run as separate commands on this build.
