Lane with clock gates, first build
==================================

The gated lane RTL of 98b24a5 (19 gates) was built to its views with the flow of e0ece01 at eight threads, in a worktree of 3f07222 with its own build folder, and the sign-off command's power, slack, clock and electrical checks were run on the final database (``signoff run signoff/lane.toml -j 4 --only power,slack,clocks,electrical``, own output folder). The full lane sign-off was not run on this build.

Clock tree
----------

The first trees on the gated lane, built with the stock buffer choice, came out at about 21 mW of clock network by the flow's own power report at the tree (default activities), against 19.5 mW for release 1.0's tree by the same report. The gates' subtrees and the balance buffers had added about 280 clock cells (1,033 against 757). Every one of release 1.0's 611 tree buffers was a ``sg13g2_buf_16``: the tree builder takes the strongest buffer it is offered, and it was offered all of them. With ``-buf_list sg13g2_buf_8`` alone the same report gave 12.8 mW, but the SRAM clock pins reached a slew of 0.168 ns at the slow corner and the gated and ungated flops were 0.266 ns apart. With ``buf_16`` at the root, ``buf_8`` in the tree and ``buf_4`` at the leaves it gave 12.6 mW, a slew of 0.107 ns and 0.121 ns between gated and ungated flops, and that is the setting of the flow.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (make signoff run 2)
     - Gated lane (this build)
   * - Power, bench workload (mW)
     - 45.32
     - 28.80
   * - Clock network (mW)
     - 18.92
     - 8.41
   * - Flops (mW)
     - 19.02
     - 13.03
   * - SRAMs and other logic (mW)
     - 5.97 and 1.40
     - 5.97 and 1.39
   * - Power, quiet workload (mW)
     - 41.50
     - 24.40
   * - Setup, slow corner, ``func`` (ns)
     - +0.058
     - +0.066
   * - Hold (ns)
     - +0.011 (shift, fast)
     - +0.024 (shift, fast)
   * - ``clk_core`` skew and mean insertion, slow (ns)
     - not split
     - 0.213 and 1.778
   * - Clock slew (ps)
     - 68.9
     - 65.8

The quiet figure is the sign-off command's power check with the quiet bench swapped into a copy of the configuration, as ``scripts/power/quiet_power.sh`` does (run here for the lane alone). The release 1.0 figures of the quiet row come from the same method on a rebuild of 0d5893b.

The flow's clock report on the final database (slow corner, from the lane's clock port):

::

   clk_core gated flops                1039   1.695   1.810   1.736   0.115
   clk_core ungated flops              2147   1.643   1.781   1.731   0.139
   Worst skew between gated and ungated flops: 0.167 (gated later 0.167, ungated later 0.086)
   Clock gates: 19, at most 1 loads on a gate output, at most 129 flops below a gate
   Clock gate enables at the slow corner: setup WNS 2.753, hold WNS 1.151
   GATES PASS final.odb: 19 of 19 clock gates as instantiated, at most 1 loads on a gate output, 0 failures

The columns are count, earliest, latest and mean arrival, and spread. The gating checks have 2.75 ns of setup slack at the slow corner, so the enables are far from the critical path. The worst electrical item is the slew at an SRAM address pin, 0.591 ns against 0.595 ns, as in release 1.0.

What this does not show
-----------------------

This build is not a sign-off: DRC, LVS, equivalence, the gate-level runs, mutants and the record check were not run on it, and the chip was not built on its views. The lane RTL changes again for exact enables on three gates, so ``make signoff`` on the frozen RTL is the run that counts.
