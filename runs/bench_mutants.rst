Bench, mutants and coverage
===========================

``signoff run --only bench,mutants`` on both levels, and ``--only coverage`` once, on the RTL as of commit dc43506 and later (the CI dry run on 5e15c42 repeated bench and mutants with the same result).

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Mutants, all
     - Mutants, control
     - Lines
     - Branches
   * - lane
     - 10 runs pass, 4.3 s of simulation
     - 26 of 30 (24 before the added checks)
     - 20 of 20
     - 99.3%
     - 97.4%
   * - chip
     - 8 runs pass, 6.8 s of simulation
     - 26 of 30 (23 before)
     - 16 of 20 (15 before)
     - 97.6%
     - 95.6%

Survivors that stay, with the reason no bench run sees them:

- lane 3 and 15, chip 23: an SRAM's read enable stuck at 1 during a write. The template and window SRAMs are written only when their read data is not used.
- lane 4: the deskew pops in a resync cycle. The top never sends a release and a resync in the same cycle.
- lane 12: the clock multiplexer's test input inverted, which shows only in scan mode, which no bench run uses.
- chip 9: one address bit of the histogram's power-up clear inverted, which still clears all 256 bins in another order.
- chip 10: a readout flag held at 0 where it is already 0.
- chip 25: the saturation of the deskew error counter, which needs 65,519 errors.
- chip control 91, 97, 98 and 101 were not analysed further, since the control bar passes.

After the chip bench's reset change (``rst_n`` falls after time 0, three ADC edges in reset), a CI dry run on da72647 caught 25 of 30 chip mutants, below the 85% bar. The new survivor was chip 12, bit 3 of word 11 of the dump's chunk buffer stuck at 0. The reset change had moved every time of flight by a few samples, and bin 11 of the histogram test then took one pulse group (4 counts) instead of two, so no dumped count at word 11 had bit 3 set. The histogram test's groups now start at sample 7,130 instead of 7,000, which puts two groups 70 samples inside the edges of bin 11 (12 counts). ``signoff run --only lock,bench,mutants`` on that bench gives 15 of 15 bench items and 26 of 30 mutants again, with 9, 10, 23 and 25 surviving as before. Only word 11 was moved into reach. Bins at other words still take 4, 8 or 12 counts as the groups fall, so bits 0 and 1 of a dumped count, and bit 3 at some words, are still tested only by chance.

Known weakness: the chip bench's check of strobes in flight at a resync (``test=adc_reset``) fails a copy of the RTL without the 8-cycle strobe-ignore window in 5 of 8 seeds only, because a stale credit on any lane other than the latest one has no visible effect.

The largest uncovered code is the elastic buffer's write into a full buffer, which the design cannot reach (the core side reads continuously and the core reset clears both sides), the saturation of the scaled overlaps and the ``N_MAC``-dependent paths of the fitter.
