Buckie-DPP integration notes
============================

Buckie-DPP is built in two levels. The lane partition ``dpp_lane`` is hardened once and placed four times as ``u_lane0`` to ``u_lane3``, and the chip ``dpp_chip`` holds the lanes, the top logic, the four histogram SRAMs and the pad ring. These notes list what the chip integration receives from each level and what it must respect when it uses them. Sizes, budgets and their derivations are in the specification, and the ports and records in the interface note.

Hand-off views
--------------

Every view is built from a clean checkout by ``make signoff``, which ends by gathering them with ``make handoff`` into ``build/handoff/`` without rebuilding anything. ``MANIFEST.csv`` lists each file with its size, SHA-256, level, corner or mode, its source in the build and the commit of the checkout. The lane's Liberty views are written from the routed lane database, each in a session with only its corner loaded.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Judged by sign-off
   * - ``lane/dpp_lane.gds``
     - lane with its four SRAMs merged
     - the file that both sign-off runs read
   * - ``lane/dpp_lane.lef``
     - abstract, signal pins on Metal3 at the west and east edges, supply pins on TopMetal1, obstruction on Metal1 to Metal5, gate and diffusion antenna areas on the pins
     - the file that the chip's sign-off read
   * - ``lane/dpp_lane_{slow,typ,fast}.lib``
     - timing model per corner: slow 1.08 V 125 C, typical 1.2 V 25 C, fast 1.32 V -40 C
     - the files that the chip's sign-off read
   * - ``lane/dpp_lane.v``, ``lane/dpp_lane.pg.v``
     - netlist with scan chain and the SRAMs as kit macros, without and with supply pins
     - written by the lane's sign-off run from the judged database
   * - ``lane/dpp_lane_<corner>.spef``
     - sign-off's extraction at the slow, typical and fast corner
     - written by the lane's sign-off run
   * - ``lane/dpp_lane_{func,shift}.sdc``
     - constraints of both modes
     - the files that sign-off read
   * - ``lane/dpp_lane_pins.csv``
     - every signal pin with direction, edge, index along the edge, layer and centre
     - written by ``make handoff`` from the judged database
   * - ``chip/dpp_chip.gds``
     - full chip with lanes, SRAMs, pads, seal ring and fill
     - the file that the chip's sign-off read
   * - ``chip/dpp_chip.v``, ``chip/dpp_chip.pg.v``
     - netlist with the lanes as instances of ``dpp_lane``, without and with supply pins
     - written by the chip's sign-off run from the judged database
   * - ``chip/dpp_chip_<corner>.spef``
     - sign-off's extraction of the top level at three corners
     - written by the chip's sign-off run
   * - ``chip/dpp_chip_{func,shift}.sdc``
     - constraints of both modes
     - the files that sign-off read
   * - ``chip/dpp_chip_pads.csv``
     - every pad in order along each edge with its cell, type, signal, centre and bond pad centre
     - written by ``make handoff`` from the judged database

``make handoff`` compares each copied input with the hash that the sign-off report gives for it, and fails on a difference. Its check then compares the pin order with the LEF's pins and the netlists' ports, and its self-test shows the check failing on a removed pin and on a truncated file. The lane LEF carries no partial metal areas, so a router of the chip cannot count the lane's own metal on a net that crosses the lane's edge. The chip flow places a diode beside each lane input on the east edge and beside each top gate that a lane output drives for that reason.

The lane's Liberty view carries its clock pins, the boundary timing of every registered port and the timing of the ADC inputs to the capture registers. The chip uses the lane's LEF and Liberty views, never its netlist, for placement and timing. Flat timing across the hierarchy uses the lane netlist and SPEF.

Changes in release 1.1
----------------------

Release 1.1 adds clock gates inside both levels (see the specification, "Clock gating"). Ports, pin order, outlines, budgets and exceptions are those of release 1.0. What changed in the views:

- The lane's ``clk_core`` insertion now runs through its 19 clock gates for the gated flops. The Liberty views carry the insertion from the lane's clock port to every sink, gated or not, as ``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk_core``; in the slow view of make signoff run 4 they are 1.391 ns and 1.649 ns. The chip's tree balances its taps against the late value of the slow view, as before.
- The lane's tree is built from ``sg13g2_buf_16`` at the root, ``sg13g2_buf_8`` inside and ``sg13g2_buf_4`` at the leaves, where release 1.0 used ``buf_16`` throughout. The clock slew stays under 150 ps at every sink (sign-off's clock check).
- The test enable of every gate, in the lane and in the top, is ``scan_en`` or the level's core reset. In ``shift`` (``scan_en`` 1) every gate is open and every flop shifts, so the chains, their lengths and the shift procedure are those of release 1.0. In scan capture (``scan_mode`` 1, ``scan_en`` 0) each gate follows its functional enable. While the core reset is asserted every gate is open.
- Every timing arc in the lane's views comes from the routed lane with the gates in. The views were not compared arc by arc with release 1.0's.
- The lane's views are again written one corner a session (``flow/lane/views.tcl``), as the sign-off command's closing guide asks, since with several corners loaded the fast view would take the slow corner's clock-to-output.

Changes for release 1.2
-----------------------

Release 1.2 is signed off by ``make signoff`` run 8 (a fresh clone of f5e2eac; run record "make signoff, run 8 (release 1.2)"). Its flow changes the lane's views in one way: the lane's ECO puts an ``sg13g2_antennanp`` in line with each input pin of the lane's SRAMs that logic drives over a wire reaching Metal4 or above (57 pins), so that the stricter antenna deck counts a diode at the lower layers behind those pins. The diodes sit inside the lane, so the LEF's pins, their ``ANTENNAGATEAREA`` (58 of 58 input pins) and the outline are unchanged in kind. Ports, pin order, outline, budgets and exceptions are those of release 1.1. The lane's boundary timing in its sign-off stayed within a few picoseconds of release 1.1's (setup +0.0649 against +0.065 ns and hold +0.0526 against +0.051 ns inside the lane; at the chip, flat timing reads the lane boundaries at +2.017 ns setup and +0.290 ns hold, slow), but the Liberty views of the two releases were not compared arc by arc. The chip's own flow changes (placement density, repair margins at global routing, the tree's slew target and the shift repairs) change no view that integration uses.

Changes in release 1.4
----------------------

Release 1.4 is laid out again from its RTL, which changes four rules that integration can see at the ports (specification, "RTL freeze, release 1.4"; design review E1 to E4):

- A command packet under way when the readout domain leaves reset is ignored and not counted.
- A lane whose input level stays above ``TRIG_THR`` to the end of a window no longer triggers window after window; its baseline follows the level.
- Every ``STATUS`` write to a lane gives one status record, also while records wait for room.
- The T0 offset constant is 5, so a pulse that reaches the pins with the beam pulse has a ToF of 0 to 3 samples and is filed against its own T0. Software that took such pulses at ToF 0 must allow one more sample.

Ports, pin order, outlines, budgets, constraints and exceptions are those of release 1.2. Every view is new, since both levels were placed and routed again, and the lane's Liberty views were not compared arc by arc with release 1.2's.

Lane ports
----------

All ports except the ADC and scan ports are in the ``clk_core`` domain. Each of them is driven by a register or taken into a register inside the lane, and the top does the same on its side, so no combinational path crosses the lane edge. The lane constraints give each side half the core period.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Inside the lane
     - Budget at the lane pin
   * - ``clk_core``
     - in
     - east
     - core clock tree of the lane
     - skew and insertion as in the specification
   * - ``rst_n``
     - in
     - east
     - ``u_rst_core`` and ``u_rst_adc``
     - 5.0 ns to the synchronizers, no hold check
   * - ``adc_clk``
     - in
     - west
     - ``u_capture/u_adc_clk_mux``, then the capture and FIFO write registers
     - insertion 2.5 to 4.0 ns from the chip pin
   * - ``adc_d[5:0]``, ``adc_fr``
     - in
     - west
     - capture registers on both edges, straight from the pins
     - from the lane's own pads; the top's hold repair may buffer them, and flat timing is the check that sees the capture window
   * - ``dsk_stb``, ``dsk_stb_fr``, ``dsk_pop_fr``, ``dsk_err``, ``dsk_ready``
     - out
     - east
     - register
     - valid 3.5 ns after ``clk_core``
   * - ``dsk_rel``, ``dsk_resync``
     - in
     - east
     - register
     - needed 3.5 ns before ``clk_core``
   * - ``evt_valid``, ``evt_data[63:0]``
     - out
     - east
     - register
     - valid 3.5 ns after ``clk_core``
   * - ``evt_ready``
     - in
     - east
     - register
     - needed 3.5 ns before ``clk_core``
   * - ``cfg_valid``, ``cfg_addr[8:0]``, ``cfg_data[31:0]``
     - in
     - east
     - register
     - needed 3.5 ns before ``clk_core``
   * - ``scan_mode``
     - in
     - east
     - clock multiplexer select and reset synchronizers
     - static
   * - ``scan_en``, ``scan_in``
     - in
     - east
     - scan flops and clock-gate test enables
     - needed 3.5 ns before ``clk_core``
   * - ``scan_out``
     - out
     - east
     - last flop of the lane's chain
     - valid 3.5 ns after ``clk_core``

For hold, the lane assumes that an input changes no earlier than 0.1 ns after ``clk_core`` and that an output may be taken at the edge itself. The release reaches all four lanes from one register at the die's mid-height through one more register beside each lane, and the top must keep that depth equal for all four.

Pin order
---------

The lane's west pins stand at the pad pitch of 80 um around the lane's middle, from south to north ``adc_d[0]``, ``adc_d[1]``, ``adc_d[2]``, ``adc_fr``, ``adc_clk``, ``adc_d[3]``, ``adc_d[4]``, ``adc_d[5]``. The east pins run from south to north in the groups ``evt_data``, ``evt_valid``, ``evt_ready``, ``dsk_*``, ``clk_core``, ``rst_n``, ``scan_*``, ``cfg_valid``, ``cfg_addr``, ``cfg_data``, at a pitch of 5.04 um around the middle.

The chip pads are placed by the pad script of the chip flow in the order below. The west pads follow the lanes' pins. The other edges are centred on their edge or, for the north and south edges, on the top column, with their supply pairs spread among the signal pads.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
   * - West, south to north
     - VDD, VSS, then for lanes 0 to 3 in turn IOVDD, ``adcN_d[0]``, ``adcN_d[1]``, ``adcN_d[2]``, ``adcN_fr``, ``adcN_clk``, ``adcN_d[3]``, ``adcN_d[4]``, ``adcN_d[5]``, IOVSS, then VDD, VSS. Each lane's signal pads stand at the heights of its pins, and each supply pad has a 1 um filler on either side
   * - East, south to north
     - ``cmd_d[3]`` to ``cmd_d[0]``, ``cmd_stb``, IOVDD/IOVSS, ``ro_d[0]`` to ``ro_d[3]``, IOVDD/IOVSS, ``ro_d[4]`` to ``ro_d[7]``, ``ro_clk``, ``ro_valid``, IOVDD/IOVSS, ``ro_d[8]`` to ``ro_d[11]``, VDD/VSS, ``ro_d[12]`` to ``ro_d[15]``, VDD/VSS
   * - North, west to east
     - ``scan_in[0]`` to ``scan_in[4]``, ``scan_en``, ``scan_mode``, ``rst_n``, IOVDD/IOVSS, ``clk_core``, VDD/VSS
   * - South, west to east
     - IOVDD/IOVSS, ``scan_out[0]`` to ``scan_out[4]``, VDD/VSS

Inputs use ``sg13g2_IOPadIn``, the readout outputs ``sg13g2_IOPadOut16mA`` and ``scan_out`` ``sg13g2_IOPadOut4mA``.

Clocks and constraints
----------------------

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Clocks
     - Exceptions
   * - lane ``func``
     - ``clk_core`` 7.143 ns, ``clk_adc`` 20 ns
     - Gray pointers, overflow flag and FIFO words at 5.0 ns maximum delay with no hold check, ``rst_n`` at 5.0 ns to the synchronizers, test arc of the ADC clock multiplexer disabled
   * - lane ``shift``
     - ``clk_core`` 40 ns
     - none
   * - chip ``func``
     - ``clk_core`` 7.143 ns, ``clk_adc0`` to ``clk_adc3`` 20 ns, ``clk_ro`` 28.571 ns on ``u_clk_rst/u_ro_buf/u_buf/X``, ``clk_ro_fwd`` on port ``ro_clk``
     - multicycle from ``clk_core`` to ``ro_d`` and ``ro_valid``, test arc of ``u_clk_rst/u_ro_clk_mux`` disabled, ``rst_n`` and ``scan_in`` bounded at one core period with no hold check, setup to ``scan_out`` left to ``shift``
   * - chip ``shift``
     - ``clk_core`` 40 ns
     - none

Both modes set ``scan_mode`` and ``scan_en`` by case analysis, 0 in ``func`` and 1 in ``shift``. The ``shift`` mode also holds ``rst_n`` at 1, since the tester keeps reset released while it shifts. The setup uncertainty is 3% of each period, the hold uncertainty 50 ps, and every mode carries 5% on-chip variation on cells and nets. Each exception has its reason written beside it in the constraint file.

The source buffer ``u_clk_rst/u_ro_buf/u_buf`` and the multiplexer ``u_clk_rst/u_ro_clk_mux/u_mux`` carry the generated clock and must not be removed. The chip flow swaps the buffer for a buf_8 once, when the clock tree is built, to keep the clk_ro registers' clock slew under 150 ps, and from release 1.4 moves the two flops of ``u_clk_rst/u_rst_ro`` to a second buf_8 on ``clk_ro`` (``clk_ro_rst_buf``) in the same step, to keep the buffer within the fanout limit of 8; no repair may resize either cell. The lane clocks meet ``clk_core`` only inside the lanes, so the chip constraints relate no lane clock to any other clock.

Gray pointer buses
------------------

Each lane copy carries two 4-bit Gray buses from its ADC domain to ``clk_core`` and back (``wr_gray`` and ``rd_gray`` of ``u_efifo``). The bound is 5.0 ns from the launching register's clock pin to the first synchronizer stage and 1.0 ns of spread between the bits. The flat report of ``make signoff`` run 2 (dfbc506) gives the same figures, equal to those of run 1, to the picosecond in all four lane copies, since the wiring is the lane's own:

.. list-table::
   :header-rows: 1

   * - Bus, in each of ``u_lane0`` to ``u_lane3``
     - Delay slow (ns)
     - Spread slow (ns)
     - Delay fast (ns)
     - Spread fast (ns)
   * - ``wr_gray``
     - 0.474
     - 0.108
     - 0.200
     - 0.037
   * - ``rd_gray``
     - 0.514
     - 0.092
     - 0.212
     - 0.032

The table of all eight buses is in the run record "Gray pointer buses, make signoff run 2".

What integration must keep
--------------------------

- The release reaches all four lanes from one register through one more register beside each lane. A change of the top must keep that depth equal for every lane, or the same-cycle release is lost.
- ``u_clk_rst/u_ro_buf/u_buf`` (a buf_8) and ``u_clk_rst/u_ro_clk_mux/u_mux`` carry the ``clk_ro`` generated clock. Neither may be removed or resized. From release 1.4 the buffer drives eight loads, the fanout limit: the ``ro_clk`` pad, the six command pin flops of ``u_cmd_rx`` and ``clk_ro_rst_buf``, a second buf_8 that clocks the two flops of the readout reset synchronizer ``u_clk_rst/u_rst_ro``. A change that adds a ``clk_ro`` register must hang it on ``clk_ro_rst_buf`` or split the net again.
- ``scan_mode_buf`` (a buf_16 below the ``scan_mode`` pad) drives the whole ``scan_mode`` net. Case analysis holds that net in both modes, so timing repair never sees its load: a change that adds loads to it must size its driver by hand.
- The tester holds ``rst_n`` released while it shifts, as the ``shift`` mode assumes. Chains 0 to 3 hold 3,331 flops each with a shift length of 3,330 cycles (3,322 before release 1.4), and chain 4 holds 3,371 flops with a shift length of 3,371 cycles (3,370 in releases 1.1 and 1.2, 3,362 in release 1.0).
- The static IR drop budget of 3% per rail is shared, 1.5% inside the lane from its supply pins and 1.5% across the chip from the supply pads to every cell and lane pin. Sign-off feeds the lane's grid over its TopMetal1 supply pins and the chip's over the pins on its supply pads, so a chip that feeds the lanes differently must keep its own share.
- The board load on every output pad is taken as 10 pF. This lies above the output pads' Liberty capacitance limit (0.66 pF for the 4 mA pad, 2.1 pF for the 16 mA pad at the slow corner) but inside their delay tables, and the readout timing was closed with it.

Open items
----------

- The views of release 1.4 are those of ``make signoff`` run 14 (a fresh clone of 73d1f7e), signed off as SIGNOFF PASS at both levels; its hand-off gathered them (run record "make signoff, run 14 (release 1.4)"). Release 1.3's views were those of run 9 (4338b6d), release 1.2's of run 8 (f5e2eac), release 1.1's of run 6 (7f5e668) and release 1.0's of run 2 (dfbc506).
- The stricter antenna deck marks no gate above its tolerance on the chip's sealed and filled GDS of release 1.4 (two gates of the top at 213.4, within 220; run 14) and none at all on release 1.2's (0 markers). In release 1.1 it marked two gates inside each lane copy's window SRAM ``u_window.u_buf0`` at a ratio of 244.3, behind the SRAM pin ``A_ADDR[4]``, against the tolerance of 220 that the sign-off command's closing guide gives it; the lane ECO's diodes at the SRAM inputs cleared them. The sign-off command's own antenna check does not see this class of gate behind a hardened block's pins, so a chip that reroutes the top should run ``make antenna-strict`` again.
- The frame-to-window latency from the pins takes 11 or 12 core edges with the lane clock's phase (listed as ``latency_fixed``); it is fixed at 9 edges from the first synchronizer edge.
- The pad order above follows the pad script as it stands and was frozen with the RTL and the core width.

Scan
----

Each lane holds one chain from ``scan_in`` to ``scan_out`` through every flop of the lane, and the top holds chain 4 from the ``scan_in[4]`` pad to the ``scan_out[4]`` pad. The chains put the falling-edge capture flops first and add a lockup latch where the chain changes clock domain. Because the first flops of a lane's chain take their bit on the falling edge, a pattern appears at ``scan_out`` one cycle earlier than the chain's flop count, so the tester's shift length is the flop count less one. The scan flush script (``scripts/scan_flush.sh``) works out the expected latency from each flop's clock edge and shifts a pattern and a walking one through a chain. Given the lane's netlist beside the chip's, it traces chains 0 to 3 through the lane copies and simulates the chip with that netlist as ``dpp_lane``. Each chip run traces all five chains, and it fails when a flop of the top or of a lane copy lies on no chain or on two, or when a lane is not wholly on its own chain.
