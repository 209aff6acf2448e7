Mutation check
==============

The sign-off command's mutation check draws 30 mutants over all modules and 20 more in control logic, and needs 26 and 14 of them caught. Its first run (``portable-mut``, RTL 7f2951a) caught 23 of 30 and 18 of 20. A new phase of the ``sic`` run (commit ae4771d) loads two channels whose columns 2 and 3 are equal, with N0 far below the channel noise, so that the twin detected first gets a filter row of a few bits; it catches mutant 1 (bit 3 of the row adder's leading-bit length inverted), which no other run reached. The rerun (``mutk-mut``) caught 24 of 30 and 18 of 20.

The check was run again (run ``so-mut``) on the RTL of 6d70852 with the bench of d813c80, which adds the directed tests of R14 to R19 of the design review. It drew the same mutants and left the same eight survivors, 24 of 30 over all modules and 18 of 20 in control logic, and again did not try the survivors for unused differences ("the design is too large").

Programs of other shapes
------------------------

Mutant 104 loads the loop count whenever the current word is a LOOP in its last cycle, in every state of the sequencer and not only in the execute state. The word register can hold a word that does not run, after a jump or after END, once that word has arrived before the jump or END leaves. The standard programs never put a LOOP there, and the earlier argument for this mutant rested on the standard image. Software may load any program, so the specification now states how programs run (section "Program execution"), and the tile model follows a program's control words and predicts every program that runs the standard data words in the standard order (``model/program.py``).

The ``programs`` test, now in the ``registers`` run, loads an image with three programs of other shapes. Its ordered MMSE-SIC program loops back from NEXT through a JUMP whose next word is a LOOP with a count of 2, which never runs in the design. With the mutant in, the count becomes 2 at the first jump back, so the loop ends after two stages and the block waits for row scales that never come. A first version put the LOOP right after NEXT and did not catch the mutant, because a one-cycle NEXT after a pivot step leaves before the word after it has arrived.

The mutant's command of run ``bench/so-mut`` (``mutants/runs/104.log.cmd``) fails, and passes with ``+signoff_mutant=104`` removed:

.. code-block:: text

   programs: done at cycle 331463 with 8 errors so far
   BENCH FAIL registers: 8 errors

   programs: done at cycle 49095 with 0 errors so far
   BENCH PASS

Writing the test also showed that the sequencer did not keep to the address order after EQUALIZE. It skipped the word that follows an EQUALIZE and ran the word after it twice, which the standard image hides with two END words after each EQUALIZE. A linear MMSE program whose EQUALIZE was followed by one END and then by another program failed an assertion of the LLR unit (``sym_valid`` with no block held), and an MRC program with EQUALIZE, END, EQUALIZE, END, END gave three packets for one block. At the end of EQUALIZE the sequencer has already taken the next word from the prefetch, and after streaming it replaced that word with the one fetched behind it. The sequencer of 89f57da keeps the taken word and runs it after streaming. The specification now runs the words after EQUALIZE in address order like all others, and the model takes a program with a single END or a control word after EQUALIZE.

Words after EQUALIZE
--------------------

A middle phase of the ``programs`` test runs programs with the standard data words and with words after EQUALIZE that must not run. The MRC program has one END after EQUALIZE and then another EQUALIZE. The linear MMSE program follows EQUALIZE with a JUMP to that END, over an EQUALIZE of its own, and runs from a matrix and from a stored filter. The ordered MMSE-SIC program has an EQUALIZE after its END. Its EQUALIZE follows BCOEF in the standard program and starts before the next word has been read, which hides the fault, so an unused code is placed between the two. The model expects one packet a block, and the phase's ``BLOCKS_DONE`` and ``ERR`` are read as in every phase.

The ``registers`` run, built with the RTL of 70647a9 and the bench and cases of adb7ec8, fails at the phase's second packet, an extra packet of the MRC block, and then stops on the LLR unit's assertion. Built with the RTL of 89f57da it passes:

.. code-block:: text

   bench +verilator+seed+1 +test=registers +period_ns=1.25

   ERROR programs, cycle 45326 (56657.500 ns): packet 10 beat 0: data e2fd7f4a10d9347f tlast 0, expected f901ff02fd00f405 tlast 0; ...
   [58097.000 ns] %Error: mdet_llr.sv:287: Assertion failed in mdet_tile_tb.dut.u_llr: 'assert' failed.

   programs: done at cycle 53783 with 0 errors so far
   BENCH PASS

Cases with the blocks of one program alone (MRC, linear MMSE from a matrix, linear MMSE from a stored filter, ordered MMSE-SIC) each failed on the RTL of 70647a9 and passed on that of 89f57da. Without the unused code, the ordered MMSE-SIC case passed on both.

The new flag, ``word_held``, only saves a fetch. With the flag held at 0 the sequencer fetches the word after EQUALIZE again and runs the same words in the same order, three cycles later. A bench built that way passed the ``workload`` and ``registers`` runs, and gave a linear MMSE block period of 258 cycles, above the goal of 256, so only the period shows this change. No mutant of the flag was drawn.

.. list-table:: Mutation runs
   :header-rows: 1

   * - Draw
     - ``so-mut``
     - ``bench/so-mut``
     - ``bench/so-mut2``
     - Needed
   * - all modules
     - 24 of 30
     - 24 of 30
     - 24 of 30
     - 26
   * - control logic
     - 18 of 20
     - 19 of 20
     - 19 of 20
     - 14

``so-mut`` ran on the RTL of 5b97b88 with the bench of d813c80, ``bench/so-mut`` on the same RTL with the first ``programs`` test, and ``bench/so-mut2`` on the RTL of 89f57da with the phase above. The draw was seed 0, with no kept modules or exclusions, and gave the same 50 mutants each time, with the lines in ``rtl/mdet_seq.sv`` moved by up to three. The survivors are the same seven, and mutant 104 is still caught by the ``registers`` run (13 errors). The bench's eleven runs took 3.7 s together in run ``bench/so-bench2`` (design, bench and coverage, RTL of 89f57da), with 98.3% of lines and 96.8% of branches covered. The check over all modules still fails.

Survivors
---------

Each of the other survivors was read again from its mutated netlist and tried against input sequences that the interface allows. A probe case of seven phases was run on the mutated bench, in place of the ``states`` run's case. Its first three phases put QPSK blocks right after 256-QAM, 16-QAM and 64-QAM blocks in all three modes, with channel gains of 0.1, 0.4 and 0.9, noise from 10 dB below to 15 dB above the usual operating point and ``LLR_SHIFT`` of 7, 0 and 3. The other four scale the rows of the channels by up to 64 against each other, under N0 of 4.0, 0.5, 1e-7 and 2e-9, with blocks built and stored in every mode, and one of them saturated a pivot. The probe passed without a mutant, and mutants 0, 5, 13, 16, 26 and 27 all survived it. It was not added to the bench, because it catches nothing that the bench does not.

The arguments below are arguments and not proofs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no output can change
   * - 0
     - ``rtl/mdet_pe.sv``: negate flag of the diagonal-only Gram operation in element (1,0), never set
     - off the diagonal the multiplier operand of this operation is forced to zero, and the flag is registered with that product, so zero is added either way
   * - 5
     - ``rtl/mdet_llr_dim.sv``: for QPSK, the lower edge of the decision cell takes a 256-QAM threshold
     - the edge is taken only when the slicer's thermometer code is not zero, which QPSK never gives. The code is formed with the modulation of the cycle before, so the two disagree only in the cycle after ``blk_start``. A block starts only after the last symbol of the one before has left the pipeline, its own first symbol comes a cycle later or more, and the buffer writes take valid symbols only.
   * - 13
     - ``rtl/mdet_clock_gate.sv``: test enable of element (3,1)'s gate stuck at 1
     - the element gates and the array's bus gate share one enable. While they are closed every input of the element is held, and the 15 cycles of drain after a block leave every control at its idle value, so the extra clock edges load each register with the value it holds. ``scan_en`` at 1 opens every gate in both designs.
   * - 16
     - ``rtl/fakeram7_128x64_model.sv``: write enable of ``u_lmem0`` stuck at 1, so a read also writes
     - the output unit reads each word of a packet once, after the LLR unit has written every word of it, and a packet of zero LLRs reads nothing, so a word that a read overwrites is written again before it is read
   * - 26
     - ``rtl/mdet_seq.sv``: bit 6 of the exponent of a stored gain into the reciprocal set
     - the bit changes only gains with an exponent field of 12 to 15, whose exponent then grows by 64. The reciprocal returns a ``delta`` lower by 32, with the same five stored bits and the same parity. The ``modulations`` run stores gains with exponent fields of 13 to 15.
   * - 27
     - ``rtl/mdet_pe.sv``: exponent of the noise product in element (2,3)
     - the product acts on the diagonal only. Off the diagonal it sets the accumulator exponent, which the first filter product sets again, and the normalization between them writes nothing there.
   * - 107
     - ``rtl/mdet_seq.sv``: ``LLR_SHIFT`` sampled in every idle cycle
     - the sample is read only after the cycle that takes a block, which loads the current value in both designs

The ``tool:`` row was tried again with the installed command 1.6d as run ``so-mut-3`` on the RTL and bench of ab4e115, the release commit: the same 50 mutants, the same survivors and the same note ("the design is too large"). The release runs ``v1.0-signoff`` and ``v1.0-release`` gave the same (run record "Release 1.0").
