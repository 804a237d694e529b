Buckie-DPP interface
====================

Buckie-DPP takes four double-data-rate ADC streams on the west edge and sends fitted pulses, histogram dumps and status records to a readout FPGA on the east edge. The FPGA controls the chip through a 4-bit command port that is system-synchronous to the forwarded readout clock. This note gives every port, packet, register and record that is visible outside the chip or at a lane partition's edge, and what happens when requests meet on one resource.

Numbers are decimal unless written with ``0x``. Bit 0 is the least significant bit. Multi-nibble fields are sent most significant nibble first.

Chip ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Clock
     - Description
   * - ``clk_core``
     - in
     - north
     - own
     - 140 MHz core clock, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - north
     - async
     - active low, asserts every domain at once
   * - ``scan_mode``
     - in
     - north
     - static
     - 1 in scan modes, 0 in functional operation
   * - ``scan_en``
     - in
     - north
     - ``clk_core``
     - 1 while shifting
   * - ``scan_in[4:0]``
     - in
     - north
     - ``clk_core``
     - chain inputs, chains 0 to 3 through lanes 0 to 3, chain 4 through the top
   * - ``scan_out[4:0]``
     - out
     - south
     - ``clk_core``
     - chain outputs
   * - ``adcN_clk``
     - in
     - west
     - own
     - 50 MHz lane clock of ADC N (N = 0 to 3), both edges used
   * - ``adcN_d[5:0]``
     - in
     - west
     - ``adcN_clk``
     - half a sample on each edge
   * - ``adcN_fr``
     - in
     - west
     - ``adcN_clk``
     - frame bit, sampled like data
   * - ``ro_clk``
     - out
     - east
     - ``clk_ro_fwd``
     - forwarded 35 MHz readout clock (``clk_core`` divided by 4)
   * - ``ro_d[15:0]``
     - out
     - east
     - ``clk_ro_fwd``
     - readout word
   * - ``ro_valid``
     - out
     - east
     - ``clk_ro_fwd``
     - ``ro_d`` holds a word of a record
   * - ``cmd_d[3:0]``
     - in
     - east
     - ``clk_ro_fwd``
     - command nibble
   * - ``cmd_stb``
     - in
     - east
     - ``clk_ro_fwd``
     - high for every nibble of a packet, low between packets

Supplies are ``VDD`` and ``VSS`` for the core and ``IOVDD`` and ``IOVSS`` for the pads.

ADC stream
----------

Each lane clock period carries one 12-bit sample, offset binary (0 is the most negative input). The sample starts at a rising edge of ``adcN_clk`` and is completed at the following falling edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - ``adcN_d[5:0]``
     - ``adcN_fr``
   * - rising
     - sample bits 11 to 6
     - frame flag of this sample
   * - falling
     - sample bits 5 to 0
     - 0

Data and frame are valid from 4.5 ns before to 2.5 ns after each edge at the pins. The ADC sets the frame flag on one sample in every 64. All four ADCs are started together, so the frame flags mark samples of equal index on all lanes, although they can arrive up to four lane cycles apart at the pins. A frame bit of 1 at a falling edge is ignored.

Readout port
------------

``ro_d`` and ``ro_valid`` change once per ``ro_clk`` period, about 7.1 ns after the rising edge of ``ro_clk`` at the pins. The FPGA samples them on the next rising edge of ``ro_clk``. A word is transferred in every period in which ``ro_valid`` is 1. There is no flow control: the FPGA must accept every word. Records are never interleaved word by word. ``ro_d`` is 0 while ``ro_valid`` is 0.

.. list-table:: Readout records
   :header-rows: 1

   * - Record
     - Words
     - Word 0 (header)
     - Following words
   * - Event
     - 4
     - ``{4'h1, lane[1:0], flags[5:0], t0_seq[3:0]}``
     - amplitude, ToF[31:16], ToF[15:0]
   * - Histogram chunk
     - 33
     - ``{4'h2, 2'b00, chunk[5:0], 4'h0}``
     - for bins ``16*chunk`` to ``16*chunk+15`` in order, count[31:16] then count[15:0]
   * - Lane status
     - 6
     - ``{4'h3, 2'b00, lane[1:0], 8'h00}``
     - lost windows, dropped template writes, fitted windows, ``{6'd0, max_fit_cycles[9:0]}``, ``{13'd0, idle, dsk_ready, template_valid}``
   * - Top status
     - 5
     - ``{4'h4, 12'h000}``
     - dropped packets, deskew errors, resyncs, histogram range misses

All counters are 16 bits and saturate at 65,535. They are cleared by ``rst_n`` only. ``max_fit_cycles`` is the longest fit of any window since reset, in core cycles, from the hand-over of the full buffer to the fitter until the last result of that window is written into the event queue, saturating at 1,023.

Event flags, bit by bit: 0 the pulse is one of a refit pair, 1 the pulse is the second of the pair, 2 the amplitude saturated, 3 the fine time was clamped, 4 no valid T0 (the event is not histogrammed), 5 the event is older than the latest T0 and was filed against the previous one. ``t0_seq`` is the low four bits of the count of T0 packets, for the T0 that the event was filed against. With flag 4 set, flag 5, ``t0_seq`` and ToF are free.

ToF is in units of 1/256 sample (78.125 ps), counted from the T0's sample index, modulo 2^32.

Command packets
---------------

A packet is a sequence of nibbles on ``cmd_d``, one per ``ro_clk`` period, with ``cmd_stb`` high for every nibble of the packet and low for at least one period after it.

.. list-table:: Packet layout
   :header-rows: 1

   * - Nibble
     - Content
   * - 0
     - type
   * - 1
     - length L, the number of payload nibbles
   * - 2 to L+1
     - payload
   * - L+2
     - check, the XOR of nibbles 0 to L+1

.. list-table:: Packet types
   :header-rows: 1

   * - Type
     - Name
     - L
     - Payload
   * - 0x1
     - register write
     - 10
     - target (1 nibble: 0 to 3 a lane, 0xE all lanes, 0xF the top), address (1 nibble), data (8 nibbles)
   * - 0x2
     - template write
     - 11
     - lane mask (1 nibble, bit N selects lane N), word index (2 nibbles), word (8 nibbles)
   * - 0x3
     - T0
     - 2
     - wait W (2 nibbles), in ``ro_clk`` periods between the beam pulse and the packet's first nibble
   * - 0x4
     - histogram dump
     - 0
     - none
   * - 0x5
     - status request
     - 0
     - none

A packet is dropped and counted as a dropped packet when its type is unknown, its length does not match the type, its check nibble is wrong, ``cmd_stb`` falls before the check nibble, or ``cmd_stb`` stays high after the check nibble. In the last case the nibbles that follow are ignored until ``cmd_stb`` falls. The decoder is ready for a new packet in the first ``ro_clk`` period after ``cmd_stb`` has been low for one period. A dropped packet is counted no later than 8 core cycles after ``cmd_stb`` falls. After a reset it ignores a packet already under way, without counting it, until ``cmd_stb`` has been low for one period. A packet is under way when ``cmd_stb`` is high at the second ``ro_clk`` edge after ``ro_clk`` starts, the last edge inside the readout reset, and a packet whose first nibble comes at the third edge is taken.

A packet takes effect in the core domain within 8 core cycles after its check nibble is captured. A status request makes each lane and the top send one status record, in the order lane 0, 1, 2, 3, then top, interleaved with other records. A status request that is executed before the previous request's lane 3 status record has started is ignored and not counted, as is a dump request during a dump. The counters in the records are cumulative. A histogram dump reads and clears all 1,024 bins and sends them as 64 chunks in order.

T0 markers
~~~~~~~~~~

A T0 marks the start of a beam pulse. The chip latches the sample index ``T0 = R - floor(10*W/7) - 5``, where R is the release count (see below) in the core cycle that starts one core period after the ``ro_clk`` edge that captures the check nibble. The term ``floor(10*W/7)`` converts the wait from readout periods (28.57 ns) to sample periods (20 ns). The constant 5 makes up for the difference between the T0 packet's path from the pins and a sample's path to its release, so that a pulse that reaches the pins with the beam pulse is filed against that T0 with a ToF of 0 to 3 samples, 1 in most cases. The specification derives it. The T0 before the latest one is kept as the previous T0. Every T0 sets the T0 valid state. A resync clears it, and events that reach the merger after a resync and before the next T0 carry flag 4 and are not histogrammed, because the sample index does not count the samples that were dropped during the resync.

Registers
---------

Registers are written by register-write packets and cannot be read back. Their values appear in status records where listed. All registers reset to the values given.

.. list-table:: Lane registers (target 0 to 3, or 0xE for all lanes)
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x0
     - ``CTRL``
     - [0] ``trig_en``, [1] ``adc_reset``, [7:4] ``bl_shift``
     - 0x40
     - trigger enable; hold the lane's ADC domain in reset; baseline shift, values below 2 act as 2 and above 10 as 10
   * - 0x1
     - ``TRIG_THR``
     - [12:0]
     - 100
     - trigger threshold, signed, on the baseline-corrected sample
   * - 0x2
     - ``PRETRIG``
     - [7:0]
     - 16
     - pre-trigger samples in a window, at most 128; larger values act as 128
   * - 0x3
     - ``RESID_THR``
     - [31:0]
     - 0xFFFFFFFF
     - residual threshold for a refit, unsigned
   * - 0x4
     - ``TSHIFT``
     - [4:0]
     - 16
     - template normalization, the template and its derivative are scaled so that each has a sum of squares of ``2^TSHIFT``
   * - 0x5
     - ``SEP_MIN``
     - [7:0]
     - 16
     - distance from the trigger sample to the start of the second-peak search, at least 1; 0 acts as 1
   * - 0x6
     - ``DT_SCALE``
     - [15:0]
     - 256
     - fine-time scale, unsigned, 256 times the ratio of the template's norm to its derivative term's norm, so that the fine time comes out in 1/256 sample
   * - 0xF
     - ``STATUS``
     - none
     - none
     - every write queues one lane status record (used by the status request). Up to 255 wait for room in the event queue, and a write while 255 wait is ignored

.. list-table:: Top registers (target 0xF)
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x0
     - ``HIST_SHIFT``
     - [4:0]
     - 0
     - histogram bin is ``(ToF >> 8) >> HIST_SHIFT``
   * - 0x1
     - ``LANE_MASK``
     - [3:0]
     - 0xF
     - lanes that take part in the release; a masked lane is released with the others but does not hold the release back. With every lane masked the releases are free; a ``RESYNC`` after a lane is unmasked restarts them
   * - 0x2
     - ``RESYNC``
     - none
     - none
     - a write starts a resync of all lanes
   * - 0x3
     - ``EVT_CTRL``
     - [0] send events, [1] histogram events
     - 0x3
     - event routing

A write to another target, or to an address without a register, is ignored and not counted.

Template words
~~~~~~~~~~~~~~

A template word holds the template ``t`` in bits [31:16] and the derivative term ``d`` in bits [15:0], both signed. Word ``j`` is the template value at window position ``j``, aligned so that a pulse whose first sample above threshold is at position ``PRETRIG`` matches it. ``d`` is the negative time derivative of ``t``, scaled like ``t`` to a sum of squares of ``2^TSHIFT``, so that a pulse that arrives later than the template gives a positive fine time. ``DT_SCALE`` carries the ratio of the two scalings. A template-write packet writes the same word into both template SRAMs of each selected lane.

A template load is the words 0 to 255 written in order. A write of word 0 starts a load and marks the template invalid. The template becomes valid when word 255 is written as the next word of an unbroken sequence. A write whose index is not the next one expected breaks the load, and the template stays invalid until a complete load. Any other write, also one of a word other than 0 while no load runs, marks the template invalid until a complete load. While the template is invalid the trigger does not fire.

Lane partition ports
--------------------

Every output of a lane is driven by a register, and every input is taken into a register before use. All ports except ``adc_*`` and the scan ports are in the ``clk_core`` domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk_core``, ``rst_n``
     - in
     - core clock, raw pad reset
   * - ``adc_clk``, ``adc_d[5:0]``, ``adc_fr``
     - in
     - straight from the lane's pads
   * - ``dsk_stb``
     - out
     - one cycle for each sample written into the deskew buffer
   * - ``dsk_stb_fr``
     - out
     - with ``dsk_stb``: the sample carries the frame flag
   * - ``dsk_pop_fr``
     - out
     - one cycle when a released sample carries the frame flag
   * - ``dsk_err``
     - out
     - one cycle on an elastic-buffer overflow, a deskew-buffer overflow, a release into an empty deskew buffer, or the end of a ``CTRL.adc_reset`` hold
   * - ``dsk_ready``
     - out
     - the ADC domain is out of reset and a frame flag was found since the last resync
   * - ``dsk_rel``
     - in
     - release: pop one sample, one cycle
   * - ``dsk_resync``
     - in
     - resync, one cycle
   * - ``evt_valid``, ``evt_data[63:0]``
     - out
     - event or status record
   * - ``evt_ready``
     - in
     - the top can take records
   * - ``cfg_valid``, ``cfg_addr[8:0]``, ``cfg_data[31:0]``
     - in
     - one write, one cycle; ``cfg_addr[8]`` 0 is a register (``cfg_addr[3:0]``), 1 a template word (``cfg_addr[7:0]``)
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - one scan chain

.. list-table:: ``evt_data`` layout
   :header-rows: 1

   * - Bits
     - Pulse record (``evt_data[63:62]`` = 0)
     - Status record (``evt_data[63:62]`` = 1)
   * - [61:56]
     - flags (bits 0 to 3 as in the readout)
     - lost windows [61:46]
   * - [55:40]
     - amplitude, signed
     - dropped template writes [45:30]
   * - [39:0]
     - time, in 1/256 sample, modulo 2^40
     - fitted windows [29:14], ``max_fit_cycles`` [13:4], idle [2], ``dsk_ready`` [1], template valid [0]

``evt_valid`` and ``evt_ready`` form a registered loop. ``evt_valid`` is 1 in cycle k only if ``evt_ready`` was 1 in cycle k - 2. The lane sends at most one record per cycle while its registered copy of ``evt_ready`` is 1. Up to four records can be in flight when the top lowers ``evt_ready``, and the top's skid buffer holds four per lane.

Release and resync
------------------

The top keeps one credit count per lane, raised by the lane's ``dsk_stb`` and lowered by each release. It sends ``dsk_rel`` to all lanes in the same cycle, only when every unmasked lane has a credit and only on a release slot. A strobe that arrives in a slot's own cycle counts for that slot. Releases are therefore at least two cycles apart, which the lane relies on to prepare the baseline step of the next sample. The slots are five fixed positions of the 14-cycle pattern in which five lane cycles repeat, at offsets 0, 3, 6, 8 and 11 from the learned slot origin. Every lane counts the releases, and the count R is the sample index of the next released sample. All lanes see the same releases, so their counts agree.

A resync is started by the ``RESYNC`` register, by a deskew error of any unmasked lane (``dsk_err``, or ``dsk_pop_fr`` from some unmasked lanes but not all), by the end of an unmasked lane's ADC-domain reset, and by the watchdog when one unmasked lane's credits reach 8 while another's are 0. At a resync:

- The top sends ``dsk_resync`` to every lane, clears all credits and ignores ``dsk_stb`` for 8 cycles.
- Each lane empties its deskew buffer, aborts a window that is still filling and counts no lost window for it (a full window that waits for the fitter is kept and fitted), ends the wait of a lost window, drops every sample for 8 cycles, then drops samples until one carries the frame flag. It writes that sample and all after it and raises ``dsk_ready``.
- When every unmasked lane has sent a ``dsk_stb_fr``, the top takes the cycle in which the last of them arrived, adds one cycle of margin, and uses the result as the slot origin. Releases then start.
- A slot on which an unmasked lane has no credit while the others have is counted as a deskew error and starts a resync.

Each resync that the top starts on its own counts one deskew error, and every resync, ``RESYNC`` writes included, counts one resync. The ``dsk_err`` and ``dsk_pop_fr`` of a masked lane are ignored.

The release count R does not advance during a resync.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Two increments of one histogram bin in consecutive cycles
     - Both are counted. The second sees the first through forwarding.
   * - An increment and a dump read of the same bin in one cycle
     - The increment is applied first and its count goes into this dump. The bin is then cleared.
   * - An increment of a bin whose dump read is in flight
     - It is counted in the next dump.
   * - A bin at 0xFFFFFFFF
     - It stays there.
   * - Template write while the lane is not idle
     - The write is dropped and counted. The lane is idle when ``trig_en`` is 0, no window is open or waiting for the fitter, and the fitter has no window.
   * - Register write during a fit
     - ``TSHIFT``, ``RESID_THR`` and ``DT_SCALE`` are taken by the fitter at the hand-over of each window, so a window uses one value of each. ``TRIG_THR``, ``PRETRIG`` and ``SEP_MIN`` are taken when a window opens.
   * - T0 packet and an event in flight
     - An event is filed against the T0 whose sample index is not later than the event's time; older events go to the previous T0 with flag 5.
   * - T0 behind another packet
     - The wait W in the T0 packet corrects the latched index.
   * - Status request during a dump
     - Status records are sent between dump chunks.
   * - Dump request during a dump
     - The second request is ignored. A dump lasts until the last word of chunk 63 has been sent.
   * - Status request while another is answered
     - Ignored until the previous request's lane 3 status record has started.
   * - Events from several lanes in one cycle
     - Taken in round-robin order from the lane after the last one served. The order of records from different lanes is free.
   * - Event and dump chunk both ready
     - Whole records are sent, alternating between the two sources.
   * - Two triggers while both window buffers are busy
     - Each is counted as a lost window.
   * - A trigger before ``PRETRIG`` fresh samples are in the active buffer
     - The window is not opened and is counted as lost. The baseline stays frozen for the window's length.
   * - A level that is still above ``TRIG_THR`` at the last sample of a window
     - The trigger is held until a sample outside a window is at or below ``TRIG_THR``, and the baseline follows the level meanwhile. After a lost window, the next sample still opens a window if it can.
