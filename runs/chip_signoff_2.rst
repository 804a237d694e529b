Chip rebuilt after the machine change, signed off, and its ECO
==============================================================

The chip was rebuilt from the RTL on the lane views of lane sign-off run 3 (``make chip-final`` at e31550a, four threads, about 110 minutes, of which detailed routing with three antenna rounds took 55 and the own fill 15). ``signoff run signoff/chip.toml -j 4 --record`` was run on it (90 minutes on a loaded machine, DRC with the extra rules the longest), and slack and electrical were also run alone (``--only slack,electrical``, out folder build/chip_timing) on the same database with the same figures. The verdict is ``SIGNOFF FAIL``: 23 checks pass, slack, electrical, drc and levels fail on listed items, and mutants, gatesim, clocks and record fail.

.. code-block:: text

   FAIL  slack    setup/func/slow_1p08V_125C: -0.68596 ns, u_evt_merge/pick[1]$_DFF_PN0_/Q to u_evt_merge/s1_data[63]$_DFFE_PN0P_/D; 20 of 7161 endpoints miss, by 5.158 ns in all
                  recovery/func/slow_1p08V_125C: -0.33707 ns, u_clk_rst/u_rst_core/held$_DFF_PN0_/Q to u_evt_merge/in_data[208]$_DFFE_PN0P_/RESET_B; 8 of 3362 endpoints miss
                  hold/shift/fast_1p32V_m40C: -0.033215 ns, scan_in[4] to u_hist0/s2_rdata[19]$_DFF_PN0_/SCD; 1 of 7111 endpoints miss
   FAIL  clocks   slew/func/typ_1p20V_25C: 152.8 ps (at most 150), u_cmd_rx/pin_d[2]$_DFF_PN0_/CLK; 7 of 3363 pins over
   FAIL  electrical  u_pad_scan_mode/p2c 3.426 ns (at most 1.2), _25075_/X 360.4 fF (at most 300), u_cmd_decode/cfg_data[12]$_DFFE_PN0P_/Q 653.7 fF (at most 600)

.. list-table::
   :header-rows: 1

   * - Figure
     - Chip sign-off 1
     - This build
   * - setup, func, slow (ns)
     - -1.225 (28 endpoints)
     - -0.686 (20 endpoints, TNS -5.16)
   * - recovery, func, slow (ns)
     - -0.357
     - -0.337
   * - hold, func, fast (ns)
     - +0.052
     - +0.049
   * - hold, shift, fast (ns)
     - -0.097 (removal)
     - -0.033
   * - IR drop, VDD and VSS
     - 1.17%, 0.97%
     - 1.17%, 0.97%

Passed: lock, design, size, structure, equiv, antenna, placement, crossings (16 crossings, all listed), routing, bench (15 of 15), grid, power (227 mW), parasitics, corners, coverage, constrained, exceptions, sdc, macros, ir, lvs (26 of 26), rtl and goals. The failures:

- gatesim passes 16 of 17 items, and its only failure asks to remove the pending row of the three deskew errors, which the bench's reset change cured. The row is removed.
- record failed only because its pending row had nothing left to list. The run wrote the chip's rows of ``runs/signoff.csv``, and the row is removed.
- mutants caught 25 of 30 (85% needed). This run compiled its mutant bench before the histogram test's change in 37bf67b, and ``--only lock,bench,mutants`` on that change catches 26 of 30 (see the bench and mutants record).
- clocks: 152.8 ps of clock slew on 7 clock pins of the command pin registers at the typical corner, against 150 ps.
- drc: 19 markers. M2Fil.h fails in 16 windows of 800 um and M3Fil.h in 2, where Metal2 or Metal3 with fill covers under 25% over the lane column, and one TM2.bR marker lies at (2071.7, 1423.8) um. The filler and front-end rules give no marker, against 120,848 GFil.j markers in the build before.
- levels reads the lane run without the ECO (run 3), which fails on its listed hold and load items.

The scan flush passes the top's chain on the final netlist (``scan_in[4]`` to ``scan_out[4]``, 3,362 flops). The four chains through the lanes were not flushed at chip level: the flush script traces a chain inside one netlist only, so each stops at the lane's ``scan_out`` pin (net ``scan_out_int[0]`` has no driver). The lane's own chain flushes on the lane's final netlist (3,322 flops).

ECO on the routed database
--------------------------

The ECO script that closed the lane was run on a copy of this chip's routed database (``make chip-eco``, 35 minutes). It then went into the chip flow (e06fb31), but the chip was not rebuilt or signed off with it in this session.

.. code-block:: text

   ECO before (func, slow)   worst slack max -0.6859, tns max -7.8096
   RSZ-0038                  Inserted 12 buffers in 26 nets.
   repair_timing             17 resized, 5 pin swaps, 55 endpoints
   ECO                       changed or moved cells: 30, nets to reroute: 65
   ECO after (func, slow)    worst slack max -0.0333, tns max -0.1167
   ECO before (shift, fast)  worst slack min -0.0384
   RSZ-0032                  Inserted 2 hold buffers.
   ECO after (shift, fast)   worst slack min 0.0510

After the ECO the ``scan_mode`` slew and the two loads no longer appear in its report. The ECO's own extraction uses the same rules and corner scaling as the sign-off command, and before repair it gave the sign-off's -0.686 ns exactly, but its figures after repair are not a sign-off result.

Still open: setup -0.033 ns after the ECO on the merger's paths, the clock slew on the command pin registers, the Metal2 and Metal3 density over the lane column (the lane's own wiring and fill leave too little metal there, which fill in the chip's top cell cannot reach), the one TM2.bR marker, and the chip's levels check, which reads the lane run without the ECO.

The picture ``runs/chip_routed.png`` now shows this build's sealed and filled GDS (``scripts/gds_picture.py build/chip/final.gds``, 1,000 x 1,752 pixels).

Fill script versions
--------------------

The fill of this build was drawn at 03:35 by the fill script as it then stood in the working tree, still under test. It was neither d46825f nor cc7c398. d46825f committed a later intermediate version, which can put Metal2 and Metal3 tiles on or within 0.42 um of thin routes. cc7c398 replaces it. On a copy of this build's sealed GDS, cc7c398 gives no marker in the kit's density deck (``run_drc.py --density_only``, 4 threads). The main and extra decks were not run on the chip with it, and neither was LVS. So the lane column's density misses above came from the fill, not from the lane's wiring, and the sentence above saying that top-cell fill cannot reach them is wrong. The one TM2.bR marker is already in the sealed GDS before fill. It comes from a 2 um router wire on TopMetal2 over ``u_hist1``, 2.4 um from an 8 um strap, and needs a wide-metal spacing rule or blockage in routing.
