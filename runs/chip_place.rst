Chip placement at 140 MHz
=========================

The chip was placed with the four lanes as hardened macros, the four histogram SRAMs turned to 137 um wide along the east edge, the pad ring and the top's logic (``make chip-place``, 4 threads, about 2.5 minutes from the RTL). Timing is the slow corner loaded alone, in ``func``, on placement wire estimates with ideal clocks.

On the stand-in lane
--------------------

The first placement used a lane abstract generated from the port list at the planned 1,100 x 840 um. After placement repair the worst slack was -0.64 ns on ``u_evt_merge/s1_data[*]``: the round-robin pick and the 4:1 select of the four lanes' skid buffers in one cycle, with the buffers beside their lanes, so the select crossed about 1.8 mm of die height. Rebuffer chains left by the repair were removed, ``repair_design`` was run again and a second setup round with 0.1 ns of margin followed, which gave +0.07 ns (3fa34a5).

On the real lane
----------------

With the placed lane's LEF and per-corner Liberty views (1,377.6 x 840 um), the die was derived again (2549039):

- Each lane's eight signal pads sit at the heights of its pins (80 um pitch), with the lane's pad supply pair at the ends of its group. The core supply pairs moved to the ends of the west column.
- West column: 162 + 3 x 870 + 802 + 162 = 3,736 um, plus 2 x 320 um of pad depth, seal and bond pad, gives a die height of 4,380 um and a core of 3,636.4 um.
- The top column is 720,843 um2 of cells and SRAMs at 52% over 3,636.4 um, so 382 um wide. The die is 2,500 um wide.

.. code-block:: text

   worst slack max 0.095
   tns max 0.000
   check_place: clean, chain 4 of 3323 cells

The worst path is still in the merger, ``u_evt_merge/g_skid[2].u_skid/count[1]`` to ``u_evt_merge/s1_data[22]``, 17 logic levels, now met with +0.095 ns. The next two are the dump chunk select into ``ro_d`` (+0.11 ns, fanout-bound) and the chunk bookkeeping in the dump sequencer (+0.14 ns). Placement repair started from -3.79 ns on the last one.

Not checked: hold (-0.11 ns with ideal clocks, not repaired), the clock tree, routing and extraction. 27 VSS vias between TopMetal1 and TopMetal2 are missing where a strap grazes lane 2's bottom edge (PDN-0110), although both supplies pass ``check_power_grid``.

.. image:: chip_placed.png
