Chip sign-off 4
===============

The machine was replaced, so the chip was rebuilt from the committed files at bca6161 on the lane views of lane sign-off 6 (``make chip-final``, eight threads, 1 h 28 min from synthesis to the sealed and filled GDS, beside the lane's sign-off run). This is the first chip build with the shift constraints of 52ec860 and on lane views written under the 1.6 ns falling-edge hold bound. ``signoff run signoff/chip.toml -j 8 --record`` on it gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS chip: 30 passed; not applicable: frozen, rebuilt, faults, record

The run took 78 minutes, most of it in DRC. It wrote the chip's rows of ``runs/signoff.csv``.

ECO on the routed database
--------------------------

.. code-block:: text

   ECO round 1 before (func, slow)   worst slack max -1.1611, tns max -11.7975
   lockup latch outputs buffered 1, drivers buffered for slew or load 10
   RSZ-0038                          Inserted 6 buffers in 54 nets.
   ECO round 1 after                 worst slack max 0.1164
   ECO round 2                       no cell changed
   ECO shift (fast) before / after   worst slack min -0.1339 / 0.0539 (4 hold buffers)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Chip sign-off 3
     - Chip sign-off 4
   * - setup, func, slow (ns)
     - +0.018
     - +0.110 (``u_evt_merge`` skid read pointer to ``s1_data[8]``)
   * - hold, worst of both modes and all corners (ns)
     - +0.052
     - +0.054 (``u_ro_format/u_dump`` chunk register, fast)
   * - clock slew, typical (ps)
     - 82.6
     - 77.8
   * - DRC markers
     - 0
     - 0, with the density rules (1,221 bond-pad markers inside the kit's pad cells are not counted)
   * - LVS
     - 26 of 26
     - 26 of 26 (186,066 instances, 22,253 nets, 73 ports)
   * - IR drop, VDD and VSS
     - 1.17%
     - 1.17% (14.0 mV) and 0.97% (11.6 mV)
   * - power (mW)
     - 227.2
     - 227.2
   * - mutants, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 19 of 20
   * - coverage, lines and branches
     - 97.6%, 95.6%
     - 98.9%, 96.6%
   * - cell area (um2)
     - 398,286
     - 397,787

The surviving mutants are 9, 10, 23 and 25, and control mutant 97, each with its reasoning in the bench and mutants record.

Steps of ``make signoff`` on this build
---------------------------------------

The steps that ``make signoff`` runs after the builds were run as separate commands on this build and on lane sign-off 6, so that the lane's sign-off could run beside the chip build. ``make signoff`` itself, in one command from a clean checkout, was not run.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - lane sign-off
     - SIGNOFF PASS (lane sign-off 6)
   * - chip sign-off
     - SIGNOFF PASS (this record)
   * - latency
     - listed miss ``latency_fixed`` (11 or 12 core edges across phases)
   * - four-state check
     - lane and chip pass (chip: 30,765 core cycles after reset, 9,332 valid cycles of ``ro_d``)
   * - scan flush, lane and five chip chains
     - all pass (scan flush record)
   * - Gray buses, clocks, flat timing
     - all pass (flat reports record, section "Chip sign-off 4 with lane sign-off 6")

The sign-off command records a clock skew figure of 0.939 ns for the chip, which it does not judge against a limit. We have not traced which pair of pins gives it. Our clock report measures the arrivals at the top's registers and adds each lane's own insertion, and gives 0.563 ns for the top and lanes together against the 0.7 ns target (flat reports record).
