make signoff, third run (first of release 1.1)
==============================================

``make signoff`` was run once in one command from a fresh clone of feccb8b (the gated RTL of 98b24a5, the flow of cbf704b), with ``build/`` linked to an empty folder under ``/var/cache``. The CI dry run shared the machine for the first 27 minutes of phase 1, so the wall times below are longer than the machine's own. It ended in 8,115 s with "14 passed, 3 failed". It decided three changes to the flow and the recorded figures, which make signoff run 4 then took.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Phase
     - Step
     - Verdict
     - Wall time (s)
   * - 1
     - ``lane_build``
     - PASS
     - 3,234
   * - 2
     - ``lane_signoff``
     - FAIL: slack (shift hold at the fast corner -0.0017 ns) and record (power)
     - 1,808
   * - 2
     - ``chip_build``
     - PASS
     - 2,780
   * - 2
     - ``scan_lane``
     - PASS
     - 37
   * - 3
     - ``chip_signoff``
     - FAIL: electrical (fanout), levels (the lane's run failed) and record (the gated chip's figures)
     - 1,891
   * - 3
     - ``antenna_strict``
     - FAIL: 2 gates above 220 (status 2, a measured miss not then listed)
     - 1,777
   * - 4
     - five chip scan flushes, latency, four-state, Gray, clock and flat timing reports
     - PASS
     - 186
   * - 5
     - ``handoff``
     - PASS
     - 24

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Chip
   * - Power, bench workload, typical corner (sign-off)
     - 28.563 mW (45.321 in release 1.0)
     - 138.72 mW with the four lanes at 28.563 mW each; the top 24.47 mW (227.24 and 45.91 in release 1.0)
   * - Setup, hold (sign-off)
     - +0.065 ns; -0.0017 ns (shift, fast)
     - +0.035 ns; +0.051 ns
   * - Clock slew (sign-off)
     - 65.5 ps
     - 85.4 ps
   * - IR drop (sign-off)
     - 0.03%
     - 0.69%
   * - Cell area (sign-off)
     - 492,403 um²
     - 421,088 um² (398,266 in release 1.0)
   * - ``clk_core`` skew and insertion, top and lanes together (flat report, slow / fast)
     - 
     - 0.542 ns and 4.739 ns / 0.203 ns and 2.054 ns (0.611 ns and 4.523 ns slow in release 1.0)
   * - Gated against ungated registers (flat clock report, slow, 124 gates)
     - in each lane copy gated 1,039 flops over 0.084 ns, ungated 2,147 over 0.227 ns
     - over the top and the four lanes gated 4.417 to 4.714 ns, ungated 4.369 to 4.739 ns; worst skew between them 0.345 ns
   * - Flat timing, func slow / fast, shift slow / fast
     - 
     - setup +0.035 / +1.947 ns, hold +0.133 / +0.052 ns; shift hold +0.133 / +0.051 ns

What it decided
---------------

1. The lane missed shift hold by 1.7 ps at the fast corner, from the port ``cfg_data[4]`` to ``u_regs.cfg_data_q[4]``. The lane's ECO repaired hold with the flow's constraints, which time ``func`` alone with 0.1 ns of minimum input delay, where ``shift`` has none. The lane ECO now has a second round that repairs hold in ``shift`` at the fast corner, as the chip's has. On a copy of this run's lane (the same routed database, eight threads) the round took the worst shift hold by the ECO's extraction from -0.012 to +0.051 ns with 18 cells, and ``signoff run signoff/lane.toml --only slack,clocks,electrical,power,record`` on it passed with setup +0.0649 ns and hold +0.0508 ns.
2. The chip's electrical check failed on one pin: the root buffer of the gated subtree ``u_evt_merge/g_lane[0].lane_clock`` drove its 16 leaf buffers directly (fanout 16 of 8), where the three other lanes' subtrees had four buffers between. The chip's tree hook now clones any tree buffer that drives more than 8 loads (``flow/common/clock_fanout.tcl``). Tried on this run's placement: one buffer added, no clock output over 8 loads, the balance's spread unchanged.
3. The recorded figures of ``runs/signoff.csv`` were those of release 1.0. The lane's power row and the chip's rows were renewed from this run's figures.
4. The stricter antenna deck marked two gates inside the window SRAM ``u_window.u_buf0`` of the lane (lane coordinates 563.12, 81.6 and 83.4 um) at a cumulative ratio of 244.3 (Metal2 73.9, Metal3 169.5, no diode), on the net of the SRAM pin ``A_BIST_ADDR[5]``. The router's own antenna check passes that net, since it counts the driver's diffusion. The lane flow has no repair by the deck's count, so the miss is listed in ``signoff/pending`` as ``antenna_strict``. (Correction from the run record "make signoff, run 6": traced in the GDS, the two gates sit behind the pin ``A_ADDR[4]`` beside it, whose wire joins its driving buffer only through a Metal4 jog; the pin named here was read from the marker's position.)

The chip ECO's first round
--------------------------

Release 1.0's chip ECO lost 0.38 ns on one path in its first round and recovered it in its second. This run's ECO logs and a timing report of each round's database with that round's extraction (``flow/chip/report_timing.tcl`` at the slow corner on ``routed.odb``, ``eco_func.odb`` and ``eco_func_2.odb``) show the cause:

- before the ECO the worst setup path was -0.277 ns (``u_ro_format/u_dump/bin_select[1]`` to ``word[6]``);
- the first round's ``repair_design`` ran with no parasitics for the nets that the round itself creates ("EST-0027 no estimated parasitics. Using wire load models"). It split a fanout violation on the test-enable net of the top's gates with a new ``sg13g2_buf_1`` (``fanout4129``) that drives 8 gate SCE pins. Its repair estimate for setup was +0.172 ns;
- routed and extracted, that buffer's net carried 0.192 pF, which gave 1.017 ns of delay and 1.213 ns of slew, and the gating check at ``u_cmd_decode/u_gate_packet`` ended at -0.062 ns;
- the second round, on the extracted wires, sized the buffer up to ``sg13g2_buf_2`` and ended at +0.173 ns.

So the first round's loss comes from buffers that ``repair_design`` inserts and sizes without any wire, not from the reroute of existing nets. The two rounds stay as they are, since the second recovers it; estimating the new nets' wires in the first round is not done yet.

The layout picture of the clock gates on this run's chip was drawn with ``make chip-gates-picture`` and is not committed; the committed picture (``runs/chip_gated.png``) is that of run 5.
