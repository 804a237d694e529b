Chip clock tree, routing and first GDS
======================================

The chip was taken from placement through its designed clock trunk, global and detailed routing, fill, seal ring and GDS (``make chip-final``, 4 threads). The lanes were read as the views of the placed lane, written before the lane was routed. The figures below come from the flow's own timing reports in single-corner sessions, not from a sign-off run, which the chip has not had yet.

Clock tree
----------

The ``clk_core`` trunk runs from the north pad to the top column's mid-height with north and south spines, one tap for each lane port and histogram SRAM and eight register taps that the tree builder built out, balanced with delay cells against the lanes' view insertion. At the slow corner the arrivals spread by 0.31 ns with 4.74 ns of insertion, and setup was -0.06 ns after the tree (f6e2b38).

In ``shift`` the command pins, the reset and the chain 4 input see the tester's edge at the pins while their registers' clock arrives up to 4.2 ns later, which read -4.2 ns of hold at global route. A hold repair with the shift constraints at both corners added 43 delay buffers (432fa7f).

Routing
-------

- Global route had taken one net round the outside of the east pads (52 TopMetal2 overflows). Routing blockages between the die edge and the pads removed them (d179889), and global route then had no overflow at -0.53 ns of setup at the slow corner (4a5d72d). Two corners in one repair session read the ``clk_ro`` paths 2.3 ns short, so the repair runs with the slow corner alone.
- Fill placed before detailed routing left the antenna repair no room for its 94 diodes (DPL-0036 on 87 antenna violations), so fill now follows detailed routing (0d0e0fe).
- After extraction the routed build read -1.38 ns of setup at the slow corner: a select gate of the merger had routed to 0.27 pF with 5.1 ns of slew. Slew and capacitance margins of 50% and 20% were added to the repair (4b86b3a) and moved from the repair at global routing, where a repeater found no legal site, to the repair after the tree (74dfefa), which gave +0.15 ns after the tree with 953 buffers. That build was not finished in this session.

The GDS of the first routed build, with the kit's seal ring and a tiled fill, is the picture at the head of the README.

Not run: the chip's sign-off, DRC, LVS, IR drop, flat timing, the clock report and the Gray report on the routed chip.
