Release 1.1: leakage recovery by threshold-voltage swap
=======================================================

Release 1.1 recovers leakage on the frozen routed database of release 1.0 as an ECO. Nothing about the function, the placement, the clock tree or the wiring changes: logic cells move from the SLVT flavour to LVT and from LVT to RVT, where their slack allows, and every target of release 1.0 is held. The stage is ``flow/vt_swap.tcl``, which ``make`` runs as ``vt_swap`` on the ECO database of 1.0 (``build/mdet_tile/eco.odb``) into files of its own (``vt_swap.odb``, ``.def``, ``.v``, ``.gds``, the swap list ``vt_swap_swaps.tsv`` and the endpoint slacks before and after). Release 1.0's stages, settings and database are unchanged. The sign-off configuration of the ECO is ``signoff/mdet_tile_leakage.toml``, which includes the same locked limits and the shared include ``signoff/mdet_tile.shared.toml`` with release 1.0's configuration, and adds a ``[frozen]`` table against the 1.0 ECO DEF and the goals of 1.1: leakage at most 2.78 mW and power at most 61.4 mW, both at SS on the workload.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - ``vt-swap-dev``
     - the swap stage on a copy of the build of ``v1.0-signoff``, eight threads, with the stage script of 560de73 as it stood before its comments were edited for that commit
     - 31,604 cells change flavour; the flow's SS setup 10.0 ps, FF hold 9.6 ps; about 23 minutes with the GDS
   * - ``vt-swap-try-1``
     - the first version of the swap stage on the same build: per-cell test against the slacks just before each swap, no clean-up
     - failed its own final check: 104 SS setup endpoints under the 10 ps margin, down to 8.4 ps, and 200 hold endpoint checks below the guard by more than the tolerance (196 at FF); database not used
   * - ``vt-swap-try-2``
     - the second version: incremental delay tolerance of zero, reference slacks from before any swap, and a clean-up that gave back only swaps of the phase it followed
     - failed its own final check: 152 SS setup endpoints under the margin, down to 7.3 ps, and 46 hold endpoint checks below the guard by more than the tolerance (42 at FF); database kept only to read the short paths, not used. A run between the two, with the reference slacks but no clean-up, was stopped before its end and decided nothing. The counts of both were read from the stage's log before the next run of the stage wrote over it
   * - ``picture-leak``
     - ``make final-picture-small`` on the build of ``vt-swap-dev``, from the swap stage's DEF
     - equals ``runs/mdet_tile_routed_small.png`` pixel for pixel (ImageMagick ``compare -metric AE``: 0), so the committed picture stands for 1.1 too
   * - ``reh-1``
     - a fresh clone of 8432fc8, an empty build folder, ``make signoff-inputs`` at eight threads
     - 33 minutes, beside ``so-leak-1``; the synthesized netlist, the 1.0 ECO DEF and netlist equal those of ``v1.0-signoff`` byte for byte, and the swap stage's DEF, netlist and swap list equal those of ``vt-swap-dev`` byte for byte; the GDS is identical by layout comparison (``scripts/compare_gds.py``)
   * - ``so-leak-1``
     - ``signoff run signoff/mdet_tile_leakage.toml --only`` 23 checks ``--record -j 4`` on the build of ``vt-swap-dev``; left out: design, coverage, mutants (RTL and bench unchanged), gatesim, rtl, crossings and drc
     - ``SIGNOFF PARTIAL``, 22 checks pass, goals included, and ``record`` is not applicable in a run that records; wrote the rows of ``mdet_tile_leakage`` in ``runs/signoff.csv``; 45 minutes
   * - ``drc-leak-s1`` to ``drc-leak-s6``
     - ``signoff run signoff/mdet_tile_leakage.toml --only drc --seed N -j 2 --out build/drc-sN`` on the build of ``vt-swap-dev``, two at a time (seeds 5 and 6 beside the release run)
     - each passes with no marker outside the 14 rules that stock blocks break too, and none of VT.AUX.2; 39 to 42 minutes each; the six draws cover 254 distinct windows of the 440 (``scripts/drc_windows.py``)
   * - ``views-leak-1``
     - ``make views check-views`` on the build of ``vt-swap-dev``, and the same with ``LAST=build/mdet_tile/eco`` for the views of 1.0
     - every view of both written and every read-back passes; 1.1 against 1.0: the LEF and the four SDCs equal byte for byte; the netlist equal but for the flavour of the 31,604 swapped cells; the two Liberty models differ in their timing tables; each SPEF equal but for the driver's cell name on each ``*D`` line and 59 (SS) or 45 (FF) lines of rounding (at most 0.043%) or node order. The view netlist holds 5,340 SLVT of 108,729 logic instances (4.91%) and 0 off the list

Method
------

Candidates are the logic cells of the flavour being left that have an approved cell of the same name in the slower flavour. Left out: every cell with a pin on the clock network (the tree's buffers, the clock gates, the lockup latch and the registers, which are its sinks), every sequential cell, the cells held by ``dont_touch`` (the ``scan_en`` trees, which the flow holds after repairing them), the macros, and the fill and tap cells, which keep their flavour. The first phase offers each SLVT cell its LVT twin, the second each LVT cell, old or new, its RVT twin, each in order of falling slack at the cell's outputs. Cells whose slack exceeds the margin by 150 ps go in one batch, after which every path that ends short gives back its batch swaps. Each other swap is kept if the slacks of the cell's output pins and of the pins that drive its inputs keep the setup margin and lose no hold slack under the hold guard, by more than a tolerance of 0.5 ps against the slacks before any swap. That test reads pin slacks, which show only the worst path through a pin, so after each phase every endpoint of the four scenes (both modes at SS and FF) is timed again: a setup path that ends under the margin gives back the swap on it whose stage adds the most delay, and a hold path that ends under the guard and lower than before gives back the swaps that took load off its nets, round by round until no endpoint is short. The stage fails if any endpoint then still is. The timer reads the 1.0 routed extraction (``eco.spef``), since no wire moves, with OCV derates and clock uncertainty from the constraints as the flow always reads them.

Two earlier versions of the stage ended with setup endpoints under the margin at SS and hold endpoints below the guard by more than the tolerance, and their final check failed the stage: the first had no clean-up (104 setup endpoints, down to 8.4 ps), the second a clean-up that gave back only swaps of the phase it followed and stopped when a short path had none (152 setup endpoints, down to 7.3 ps). Neither database was used. The clean-up as it stands, which gives back swaps of either phase and fails the stage when a short path has none, is the answer to that.

In ``vt-swap-dev`` the batches took 1,502 and 1,631 cells (103 given back in the second); one at a time, 17,816 of 23,002 SLVT cells and 16,947 of 38,126 LVT cells kept their swap; the clean-up gave back 6 swaps after the first phase and 194 in six rounds after the second. The stage took about 22 minutes, most of it in the second phase.

Margin and its derivation
-------------------------

The setup margin in the flow is 10 ps at every scene, and the hold guard 40 ps. Both come from the correlation of this flow's timer with sign-off on the same database: ``scripts/slack_correlation.py`` matches the endpoint slacks that the swap stage writes before any swap (the 1.0 database with its routed extraction) with those of ``v1.0-signoff``, endpoint by endpoint. A positive difference means that the flow read more slack than sign-off.

::

   mode  corner side   endpoints  flow-signoff (ps)   under the bound: count, flow-signoff   worst: signoff, flow
   func  SS     setup  25063   -51.57 to   +4.97   < 150:  2501,  -28.85 to   -1.01      26.84,    19.43
   func  SS     hold   25024   -40.77 to  +32.71   <  60:  2142,  -15.51 to   +8.87      30.06,    30.50
   func  FF     setup  25063   -27.88 to  +12.23   < 150:     0     372.63,   375.91
   func  FF     hold   25024   -19.67 to  +15.00   <  60: 20096,  -19.67 to   +8.09       9.54,     9.69
   shift SS     setup  25071   -51.57 to   +6.48   < 150:     0    4580.88,  4570.48
   shift SS     hold   25069   -40.77 to  +32.71   <  60:  2144,  -15.51 to   +8.87      30.06,    30.50
   shift FF     setup  25071   -27.88 to  +12.23   < 150:     0    4751.61,  4745.69
   shift FF     hold   25069   -19.67 to  +15.00   <  60: 20158,  -19.67 to  +11.35       9.54,     9.69

At SS, the flow read at most 4.97 ps more setup slack than sign-off at any endpoint of ``func`` and 6.48 ps of ``shift``, and at every ``func`` endpoint under 150 ps it read less (1.0 to 28.9 ps). A flow margin of 10 ps therefore leaves sign-off at least 3.5 ps at SS. At FF the flow can be up to 12.2 ps optimistic, but FF setup slack is 366 ps or more, so the margin never binds there. Hold is the other way round: the flow was up to 32.7 ps optimistic at SS and 15.0 ps at FF, so no endpoint under 40 ps may lose hold slack beyond the tolerance. Slower cells lengthen data paths and so add hold slack; what takes it away is a swap that lowers the load on a driver of a hold path.

After the swaps the correlation holds (the table of ``vt-swap-dev``'s endpoints after the swaps against ``so-leak-1``): at SS setup the flow was at most 4.94 ps (``func``) and 6.48 ps (``shift``) optimistic, and the worst endpoint read 10.02 ps in the flow against 9.80 ps at sign-off.

::

   mode  corner side   endpoints  flow-signoff (ps)   under the bound: count, flow-signoff   worst: signoff, flow
   func  SS     setup  25063   -53.53 to   +4.94   < 150:  4808,  -53.53 to   +2.06       9.80,    10.02
   func  SS     hold   25024   -40.77 to  +32.71   <  60:  2123,  -15.51 to   +8.76      29.91,    30.35
   func  FF     setup  25063   -28.52 to  +12.23   < 150:     0     366.15,   352.41
   func  FF     hold   25024   -19.67 to  +15.00   <  60: 19714,  -19.67 to   +8.09       9.44,     9.59
   shift SS     setup  25071   -53.53 to   +6.48   < 150:     0    4580.88,  4570.48
   shift SS     hold   25069   -40.77 to  +32.71   <  60:  2125,  -15.51 to   +8.76      29.91,    30.35
   shift FF     setup  25071   -28.52 to  +12.23   < 150:     0    4751.61,  4745.69
   shift FF     hold   25069   -19.67 to  +15.00   <  60: 19776,  -19.67 to  +11.35       9.44,     9.59

Pairs of flavours in the LEF
----------------------------

``make check-vt-pairs`` (``scripts/vt_pairs.py``) reads the MACRO of both cells of each pair that the swap list uses from the kit's cell LEF files and compares them statement by statement, with the cell's name taken out: class, origin, foreign offset, size, symmetry, site, every pin with its direction, use and port shapes, and the obstructions. The kit draws each cell's threshold implant as obstructions on RVTN/RVTP, LVTN/LVTP or SLVTN/SLVTP over the whole cell box; those layers are compared as one implant layer whose shapes must be equal, and each cell must carry the implant of its own flavour and no other. On the swap list of ``v1.1-signoff``, which equals that of ``vt-swap-dev``, the first three lines and the last::

   ok   AND2x2_ASAP7_75t_L -> AND2x2_ASAP7_75t_R (525 swaps): 44 statements equal, implant LVT -> RVT
   ok   AND2x2_ASAP7_75t_SL -> AND2x2_ASAP7_75t_L (790 swaps): 44 statements equal, implant SLVT -> LVT
   ok   AND2x2_ASAP7_75t_SL -> AND2x2_ASAP7_75t_R (376 swaps): 44 statements equal, implant SLVT -> RVT
   (193 more lines of the same form)
   CHECK PASS: 196 pairs, 31604 swaps; each pair has the same size, site, pins, port shapes and obstructions, and the implant of its own flavour over the same shapes

``make check-vt-pairs-cases`` passes the kit's INVx1 pair and fails it, naming the size, on a copy of the LVT LEF in which the cell is one site wider. CI runs the cases.

Implant rules
-------------

The platform's DRC deck has one rule on the threshold implant layers, VT.AUX.2 (LVT, SLVT and SRAMVT may not overlap); it has no width or spacing rule on them, so a narrow island of one flavour between cells of another breaks no rule of the deck. In the LEF each cell's implant covers exactly its own box (the obstructions above), so cells that abut do not overlap; the cells' layouts were not read for this. The drc check's windows of ``drc-leak-s1`` to ``drc-leak-s6`` hold no VT.AUX.2 marker, nor any marker outside the 14 rules that stock blocks break too. Release 1.0 already placed cells of all three flavours side by side, and fill cells of all three, one site wide among them.

DRC draws
---------

Each draw ran the drc check by itself (``--only drc``) with its own seed and output folder on the layout of ``vt-swap-dev``, which equals that of the release build (see Release runs). Markers by rule, from each draw's ``violations.txt``; all lie in the rules that stock blocks break too, which the check does not judge.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Verdict
     - Markers in stock rules, not judged
   * - ``drc-leak-s1``
     - 1
     - pass
     - 137,298 in 14 rules
   * - ``drc-leak-s2``
     - 2
     - pass
     - 138,416 in 13 rules
   * - ``drc-leak-s3``
     - 3
     - pass
     - 136,194 in 13 rules
   * - ``drc-leak-s4``
     - 4
     - pass
     - 135,676 in 14 rules
   * - ``drc-leak-s5``
     - 5
     - pass
     - 136,544 in 14 rules
   * - ``drc-leak-s6``
     - 6
     - pass
     - 140,035 in 14 rules

The six draws together covered 254 distinct windows of the 440 (``scripts/drc_windows.py build/drc-s1 ... build/drc-s6``). Seeds 5 and 6 gave the same marker counts as the draws of the same seeds on the 1.0 layout (run record "Release 1.0"), as they should where no metal changed.

Swaps
-----

By flavour, from the swap list of ``vt-swap-dev`` (``scripts/vt_swap_summary.py``, generated). A cell that went from SLVT to LVT and on to RVT counts once, as SL to R.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cells
   * - SL
     - L
     - 13,081
   * - SL
     - R
     - 6,092
   * - L
     - R
     - 12,431

By unit: the synthesized gates have flat names, so each gate counts with the unit of the nearest register or macro it feeds in the netlist (``scripts/vt_swap_summary.py --netlist``, generated); ``top`` holds the registers of the top level.

.. list-table::
   :header-rows: 1

   * - Unit
     - SL to L
     - SL to R
     - L to R
     - All
   * - top
     - 3
     - 1
     - 0
     - 4
   * - u_apb
     - 0
     - 4
     - 0
     - 4
   * - u_array
     - 11,885
     - 5,108
     - 10,392
     - 27,385
   * - u_csr
     - 20
     - 10
     - 6
     - 36
   * - u_gmem
     - 2
     - 14
     - 3
     - 19
   * - u_hin
     - 59
     - 173
     - 260
     - 492
   * - u_hmem0
     - 2
     - 32
     - 0
     - 34
   * - u_hmem1
     - 0
     - 0
     - 5
     - 5
   * - u_hmem2
     - 0
     - 4
     - 5
     - 9
   * - u_hmem3
     - 0
     - 1
     - 1
     - 2
   * - u_hmem4
     - 3
     - 10
     - 1
     - 14
   * - u_hmem5
     - 0
     - 3
     - 1
     - 4
   * - u_llr
     - 574
     - 305
     - 1,243
     - 2,122
   * - u_lout
     - 0
     - 0
     - 15
     - 15
   * - u_recip
     - 205
     - 116
     - 314
     - 635
   * - u_seq
     - 327
     - 299
     - 168
     - 794
   * - u_yin
     - 0
     - 10
     - 14
     - 24
   * - u_ymem0
     - 1
     - 2
     - 3
     - 6

Leakage and power
-----------------

Sign-off's figures at SS on the workload, ``v1.0-signoff`` before and ``so-leak-1`` after:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (``v1.0-signoff``)
     - 1.1 (``so-leak-1``)
     - Goal of 1.1
   * - ``leakage_power_mw``
     - 3.866
     - 2.604
     - at most 2.78
   * - ``power_mw``
     - 62.227
     - 60.774
     - at most 61.4
   * - ``internal_power_mw``
     - 33.147
     - 32.967
     - \-
   * - ``switching_power_mw``
     - 2.414
     - 2.402
     - \-
   * - ``combinational_power_mw``
     - 3.969
     - 2.516
     - \-
   * - ``sequential_power_mw``
     - 3.410
     - 3.410
     - \-
   * - ``clock_power_mw``
     - 2.384
     - 2.384
     - \-
   * - ``macro_power_mw``
     - 52.465
     - 52.465
     - \-

By flavour and by unit, from the per-instance power tables of the two runs (``scripts/vt_swap_summary.py --power-before --power-after``, generated; the script also checks that the tables differ only in the swapped cells). The logic's leakage falls from 2.190 to 0.929 mW, by 58%; the macros' 1.676 mW do not change.

.. list-table::
   :header-rows: 1

   * - Flavour
     - Cells before
     - Leakage before
     - Cells after
     - Leakage after
   * - SL
     - 24,513
     - 1.779
     - 5,340
     - 0.469
   * - L
     - 22,798
     - 0.299
     - 23,448
     - 0.321
   * - R
     - 61,418
     - 0.112
     - 79,941
     - 0.139
   * - logic cells
     - 108,729
     - 2.190
     - 108,729
     - 0.929
   * - macros and other
     - 
     - 1.676
     - 
     - 1.676

.. list-table::
   :header-rows: 1

   * - Unit
     - Before
     - After
   * - ports
     - 0.000
     - 0.000
   * - top
     - 0.001
     - 0.001
   * - u_apb
     - 0.001
     - 0.001
   * - u_array
     - 1.878
     - 0.763
   * - u_cmem
     - 0.001
     - 0.001
   * - u_csr
     - 0.005
     - 0.003
   * - u_gmem
     - 0.001
     - 0.000
   * - u_hin
     - 0.041
     - 0.020
   * - u_hmem0
     - 0.003
     - 0.001
   * - u_hmem1
     - 0.001
     - 0.001
   * - u_hmem2
     - 0.001
     - 0.001
   * - u_hmem3
     - 0.001
     - 0.000
   * - u_hmem4
     - 0.002
     - 0.000
   * - u_hmem5
     - 0.000
     - 0.000
   * - u_llr
     - 0.133
     - 0.073
   * - u_lmem0
     - 0.000
     - 0.000
   * - u_lmem1
     - 0.000
     - 0.000
   * - u_lmem2
     - 0.000
     - 0.000
   * - u_lout
     - 0.002
     - 0.002
   * - u_recip
     - 0.039
     - 0.019
   * - u_rst_apb
     - 0.000
     - 0.000
   * - u_rst_core
     - 0.000
     - 0.000
   * - u_rst_status
     - 0.000
     - 0.000
   * - u_seq
     - 0.074
     - 0.036
   * - u_yin
     - 0.005
     - 0.004
   * - u_ymem0
     - 0.001
     - 0.000
   * - u_ymem1
     - 0.000
     - 0.000

The flow's own power report at SS with its default activity, in the stage's log, gives 3.31 mW of leakage before and 2.37 mW after; it is printed for orientation only.

Worst endpoints
---------------

The ten worst setup and hold endpoints of each mode at SS and FF (``scripts/worst_paths.py``), before (``v1.0-signoff``) and after (``so-leak-1``). In 1.0 the worst SS setup endpoint was in ``u_array.g_adder[3].z_re`` at +26.8 ps; after the swaps the worst ten at SS in ``func`` lie between +9.8 and +14.1 ps, all in the row adders (``u_array.g_adder``). The worst hold slack fell from +9.5 to +9.4 ps at FF and from +30.1 to +29.9 ps at SS, at the same endpoint.

Before, ``v1.0-signoff``::

   func SS setup, worst 10 of 25244 endpoints
        +26.8 ps  u_array.g_adder[3].z_re[26]$_DFFE_PP_/D <- u_array.g_row[3].g_col[0].u_pe.acc_r[4]$_DFFE_PP_/QN
        +27.0 ps  u_array.g_adder[3].z_re[27]$_DFFE_PP_/D <- u_array.g_row[3].g_col[0].u_pe.acc_r[4]$_DFFE_PP_/QN
        +28.3 ps  u_llr.u_cancel.c_difference[23]$_DFFE_PP_/D <- u_llr.u_cancel.a_count[0]$_SDFFE_PP0P_/QN
        +28.7 ps  u_llr.u_cancel.c_difference[21]$_DFFE_PP_/D <- u_llr.u_cancel.a_count[0]$_SDFFE_PP0P_/QN
        +30.3 ps  u_array.g_adder[2].z_re[27]$_DFFE_PP_/D <- u_array.g_row[2].g_col[2].u_pe.acc_r[0]$_DFFE_PP_/QN
        +30.6 ps  u_array.g_row[0].g_col[2].u_pe.g_lane[0].product_q[33]$_DFF_P_/D <- u_array.ctl_kind[0]$_DFF_P_/QN
        +31.0 ps  u_llr.u_dim_i.g_bit[1].u_bit.llr[6]$_DFF_P_/D <- u_llr.block_mod[1]$_DFFE_PP_/QN
        +31.1 ps  u_llr.u_cancel.c_difference[25]$_DFFE_PP_/D <- u_llr.u_cancel.a_count[0]$_SDFFE_PP0P_/QN
        +32.1 ps  u_recip.r6_low[25]$_DFF_P_/D <- u_recip.r5_e[3]$_DFF_P_/QN
        +32.5 ps  u_array.g_adder[3].z_im[27]$_DFFE_PP_/D <- u_array.g_row[3].g_col[0].u_pe.acc_i[6]$_DFFE_PP_/QN
   func SS hold, worst 10 of 25024 endpoints
        +30.1 ps  u_recip.r2_d[13]$_DFF_P_/SI <- u_recip.r2_x0[2]$_DFF_P_/QN
        +31.1 ps  u_array.g_adder[3].z18_im[13]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_re[2]$_DFFE_PP_/QN
        +31.8 ps  u_recip.r3_x0[10]$_DFF_P_/SI <- u_recip.r2_x0[13]$_DFF_P_/QN
        +31.9 ps  u_array.g_adder[3].z18_im[0]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_im[11]$_DFFE_PP_/QN
        +32.8 ps  u_recip.r5_x0[6]$_DFF_P_/SI <- u_recip.r5_x0[7]$_DFF_P_/QN
        +33.1 ps  u_array.g_adder[3].z18_re[2]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_re[4]$_DFFE_PP_/QN
        +33.6 ps  u_array.g_adder[3].z18_re[7]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_im[7]$_DFFE_PP_/QN
        +33.7 ps  u_array.g_adder[2].z18_re[13]$_DFFE_PP_/SI <- u_array.g_adder[2].z18_re[12]$_DFFE_PP_/QN
        +33.7 ps  u_recip.r3_x0[1]$_DFF_P_/SI <- u_recip.r2_x0[11]$_DFF_P_/QN
        +33.7 ps  u_array.g_adder[2].z18_im[15]$_DFFE_PP_/SI <- u_array.g_adder[2].z18_im[10]$_DFFE_PP_/QN
   func FF setup, worst 10 of 25244 endpoints
       +372.6 ps  u_apb.apb_prdata[15]$_DFFE_PP_/SI <- scan_in[0]
       +390.2 ps  u_lout.spare_count[1]$_SDFF_PP0_/D <- llr_axis_tready
       +390.2 ps  u_hin.spare_data[0]$_DFFE_PP_/D <- h_axis_tvalid
       +390.5 ps  u_hin.spare_data[14]$_DFFE_PP_/D <- h_axis_tvalid
       +390.6 ps  u_hin.spare_data[5]$_DFFE_PP_/D <- h_axis_tvalid
       +392.1 ps  u_hin.spare_data[42]$_DFFE_PP_/D <- h_axis_tvalid
       +393.3 ps  u_lout.out_data[23]$_DFFE_PP_/D <- llr_axis_tready
       +393.7 ps  u_lout.out_data[10]$_DFFE_PP_/D <- llr_axis_tready
       +393.7 ps  u_lout.out_data[7]$_DFFE_PP_/D <- llr_axis_tready
       +393.8 ps  u_lout.out_data[5]$_DFFE_PP_/D <- llr_axis_tready
   func FF hold, worst 10 of 25024 endpoints
         +9.5 ps  u_recip.r2_d[13]$_DFF_P_/SI <- u_recip.r2_x0[2]$_DFF_P_/QN
         +9.6 ps  u_array.g_adder[3].z18_im[13]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_re[2]$_DFFE_PP_/QN
         +9.8 ps  u_recip.r3_x0[10]$_DFF_P_/SI <- u_recip.r2_x0[13]$_DFF_P_/QN
         +9.8 ps  u_array.row_m_q[1][2]$_DFF_P_/SI <- u_array.row_m_q[1][19]$_DFF_P_/QN
        +10.0 ps  u_array.g_adder[3].z18_im[0]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_im[11]$_DFFE_PP_/QN
        +10.0 ps  u_array.g_adder[0].z18_im[13]$_DFFE_PP_/SI <- u_array.g_adder[0].z18_re[5]$_DFFE_PP_/QN
        +10.0 ps  u_array.g_adder[1].z_re[13]$_DFFE_PP_/SI <- u_array.g_adder[1].z18_re[6]$_DFFE_PP_/QN
        +10.1 ps  u_array.g_adder[2].z18_re[13]$_DFFE_PP_/SI <- u_array.g_adder[2].z18_re[12]$_DFFE_PP_/QN
        +10.1 ps  u_apb.cr_wdata[14]$_DFFE_PP_/D <- apb_pwdata[14]
        +10.5 ps  u_array.g_adder[0].z18_re[14]$_DFFE_PP_/SI <- u_array.g_adder[0].z18_re[6]$_DFFE_PP_/QN
   shift SS setup, worst 10 of 25071 endpoints
      +4580.9 ps  u_apb.reset_error$_DFFE_PP_/D <- apb_paddr[6]
      +4603.8 ps  u_apb.apb_pslverr$_DFFE_PP_/D <- apb_paddr[6]
      +4656.6 ps  u_apb.state[1]$_DFFE_PP_/D <- apb_paddr[6]
      +4659.1 ps  u_apb.apb_pready$_DFFE_PP_/D <- apb_paddr[6]
      +4725.6 ps  scan_lockup_0/D <- u_apb.cr_wdata[6]$_DFFE_PP_/QN (latch setup)
      +4793.4 ps  u_apb.apb_prdata[2]$_DFFE_PP_/D <- apb_paddr[6]
      +4809.8 ps  u_csr.cr_rdata[13]$_DFFE_PP_/SI <- scan_lockup_0/Q
      +4811.2 ps  u_apb.apb_prdata[18]$_DFFE_PP_/D <- apb_paddr[6]
      +4811.5 ps  u_apb.apb_prdata[30]$_DFFE_PP_/D <- apb_paddr[6]
      +4811.7 ps  u_apb.apb_prdata[6]$_DFFE_PP_/D <- apb_paddr[6]
   shift SS hold, worst 10 of 25069 endpoints
        +30.1 ps  u_recip.r2_d[13]$_DFF_P_/SI <- u_recip.r2_x0[2]$_DFF_P_/QN
        +31.1 ps  u_array.g_adder[3].z18_im[13]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_re[2]$_DFFE_PP_/QN
        +31.8 ps  u_recip.r3_x0[10]$_DFF_P_/SI <- u_recip.r2_x0[13]$_DFF_P_/QN
        +31.9 ps  u_array.g_adder[3].z18_im[0]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_im[11]$_DFFE_PP_/QN
        +32.8 ps  u_recip.r5_x0[6]$_DFF_P_/SI <- u_recip.r5_x0[7]$_DFF_P_/QN
        +33.1 ps  u_array.g_adder[3].z18_re[2]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_re[4]$_DFFE_PP_/QN
        +33.6 ps  u_array.g_adder[3].z18_re[7]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_im[7]$_DFFE_PP_/QN
        +33.7 ps  u_array.g_adder[2].z18_re[13]$_DFFE_PP_/SI <- u_array.g_adder[2].z18_re[12]$_DFFE_PP_/QN
        +33.7 ps  u_recip.r3_x0[1]$_DFF_P_/SI <- u_recip.r2_x0[11]$_DFF_P_/QN
        +33.7 ps  u_array.g_adder[2].z18_im[15]$_DFFE_PP_/SI <- u_array.g_adder[2].z18_im[10]$_DFFE_PP_/QN
   shift FF setup, worst 10 of 25071 endpoints
      +4751.6 ps  scan_lockup_0/D <- u_apb.cr_wdata[6]$_DFFE_PP_/QN (latch setup)
      +4929.9 ps  u_csr.cr_rdata[13]$_DFFE_PP_/SI <- scan_lockup_0/Q
      +4958.3 ps  u_apb.reset_error$_DFFE_PP_/D <- apb_paddr[6]
      +4970.4 ps  u_apb.apb_pslverr$_DFFE_PP_/D <- apb_paddr[6]
      +4994.0 ps  u_apb.state[1]$_DFFE_PP_/D <- apb_paddr[6]
      +4995.0 ps  u_apb.apb_pready$_DFFE_PP_/D <- apb_paddr[6]
      +5060.0 ps  u_apb.apb_prdata[2]$_DFFE_PP_/D <- apb_paddr[6]
      +5066.6 ps  u_apb.cr_wdata[11]$_DFFE_PP_/D <- apb_psel
      +5066.6 ps  u_apb.cr_wdata[4]$_DFFE_PP_/D <- apb_psel
      +5066.9 ps  u_apb.cr_wdata[21]$_DFFE_PP_/D <- apb_psel
   shift FF hold, worst 10 of 25069 endpoints
         +9.5 ps  u_recip.r2_d[13]$_DFF_P_/SI <- u_recip.r2_x0[2]$_DFF_P_/QN
         +9.6 ps  u_array.g_adder[3].z18_im[13]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_re[2]$_DFFE_PP_/QN
         +9.8 ps  u_recip.r3_x0[10]$_DFF_P_/SI <- u_recip.r2_x0[13]$_DFF_P_/QN
         +9.8 ps  u_array.row_m_q[1][2]$_DFF_P_/SI <- u_array.row_m_q[1][19]$_DFF_P_/QN
        +10.0 ps  u_array.g_adder[3].z18_im[0]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_im[11]$_DFFE_PP_/QN
        +10.0 ps  u_array.g_adder[0].z18_im[13]$_DFFE_PP_/SI <- u_array.g_adder[0].z18_re[5]$_DFFE_PP_/QN
        +10.0 ps  u_array.g_adder[1].z_re[13]$_DFFE_PP_/SI <- u_array.g_adder[1].z18_re[6]$_DFFE_PP_/QN
        +10.1 ps  u_array.g_adder[2].z18_re[13]$_DFFE_PP_/SI <- u_array.g_adder[2].z18_re[12]$_DFFE_PP_/QN
        +10.1 ps  u_apb.cr_wdata[14]$_DFFE_PP_/D <- apb_pwdata[14]
        +10.5 ps  u_array.g_adder[0].z18_re[14]$_DFFE_PP_/SI <- u_array.g_adder[0].z18_re[6]$_DFFE_PP_/QN

After, ``so-leak-1``::

   func SS setup, worst 10 of 25244 endpoints
         +9.8 ps  u_array.g_adder[1].product[35]$_DFF_P_/D <- u_array.g_adder[1].stage_valid[1]$_SDFF_PP0_/QN
        +11.0 ps  u_array.g_adder[3].z_im[26]$_DFFE_PP_/D <- u_array.g_row[3].g_col[2].u_pe.acc_i[3]$_DFFE_PP_/QN
        +11.3 ps  u_array.g_adder[1].product[33]$_DFF_P_/D <- u_array.g_adder[1].z18_im[1]$_DFFE_PP_/QN
        +12.1 ps  u_array.g_adder[1].product[34]$_DFF_P_/D <- u_array.g_adder[1].stage_valid[1]$_SDFF_PP0_/QN
        +13.3 ps  u_array.g_adder[0].z_im[27]$_DFFE_PP_/D <- u_array.g_row[0].g_col[3].u_pe.acc_i[0]$_DFFE_PP_/QN
        +13.4 ps  u_array.g_adder[2].product[34]$_DFF_P_/D <- u_array.g_adder[2].z18_im[1]$_DFFE_PP_/QN
        +13.8 ps  u_array.g_adder[2].product[33]$_DFF_P_/D <- u_array.g_adder[2].stage_valid[1]$_SDFF_PP0_/QN
        +13.8 ps  u_array.g_adder[3].z_im[27]$_DFFE_PP_/D <- u_array.g_row[3].g_col[2].u_pe.acc_i[3]$_DFFE_PP_/QN
        +13.9 ps  u_array.g_adder[0].z_re[26]$_DFFE_PP_/D <- u_array.g_row[0].g_col[0].u_pe.acc_r[4]$_DFFE_PP_/QN
        +14.1 ps  u_array.g_adder[1].product[32]$_DFF_P_/D <- u_array.g_adder[1].stage_valid[1]$_SDFF_PP0_/QN
   func SS hold, worst 10 of 25024 endpoints
        +29.9 ps  u_recip.r2_d[13]$_DFF_P_/SI <- u_recip.r2_x0[2]$_DFF_P_/QN
        +30.9 ps  u_array.g_adder[3].z18_im[13]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_re[2]$_DFFE_PP_/QN
        +31.7 ps  u_recip.r3_x0[10]$_DFF_P_/SI <- u_recip.r2_x0[13]$_DFF_P_/QN
        +31.8 ps  u_array.g_adder[3].z18_im[0]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_im[11]$_DFFE_PP_/QN
        +32.5 ps  u_recip.r5_x0[6]$_DFF_P_/SI <- u_recip.r5_x0[7]$_DFF_P_/QN
        +33.0 ps  u_array.g_adder[3].z18_re[2]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_re[4]$_DFFE_PP_/QN
        +33.5 ps  u_recip.r3_x0[1]$_DFF_P_/SI <- u_recip.r2_x0[11]$_DFF_P_/QN
        +33.5 ps  u_array.g_adder[1].z_re[13]$_DFFE_PP_/SI <- u_array.g_adder[1].z18_re[6]$_DFFE_PP_/QN
        +33.5 ps  u_array.g_adder[2].z18_re[13]$_DFFE_PP_/SI <- u_array.g_adder[2].z18_re[12]$_DFFE_PP_/QN
        +33.6 ps  u_array.g_adder[3].z18_re[7]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_im[7]$_DFFE_PP_/QN
   func FF setup, worst 10 of 25244 endpoints
       +366.2 ps  u_hin.head_data[3]$_DFFE_PP_/D <- h_axis_tvalid
       +366.3 ps  u_hin.head_data[38]$_DFFE_PP_/D <- h_axis_tvalid
       +368.8 ps  u_hin.head_data[63]$_DFFE_PP_/D <- h_axis_tvalid
       +369.0 ps  u_lout.out_data[23]$_DFFE_PP_/D <- llr_axis_tready
       +369.4 ps  u_lout.out_data[10]$_DFFE_PP_/D <- llr_axis_tready
       +369.4 ps  u_lout.out_data[7]$_DFFE_PP_/D <- llr_axis_tready
       +369.5 ps  u_lout.out_data[5]$_DFFE_PP_/D <- llr_axis_tready
       +369.6 ps  u_lout.out_data[9]$_DFFE_PP_/D <- llr_axis_tready
       +369.7 ps  u_hin.head_data[53]$_DFFE_PP_/D <- h_axis_tvalid
       +370.1 ps  u_lout.out_data[44]$_DFFE_PP_/D <- llr_axis_tready
   func FF hold, worst 10 of 25024 endpoints
         +9.4 ps  u_recip.r2_d[13]$_DFF_P_/SI <- u_recip.r2_x0[2]$_DFF_P_/QN
         +9.5 ps  u_array.g_adder[3].z18_im[13]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_re[2]$_DFFE_PP_/QN
         +9.6 ps  u_recip.r3_x0[10]$_DFF_P_/SI <- u_recip.r2_x0[13]$_DFF_P_/QN
         +9.7 ps  u_array.row_m_q[1][2]$_DFF_P_/SI <- u_array.row_m_q[1][19]$_DFF_P_/QN
         +9.8 ps  u_array.g_adder[0].z18_im[13]$_DFFE_PP_/SI <- u_array.g_adder[0].z18_re[5]$_DFFE_PP_/QN
         +9.8 ps  u_array.g_adder[1].z_re[13]$_DFFE_PP_/SI <- u_array.g_adder[1].z18_re[6]$_DFFE_PP_/QN
         +9.9 ps  u_array.g_adder[3].z18_im[0]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_im[11]$_DFFE_PP_/QN
         +9.9 ps  u_array.g_adder[2].z18_re[13]$_DFFE_PP_/SI <- u_array.g_adder[2].z18_re[12]$_DFFE_PP_/QN
        +10.1 ps  u_apb.cr_wdata[14]$_DFFE_PP_/D <- apb_pwdata[14]
        +10.2 ps  u_array.g_adder[0].z18_re[14]$_DFFE_PP_/SI <- u_array.g_adder[0].z18_re[6]$_DFFE_PP_/QN
   shift SS setup, worst 10 of 25071 endpoints
      +4580.9 ps  u_apb.reset_error$_DFFE_PP_/D <- apb_paddr[6]
      +4603.8 ps  u_apb.apb_pslverr$_DFFE_PP_/D <- apb_paddr[6]
      +4656.6 ps  u_apb.state[1]$_DFFE_PP_/D <- apb_paddr[6]
      +4659.1 ps  u_apb.apb_pready$_DFFE_PP_/D <- apb_paddr[6]
      +4725.6 ps  scan_lockup_0/D <- u_apb.cr_wdata[6]$_DFFE_PP_/QN (latch setup)
      +4786.8 ps  u_hin.spare_data[14]$_DFFE_PP_/D <- h_axis_tvalid
      +4786.8 ps  u_hin.spare_data[5]$_DFFE_PP_/D <- h_axis_tvalid
      +4788.4 ps  u_hin.spare_data[42]$_DFFE_PP_/D <- h_axis_tvalid
      +4793.1 ps  u_apb.apb_prdata[2]$_DFFE_PP_/D <- apb_paddr[6]
      +4794.4 ps  u_hin.spare_data[0]$_DFFE_PP_/D <- h_axis_tvalid
   shift SS hold, worst 10 of 25069 endpoints
        +29.9 ps  u_recip.r2_d[13]$_DFF_P_/SI <- u_recip.r2_x0[2]$_DFF_P_/QN
        +30.9 ps  u_array.g_adder[3].z18_im[13]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_re[2]$_DFFE_PP_/QN
        +31.7 ps  u_recip.r3_x0[10]$_DFF_P_/SI <- u_recip.r2_x0[13]$_DFF_P_/QN
        +31.8 ps  u_array.g_adder[3].z18_im[0]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_im[11]$_DFFE_PP_/QN
        +32.5 ps  u_recip.r5_x0[6]$_DFF_P_/SI <- u_recip.r5_x0[7]$_DFF_P_/QN
        +33.0 ps  u_array.g_adder[3].z18_re[2]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_re[4]$_DFFE_PP_/QN
        +33.5 ps  u_recip.r3_x0[1]$_DFF_P_/SI <- u_recip.r2_x0[11]$_DFF_P_/QN
        +33.5 ps  u_array.g_adder[1].z_re[13]$_DFFE_PP_/SI <- u_array.g_adder[1].z18_re[6]$_DFFE_PP_/QN
        +33.5 ps  u_array.g_adder[2].z18_re[13]$_DFFE_PP_/SI <- u_array.g_adder[2].z18_re[12]$_DFFE_PP_/QN
        +33.6 ps  u_array.g_adder[3].z18_re[7]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_im[7]$_DFFE_PP_/QN
   shift FF setup, worst 10 of 25071 endpoints
      +4751.6 ps  scan_lockup_0/D <- u_apb.cr_wdata[6]$_DFFE_PP_/QN (latch setup)
      +4929.9 ps  u_csr.cr_rdata[13]$_DFFE_PP_/SI <- scan_lockup_0/Q
      +4958.3 ps  u_apb.reset_error$_DFFE_PP_/D <- apb_paddr[6]
      +4970.4 ps  u_apb.apb_pslverr$_DFFE_PP_/D <- apb_paddr[6]
      +4994.0 ps  u_apb.state[1]$_DFFE_PP_/D <- apb_paddr[6]
      +4995.0 ps  u_apb.apb_pready$_DFFE_PP_/D <- apb_paddr[6]
      +5060.0 ps  u_apb.apb_prdata[2]$_DFFE_PP_/D <- apb_paddr[6]
      +5066.6 ps  u_apb.cr_wdata[11]$_DFFE_PP_/D <- apb_psel
      +5066.7 ps  u_apb.cr_wdata[4]$_DFFE_PP_/D <- apb_psel
      +5066.9 ps  u_apb.cr_wdata[21]$_DFFE_PP_/D <- apb_psel
   shift FF hold, worst 10 of 25069 endpoints
         +9.4 ps  u_recip.r2_d[13]$_DFF_P_/SI <- u_recip.r2_x0[2]$_DFF_P_/QN
         +9.5 ps  u_array.g_adder[3].z18_im[13]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_re[2]$_DFFE_PP_/QN
         +9.6 ps  u_recip.r3_x0[10]$_DFF_P_/SI <- u_recip.r2_x0[13]$_DFF_P_/QN
         +9.7 ps  u_array.row_m_q[1][2]$_DFF_P_/SI <- u_array.row_m_q[1][19]$_DFF_P_/QN
         +9.8 ps  u_array.g_adder[0].z18_im[13]$_DFFE_PP_/SI <- u_array.g_adder[0].z18_re[5]$_DFFE_PP_/QN
         +9.8 ps  u_array.g_adder[1].z_re[13]$_DFFE_PP_/SI <- u_array.g_adder[1].z18_re[6]$_DFFE_PP_/QN
         +9.9 ps  u_array.g_adder[3].z18_im[0]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_im[11]$_DFFE_PP_/QN
         +9.9 ps  u_array.g_adder[2].z18_re[13]$_DFFE_PP_/SI <- u_array.g_adder[2].z18_re[12]$_DFFE_PP_/QN
        +10.1 ps  u_apb.cr_wdata[14]$_DFFE_PP_/D <- apb_pwdata[14]
        +10.2 ps  u_array.g_adder[0].z18_re[14]$_DFFE_PP_/SI <- u_array.g_adder[0].z18_re[6]$_DFFE_PP_/QN

Frozen
------

The frozen check of ``so-leak-1`` compares the swap stage's DEF with the 1.0 ECO DEF: ports, logic, placement, clock tree, pins, pin order and outline unchanged, and no change on M1 to M9 and V0 to V9 (26 of 26 items). Figures: ``cells_resized`` 31,604 (the swaps), ``cells_added`` 0, ``cells_removed`` 0, ``cells_moved`` 0, ``nets_rerouted`` 0. The netlist equivalence with the 1.0 synthesized netlist passed (``equiv``, 6 of 6 items).

Other figures of ``so-leak-1``
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (``v1.0-signoff``)
     - 1.1 (``so-leak-1``)
   * - setup slack, worst of both modes at SS and FF
     - +26.8 ps
     - +9.8 ps (``setup_slack_ns`` 0.0098, SS ``func``, into ``u_array.g_adder[1].product[35]``)
   * - hold slack, worst
     - +9.5 ps
     - +9.4 ps (FF)
   * - static IR drop
     - 1.22% VDD, 1.39% VSS
     - 1.22% (7.71 mV) VDD at ``u_lmem1``, 1.39% (8.73 mV) VSS at a clock buffer
   * - clock figures (latency, skew, port skew, slew)
     - 383.1 ps, 42.5 ps, 17.7 ps, 30.6 ps
     - the same to the last digit
   * - electrical, constraints, exceptions, corners
     - pass
     - pass (13, 21, 3 and 11 items)
   * - LVS
     - 7 of 7
     - 7 of 7
   * - bench, pivot step and MMSE block period
     - 17 and 255 cycles
     - 17 and 255 cycles (bench 15 of 15 on the RTL)

Release runs
------------

Release 1.1 is commit f8fb454, tagged ``v1.1``; the commits after it hold only records, the README, the integration notes and the counting scripts of this record, none of which is an input of a layout stage or of sign-off. ``v1.1-signoff`` is ``make signoff`` from a fresh clone of f8fb454 beside the locked files, with an empty build folder, at eight threads (sign-off at ``-j 4``). It shared the machine with the DRC draws of seeds 5 and 6, with a CI run for its first 13 minutes, and for about a minute with a sign-off run of the 1.0 configuration that a mistaken ``make -n signoff-1.0`` started in the dev build and that was stopped. It took 136 minutes: the flow of 1.0 to its ECO stage 7, the swap stage 26, the GDS under 1, sign-off 102, the own checks 2.

Its build is the layout of the dev runs: the synthesized netlist, the 1.0 ECO DEF and the 1.0 ECO netlist equal those of ``v1.0-signoff`` byte for byte, so release 1.0 still builds as released; the swap stage's DEF, netlist and swap list equal those of ``vt-swap-dev`` and ``reh-1`` byte for byte, and its GDS is identical to that of ``vt-swap-dev`` by layout comparison (``scripts/compare_gds.py``).

The verdict was ``SIGNOFF OPEN``: 29 checks passed, ``frozen`` and both goals of 1.1 among them, and ``mutants`` is open under its ``tool:`` row, with the same 24 of 30 and 19 of 20 and the same survivors as in 1.0. The record check passes 17 of 17 against the rows of ``so-leak-1``. Every figure that ``so-leak-1`` also gave is the same. Lines of ``v1.1-signoff``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       26 of 26 items passed, 439 s
   PASS  lvs          7 of 7 items passed, 707 s
   PASS  equiv        6 of 6 items passed, 2740 s
   PASS  bench        15 of 15 items passed, 3352 s
   PASS  crossings    6 of 6 items passed, 3418 s
   PASS  power        4 of 4 items passed, 3685 s
   PASS  coverage     3 of 3 items passed, 3688 s
   PASS  rtl          7 of 7 items passed, 3753 s
   PASS  slack        36 of 36 items passed, 3800 s
   PASS  ir           2 of 2 items passed, 4554 s
   PASS  clocks       16 of 16 items passed, 5135 s
   PASS  gatesim      22 of 22 items passed, 5496 s
   PASS  drc          3 of 3 items passed, 5896 s
   OPEN  mutants      1 of 2 items passed, 6097 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent) [open: tool: ...]
           note: survivors were not tried for differences that no output uses: the design is too large
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_mmse_block_cycles=255 bench_pivot_cycles=17 synth_cells=91414 die_area_um2=40600
            core_area_um2=39522 cell_area_um2=14452 wire_length_um=8.1298e+05 power_mw=60.774 period_ns=1.25
            setup_slack_ns=0.0098 hold_slack_ns=0.009436 timed_endpoints=50134 exceptions=12
            excepted_endpoints=444 max_delays_ns=11.25
   SIGNOFF OPEN mdet_tile_leakage (not signed off): 29 passed; open: mutants; not applicable: antenna,
            rebuilt, levels, faults

The other checks (size, design, structure, grid, placement, macros, routing, parasitics, corners, electrical, sdc, constrained, exceptions) passed too. The drc check's seed 0 found 134,133 markers in the 14 stock rules, as on the 1.0 layout, and none outside them; with the six draws, 266 of the 440 windows were drawn for 1.1 and 174 were not.

The project's own checks after it, on the swap stage's database and netlist::

   clk ss: port registers within 16.1 ps of the mean (u_yin.spare_data[78]$_DFFE_PP_/CLK)
   clk ff: port registers within 10.3 ps of the mean (u_yin.spare_data[78]$_DFFE_PP_/CLK)
   pclk ss: port registers within 0.4 ps of the mean (u_apb.cr_wdata[23]$_DFFE_PP_/CLK)
   hold buffers: 4477 cells, 365.8 of 14452.2 um2 of cell area, 2.53%
   utilization: 56.5% of 39521.8 um2 (cells 14452.2, taps 97.1, macros 7764.8 um2; fillers and decaps 14167.6 um2 left out)
   build/mdet_tile/vt_swap.def: 613539 instances, 13 macros, 504797 fill/decap/tap, 108729 logic of which 5340 SLVT (4.91%, limit 35.0%), 0 off the list
   CHECK PASS: 196 pairs, 31604 swaps; each pair has the same size, site, pins, port shapes and obstructions, and the implant of its own flavour over the same shapes
   reset-x: pass on the RTL in rtl in 0 s
   reset-x: pass on build/mdet_tile/vt_swap.v in 1 s
   scan-flush: pass on build/mdet_tile/vt_swap.v in 2 s

The scan flush shifted eight chains, four of 1,501 and four of 1,500 flops, with one lockup latch.

Exit criterion 1, the approved cells on the routed netlist of 1.1 (``make report-cells-final`` in ``v1.1-signoff``): 108,729 logic instances, 0 off the list, 5,340 SLVT (4.91%, limit 35%). Exit criterion 2, the pivot step as the bench measured it in ``v1.1-signoff``: ``bench_pivot_cycles`` = 17 cycles, against at most 24 (and ``bench_mmse_block_cycles`` 255, against at most 256).

Every figure of the README's 1.1 column was read from the lines above and from the report of ``v1.1-signoff``. The worst ten endpoints of ``v1.1-signoff`` (``scripts/worst_paths.py``) and its correlation with the release build's swap stage (``scripts/slack_correlation.py``) print the same as those of ``so-leak-1`` above, line for line.

``v1.1-views``, ``make views check-views`` on the build of ``v1.1-signoff`` while ``v1.1-release`` ran: each of the ten views equals that of ``views-leak-1`` byte for byte, and every read-back passes.

``v1.1-release`` is ``signoff run signoff/mdet_tile_leakage.toml --release -j 4 --out build/signoff-release`` on the build of ``v1.1-signoff``, in an output folder of its own so that the report of ``v1.1-signoff`` stays; it took 101 minutes, with ``v1.1-views`` beside it for its first minutes. It ended ``SIGNOFF FAIL``: the same 29 checks passed with the same figures, and ``mutants`` failed, since with ``--release`` no pending row holds a check open. As in 1.0, the release bars fail on the mutant check alone, and release 1.1 is **not signed off**. Lines of ``v1.1-release``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       26 of 26 items passed, 374 s
   PASS  lvs          7 of 7 items passed, 716 s
   PASS  equiv        6 of 6 items passed, 1199 s
   PASS  coverage     3 of 3 items passed, 3850 s
   PASS  slack        36 of 36 items passed, 3893 s
   PASS  power        4 of 4 items passed, 4087 s
   PASS  bench        15 of 15 items passed, 4522 s
   PASS  rtl          7 of 7 items passed, 4575 s
   PASS  clocks       16 of 16 items passed, 4961 s
   PASS  ir           2 of 2 items passed, 5136 s
   PASS  gatesim      22 of 22 items passed, 5480 s
   PASS  drc          3 of 3 items passed, 5817 s
           note: the deck ran on 88 of the die's 440 windows; --seed draws others
           note: 134133 markers lie in 14 rules that stock blocks break too, and are not judged
   FAIL  mutants      1 of 2 items passed, 6010 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent) [open: tool: ...]
           note: survivors were not tried for differences that no output uses: the design is too large
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_mmse_block_cycles=255 bench_pivot_cycles=17 synth_cells=91414 die_area_um2=40600
            core_area_um2=39522 cell_area_um2=14452 wire_length_um=8.1298e+05 power_mw=60.774 period_ns=1.25
            setup_slack_ns=0.0098 hold_slack_ns=0.009436 timed_endpoints=50134 exceptions=12
            excepted_endpoints=444 max_delays_ns=11.25
   SIGNOFF FAIL mdet_tile_leakage (not signed off): 29 passed; failed: mutants; not applicable: antenna,
            rebuilt, levels, faults

The other checks (size, design, structure, placement, crossings, grid, electrical, parasitics, corners, macros, exceptions, constrained, sdc, routing) passed too.

CI: ``.ci/run`` on fresh clones with an empty HOME passed 15 of 15 steps on 8106c6f (run ``ci-11``, 13 minutes, beside the layout of ``v1.1-signoff``) and on e5a5381, the commit that records ``v1.1-release`` (run ``ci-12``, 9 minutes); the commits between them change only records, the README and the integration notes.

``make signoff-1.0``, the target that signs off release 1.0 as released, was not run in full in this job; ``signoff validate`` passes on its configuration in CI, and its layout is the one that ``v1.1-signoff`` built, byte for byte that of ``v1.0-signoff``.

What was not checked
--------------------

- ``so-leak-1`` left out gatesim, rtl, crossings, drc, coverage, mutants and design; ``v1.1-signoff`` ran them all.
- The DRC draws cover windows of the die, not the whole die: 88 of 440 a draw, and 266 over seed 0 and the six draws of seeds 1 to 6; 174 windows were not drawn for 1.1 and are unchecked.
- The swap stage's own test reads pin slacks in the flow's timer; only the clean-up's timing of every endpoint, and sign-off itself, are taken as the result.
- The margin rests on the correlation of one database before and after the swaps; a path whose difference from sign-off is larger than any seen here would eat into the 3.5 ps that the margin leaves.
- The leakage figures rest on the kit's Liberty at SS and the workload's activity; the SRAMs' leakage is their typical view's.
