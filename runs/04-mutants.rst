Mutation check
==============

The sign-off command's mutation check draws 30 mutants over all modules and 20 more in control logic, and needs 26 and 14 of them caught. Its first run (``portable-mut``, RTL 7f2951a) caught 23 of 30 and 18 of 20. A new phase of the ``sic`` run (commit ae4771d) loads two channels whose columns 2 and 3 are equal, with N0 far below the channel noise, so that the twin detected first gets a filter row of a few bits; it catches mutant 1 (bit 3 of the row adder's leading-bit length inverted), which no other run reached. The rerun (``mutk-mut``) caught 24 of 30 and 18 of 20.

The sign-off command did not try the survivors for differences that no output uses, and printed that the design is too large for that analysis. Each remaining survivor was instead read against the specification and the mutated line, with this outcome. None of these is a proof.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no output can change
   * - 0
     - ``rtl/mdet_pe.sv``: negate flag of the diagonal-only Gram operation in element (1,0)
     - off the diagonal the operand is forced to zero, and a negated zero adds zero
   * - 5
     - ``rtl/mdet_llr_dim.sv``: threshold 1 read for QPSK
     - QPSK has no slicing threshold, and the modulation changes only at a block start
   * - 13
     - ``rtl/mdet_clock_gate.sv``: test enable of element (3,1)'s gate stuck at 1
     - every element register that the gate would hold sees its write condition false while the gate is closed
   * - 16
     - ``rtl/fakeram7_128x64_model.sv``: write enable of ``u_lmem0`` stuck at 1
     - each word is read once, and the next block using the buffer writes every word before it is read
   * - 26
     - ``rtl/mdet_seq.sv``: bit 4 of the gain exponent term stuck at 1
     - the reciprocal keeps only the low five bits of the shift and the parity of the exponent, which do not change
   * - 27
     - ``rtl/mdet_pe.sv``: exponent of the Q product in element (2,3)
     - that operation acts on the diagonal only, and the off-diagonal result is overwritten before it is read
   * - 104
     - ``rtl/mdet_seq.sv``: loop count loaded outside the execute state
     - with the specification's configuration image, every read of the count follows its LOOP word in the same block
   * - 107
     - ``rtl/mdet_seq.sv``: LLR_SHIFT sampled in every idle cycle
     - the sample is read only after the cycle that takes a block, which loads the current value in both designs

Mutant 104 could be told apart by a program other than the specification's image, which the reference model cannot predict, so no test of it was written. The check stays open in ``signoff/pending`` at 24 of 30.

The check was run again (run ``so-mut``) on the RTL of 6d70852 with the bench of d813c80, which adds the directed tests of R14 to R19 of the design review. It drew the same mutants and left the same eight survivors, 24 of 30 over all modules and 18 of 20 in control logic, and again did not try the survivors for unused differences ("the design is too large").
