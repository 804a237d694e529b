Chip signed off
===============

The chip was rebuilt from the RTL on the lane views of lane sign-off 5 (the lane build of 7181df4) with the chip flow of 0d2bce3 and the shift constraints as they stood before 52ec860, in a clone at e4b284b carrying that flow (``make chip-final``, four threads, about three hours with the ECO run twice). ``signoff run signoff/chip.toml -j 6 --record`` on it, with the chip's rows taken out of ``signoff/pending``, gave:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  lvs          26 of 26 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS chip: 30 passed; not applicable: frozen, rebuilt, faults, record

The run took 71 minutes, DRC with the extra rules the longest. It wrote the chip's rows of ``runs/signoff.csv``.

Changes since chip sign-off 2
-----------------------------

- Signals stop at TopMetal1. The TM2.bR marker of sign-off 2 was a 2 um router wire 2.4 um from an 8 um TopMetal2 strap, where wide TopMetal2 needs 5 um over a parallel run of 50 um. Only six nets had used TopMetal2.
- The clk_ro buffer is a buf_8. As a buf_4 it drove the forwarded clock's pad and the seven clk_ro registers and gave them 152.8 ps of clock slew at the typical corner.
- The ECO on the routed database buffers the output of each lockup latch and every driver whose net breaks a slew or load limit on the extracted parasitics, and its func round runs twice. repair_design sizes nets on its own wire estimates, which showed none of the slew and load misses of the extracted routing (checked on the first build's database: ten misses on the extraction, none on the estimate).
- The fill is that of cc7c398.

.. code-block:: text

   ECO round 1 before (func, slow)   worst slack max -1.4003, tns max -14.2772
   lockup latch outputs buffered 1, drivers buffered for slew or load 10
   RSZ-0038                          Inserted 9 buffers in 61 nets.
   ECO                               changed or moved cells: 64, nets to reroute: 120
   ECO round 1 after                 worst slack max 0.0161
   ECO round 2 after                 worst slack max 0.0176 (2 cells changed)
   ECO shift (fast) after            worst slack min 0.0522 (2 hold buffers)

The routed setup was worse than in sign-off 2 (-1.400 against -0.686 ns). Besides the merger's select across the lane column, the worst path now ran from the top chain's lockup latch into the command pin registers (clocked by clk_ro): the latch stands beside the flop that launches into it, and its Q drove 0.26 pF across the column in 1.49 ns. The larger clk_ro buffer moved the clk_ro registers' clock 0.07 ns earlier, which cost that path the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Chip sign-off 2
     - Chip sign-off 3
   * - setup, func, slow (ns)
     - -0.686 (20 endpoints)
     - +0.018
   * - recovery, func, slow (ns)
     - -0.337
     - met
   * - hold, worst of both modes and all corners (ns)
     - -0.033 (shift, fast)
     - +0.052
   * - clock slew, typical (ps)
     - 152.8
     - 82.6
   * - electrical
     - 3 items over
     - met
   * - DRC markers
     - 19
     - 0 (1,221 bond-pad markers inside the kit's pad cells are not counted)
   * - LVS
     - 26 of 26
     - 26 of 26
   * - IR drop, VDD
     - 1.17%
     - 1.17% (14.0 mV)
   * - power (mW)
     - 227.2
     - 227.2
   * - mutants
     - 25 of 30
     - 26 of 30 (86.7%)
   * - cell area (um2)
     - 398,018
     - 398,286

Own checks on the same build
----------------------------

- Scan flush: all five chains flush on the final database with the lane build's netlist (see the scan flush record).
- Flat reports on the sign-off netlists and SPEF files of this chip and of lane sign-off 5, with the constraints of 52ec860: clock skew and insertion met (``clk_core`` skew 0.538 ns and insertion 4.369 ns at the slow corner, 0.271 and 1.931 ns fast; lane clocks skew 0.019 ns, insertion 2.823 to 3.665 ns slow), Gray buses met (worst 0.514 ns delay and 0.105 ns spread slow). Flat timing passes in shift at both corners (hold +0.154 ns slow, +0.052 ns fast) and in func at the fast corner, and fails in func at the slow corner on hold at the lanes' falling-edge ADC capture (-0.208 ns, u_capture.fall_data), with setup +0.004 ns.
- With the lane rebuilt under the tighter falling-edge hold bound (lane constraints of 9b5f61b), the same chip netlist and SPEF give func slow hold +0.132 ns and setup -0.007 ns on ``adc0_d[4]`` to ``u_lane0/u_capture.rise_data[4]``. That input carries a 1.67 ns hold buffer that the chip's repair placed against the old lane view, and the new lane adds 1.21 ns of its own. The chip was not rebuilt on the new lane views in this record.

The shift constraints of 52ec860, which hold rst_n released in shift, are not in this build. The build and its sign-off used the earlier ones, and the flat run the new ones.
