make signoff, run 9 (release 1.3)
=================================

Run 9 is the first ``make signoff`` with ECO 1 in it: one command from a fresh clone of 4338b6d, with ``build/`` linked to an empty folder under ``/var/cache`` and nothing kept from an earlier tree, started at 03:03:43. It rebuilds the lane and release 1.2's chip from their own scripts, applies the ECO and signs off ``lane``, ``chip`` and ``chip_eco1``. It ended at 06:21:38 with ``28 passed, 0 failed`` in 11,875 s.

Phases 1 and 2
--------------

::

   === 04:11:42 phase 1 lane_build: PASS in 4079 s
   === 04:44:26 phase 2 lane_signoff: PASS in 1964 s
   === 05:26:39 phase 2 chip_build: PASS in 4497 s
   === 05:26:39 phase 2 scan_lane: PASS in 50 s

The lane's sign-off gave ``SIGNOFF PASS lane: 30 passed`` with the figures of run 8 (setup +0.0649 ns, hold +0.0526 ns, 28.57 mW). The chip build step now ends with the ECO (``make chip-final eco1-final``); it took 4,497 s against run 8's 4,382 s for the chip alone.

Release 1.2 rebuilt unchanged
-----------------------------

The databases of run 9 were compared byte for byte (``md5sum``) with those of run 8, which signed off release 1.2 from f5e2eac:

.. list-table::
   :header-rows: 1

   * - Database
     - Against run 8
   * - lane ``final.odb``, ``views/dpp_lane.lef``, ``views/dpp_lane_slow.lib``
     - identical
   * - chip ``floorplan.odb``, ``place.odb``, ``cts.odb``
     - identical
   * - chip ``grt.odb``
     - differs, with a log equal to run 8's but for run times (wirelength 2,633,515 um, 54 diodes in both)
   * - chip ``routed.odb``, ``eco.odb``, ``final.odb``
     - identical
   * - lane ``final.gds``
     - differs (not looked into further; the GDS stream carries dates)

So the commits since f5e2eac leave release 1.2's chip as it was signed off, and its sign-off in phase 3 reads the same database as run 8's.

The ECO on the rebuilt chip
---------------------------

The ECO's databases of run 9 are identical to those of trial 2 (run record "ECO 1 on release 1.2's chip (trials 1 and 2)"), whose start was run 8's ``final.odb``: ``patch.odb``, ``eco_func.odb``, ``eco_hold.odb``, ``eco.odb`` and ``final.odb``. Trial 2's sign-off (SIGNOFF PASS ``chip_eco1``, 31 checks), its release bar (SIGNOFF PASS, 32 checks) and its own checks therefore judged the same ECO'd database that run 9 signs off. The record file in 4338b6d holds trial 1's ``chip_eco1`` figures; trial 2's differ from them by less than 0.1%.

Phases 3 to 5
-------------

Both chips' sign-off gave SIGNOFF PASS: ``chip`` in 3,107 s (31 checks, on release 1.2's database, byte-identical to run 8's) and ``chip_eco1`` in 3,040 s (32 checks, frozen, goals and record among them). The stricter antenna checks passed in 1,750 s and 1,717 s with 0 gates above 220 on both chips. In phase 4 all ten scan flushes (about 140 s each), the latency bench (40 s), both four-state checks and the Gray, clock and flat timing reports of both chips passed, and in phase 5 the hand-off of the lane and the ECO'd chip passed in 24 s.

``signoff run --release`` on ``chip_eco1`` of this build, started beside phase 3, gave SIGNOFF PASS with 32 checks in 2,934 s.

The figures above were read from the run's logs when it ended. The machine that held its build has since been replaced, so no further figure can be read from this run, and the ECO'd chip's own figures are those of trial 2, whose databases it equals.
