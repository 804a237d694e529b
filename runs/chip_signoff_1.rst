Chip's first full sign-off
==========================

The chip was rebuilt from the clock tree on the routed lane's views (``make chip-final``, flow at 74dfefa) and ``signoff run signoff/chip.toml -j 4`` was run on it (42 minutes, with mutants and coverage in a separate run). The verdict is FAIL: 19 checks pass, among them bench, mutants, coverage, structure, equiv, rtl, placement, antenna, routing (0 violations), grid, clocks, constrained, exceptions, sdc, power (228 mW), ir (1.17% on VDD, 0.97% on VSS) and lvs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS / TNS (ns)
     - Slow hold (ns)
     - Other
   * - Clock tree
     - +0.152 / 0
     - +0.106
     - fast +1.476 / +0.051
   * - Global route
     - +0.103
     - no violation
     - overflow 0
   * - Sign-off, extracted, max RC
     - -1.225 / -9.96 (28 endpoints)
     - +0.111
     - fast hold +0.052

Failing checks and their causes as read:

- slack: setup -1.225 ns from ``u_evt_merge/pick[0]`` to ``s1_data[8]``, where the merger's select crosses the lane column on a weak driver (0.27 pF behind a ``buf_1``); recovery -0.357 ns on the reset into the merger's skid entries; shift removal -0.097 ns on ``rst_n`` into ``u_rst_ro`` at the fast corner. A repair round on extracted parasitics after routing and a register stage in the merger's select are the next steps.
- electrical: 5.1 ns of slew on ``scan_mode``, which is constant in both modes so that no repair buffers it; two nets over 300 fF; ``B_DOUT[17]`` of ``u_hist1`` at 89 fF against 64 fF.
- drc: 120,907 markers, of which 120,848 are GFil.j (the own fill draws poly fill over active fill without the end cap), plus Metal2 density and fill-density windows over the lane column, and 6 TM2.bR markers near x 2,018 to 2,062 um, y 2,600 to 2,865 um, not yet diagnosed.
- crossings: 8 crossings without a listed scheme (the scan inputs into the lanes, the lanes' ``evt_data`` into the merger and others), and ``rst_n`` reaching the lanes' ``rst_n`` pin, which the check does not count as a synchronizer.
- gatesim: the workload and deskew runs see 3 deskew errors on both the synthesized and the final netlist, while they pass on the RTL. The cause is not found yet.
- levels: the lane's run is FAIL. record: no figures in ``runs/signoff.csv``.

Clocks on the routed chip: ``clk_core`` skew 0.21 ns over the top's and the lanes' registers with the view's lane insertion (about 0.43 ns with the lane's own clock report) and at most 4.41 ns of insertion at the slow corner; the SRAM clock pins arrive about 0.35 ns early. Pad to lane ``adc_clk`` pin: 0.15 ns (rise) and 0.84 ns (fall) at the slow corner, the same in all four placements. Sign-off's own ``clock_skew_ns`` figure is 0.94 ns. We have not yet reconciled it with these figures.
