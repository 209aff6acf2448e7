Release 1.2: functional repairs
===============================

Release 1.2 repairs seven faults of the RTL of releases 1.0 and 1.1 that testing from the ports found, each with a test in the tile bench that fails on the old RTL and passes on the new. Because ``rtl/`` and ``tb/`` must still build releases 1.0 and 1.1, the repairs are kept as patches in ``eco/1.2`` (``rtl.patch`` for the RTL, ``bench.patch`` for the bench, its cases, their generator and the bench's runs). ``make repairs-src`` copies ``rtl/``, ``tb/``, ``tests/``, ``model/`` and ``design.json`` into ``build/mdet_tile_1.2/src`` and applies them, and the copy's design description names its own RTL, bench and cases (the bench reads the folder that ``+cases`` names). The repaired RTL is laid out anew by the stages of 1.0 in ``build/mdet_tile_1.2``, with the signal pins held where release 1.1 has them, and ends with the swap stage of 1.1. Its sign-off configuration ``signoff/mdet_tile_repairs.toml`` includes the same locked limits and shared settings, keeps ports, pins, pin order and outline of 1.1 in a ``[frozen]`` table, and keeps the leakage and power targets of 1.1.

The faults and their repairs
----------------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Repair
     - Test, and how it failed on the RTL of 1.1
   * - A matrix whose last beat came one cycle after the last beat of a block on its index, while that beat waited in the vector input buffer behind a store read, was written before the block read the index, so the block was detected with the new matrix
     - the vector input also counts a block whose last beat waits in its head or spare register, so the order follows the cycles in which the ports took the beats, a tie going to the block (``mdet_yin``)
     - ``overtake`` in the ``requests`` run: matrix 1 cycle before, in the same cycle as, and 1 to 3 cycles after the block, each at four phases of the store reads; "packet 9: 128 of 128 beats differ" for every tie and at one phase of spacing 1
   * - Stage 9 of the reciprocal shifted by a signed count, so a gain reciprocal with ``delta`` of -9 or less moved the low bits of ``M`` to the top of ``Z`` and a very weak MRC stream got the saturated gain
     - a negative count shifts right (``mdet_recip``); no other shift in the RTL takes a signed count that can be negative
     - two phases of the ``mrc`` run at ``N0`` of 2^29 and 2^31; "llr 130: 90 not 0" in ten packets
   * - BCOEF and EQUALIZE waited for all four row scales or gains whether or not the block's words had started them, and FILTER bit 10 gave the unit row scale only in MRC, so five kinds of program of software's own held the sequencer or used the row scales of the block before
     - the sequencer records the gains and row scales that the block's FILTER and STORED words request and waits only for those, and loads the unit scale for every FILTER with bit 10 (``mdet_seq``); the standard programs give the same packets in the same cycles
     - ``program_words`` in the ``registers`` run: the five programs, each followed by blocks of the other modes; "packets left llr_axis in 8000 cycles" for four, "packet 3: 96 of 96 beats differ" for the unit-scale build
   * - ``N0`` = 0 at a block exponent of -18 or less gave the saturated noise operand, so zero forcing gave zero LLRs
     - ``n = 0`` gives ``(0, 0)`` in the specification, the reference model and ``mdet_seq``
     - a phase of the ``exponents`` run at exponents -128 to 9; "packet 27: 64 of 64 beats differ" for every exponent of -18 and below
   * - A configuration-memory write held for the block boundary was performed in the first cycle of a core reset that refused it with an error
     - the memory access is qualified with the reset like the register accesses (``mdet_csr``)
     - ``reset_sweeps`` in the ``resets`` run: ``rst_n`` falls at three points of every cycle across a write, 144 writes; 3 refused writes changed their word
   * - A zero product at the row adder's shift limit of -16 saturated to +32767
     - a zero value never saturates (``mdet_array``)
     - a phase of the ``exponents`` run with the failing matrix at exponents -35, -36 and -40; one stream wrong in each of packets 31 to 38
   * - ``h_axis_tready``, ``y_axis_tready``, ``llr_axis_tvalid``, ``apb_pready`` and ``apb_pslverr`` fell one edge after their domain's internal reset began, so a beat could be taken at the edge that reset the logic behind the port
     - each is its register gated by the output of its domain's reset synchroniser, and the stream units count a transfer from the gated handshake (``mdet_hin``, ``mdet_yin``, ``mdet_lout``, ``mdet_tile``)
     - the port checks of every reset in every run now start in the cycle after the synchroniser's second edge, and ``reset_sweeps`` adds a core reset in mid-traffic and 40 falls of ``presetn`` across an APB read; "h_axis_tready high in cycle 0 of the core reset" in every reset

``make check-repairs-bench-bad`` runs the bench of 1.2 on the RTL of 1.1 and passes only if the five runs that hold these tests each end in ``BENCH FAIL``. In run ``bench-bad-2`` they did, and ``backpressure`` and ``states`` failed as well, on the port checks at their core resets. The eleven runs of the new bench took 4.7 s together against 2.5 s before, by the simulator's own times in a run on a loaded machine.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - ``trial-a``
     - a scratch tree of the old RTL with the seven repairs applied in place, ``make eco`` at eight threads
     - synthesis 95,221 cells (1.1: 91,427 from the same command, whose estimate had missed the clock by 369 ps; this one meets it by 6 ps); ECO stage SS setup +11.6 ps, FF hold +10.0 ps, 106,369 cells, detailed routing without a violation. The new layout closes, so the repairs were laid out anew rather than patched into the routed database of 1.1
   * - ``r12-dev-1``
     - ``make repairs`` on the first build of ``eco/1.2``, pins placed by the stages of 1.0
     - the synthesized netlist of ``trial-a`` byte for byte; after the swap stage SS setup +10.0 ps
   * - ``so-r12-dev1``
     - ``signoff run signoff/mdet_tile_repairs.toml -j 4 --only logic,timing,layout,decks,goals`` on ``r12-dev-1``
     - 21 checks pass, slack 36 of 36, DRC and LVS among them; ``frozen`` fails on pins (385 of 399 moved) and pin order (374 changes), because the stages of 1.0 place the pins again next to their cells; the goals of the bench fail only because the bench was not run in it. Leakage 2.38 mW, power 60.6 mW
   * - ``r12-dev-2``
     - ``make repairs`` with the pins of 1.1 held (``flow/pins_1.1.tcl``)
     - ECO stage SS setup +24.3 ps; after the swap stage SS setup +10.0 ps, FF hold +9.3 ps
   * - ``so-r12-dev2``
     - ``--only frozen,slack`` on ``r12-dev-2``
     - both pass: ports, pins, pin order and outline equal those of 1.1, and slack 36 of 36
   * - ``so-r12-func1``
     - ``--only lock,design,bench,coverage,mutants -j 4`` on the copy with the final bench
     - lock, design, bench (15 of 15) and coverage pass; mutants 24 of 30 over all modules with the survivors of 1.0 (0, 5, 13, 16, 26 and 27) and 19 of 20 in control logic, and again "the design is too large" for the survivors; the check stays on the ``tool:`` row
   * - ``bench-bad-2``
     - ``make check-repairs-bench-bad``
     - passes: ``mrc``, ``exponents``, ``registers``, ``requests`` and ``resets`` end in ``BENCH FAIL`` on the RTL of 1.1

Layout
------

The repaired RTL synthesizes to 95,208 cells against 91,414 for 1.1 (sign-off ``size``). The repairs add 13 registers to the sequencer and a few dozen gates elsewhere; the rest of the difference comes from synthesis itself, whose estimate for 1.1 missed the clock by 369 ps while that of 1.2 meets it by 6 ps, and which then takes another course through the array. The stages of 1.0 lay it out inside the same outline without a change to their scripts or settings, and the layout closed at the first try (``trial-a``). The ECO stage holds 106,383 cells against 108,381 for 1.1, and the cause of the difference was not looked into.

The stages of 1.0 place the pins a second time, next to the cells that a first global placement put them near, so a new netlist moves them. In ``r12-dev-1`` 385 of the 399 signal pins moved along their edges, which a parent would have had to route to again. Release 1.2 therefore holds every signal pin where 1.1 has it: ``flow/pins_1.1.tcl`` (written by ``scripts/pin_positions.py`` from the routed DEF of 1.1) places them in the pin stage, and the global placement stage of 1.2 places the cells to them instead of placing the pins again (``flow/pin_place_held.tcl``, ``flow/global_place_held.tcl``). The setup slack of the ECO stage rose from +11.6 to +24.3 ps with the pins held, and both layouts end at +10.0 ps after the swap stage, whose margin that is.

Open and unchecked
------------------

- The mutant check over all modules catches 24 of 30 on the RTL and bench of 1.2, the same draw and survivors as 1.0, and stays on its ``tool:`` row.
- The read-back of the mission-mode SDC of 1.2 at FF reads a worst setup slack 13.2 ps above the swap stage's figure, over its 5 ps tolerance (``views-12-1``); the project's own row ``check-views-1.2`` in ``signoff/pending`` lists it.
- Stage 8 of the reciprocal keeps ``delta`` in five bits, so a result below ``delta = -16`` would wrap without a flag. No gain reaches it, but a downdate pivot of ordered MMSE-SIC on a very large diagonal of the inverse (``N0`` at or near 0 on a badly conditioned channel) might. Neither the specification nor the model has a rule for it, and 1.2 does not change it.
- The ``overtake`` test counts on the long block reading the vector store 450 to 453 cycles after its last beat. It checks the spacing that the ports saw, but not that the store reads overlapped it; its failure at one phase on the RTL of 1.1 shows that they do now.
- Of the programs that leave out words, only the unit-scale build is checked for content, since the specification leaves the others' content open, and ``ERR.PIVOT_SAT`` is not judged after the stage program that runs without a Gram matrix of its own.
- The configuration-write sweep has 144 falls of ``rst_n``, three per cycle, not one every 100 ps.
- ``llr_axis_tlast`` is not gated in the first cycle of a core reset, where ``llr_axis_tvalid`` is already low.
- A malformed block whose last beat waits in the vector input buffer is not counted for the order with a matrix. Its packet is all zeros, so only the matrix's wait is shorter.
- A release run with ``--release`` was not made for 1.2. It would fail on the mutant check, as those of 1.0 and 1.1 did, since nothing may be open there.

Release run
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - ``v1.2-signoff``
     - ``make -j 2 signoff SIGNOFF_FLAGS=--record`` from a fresh clone of 91c611e with an empty build folder: the layouts of 1.1 and 1.2 side by side, then the sign-off command on ``signoff/mdet_tile_repairs.toml`` and the project's own checks
     - ``SIGNOFF FAIL``, 28 checks pass and ``mutants`` fails (24 of 30, not yet on the pending list at that commit); ``record`` wrote the 15 figures of ``mdet_tile_repairs`` in ``runs/signoff.csv``. The own checks pass: clock report, hold buffers 3.21%, utilization 56.3%, 107,085 logic cells with 0 off the list and 2.26% SLVT, the LEF check of 182 swapped pairs, the four-state reset check on the RTL and the routed netlist, and the scan flush of eight chains of 1,502 and 1,503 flops. 2 hours 21 minutes. The synthesized netlist and the swap stage's DEF equal those of ``r12-dev-2`` byte for byte
   * - ``drc-12-s1`` to ``drc-12-s10``
     - ``signoff run signoff/mdet_tile_repairs.toml --only drc --seed N -j 2`` on the build of ``v1.2-signoff``, four and then two at a time
     - each passes, with no marker outside the rules that stock blocks break too; with seed 0 of ``v1.2-signoff`` they drew 303 of the 440 windows (``scripts/drc_windows.py``), and the 137 left lie 74 of them at least half under the macros and hold 3,690 logic cells in all, at most 463 in one window
   * - ``views-12-1``
     - ``make views-1.2`` and ``make check-views`` (with ``-k``) on the build of ``r12-dev-2``, beside ``views-11-m3``, ``make views`` on a build of 1.1 equal to that of ``v1.1-head-m2``
     - every view written; the LEF equals that of 1.1 byte for byte, the four SDCs differ in the clock arrivals; every read-back passes but that of the mission-mode SDC at FF, whose worst setup slack is 343.1 ps against the swap stage's 329.9 ps (+13.2 ps, tolerance 5.0 ps), on a scan input of an APB read-data register; sign-off reads 337.6 ps. The view netlist holds 2,422 SLVT of 107,085 logic instances and 0 off the list

Lines of the sign-off report of ``v1.2-signoff``::

   PASS  frozen       4 of 4 items passed, 316 s
   PASS  equiv        6 of 6 items passed, 768 s
   PASS  lvs          7 of 7 items passed, 2332 s
   PASS  bench        15 of 15 items passed, 3594 s
   PASS  slack        36 of 36 items passed, 3837 s
   PASS  coverage     3 of 3 items passed, 4340 s
   PASS  power        4 of 4 items passed, 5103 s
   PASS  clocks       16 of 16 items passed, 5198 s
   PASS  ir           2 of 2 items passed, 5325 s
   PASS  gatesim      22 of 22 items passed, 5921 s
   PASS  drc          3 of 3 items passed, 6170 s
   FAIL  mutants      1 of 2 items passed, 6418 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL mdet_tile_repairs (not signed off): 28 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: 1.1 against 1.2 (``v1.1-signoff`` and ``v1.2-signoff``)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - worst setup, worst hold
     - +9.8 ps, +9.4 ps
     - +9.7 ps, +9.5 ps
   * - synthesized cells (sign-off ``size``)
     - 91,414
     - 95,208
   * - logic cells, SLVT share
     - 108,729, 4.91%
     - 107,085, 2.26%
   * - cell area, utilization
     - 14,452 um2, 56.5%
     - 14,408 um2, 56.3%
   * - leakage, power at SS on the workload
     - 2.60 mW, 60.8 mW
     - 2.32 mW, 60.7 mW
   * - IR drop, VDD and VSS
     - 1.22%, 1.39%
     - 1.22%, 1.28%
   * - line and branch coverage
     - 98.3%, 96.8%
     - 99.2%, 98.0%
   * - mutants, all and control
     - 24 of 30, 19 of 20
     - 24 of 30, 19 of 20
   * - global-route overflow before detailed routing
     - 648 tracks on 638 gcell edges (1.0)
     - 4,373 tracks on 4,276 gcell edges, none short of tracks

The overflow of global routing grew, against the layer adjustments and with free tracks on every edge, and detailed routing still left no violation. Its cause was not looked into for this release, and the congestion map of 1.2 was not drawn.
