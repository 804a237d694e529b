Chip estimates and antennas after chip sign-off 4
=================================================

Chip sign-off 4 passed only through its ECO. Before the ECO, its routed database missed setup by 1.161 ns (TNS -11.80 ns) at the slow corner, where the repair at global routing had ended at +0.104 ns, and the ECO's first round buffered ten drivers whose extracted nets broke a slew or load limit that the same repair had read as met. The stricter antenna deck, run to its end on the same GDS, flagged twelve gates. This record gives the cause of both and the change to the chip flow that each led to.

Estimates at global routing
---------------------------

We extracted the routed database of chip sign-off 4 with the kit's rules (as the ECO does), wrote it out as DEF, and compared each net's extracted capacitance and resistance with the estimate that ``estimate_parasitics -global_routing`` writes from the global routing of the same build. Over all nets the two agree within 2%, but nets above 0.1 pF were 19% heavier extracted than estimated, and 33% heavier once sign-off's 12% slow-corner scaling is counted. The worst path of the routed chip (``u_evt_merge/pick[0]`` to ``s1_data[8]``, -1.161 ns) runs through a ``sg13g2_buf_1`` that drives 930 um of Metal4 and Metal5 in the top column: 0.197 pF estimated, 0.314 pF extracted and scaled, 2.03 ns of slew.

A least-squares fit of each net's extracted capacitance and resistance to its routed length on each layer and its cuts (``scripts/fit_layer_rc.py``, 11,844 nets, 2.2 m of wire, 6.6 fF rms residual) shows where the platform's layer values, a fit to other designs, part from the kit's extraction:

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacitance, platform (fF/um)
     - Capacitance, extracted (fF/um)
     - Resistance, platform (ohm/um or per cut)
     - Resistance, extracted
   * - Metal2
     - 0.169
     - 0.132
     - 2.54
     - 0.44
   * - Metal3
     - 0.183
     - 0.180
     - 1.54
     - 0.44
   * - Metal4
     - 0.166
     - 0.178
     - 0.63
     - 0.44
   * - Metal5
     - 0.086
     - 0.182
     - 0.68
     - 0.44
   * - TopMetal1
     - none (the LEF's)
     - 0.139
     - none (the LEF's)
     - 0.010
   * - Via1 to Via4
     -
     -
     - 2.0
     - 20.1
   * - TopVia1
     -
     -
     - 0.4
     - 4.0

Metal5 carries half its real capacitance in the estimate, and the long nets of the top column run on Metal4 and Metal5. The chip flow now sources ``flow/chip/layer_rc.tcl`` (``LAYER_PARASITICS_FILE``) from the clock tree on: the fitted values, with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner as sign-off scales it. Metal1 and the wire values of placement estimates stay the platform's.

With the new values, the estimate on the unchanged global routing of chip sign-off 4 reads -1.061 ns (TNS -16.7 ns), and -1.021 ns on the path above, against -1.161 ns extracted. The chip was then rebuilt from its placement with the new values (four threads, on the lane views of lane sign-off 6):

.. list-table::
   :header-rows: 1

   * - Stage
     - Chip sign-off 4
     - Rebuilt with fitted values
   * - Setup violations found by the repair at global routing
     - 89 endpoints, -0.701 ns
     - 308 endpoints, -0.953 ns
   * - Repair at global routing ends at
     - +0.104 ns
     - -0.074 ns (one endpoint)
   * - Routed and extracted, before the ECO
     - -1.161 ns, TNS -11.80 ns
     - -0.072 ns, TNS -0.072 ns (one endpoint, ``u_evt_merge/s1_data[18]``)

The routed figure is the kit's extraction of the routed database with sign-off's slow-corner scaling, read in one session with the slow corner alone, as the ECO reads it.

Rebuild with both changes
-------------------------

A second rebuild from the same placement took the fitted values and the antenna changes of the next section together, at four threads, to the final GDS. The scan_mode buffer below was added after it and is not in it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Chip sign-off 4 (eight threads)
     - Rebuild (four threads)
   * - Wire at global routing
     - 2,848,262 um, 20.6% of the routing resources
     - 2,353,521 um, 16.7%
   * - Repair at global routing ends at
     - +0.104 ns
     - -0.127 ns (one endpoint, ``u_cmd_rx/pin_d[0]``, scan data input)
   * - Antenna repair at global routing
     - 237 violations, 213 jumpers and 78 diodes
     - 125 violations (10% margin), 107 jumpers and 89 diodes
   * - Routed, before the ECO, setup
     - -1.161 ns, TNS -11.80 ns
     - +0.050 ns
   * - Routed, before the ECO, slew and load
     - 17 pins over their slew limit and 8 over their load limit, besides the pads' bond-side pins
     - 8 pins over their slew limit: the ``scan_mode`` net (6 pins, 4.25 ns at worst) and one net 0.01 ns over
   * - ECO drivers buffered in the first round
     - 10, and the lockup latch output
     - 4, and the lockup latch output
   * - After the ECO, its own extraction (func slow setup, shift fast hold)
     - +0.116 ns, +0.054 ns
     - +0.218 ns, +0.054 ns

Of the slew misses before the ECO, the ``scan_mode`` net was the largest. Case analysis holds ``scan_mode`` at 0 in ``func`` and at 1 in ``shift``, so the flow's repair leaves its net alone, and the input pad alone drove the four lanes and the clock multiplexer over 3.4 mm. The flow now inserts a ``sg13g2_buf_16`` below the pad before global routing. Run on the tree database of this rebuild, the insertion leaves the net at 1.31 pF (0.72 pF of wire) on the buffer and no slew miss on it at global routing.

Antennas across the edges of hardened blocks
--------------------------------------------

The sign-off command sees the lanes and the SRAMs only through their abstracts, and the kit's antenna deck counts a diode that only a higher metal joins. The stricter form of the deck from the sign-off command's closing guide (ihp-sg13g2 section), now ``scripts/antenna_strict.sh``, ran to its end on the final GDS of chip sign-off 4 in 3,218 s at four threads (KLayout 0.30.8, deep mode). An earlier attempt with a 50-minute time-out had stopped in its last step. It gave 80 markers (``Ant.b`` on Metal4 to TopMetal2), which are twelve gate pairs, each counted once per layer from the first layer where its cumulative ratio passes the limit of 200:

.. list-table::
   :header-rows: 1

   * - Gate
     - Net
     - Cumulative metal ratio
   * - two inputs in ``u_hist1`` and ``u_hist2`` at the same place in the macro
     - tied SRAM inputs
     - 262.6 and 220.0
   * - ten inputs of ``u_hist0`` to ``u_hist2`` (``A_BM``, ``B_DIN``, ``A_BIST_DIN``, ``B_BIST_BM`` bits)
     - tied SRAM inputs
     - 200.6 to 214.6
   * - ``fanout2796/A``, ``fanout3486/A``
     - top nets driven by buffers, joined to their driver only on a higher layer
     - 200.6 and 200.0

None lies at a lane's edge: the diodes that the chip flow puts beside each east-edge lane input and beside each top gate that a lane drives hold those nets. The SRAM markers come from the ties of unused SRAM inputs. The placer had left 976 of those ties a median 296 um (up to 470 um) from their pins, routed mostly on Metal4 and Metal5, and a tie's output diffusion is under the 0.16 um2 that the deck counts as a diode, so each such net is unprotected metal on an SRAM gate. The router's own antenna model passes them, since it takes the tie's diffusion as protection and sees none of the SRAM's internal metal.

The chip flow now moves every tie that drives only SRAM pins beside its pin before global routing (1,016 in the rebuild below), and repairs antennas at global routing with a 10% margin below the limit, which covers the two top nets at ratios of 200.0 and 200.6.

On the final GDS of the rebuild above (ties moved, 10% margin, no scan_mode buffer), the stricter check (``scripts/antenna_strict.sh``, 3,118 s at four threads) gave:

::

   antenna_strict: markers: 12
   antenna_strict: gates: 2, worst cumulative metal ratio 203.8 at 1983.57 1299.52 um, 0 above 220

Every SRAM input and both top nets of chip sign-off 4 are gone. The one gate pair left is the input of ``hold3940``, a ``sg13g2_dlygate4sd3_1`` that the ECO's shift hold repair added, on a 200 um Metal2 net from another hold cell (Metal2 ratio 199.9, Metal1 3.9). The deck does not count the driving hold cell's small output diffusion as a diode, while the router's model does, so the router passes the net even with a 10% margin (``repair_antennas -ratio_margin 10`` on the ECO's output found no violation). The ratio is within the 220 that the closing guide allows to stand, but the check counts every marker, so ``antenna_strict`` would report this gate as a miss. Whether the gate recurs depends on the hold cells that a rebuild at eight threads places.

Not done: a rebuild at eight threads with all three changes and the scan_mode buffer, a sign-off run on either rebuild, and a fix for nets driven by cells whose output diffusion is under 0.16 um2 (ties elsewhere than at the SRAMs, hold cells), which the router's antenna model treats as protected.

Rebuild of a1d0727 at eight threads
-----------------------------------

At the end of the work, the chip of a1d0727 (all the changes above, the scan_mode buffer included, eight threads) was rebuilt from the clock tree on the placement of ``make signoff`` run 1 and taken through detailed routing. The hooks moved 1,016 ties and inserted ``scan_mode_buf`` (``sg13g2_buf_16``), global routing took 2,350,080 um of wire, its repair ended at -0.150 ns on one endpoint (``u_cmd_rx/pin_d[0]``, scan data input), and the router left no DRC marker and no antenna violation by its own model. Extracted with the kit's rules and read with sign-off's slow-corner scaling, the routed chip meets setup before its ECO at +0.027 ns (``u_evt_merge/s1_data[22]``), with no endpoint violating. Its ECO, final GDS, sign-off and stricter antenna check were not run.
