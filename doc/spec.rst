Buckie-DPP specification
========================

Buckie-DPP is a four-channel digital pulse processor for neutron time-of-flight detectors, built in IHP SG13G2 with a 140 MHz core clock. Each of the four ADC lanes is one hardened partition (``dpp_lane``, placed as ``u_lane0`` to ``u_lane3``) that captures its ADC, aligns it with the other lanes, removes the baseline, catches pulses into windows and fits each window with a template. The top (``dpp_chip``) decodes commands, releases samples to all lanes in step, merges the fitted events, stamps their time of flight, fills a 1,024-bin histogram and formats the readout. Ports, packets, registers and records are given in the interface note. This document fixes the function bit for bit, the timing of the pipelines and the physical plan.

Lane function
-------------

Samples flow west to east through the lane. All arithmetic below is on two's complement integers. Two helper functions are used:

- ``rs(x, k)`` is ``x`` for ``k = 0`` and ``floor((x + 2^(k-1)) / 2^k)`` for ``k >= 1`` (round half up, by an arithmetic shift).
- ``sat16(x)`` limits ``x`` to -32,768 .. 32,767.

Capture and elastic buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~

``lane_capture`` registers ``adc_d`` and ``adc_fr`` on the rising edge and ``adc_d`` on the falling edge of ``adc_clk``. At the next rising edge the assembled 13-bit word (frame flag and 12-bit sample) is written into ``lane_efifo``, an 8-entry flop FIFO with 4-bit Gray-coded write and read pointers. Each pointer crosses into the other domain through a two-flop synchronizer. A write into a full FIFO is dropped and sets a sticky overflow flag in the ADC domain, which crosses to the core through a synchronizer and gives one ``dsk_err`` pulse. The flag is cleared by the ADC-domain reset.

The core side reads an entry as soon as the synchronized write pointer shows one, so the FIFO only fills while the ADC domain runs and the core side is held in reset.

Deskew
~~~~~~

``lane_deskew`` is an 8-entry buffer in the core domain. After ``dsk_resync`` it drops every sample for 8 cycles and then every sample until one carries the frame flag. From that sample on it writes every sample, raises ``dsk_ready`` and sends ``dsk_stb`` (with ``dsk_stb_fr`` for a frame-flagged sample) in the cycle of each write. Each ``dsk_rel`` pops the head. A write into a full buffer and a release into an empty one each give a ``dsk_err`` pulse. A popped sample with the frame flag gives a ``dsk_pop_fr`` pulse.

Each lane counts releases in a 32-bit counter R, cleared by the core reset. The sample popped by a release has index R, and R then advances.

Baseline
~~~~~~~~

``lane_baseline`` holds a 24-bit unsigned average ``B`` with 12 fractional bits. For a released 12-bit sample ``x``:

- ``y = x - floor((B + 2048) / 4096)``, a 13-bit signed value.
- When the baseline is not frozen, ``B = B + floor(((x * 4096) - B) / 2^k)`` with ``k`` the ``bl_shift`` register limited to 2 .. 10.
- The first sample released after a resync loads ``B = x * 4096`` and gives ``y = 0``.

The baseline is frozen from the trigger sample to the last sample of its window, for opened and for lost windows alike.

Trigger and window
~~~~~~~~~~~~~~~~~~

A trigger fires on a sample with ``y > TRIG_THR`` (signed) when ``trig_en`` is 1, the template is valid, and no window (opened or lost) is running. The trigger sample has window position ``P``, the ``PRETRIG`` register taken at that sample. The window then holds the 256 samples from index ``n - P`` to ``n - P + 255``, where ``n`` is the trigger sample's index, and its start index is ``S = n - P``.

``lane_window`` owns two 256x16 single-port SRAMs. One of them is the active buffer and takes every released sample as a ring, whether or not a window is open, and counts its fresh samples, those written since it became active. A trigger opens a window only if an active buffer exists and holds at least ``P`` fresh samples. Otherwise the window is lost: the lost-window counter advances and the trigger logic waits for the window's length (``256 - P`` samples from the trigger sample), with the baseline frozen.

When the last sample of an open window is written, the buffer is handed to the fitter if the fitter is free, or waits for it. The other buffer becomes active if the fitter has released it, otherwise no buffer is active until the fitter releases one. Window word ``w[i]`` is the 13-bit ``y`` of sample ``S + i``, sign-extended to 16 bits.

While it captures a window, ``lane_window`` also computes, with no extra fitter cycles:

- the energy ``E = sum(w[i]^2)`` over all 256 samples, kept as a sliding sum over the ring so that the pre-trigger samples count;
- ``q1``, the position of the largest ``w[i]`` for ``P <= i <= min(P + SEP_MIN - 1, 255)``, the first one on ties;
- ``q2``, the position of the largest ``w[i]`` for ``P + SEP_MIN <= i <= 255``, the first one on ties, and its value ``m2``. The second peak exists only if this range is not empty.

The separation is ``s = q2 - q1`` when the second peak exists, and 0 otherwise.

Fitter
~~~~~~

``lane_fitter`` reads the window and two template SRAMs (A and B, the same contents). Template word ``j`` holds ``t[j]`` and ``d[j]``, and reads outside 0 .. 255 count as 0. ``T`` is ``TSHIFT`` at the hand-over.

Pass 1 sweeps ``i`` from 0 to 255, reading ``w[i]``, template A at ``i`` and template B at ``i - s``, and forms four 40-bit sums:

- ``C1 = sum(w[i] * t[i])``, ``C2 = sum(w[i] * d[i])``
- ``C3 = sum(w[i] * t[i - s])``, ``C4 = sum(w[i] * d[i - s])``

Single-pulse fit and residual:

- ``a = sat16(rs(C1, T))``, ``b = sat16(rs(C2, T))``
- ``Q = E - ((a * a + b * b) * 2^T)``, in 64 bits, signed

The window is refitted as two pulses when the second peak exists, ``m2 > TRIG_THR`` and ``Q > RESID_THR``. Otherwise the result is one pulse with amplitude ``a``, fine time ``f(a, b)`` and time ``(S + P) * 256 + f(a, b)``.

Pass 2 sweeps ``i`` from ``s`` to 255, reading template A at ``i`` and template B at ``i - s``, and forms the overlaps ``O1 = sum(t[i] * t[i - s])``, ``O2 = sum(t[i] * d[i - s])``, ``O3 = sum(d[i] * t[i - s])``, ``O4 = sum(d[i] * d[i - s])``. They are scaled to Q15: ``r_k = sat16(rs(O_k, T - 15))`` for ``T >= 15`` and ``sat16(O_k * 2^(15 - T))`` for ``T < 15``.

The two-pulse solve starts from ``c1 = sat16(rs(C1, T))``, ``c2 = sat16(rs(C2, T))``, ``c3 = sat16(rs(C3, T))``, ``c4 = sat16(rs(C4, T))`` with ``(a1, b1, a2, b2) = (c1, c2, c3, c4)`` and makes exactly three Jacobi steps, each computing all four from the previous values:

- ``a1' = sat16(c1 - rs(a2 * r1 + b2 * r2, 15))``
- ``b1' = sat16(c2 - rs(a2 * r3 + b2 * r4, 15))``
- ``a2' = sat16(c3 - rs(a1 * r1 + b1 * r3, 15))``
- ``b2' = sat16(c4 - rs(a1 * r2 + b1 * r4, 15))``

The first pulse has amplitude ``a1`` and time ``(S + P) * 256 + f(a1, b1)`` and is written first. The second has amplitude ``a2`` and time ``(S + P + s) * 256 + f(a2, b2)``.

The fine time ``f(a, b)`` is 0 with the clamp flag when ``a <= 0``. Otherwise it is ``trunc(b * DT_SCALE / a)`` (rounded toward zero), limited to -255 .. 255, with the clamp flag when it was limited. ``DT_SCALE`` is the register taken at the hand-over, and the product ``b * DT_SCALE`` is exact (32 bits signed). The saturation flag of a pulse is set when its final amplitude is -32,768 or 32,767. Times are taken modulo 2^40.

``N_MAC`` multiply-accumulate units (16x16 signed multipliers in two pipeline stages, 40-bit accumulators) share the four products of each sweep position. A sweep takes ``ceil(4 / N_MAC)`` cycles per position. The solves and divisions reuse the same multipliers or small dedicated units, as the RTL chooses, within the cycle budget below.

Events
~~~~~~

``lane_event`` queues up to four records for the ``evt_`` port. The fitter waits when the queue is full. A ``STATUS`` register write queues one status record, which waits for room in the queue like a pulse.

Lane pipeline timing
--------------------

The cycle numbers below are fixed by this specification, and the benches rely on them.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - ``dsk_rel`` is 1 at the lane's input port
   * - 1
     - release registered; the head is popped and ``y`` is computed
   * - 2
     - ``y`` registered; the window SRAM takes it at the clock edge that ends this cycle
   * - 3
     - if that sample ended a window and the fitter was free, the fitter takes the buffer (hand-over)
   * - F
     - the fitter writes the window's last result into the event queue
   * - F + 2
     - with an empty queue and ``evt_ready`` high, ``evt_valid`` is 1 for that record

The fit takes ``F - 3`` cycles. With ``N_MAC = 4`` the longest fit is at most 560 cycles.

On the ADC side, the sample completed at a falling edge of ``adc_clk`` is written into the elastic buffer at the next rising edge. The write pointer's first synchronizer stage takes it at the next core edge (e1), the second at e1 + 1, and the sample is written into the deskew buffer with ``dsk_stb`` at e1 + 2.
