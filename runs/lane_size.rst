Lane size at the first synthesis
================================

We synthesized ``dpp_lane`` with the lane flow's synthesis settings (ORFS with the slang front end, ``ABC_AREA = 1``, slow-corner Liberty) at each legal ``N_MAC``, with ``VERILOG_TOP_PARAMS`` setting the parameter for the run only. The RTL was commit 7591660. Counts are Yosys' own statistics from ``synth_stat.txt``. Logic cells leave out buffers and tie cells, as sign-off's ``logic_cells`` does. The area includes the four SRAM macros (about 155,000 um2).

.. list-table::
   :header-rows: 1

   * - ``N_MAC``
     - Cells
     - Buffers
     - Logic cells
     - Flops
     - Area (um2)
     - Longest fit (cycles)
   * - 2
     - 25,300
     - 1,999
     - 23,299
     - 3,072
     - 505,136
     - about 1,070
   * - 3
     - 32,193
     - 7,098
     - 25,093
     - 3,184
     - 574,598
     - about 1,070
   * - 4
     - 35,480
     - 7,650
     - 27,828
     - 3,322
     - 610,663
     - 553

The longest fits come from the fitter's own cycle-accurate runs at each setting and, for 4, from the lane bench's workload run (525 cycles on its window mix) and the fitter's worst case with a separation of one sample (553). Because a sweep position takes ``ceil(4 / N_MAC)`` cycles, 3 is no faster than 2.

Decision
--------

Only ``N_MAC = 4`` meets the 560-cycle fit, so it stays at 4. At 4 the lane is about 28,000 logic cells against the 16,000 of the first plan, which did not count four multipliers of about 1,400 cells each, the two fine-time dividers and the three-operand Jacobi solve. We corrected the planned lane size in the specification instead of cutting function. The 27,828 logic cells stay under the lane limits' 32,000 cells, and sign-off's size check allows 1.5 times that.
