Release 1.0
===========

Release 1.0 is commit ab4e115, tagged ``v1.0``. It holds the RTL of 89f57da, the bench of 538cea3 and the flow of 0b8bf6c, which build the layout of run ``closure-2``, and the sign-off configuration of the closure run; ab4e115 itself only adds a row to the run table. This record holds the release runs, made from fresh clones of ab4e115 with empty build folders at eight threads, and compares their figures with the README.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - ``v1.0-signoff``
     - a fresh clone of ab4e115 beside the locked files, an empty build folder, ``make signoff`` (eight threads, sign-off at ``-j 4``) alone on the machine
     - ``SIGNOFF OPEN``: 28 checks pass, only ``mutants`` is open; the project's own checks after it pass; 104 minutes (layout 6, sign-off 97)
   * - ``v1.0-release``
     - ``signoff run signoff/mdet_tile.toml --release -j 4`` on the build of ``v1.0-signoff``
     - ``SIGNOFF FAIL``: 28 checks pass (lock included), ``mutants`` fails; every figure as in ``v1.0-signoff``; 98 minutes
   * - ``v1.0-a``
     - a first fresh clone of ab4e115, empty build folder, ``make signoff``, with ``v1.0-release-a`` started beside it
     - layout built in 6 minutes; the sign-off command was killed by the kernel for lack of memory an hour in, while ``v1.0-release-a`` and two DRC draws shared the machine's 47 GB; the project's own checks after it passed. Not a result: ``v1.0-signoff`` repeats it alone.
   * - ``v1.0-release-a``
     - ``signoff run signoff/mdet_tile.toml --release -j 4`` on the build of ``v1.0-a``
     - ``SIGNOFF FAIL``: 27 checks pass, ``mutants`` fails, ``lock`` not applicable (no locked files beside that clone); 91 minutes
   * - ``v1.0-lock``
     - ``signoff run signoff/mdet_tile.toml --only lock`` on another clone of ab4e115 beside the locked files
     - pass, 2 of 2
   * - ``v1.0-views``
     - ``make views check-views`` on the build of ``v1.0-a``
     - every view written in under two minutes; each of the ten files (LEF, netlist, Liberty and SPEF at SS and FF, SDC of both modes at SS and FF) equals that of ``views-2`` byte for byte, and every read-back passes (SDC slack within 2.6 ps of the flow's, port slacks within the 5 ps tolerance, 0 cells off the list and 22.55% SLVT in the view netlist)
   * - ``drc-s5`` to ``drc-s10``
     - ``signoff run signoff/mdet_tile.toml --only drc --seed N -j 2`` on the build of ``v1.0-a``, two at a time
     - each passes, in 34 to 39 minutes
   * - ``so-mut-3``
     - ``signoff run signoff/mdet_tile.toml --only mutants -j 4`` on the RTL and bench of ab4e115
     - the same 24 of 30 and 19 of 20, and the same note that the design is too large

The builds of ``v1.0-a`` and ``v1.0-signoff`` are the same layout, and the same as that of ``closure-2``: the synthesized netlist and the ECO DEF, two of the three files that sign-off reads, are equal byte for byte. The GDS files, the third, are not: those of ``closure-2`` and ``v1.0-a`` have the same length and differ in 1,566 bytes (taken to be the records' time stamps, which was not checked byte by byte), and the pair of ``v1.0-a`` and ``v1.0-signoff`` was not compared by bytes. ``scripts/compare_gds.py`` (KLayout's layout comparison) finds the GDS of ``closure-2``, ``v1.0-a`` and ``v1.0-signoff`` identical, and reports a difference between the GDS of ``closure-2`` and that of ``closure-1``. Every item line of ``v1.0-signoff`` equals that of ``signoff-full-4`` but for times, paths and the record check, which ``signoff-full-4`` ran with ``--record``; that check passes 17 of 17 against ``runs/signoff.csv``, which ``signoff-full-4`` wrote. The layout picture drawn from the build of ``v1.0-a`` by ``make final-picture-small`` equals ``runs/mdet_tile_routed_small.png`` pixel for pixel (ImageMagick ``compare -metric AE``: 0), so the committed picture stands for the release.

Verdicts
--------

``v1.0-signoff`` ended ``SIGNOFF OPEN`` with 28 checks passed and ``mutants`` open under its ``tool:`` row in ``signoff/pending``. ``v1.0-release``, the ``--release`` run on the same build, ended ``SIGNOFF FAIL`` with the same 28 checks passed and ``mutants`` failed, and so did ``v1.0-release-a`` on the build of the first clone, with 27 (its clone had no locked files beside it, so ``lock`` was not applicable). With ``--release`` the pending list holds no row open, so the mutant check fails. Release 1.0 is therefore **not signed off**: the release bars fail on the mutant check alone, which catches 24 of 30 mutants over all modules against 26 needed.

Lines of ``v1.0-signoff``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 3619 s
   PASS  ir           2 of 2 items passed, 4042 s
   PASS  clocks       16 of 16 items passed, 4597 s
   PASS  gatesim      22 of 22 items passed, 5276 s
   PASS  drc          3 of 3 items passed, 5650 s
           note: the deck ran on 88 of the die's 440 windows; --seed draws others
           note: 134133 markers lie in 14 rules that stock blocks break too, and are not judged
   OPEN  mutants      1 of 2 items passed, 5817 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent) [open: tool: ...]
           note: survivors were not tried for differences that no output uses: the design is too large
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_mmse_block_cycles=255 bench_pivot_cycles=17 synth_cells=91414 die_area_um2=40600
            core_area_um2=39522 cell_area_um2=14452 wire_length_um=8.1298e+05 power_mw=62.227 period_ns=1.25
            setup_slack_ns=0.026837 hold_slack_ns=0.009539 timed_endpoints=50134 exceptions=12
            excepted_endpoints=444 max_delays_ns=11.25
   SIGNOFF OPEN mdet_tile (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna,
            rebuilt, levels, faults

Lines of ``v1.0-release``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 2969 s
   PASS  ir           2 of 2 items passed, 4632 s
   PASS  gatesim      22 of 22 items passed, 5395 s
   PASS  drc          3 of 3 items passed, 5665 s
           note: the deck ran on 88 of the die's 440 windows; --seed draws others
           note: 134133 markers lie in 14 rules that stock blocks break too, and are not judged
   FAIL  mutants      1 of 2 items passed, 5860 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent) [open: tool: ...]
           note: survivors were not tried for differences that no output uses: the design is too large
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_mmse_block_cycles=255 bench_pivot_cycles=17 synth_cells=91414 die_area_um2=40600
            core_area_um2=39522 cell_area_um2=14452 wire_length_um=8.1298e+05 power_mw=62.227 period_ns=1.25
            setup_slack_ns=0.026837 hold_slack_ns=0.009539 timed_endpoints=50134 exceptions=12
            excepted_endpoints=444 max_delays_ns=11.25
   SIGNOFF FAIL mdet_tile (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna,
            rebuilt, levels, faults

Lines of ``v1.0-release-a``::

   FAIL  mutants      1 of 2 items passed, 5448 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL mdet_tile (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen,
            antenna, rebuilt, levels, faults

Figures against the README
--------------------------

Each figure of the README's table was compared with the line of the release runs that gives it.

.. list-table::
   :header-rows: 1

   * - Figure
     - README before the release
     - Release runs
   * - setup, worst of both modes at SS and FF
     - +26.8 ps
     - ``setup_slack_ns`` 0.026837 (``v1.0-signoff``, ``v1.0-release``)
   * - hold, worst
     - +9.5 ps
     - ``hold_slack_ns`` 0.009539
   * - port registers against the mean clock arrival, own report
     - 16.1 ps SS, 10.3 ps FF on ``clk``; 0.4 ps on ``pclk``
     - 16.1, 10.3 and 0.4 ps (own clock report in ``v1.0-signoff``)
   * - port registers, sign-off
     - 17.7 ps SS, 11.8 ps FF
     - ``port_skew/func/SS/clk`` 0.017665 ns, ``port_skew/func/FF/clk`` 0.011811 ns
   * - cells off the approved list, SLVT share
     - 0, 22.55%
     - 0 off the list, 24,513 of 108,729 SLVT, 22.55%
   * - hold-buffer area
     - 2.53%
     - 4,477 cells, 365.8 of 14,452.2 um2, 2.53%
   * - static IR drop
     - 1.22% (7.72 mV) VDD, 1.39% (8.75 mV) VSS
     - ``drop/VDD`` 1.2246%, 7.72 mV at ``u_lmem1``; ``drop/VSS`` 1.3884%, 8.75 mV at a clock buffer
   * - DRC, LVS
     - 0 outside the stock list, 134,133 stock markers; LVS 7 of 7
     - the same in ``v1.0-signoff``
   * - pivot step, MMSE block period
     - 17, 255 cycles
     - ``bench_pivot_cycles`` 17, ``bench_mmse_block_cycles`` 255
   * - coverage
     - 98.3%, 96.8%
     - 1,871 of 1,904 lines (98.267%), 974 of 1,006 branches (96.819%)
   * - mutants
     - 24 of 30, 19 of 20
     - 24 of 30, 19 of 20
   * - synthesized cells
     - 91,414 (91,141 without buffers and ties)
     - ``synth_cells`` 91,414, ``logic_cells`` 91,141
   * - placed cells
     - 108,729
     - ``placed_cells`` 108,729
   * - die area
     - 40,600 um2
     - ``die_area_um2`` 40,600.28
   * - utilization
     - 56.5%
     - 56.5% (own report), ``utilisation_pct`` 56.46
   * - reset check and scan flush, routed netlist
     - pass; chains of 1,500 and 1,501 flops
     - pass; four chains of 1,501 and four of 1,500 flops, one lockup latch

Every figure agrees. The README now names ``v1.0-signoff`` and ab4e115 for each of them.

Exit criteria
-------------

Criterion 1, the approved cells on the release's routed netlist (``make report-cells-final`` in ``v1.0-signoff``)::

   tclsh scripts/celllist/report_cells.tcl -list build/mdet_tile/celllist/approved.txt -macros 'fakeram*' build/mdet_tile/eco.def
   build/mdet_tile/eco.def: 613539 instances, 13 macros, 504797 fill/decap/tap, 108729 logic of which
       24513 SLVT (22.55%, limit 35.0%), 0 off the list
   PASS

The same report on the view netlist of ``v1.0-views`` gives the same 108,729 logic instances, 24,513 SLVT and 0 off the list.

Criterion 2, the pivot step as the bench measured it in ``v1.0-signoff``: ``bench_pivot_cycles`` = 17 cycles, against at most 24 (and the linear MMSE block period, ``bench_mmse_block_cycles``, 255 cycles against at most 256).

DRC draws
---------

Six more draws of the drc check ran on the release layout, each with its own output folder. Each passed with no marker outside the 14 rules that stock blocks break too (GATE.ACTIVE.S.4, LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2 and V7.M8.AUX.2).

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Verdict
     - Markers in stock rules, not judged
   * - ``drc-s5``
     - 5
     - pass
     - 136,544 in 14 rules
   * - ``drc-s6``
     - 6
     - pass
     - 140,035 in 14 rules
   * - ``drc-s7``
     - 7
     - pass
     - 136,526 in 13 rules
   * - ``drc-s8``
     - 8
     - pass
     - 138,324 in 13 rules
   * - ``drc-s9``
     - 9
     - pass
     - 137,535 in 14 rules
   * - ``drc-s10``
     - 10
     - pass
     - 138,202 in 13 rules

With seed 0 and ``drc-s1`` to ``drc-s4`` (run record "Closure sign-off"), the eleven draws covered 294 distinct windows of the 440. ``scripts/drc_windows.py`` counts them from the runs' output folders: each window's centre is the median centre of the layers whose shapes in the window's cut GDS span under 15 um, placed on the check's grid of 40 by 11 windows, and each draw then counts 88 distinct windows. By this count the first five draws covered 245 windows; the closure record gave 244 from a coarser count that took the centre of all shapes under 30 um and put some windows of one draw into the same grid cell (86 or 87 of 88 in three draws). The six new draws added 49 windows, the last two only 12, so the draw seems not to be uniform over the windows; how it weights them was not looked up. The other 146 windows were never drawn and are unchecked. (Later note: these counts used an early rule of the script that placed some windows with few cells of their own in their neighbour and so counts too few; the folders are gone, and the run record "Release 1.1: leakage recovery by threshold-voltage swap", section "On the replacement machine", gives the corrected rule and, for the same seeds on the 1.1 layout, 302 windows.)

Mutants
-------

``so-mut-3`` tried the ``tool:`` row again with the installed command (1.6d): the same 50 mutants, the same survivors (0, 5, 13, 16, 26 and 27 over all modules, 107 in control logic) and the same note that the survivors were not tried for differences that no output uses because the design is too large. The row stays.
