Scan flush of all five chip chains
==================================

The flush script now follows a chain through a block whose netlist is given beside the chip's. It was run on the chip's final database of e31550a (``build/chip/final.odb``, chip sign-off 2) with the netlist of lane sign-off run 3 as ``dpp_lane``, and on the lane's final database with the ECO (lane sign-off run 4), one chain a run, Verilator at two jobs.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Falling-edge flops
     - Lockup latches
     - Shift length (cycles)
     - Result
     - Time (s)
   * - ``scan_in[0]`` to ``scan_out[0]``
     - 3,322 (all of ``u_lane0``)
     - 6
     - 1
     - 3,321
     - PASS
     - 257
   * - ``scan_in[1]`` to ``scan_out[1]``
     - 3,322 (all of ``u_lane1``)
     - 6
     - 1
     - 3,321
     - PASS
     - 241
   * - ``scan_in[2]`` to ``scan_out[2]``
     - 3,322 (all of ``u_lane2``)
     - 6
     - 1
     - 3,321
     - PASS
     - 256
   * - ``scan_in[3]`` to ``scan_out[3]``
     - 3,322 (all of ``u_lane3``)
     - 6
     - 1
     - 3,321
     - PASS
     - 243
   * - ``scan_in[4]`` to ``scan_out[4]``
     - 3,362 (all in the top)
     - 0
     - 1
     - 3,362
     - PASS
     - 216
   * - lane ``scan_in`` to ``scan_out``
     - 3,322
     - 6
     - 1
     - 3,321
     - PASS
     - 67

Of the chip's 16,650 flops (3,362 in the top and 3,322 in each lane copy) none is on no chain, and chains 0 to 3 hold no top flop. Most of a chip run is Verilator's conversion of the design (about 190 s).

Each failure mode was seen once on a broken copy of a netlist:

- a lane flop's SCD tied low: chain 1 fails (``chain broken at sg13g2_tielo``, 1,000 flops of ``u_lane1`` off the chain), chain 4 passes and leaves those flops to the broken chain's run, and the lane's own run fails;
- a lane flop's RESET_B tied low, which the trace cannot see: the simulation of chain 1 fails (``walking one never seen``);
- ``u_lane1.scan_in`` joined to lane 0's input net: chain 1 fails (``chain reaches input port scan_in[0], not scan_in[1]``);
- a top flop's SCD joined to its functional data: chain 4 fails (``chain broken``, 1,699 flops on no chain);
- one top flop taken out of its chain: chains 4 and 0 both fail (``1 flops on no chain``).

The lane netlist used at chip level was run 3's, which differs from the ECO build's by a few ECO buffers. The chip chains were not run with the ECO build's lane netlist in this record.

Chip sign-off 3
---------------

The five chains were flushed again on the final database of chip sign-off 3 (the chip flow of 0d2bce3 on the lane views of 7181df4), with the netlist written from that lane build's final database as ``dpp_lane``. Every chain passes with the same counts as above: chains 0 to 3 hold 3,322 flops each (6 on the falling edge, one lockup latch, shift length 3,321), chain 4 holds 3,362 flops (one lockup latch, shift length 3,362), and none of the 16,650 flops is on no chain. The runs took 218 to 253 s each.

Chip sign-off 4
---------------

The lane's chain was flushed on the final database of lane sign-off 6, and the five chip chains on the chip built on that lane's views (chip sign-off 4), with the netlist that the lane run wrote as ``dpp_lane``. These are the scan steps of ``make signoff``, run as separate commands on the same build. Every chain passes with the same counts as before: chains 0 to 3 hold 3,322 flops each (6 on the falling edge, one lockup latch, shift length 3,321), chain 4 holds 3,362 flops (one lockup latch, shift length 3,362), the lane's own chain 3,322, and none of the 16,650 flops is on no chain. The chip runs took 215 to 250 s each.
