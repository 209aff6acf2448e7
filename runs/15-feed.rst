Release 1.3: reciprocal requests during a pivot
===============================================

Release 1.3 mends one fault of the sequencer that testing release 1.2 from its ports found, with programs of software's own that the word table allows, and adds a test to the tile bench that fails on the RTL of 1.2 and passes on the new. The change is a patch in ``eco/1.3`` (``rtl.patch`` for ``mdet_seq``, ``bench.patch`` for the bench's comment, the case generator and the cases of the ``program_words`` test), applied after those of ``eco/1.2`` by ``make feed-src`` to a copy in ``build/mdet_tile_1.3/src``. The RTL is laid out anew by the stages of 1.2, with the signal pins held where releases 1.1 and 1.2 have them, and ends with the swap stage of 1.1. Its sign-off configuration ``signoff/mdet_tile_feed.toml`` includes the same locked limits and shared settings, keeps the ports, pins, pin order and outline of the routed database of 1.2 in a ``[frozen]`` table, and keeps the leakage and power targets of 1.1 and 1.2. No functional ECO on the routed database of 1.2 was made, so no ECO script of that kind stands in the tree.

The fault and its mend
----------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Test, and how it failed on the RTL of 1.2
   * - The reciprocal unit's input goes to the pivot in the cycle that a PIVOT sends it (``pivot_send``), while the feeds of the other requests, ``q_feed`` (a FILTER's gains, a STORED's row scales) and ``scale_feed`` (a row scale from an arrived gain), issued and counted their request in that cycle too. A request issued then was lost. A STORED whose jump lands straight on a PIVOT issues its four row-scale requests in the four cycles after it, and the pivot met the request of row 3, so ``scale_have[3]`` never set and the EQUALIZE after it held the sequencer, with the configuration memory and every later block, until a core reset
     - the feeds hold at ticks 0 to 2 of a PIVOT that sends its pivot, so no other request enters the unit at tick 1, the pivot's cycle, nor at ticks 2 and 3, whose results would replace the pivot's reciprocal on the scalar bus while the array reads it at ticks 10 to 12; the held requests go in from tick 4 (``mdet_seq``). A FILTER's gains (its ticks 7 to 10) and the row scales from them (ticks 18 to 22) end within the FILTER's 26 or 28 cycles, so only a STORED's row scales can meet a pivot, and only when the PIVOT follows its jump at once; the hold covers every feed all the same
     - an eighth phase of ``program_words`` in the ``registers`` run: after a core reset, a block on one index runs a copy of the standard linear MMSE program whose STORED jumps to PIVOT 0, EQUALIZE and END, builds and writes its filter back; the next block on that index runs STORED and the PIVOT at once and must give one packet, whose content the specification leaves open, followed by an MRC and an ordered MMSE-SIC block. On the RTL of 1.2: "22 of 25 packets left llr_axis in 8000 cycles", then ``STATUS`` busy after the phase, and ``BENCH FAIL``

The hold of three cycles, and not of the pivot's cycle alone, comes from a probe that was not committed: a count of reciprocal results that arrive while the array reads the scalar bus, on the ``program_words`` run in the simulator. On the RTL of 1.2 it counts none, since the request is lost; with a hold of the pivot's cycle alone the block gives its packet, but the result of row 3 arrives at tick 11 and replaces the pivot's once; with the hold of three cycles the block gives its packet and the count is 0. The content of that block is open, so the bench cannot see the difference at the ports.

``make check-feed-bench-bad`` runs the bench of 1.3 on the RTL of 1.2 and passes only if the ``registers`` run ends in ``BENCH FAIL``. On the mended RTL the ``workload`` run reads a linear MMSE block period of 255 cycles and a pivot step of 17, as in 1.2.

Runs
----

The runs of this table ran on a machine that was replaced afterwards, with its build folders; those under "Release run" ran on its replacement.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - ``feed-sim-1``
     - the simulator on a scratch copy of the RTL and bench of 1.2 with the new case: ``program_words`` on the RTL of 1.2 and on the mended RTL, then ``workload``, ``registers``, ``requests``, ``resets`` and ``sic`` on the mended RTL; and the probe above on three versions of ``mdet_seq``
     - on 1.2 ``BENCH FAIL`` as in the table; on the mended RTL every run ``BENCH PASS``, ``mmse_block_cycles`` 255.00, ``pivot_cycles`` 17; the probe counts 0, 1 and 0 results on the bus in the read window for 1.2, the hold of one cycle and the hold of three
   * - ``r12-m4``
     - ``make repairs`` (release 1.2) at eight threads, on the machine of this table
     - swap stage SS setup +10.0 ps, FF hold +9.3 ps, 2,422 SLVT: the figures of ``r12-dev-2``
   * - ``r13-dev-1``
     - ``make feed`` on 22a5632's patches, at eight threads
     - synthesis 95,080 cells; global routing ends with 760 tracks over the adjusted capacity on 746 gcell edges, all with free tracks; detailed routing leaves no violation; ECO stage SS setup +24.6 ps, FF hold +9.0 ps, 106,591 cells; the swap stage moves 24,552 cells and ends at SS setup +10.0 ps, FF hold +9.0 ps, with 2,339 SLVT cells
   * - ``views-13-1``, ``views-12-m4``
     - ``make views-1.3``, ``make check-views`` (with ``-k``) and ``make feed-picture`` on the build of ``r13-dev-1``; ``make views-1.2`` on that of ``r12-m4``
     - every view written and every read-back passes: the mission-mode SDC at SS gives setup +10.0 ps and hold +31.0 ps, at FF +343.7 ps (the swap stage's report 340.2 ps, +3.5 ps, tolerance 5.0 ps) and +9.0 ps; the shift-mode SDCs agree within 0.1 ps; the LEF equals that of 1.2 byte for byte; the view netlist holds 2,339 SLVT of 107,023 logic instances and 0 off the list
   * - ``lock-13``
     - ``signoff run signoff/mdet_tile_feed.toml --only lock`` in the working tree of dace65c
     - passes: the locked limits are those that the sign-off command holds
   * - ``ci-19``
     - ``.ci/run`` on a fresh clone of dace65c with an empty HOME
     - 20 of 20 steps pass in 35.5 minutes; the four groups of benches took 674, 581, 567 and 309 s, and the function checks of 1.3 849 s, whose mutant check stays open at 24 of 30 with the survivors of 1.0
   * - ``v1.3-signoff``
     - ``make -j 2 signoff SIGNOFF_FLAGS=--record`` from a fresh clone of dace65c with an empty build folder, in a folder where the lock check could not run
     - ``SIGNOFF OPEN``, 27 checks pass and ``mutants`` is open (24 of 30, the survivors of 1.0; 19 of 20 in control logic), with ``lock`` not applicable in that folder; the own checks pass. 2 hours 7 minutes. Its synthesized netlist, swap-stage DEF and netlist equal those of ``r13-dev-1`` byte for byte, and its GDS equals theirs by ``scripts/compare_gds.py``. The machine was replaced before its figures were copied into ``runs/signoff.csv``, so the figures of the release run below come from ``v1.3-signoff-m5``
   * - ``drc-13-s1``, ``drc-13-s2``
     - ``signoff run signoff/mdet_tile_feed.toml --only drc --seed N -j 2`` on the build of ``r13-dev-1``
     - both pass, 1,932 and 1,913 s; draws 3 and 4 were running when the machine was replaced, and their results are lost

Layout
------

The mended RTL synthesizes to 95,080 cells by the synthesis estimate (1.2: 95,221 from the same command), which meets the clock by 1 ps. The stages of 1.2 lay it out inside the same outline with every signal pin where 1.1 and 1.2 have it, without a change to their scripts or settings, and the layout closed at the first try (``r13-dev-1``). Global routing ends with 828 tracks over the layer adjustments on 801 gcell edges, and after its repairs with 760 tracks on 746 edges, every edge with free tracks; the same stage of 1.2 ends with 4,373 tracks on 4,276 edges. Detailed routing leaves no violation in either. The cause of the difference between the two was not looked into, and the congestion map of 1.3 was not drawn. The ECO stage holds 106,591 cells with SS setup +24.6 ps and FF hold +9.0 ps, and the swap stage moves 24,552 cells to slower flavours and ends at SS setup +10.0 ps, its margin, and FF hold +9.0 ps, with 2,339 SLVT, 23,426 LVT and 81,224 RVT logic cells.

The picture ``runs/mdet_tile_1.3_routed_small.png`` is drawn by ``make feed-picture`` from the swap stage of ``r13-dev-1``; ``views-13-m5`` drew the same pixels from the build of the release run.

The notes on closing were read again for this release. The timing view of each corner is written in a session of its own, from constraints without a driving cell, as since release 1.0. The final and swap stages read one extraction for both corners, since the kit has one set of extraction rules, and their worst hold slack at FF was +9.0 ps against sign-off's +8.4 ps in ``v1.3-signoff-m5``; the tile has no partition and no generated clock. None of the new notes changes a stage.

Open and unchecked
------------------

- The mutant check over all modules catches 24 of 30 on the RTL and bench of 1.3, the draw and survivors of 1.0 to 1.2 (0, 5, 13, 16, 26 and 27), and 19 of 20 in control logic. The command was tried on the survivors again in ``v1.3-signoff`` and ``v1.3-signoff-m5`` and again did not try them ("the design is too large"), so the check stays on its ``tool:`` row.
- The content of the block whose STORED jumps straight to a PIVOT is open in the specification, so the bench checks that it gives its one packet but cannot tell the hold of three cycles from a hold of the pivot's cycle alone; only the uncommitted probe of ``feed-sim-1`` showed that difference.
- A row-scale request from an arrived gain (``scale_feed``) that is held while a pivot passes could in principle be replaced by the next gain's request. It is argued unreachable, since a FILTER's row-scale requests end within the FILTER's own cycles and a PIVOT cannot start before they end, and it was not simulated.
- By reasoning and not by simulation: the word after an EQUALIZE starts while the stream's last array issues may still be under way, and the stream logic sets the array controls at tick 0 of the next word for one cycle. No standard program and no program of the bench shows a wrong packet from it, and release 1.3 does not change it, since the fault of this release is another.
- Global routing of 1.3 ends with 760 tracks over the layer adjustments on 746 gcell edges, all with free tracks; detailed routing leaves no violation. Its congestion map was not drawn.
- DRC: seed 0 of ``v1.3-signoff-m5`` and the draws ``drc-13-m5-s1`` to ``drc-13-m5-s14`` drew 325 of the 440 windows (``scripts/drc_windows.py``); the other 115, 67 of them at least half under the macros and 1,845 logic cells in all, were not drawn for 1.3 and are unchecked.
- A release run with ``--release`` was not made for 1.3. It would fail on the mutant check, as those of 1.0 and 1.1 did, since nothing may be open there.
- The weaknesses listed for 1.2 in its run record stand, the read-back of the mission-mode SDC of 1.2 at FF among them; that of 1.3 passes.

Release run
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - ``v1.3-signoff-m5``
     - on the replacement machine, ``make -j 2 signoff SIGNOFF_FLAGS=--record`` from a fresh clone of ba8186b with an empty build folder: the layouts of 1.2 and 1.3 side by side, then the sign-off command on ``signoff/mdet_tile_feed.toml`` and the project's own checks; ba8186b differs from dace65c only in CI's script
     - ``SIGNOFF OPEN``: 28 checks pass, ``lock``, ``frozen``, ``goals``, ``drc`` and ``lvs`` among them, and ``mutants`` is open on its ``tool:`` row (24 of 30 over all modules with the survivors of 1.0, 19 of 20 in control logic, and again "the design is too large" for the survivors); ``record`` wrote the 15 figures of ``mdet_tile_feed`` in ``runs/signoff.csv``. The own checks pass: clock report, hold buffers 2.84% (4,932 cells), utilization 56.2%, 107,023 logic cells with 0 off the list and 2,339 SLVT (2.19%), the LEF check of 181 swapped pairs (24,552 swaps), the four-state reset check on the RTL and the routed netlist, and the scan flush of eight chains of 1,502 and 1,503 flops. 2 hours 5 minutes; make exited 0. Every figure of ``v1.3-signoff`` on the first machine recurs: setup +10.6 ps, hold +8.4 ps, power 60.412 mW, cell area 14,356.1 um2, 95,067 synthesized cells, 813,243 um of wire
   * - ``views-13-m5``
     - ``make views-1.3`` and ``make check-views`` (with ``-k``) on the build of ``v1.3-signoff-m5``, and ``make feed-picture``
     - every read-back passes with the figures of ``views-13-1``, the SDC headers give the same mean clock arrivals (417.1 ps on ``clk``, 414.1 ps on ``pclk`` at SS), and the picture has the same pixels as the committed one from ``r13-dev-1`` (ImageMagick ``compare``: 0 pixels differ)
   * - ``drc-13-m5-s1`` to ``drc-13-m5-s14``
     - ``signoff run signoff/mdet_tile_feed.toml --only drc --seed N -j 2`` for seeds 1 to 14 on the build of ``v1.3-signoff-m5``, three or four at a time; seeds 1 and 2 again, since the folders of ``drc-13-s1`` and ``drc-13-s2`` went with the first machine
     - each passes, with no marker outside the rules that stock blocks break too, in 1,531 to 1,824 s; with seed 0 of ``v1.3-signoff-m5`` they drew 325 of the 440 windows (``scripts/drc_windows.py`` with the swap stage's DEF and the two macro LEFs), and the 115 left lie 67 of them at least half under the macros and hold 1,845 logic cells in all, at most 242 in one window

After the tag, ``ci-20`` ran ``.ci/run`` on a fresh clone of 10646eb (``v1.3``) with an empty HOME: 20 of 20 steps pass in 21 minutes, and the function checks of 1.3 keep the mutant check open on its pending row.

SHA-256 of the products of ``v1.3-signoff-m5`` (``sha256sum`` in ``build/mdet_tile_1.3``), for later comparison::

   7c6aa0e90da3c0370044da204c424809b7816a755e1499c324c16ff67d166b78  synth.v
   5f5d197fdc19b713dd3de90e878b26663b295ba993d66323b0b26691881a99f3  vt_swap.def
   12225b35d6e5c5b7cb27e84c5388ee6643d731e407b755e8c950e88a1f781cae  vt_swap.v
   68af7fe4e71b14dda4d8adc878379c43fdd307fdf6c3577c23d77f985547c5f8  vt_swap.gds
   0c5e423cf8ce319aa0b9d7831e55e4e7426d7c2ce996477d1ad503614473e712  views/mdet_tile.lef

Lines of the sign-off report of ``v1.3-signoff-m5`` (the mutant line ends with the reason of its pending row, left out here)::

   PASS  frozen       4 of 4 items passed, 296 s
   PASS  equiv        6 of 6 items passed, 746 s
   PASS  lvs          7 of 7 items passed, 1152 s
   PASS  slack        36 of 36 items passed, 2564 s
   PASS  power        4 of 4 items passed, 4409 s
   PASS  bench        15 of 15 items passed, 4438 s
   PASS  coverage     3 of 3 items passed, 4462 s
   PASS  ir           2 of 2 items passed, 4824 s
   PASS  clocks       16 of 16 items passed, 5260 s
   PASS  gatesim      22 of 22 items passed, 5763 s
   PASS  drc          3 of 3 items passed, 6066 s
   OPEN  mutants      1 of 2 items passed, 6265 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent); see /var/cache/mdet/rel13-build/signoff/mdet_tile_feed/mutants/mutants.csv
           note: survivors were not tried for differences that no output uses: the design is too large
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN mdet_tile_feed (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: 1.2 against 1.3 (``v1.2-signoff`` and ``v1.3-signoff-m5``)
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - worst setup, worst hold
     - +9.7 ps, +9.5 ps
     - +10.6 ps, +8.4 ps
   * - synthesized cells (sign-off ``size``)
     - 95,208
     - 95,067
   * - logic cells, SLVT share
     - 107,085, 2.26%
     - 107,023, 2.19%
   * - cell area, utilization
     - 14,408 um2, 56.3%
     - 14,356 um2, 56.2%
   * - hold-buffer area
     - 3.21%
     - 2.84%
   * - leakage, power at SS on the workload
     - 2.32 mW, 60.7 mW
     - 2.32 mW, 60.4 mW
   * - IR drop, VDD and VSS
     - 1.22%, 1.28%
     - 1.22%, 1.48%
   * - port registers against the mean clock arrival (sign-off, ``clk``)
     - 13.9 ps at SS
     - 14.1 ps at SS, 6.3 ps at FF
   * - line and branch coverage
     - 99.2%, 98.0%
     - 99.2%, 98.0%
   * - mutants, all and control
     - 24 of 30, 19 of 20
     - 24 of 30, 19 of 20
   * - global-route overflow before detailed routing
     - 4,373 tracks on 4,276 gcell edges
     - 760 tracks on 746 gcell edges, none short of tracks in either

The worst VSS drop of 1.3, 9.33 mV, lies at a clock buffer of the SRAM tree near the north edge (``sram_clock9945``), under the limit of 2%; in 1.2 it lay at ``u_lmem1``.
