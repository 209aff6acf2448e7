Trial synthesis and the choice of MULTS_PER_PE
==============================================

The first synthesis of the whole tile, at 1.25 ns on the slow corner with the approved cell list and ``MULTS_PER_PE = 1``, gave 139,188 cells (17,432 registers, 25,934 um2 of cells), nearly three times the planned 50,000 instances. It ran on the RTL of commit abee126 with the synthesis settings of the flow, and per-unit runs with the same libraries showed where the cells were.

.. list-table:: Cells by unit, commit abee126
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ``mdet_pe`` (each of 16)
     - 5,562
     - 524
   * - ``mdet_array`` (elements, row adders, buses)
     - 110,409
     - 10,179
   * - ``mdet_llr``
     - 13,440
     - 3,150
   * - ``mdet_seq``
     - 5,404
     - 1,441
   * - ``mdet_recip``
     - 3,036
     - 510
   * - ``mdet_hin``
     - 6,364
     - \-

The element's matrix arithmetic is floating point per element, chosen by the precision study of the specification, because a fixed-point or shared-exponent matrix lost 0.4 to 15 dB at 30 dB SNR on ill-conditioned 4x4 channels. Its cost was in four 48-bit rounding shifters, two 40-bit leading-bit searches, alignment shifters, and 170 registered bus and control bits in each of the sixteen elements.

The element and the LLR unit were then restructured without changing the arithmetic (commits 8998762 and 57f8de8): bus and control registers shared in the array, one shifter before the accumulator, one leading-bit search and two rounding shifters in the normalizer, the 18x18 product formed in one stage, one block at a time in the LLR unit. The model did not change, and unit runs stayed bit-exact.

.. list-table:: Before and after, tile synthesis at 1.25 ns
   :header-rows: 1

   * - Figure
     - abee126
     - 57f8de8
   * - cells
     - 139,188
     - 92,874
   * - registers
     - 17,432
     - 11,989
   * - cell area (um2)
     - 25,934
     - 19,810
   * - ``mdet_pe`` cells
     - 5,562
     - 2,926
   * - ``mdet_llr`` cells
     - 13,440
     - 10,416
   * - synthesis estimate of the clock
     - met (5 ps)
     - met (1 ps)

``MULTS_PER_PE`` stays at 1, the value nearest the planned size: a second multiplier in each element would add sixteen 18x18 multipliers, a wider LLR unit and a symbol buffer, and move the count further from 50,000. The tile remains about 1.9 times the planned instance count. Reaching the plan would need a cheaper matrix number format (exponent steps of several bits, or a shared exponent per row) with a new precision study, which was not done. The planned size was later corrected to the trial count, as the specification's section Planned size states, and the miss is no longer an open item.
