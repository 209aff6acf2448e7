Runs
====

Each row is a run that reached a stage and decided something. Setup figures are at SS on ``clk``; hold is the worst hold slack at the corner named. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, flow
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - ``lead-syn-1``
     - abee126
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 25,934
     - 01-trial-synthesis.rst
   * - ``lead-syn-2``
     - 57f8de8
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 19,810
     - 01-trial-synthesis.rst
   * - ``lead-place-1``
     - 57f8de8, flow in progress
     - detailed placement
     - -20.2
     - -340
     - +34.6 SS, ideal clocks
     - 0.100 (placement)
     - \-
     - 13,678
     - 02-first-placement.rst
   * - ``lead-place-2``
     - 8fa5e44, d5ae931
     - detailed placement
     - -32.9
     - -146
     - +33.5 SS, ideal clocks
     - 0.099 (placement)
     - \-
     - 13,749
     - 02-first-placement.rst
   * - ``lead-route-1``
     - 7f2951a, e2370db
     - GDS
     - +23.1
     - 0
     - +4.8 FF, mission only
     - \-
     - 0 router
     - \-
     - 03-first-route.rst
   * - ``lead-route-2``
     - 7f2951a, 434b32a
     - GDS
     - +24.6
     - 0
     - +4.9 FF, both modes
     - 1,219 tracks (global route)
     - 0 router
     - 14,150
     - 03-first-route.rst
   * - ``lead-route-3``
     - 7f2951a, c7834e1
     - GDS
     - +28.7
     - 0
     - +6.9 FF, both modes
     - \-
     - 0 router; deck not finished
     - 14,125
     - 05-first-signoff.rst
   * - ``signoff-full-2``
     - 7f2951a, 434b32a
     - sign-off of ``lead-route-2``
     - slack passes
     - 0
     - passes
     - \-
     - not finished (stale GDS)
     - \-
     - 05-first-signoff.rst
   * - ``lead-base``
     - 7f2951a, 62af555 with the scan_en tree change
     - GDS
     - +29.9
     - 0
     - +6.7 FF, both modes
     - 1,304 tracks (global route)
     - 1 router (M1 corner spacing); deck 1 marker outside the stock list in 118 windows (``drc-1``)
     - \-
     - 07-drc.rst
   * - ``lead-r5``
     - 5b97b88, b50a8b1; core sized again from the netlist (40,117 um2 die), since superseded
     - ECO stage and GDS
     - +16.7
     - 0
     - +9.1 FF, both modes (-1.3 FF and -14.8 SS shift before the ECO stage)
     - 1,505 tracks (global route)
     - 0 router
     - 14,617
     - this table
   * - ``drc-2``, ``drc-3``
     - 5b97b88, 328dd50 flow change uncommitted
     - GDS, deck on windows
     - +22.6, +18.8
     - 0
     - -0.3 FF, +5.9 FF
     - 1,655 and 1,407 tracks
     - deck 0 markers outside the stock list in 105 and 16 windows
     - \-
     - 07-drc.rst
   * - ``ir-1`` to ``ir-8``
     - 5b97b88 and b50a8b1, power grid uncommitted
     - GDS, ``ir`` check
     - +11.1 (``ir-7``, global route)
     - \-
     - +0.8 FF (``ir-7``, final stage)
     - 1,461 tracks (``ir-7``)
     - \-
     - \-
     - 06-power-grid.rst
   * - ``lead-route-4``
     - 5b97b88, 6d70852
     - ECO stage and GDS
     - +10.6
     - 0
     - +9.2 FF, both modes
     - 1,244 tracks (global route)
     - 0 router; deck 0 markers outside the stock list in 12 windows
     - 14,467
     - 08-full-signoff.rst
   * - ``signoff-full-3``
     - 5b97b88, 6d70852, bench d813c80
     - sign-off of ``lead-route-4``, every check
     - +19.5
     - 0
     - +9.2
     - \-
     - 0 outside the stock list (88 windows); LVS passes
     - 14,466
     - 08-full-signoff.rst
   * - ``prefix-groups``
     - 62af555, bench d813c80
     - bench runs ``requests`` and ``resets``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 08-full-signoff.rst (both runs fail before the fixes of 5b97b88)
   * - ``so-mut-pat``
     - 6d70852 RTL, bench d813c80, ``patience = 8``
     - sign-off ``mutants`` check alone
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 04-mutants.rst (same draw and survivors; the analysis of unused differences again skipped as "the design is too large")
   * - ``pins1``, ``pins2``
     - 6d70852 synthesis, pins from a first placement (``pins2`` also repairs once a stage)
     - global route (``pins1``), ECO stage (``pins2``)
     - +21.2 (``pins1``, repair stage), +15.4 (``pins2``)
     - 0
     - +6.9 FF (``pins1``, repair stage), +10.2 FF (``pins2``)
     - 1,269 and 2,170 tracks
     - 0 router (``pins2``)
     - \-
     - 10-congestion.rst
   * - ``mac1``, ``closure-1``
     - 6d70852 synthesis, flow of bd64715 (``closure-1`` a clean build of it)
     - ECO stage and GDS
     - +12.5
     - 0
     - +9.3 FF
     - 989 tracks
     - 0 router
     - \-
     - 10-congestion.rst
   * - ``strip1``, ``strap1``
     - as ``mac1``, with a soft blockage under the SRAM row, or core M5 straps every 10.8 um
     - global route (``strip1``), ECO stage and ``ir`` check (``strap1``, run ``so-ir-strap1``)
     - +19.1 (``strap1``)
     - 0
     - +10.0 FF (``strap1``)
     - 1,134 and 817 tracks
     - IR 1.60% VDD, 1.90% VSS (``strap1``, dropped)
     - \-
     - 10-congestion.rst
   * - ``drc-s1`` to ``drc-s4``, on ``closure-1`` and again on ``closure-2``
     - bd64715 and 89f57da
     - sign-off ``drc`` check, seeds 1 to 4
     - \-
     - \-
     - \-
     - \-
     - 0 markers outside the stock list in 4 x 88 windows, each time
     - \-
     - 11-closure-signoff.rst
   * - ``so-eqfix-bench``
     - 89f57da (word after EQUALIZE)
     - sign-off design, bench and coverage checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 11-closure-signoff.rst
   * - ``closure-2``
     - 89f57da, clean build
     - ECO stage, GDS and views
     - +19.4
     - 0
     - +9.7 FF
     - 658 tracks
     - 0 router
     - 14,452
     - 10-congestion.rst, 09-views.rst
   * - ``views-1``, ``views-2``
     - 6d70852 (``lead-route-4``), 89f57da (``closure-2``)
     - hand-off views and their read-back
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 09-views.rst
   * - ``signoff-full-4``
     - 89f57da layout (``closure-2``), bench of 538cea3
     - sign-off, every check
     - +26.8
     - 0
     - +9.5 FF
     - \-
     - 0 outside the stock list (88 windows); LVS passes
     - 14,452
     - 11-closure-signoff.rst
   * - ``bands``
     - 0b8bf6c, clean build
     - ECO stage
     - +19.4
     - 0
     - +9.7 FF
     - 658 tracks
     - 0 router; netlist and ECO DEF identical to ``closure-2``
     - 14,452
     - 11-closure-signoff.rst
   * - ``v1.0-signoff``
     - ab4e115 (``v1.0``), fresh clone, empty build
     - sign-off, every check, and the own checks
     - +26.8
     - 0
     - +9.5 FF
     - 658 tracks
     - 0 outside the stock list (88 windows); LVS passes
     - 14,452
     - 12-release.rst
   * - ``v1.0-release``, ``v1.0-release-a``
     - ab4e115, builds of ``v1.0-signoff`` and ``v1.0-a``
     - sign-off with ``--release``
     - +26.8
     - 0
     - +9.5 FF
     - \-
     - as ``v1.0-signoff``
     - 14,452
     - 12-release.rst
   * - ``v1.0-a``
     - ab4e115, fresh clone, empty build
     - sign-off killed for memory; own checks pass
     - \-
     - \-
     - \-
     - 658 tracks
     - \-
     - 14,452
     - 12-release.rst
   * - ``v1.0-lock``, ``v1.0-views``
     - ab4e115
     - lock; views and their read-back
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12-release.rst
   * - ``drc-s5`` to ``drc-s10``
     - ab4e115, build of ``v1.0-a``
     - drc check, seeds 5 to 10
     - \-
     - \-
     - \-
     - \-
     - 0 outside the stock list in each draw
     - \-
     - 12-release.rst
   * - ``so-mut-3``
     - ab4e115
     - mutant check
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 04-mutants.rst
   * - ``vt-swap-try-1``, ``vt-swap-try-2``
     - layout of 1.0 (build of ``v1.0-signoff``), two earlier versions of the swap stage
     - swap stage, failed its own final check
     - +8.4 and +7.3 (flow)
     - 0
     - under the guard at FF (flow)
     - \-
     - \-
     - 14,452
     - 13-leakage.rst
   * - ``vt-swap-dev``
     - 89f57da layout of 1.0 (build of ``v1.0-signoff``), swap stage of 560de73
     - threshold-voltage swap of release 1.1, 31,604 cells
     - +10.0 (flow)
     - 0
     - +9.6 FF (flow)
     - \-
     - \-
     - 14,452
     - 13-leakage.rst
   * - ``reh-1``
     - 8432fc8, fresh clone, empty build
     - synthesis through the swap stage and its GDS
     - +10.0 (flow)
     - 0
     - +9.6 FF (flow)
     - \-
     - \-
     - 14,452
     - 13-leakage.rst
   * - ``so-leak-1``
     - layout of ``vt-swap-dev`` (equal to ``reh-1``'s)
     - sign-off of 1.1, 23 checks (22 pass, ``record`` recording), ``--record``
     - +9.8
     - 0
     - +9.4 FF
     - \-
     - LVS passes
     - 14,452
     - 13-leakage.rst
   * - ``drc-leak-s1`` to ``drc-leak-s6``
     - layout of ``vt-swap-dev``
     - sign-off ``drc`` check of 1.1, seeds 1 to 6
     - \-
     - \-
     - \-
     - \-
     - 0 markers outside the stock list in 6 x 88 windows
     - \-
     - 13-leakage.rst
   * - ``views-leak-1``
     - layout of ``vt-swap-dev``
     - views of 1.1 and of 1.0, and their read-back
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 13-leakage.rst
   * - ``v1.1-signoff``
     - f8fb454 (``v1.1``), fresh clone, empty build
     - sign-off of 1.1, every check, and the own checks
     - +9.8
     - 0
     - +9.4 FF
     - \-
     - 0 outside the stock list (88 windows); LVS passes
     - 14,452
     - 13-leakage.rst
   * - ``picture-leak``
     - layout of ``vt-swap-dev``
     - layout picture of 1.1, equal to the committed one pixel for pixel
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 13-leakage.rst
   * - ``v1.1-views``
     - f8fb454, build of ``v1.1-signoff``
     - views of 1.1 and their read-back
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 13-leakage.rst
   * - ``v1.1-release``
     - f8fb454, build of ``v1.1-signoff``
     - ``--release``: ``SIGNOFF FAIL`` on the mutant check alone, 29 checks pass
     - +9.8
     - 0
     - +9.4 FF
     - \-
     - 0 outside the stock list (88 windows); LVS passes
     - 14,452
     - 13-leakage.rst
   * - ``ci-13``
     - e2c9aad, fresh clone, empty HOME
     - ``.ci/run``: 15 of 15 steps pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 13-leakage.rst
   * - ``v1.1-head``
     - e2c9aad, fresh clone, empty build
     - sign-off of 1.1, every check, and the own checks: ``SIGNOFF OPEN``, 29 checks pass, the layout and figures of ``v1.1-signoff``
     - +9.8
     - 0
     - +9.4 FF
     - \-
     - 0 outside the stock list (88 windows); LVS passes
     - 14,452
     - 13-leakage.rst
   * - ``so-1.0-head``
     - e2c9aad, build of ``v1.1-head``
     - ``make signoff-1.0``, sign-off of 1.0 and its own checks: ``SIGNOFF OPEN``, 28 checks pass, the figures of ``v1.0-signoff``
     - +26.8
     - 0
     - +9.5 FF
     - \-
     - 0 outside the stock list (88 windows); LVS passes
     - 14,452
     - 13-leakage.rst
   * - ``drc-leak-s7`` to ``drc-leak-s12``
     - f8fb454, build of ``v1.1-signoff``
     - DRC draws of seeds 7 to 12 on the 1.1 layout
     - \-
     - \-
     - \-
     - \-
     - 0 outside the stock list in each; 303 of 440 windows with seed 0 and seeds 1 to 12, by the earlier count
     - \-
     - 13-leakage.rst
   * - ``v1.1-head-m2``
     - 6f266fb, fresh clone, empty build, replacement machine
     - sign-off of 1.1, every check, and the own checks: ``SIGNOFF OPEN``, 29 checks pass, the figures of ``v1.1-signoff``
     - +9.8
     - 0
     - +9.4 FF
     - \-
     - 0 outside the stock list (88 windows); LVS passes
     - 14,452
     - 13-leakage.rst
   * - ``v1.0-eco-m2``
     - ab4e115 (``v1.0``), fresh clone, empty build, replacement machine
     - the 1.0 flow to its ECO stage: netlist, DEF and parasitics equal those under ``v1.1-head-m2``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 13-leakage.rst
   * - ``drc-m2-s1`` to ``drc-m2-s24``, ``drc-m2-s35``, ``drc-m2-s36``
     - 6f266fb, build of ``v1.1-head-m2``
     - DRC draws of seeds 1 to 24, 35 and 36 on the 1.1 layout
     - \-
     - \-
     - \-
     - \-
     - 0 outside the stock list in each; 351 of 440 windows with seed 0, by the corrected count
     - \-
     - 13-leakage.rst
   * - ``ci-14``
     - 63c2707, fresh clone, empty HOME
     - ``.ci/run``: 15 of 15 steps pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 13-leakage.rst
   * - ``ci-15``
     - b3ed895, fresh clone, empty HOME
     - ``.ci/run``: 15 of 15 steps pass, 9 minutes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 13-leakage.rst
   * - ``so-doc``
     - 2936ad4
     - ``signoff run signoff/mdet_tile_leakage.toml --only lock,design`` on the documents of 1.1.1: both pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``ci-16``
     - 848f9eb, fresh clone, empty HOME
     - ``.ci/run``: 15 of 15 steps pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``trial-a``
     - RTL of 1.1 with the seven repairs in place, flow of 1.1
     - ``make eco``: the repaired RTL laid out by the stages of 1.0
     - +11.6 (ECO stage)
     - 0
     - +10.0 FF
     - \-
     - 0 router
     - \-
     - 14-repairs.rst
   * - ``r12-dev-1``
     - 150eaa6
     - ``make repairs``, pins placed again by the stages of 1.0
     - +10.0 (swap stage)
     - 0
     - \-
     - \-
     - 0 router
     - \-
     - 14-repairs.rst
   * - ``so-r12-dev1``
     - build of ``r12-dev-1``
     - sign-off without the function checks: 21 checks pass; ``frozen`` fails on 385 moved pins
     - +12.6
     - 0
     - +9.3 FF
     - \-
     - 0 outside the stock list (88 windows); LVS passes
     - 14,365
     - 14-repairs.rst
   * - ``r12-dev-2``
     - 69f6143
     - ``make repairs`` with the pins of 1.1 held
     - +10.0 (swap stage)
     - 0
     - +9.3 FF
     - \-
     - 0 router
     - \-
     - 14-repairs.rst
   * - ``so-r12-dev2``
     - build of ``r12-dev-2``
     - ``--only frozen,slack``: both pass
     - +9.7
     - 0
     - +9.5 FF
     - \-
     - \-
     - \-
     - 14-repairs.rst
   * - ``so-r12-func1``
     - copy of 91c611e
     - lock, design, bench, coverage pass; mutants 24 of 30 (open, ``tool:`` row)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 14-repairs.rst
   * - ``bench-bad-2``
     - 91c611e
     - ``make check-repairs-bench-bad``: the five runs fail on the RTL of 1.1, as they must
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 14-repairs.rst
   * - ``ci-17``
     - 949d461, fresh clone, empty HOME
     - ``.ci/run``: 18 of 18 steps pass, 30 minutes on a loaded machine
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 14-repairs.rst
   * - ``v1.2-signoff``
     - 91c611e, fresh clone, empty build
     - ``make -j 2 signoff``: ``SIGNOFF FAIL``, 28 checks pass, ``mutants`` fails (not yet listed at that commit); own checks pass
     - +9.7
     - 0
     - +9.5 FF
     - 4,373 tracks (global route)
     - 0 outside the stock list (88 windows); LVS passes
     - 14,408
     - 14-repairs.rst
   * - ``drc-12-s1`` to ``drc-12-s10``
     - 91c611e, build of ``v1.2-signoff``
     - DRC draws of seeds 1 to 10 on the 1.2 layout
     - \-
     - \-
     - \-
     - \-
     - 0 outside the stock list in each; 303 of 440 windows with seed 0
     - \-
     - 14-repairs.rst
   * - ``views-12-1``, ``views-11-m3``
     - build of ``r12-dev-2``; a build of 1.1
     - views of 1.2 and 1.1 and the read-backs of 1.2: all pass but the FF setup read-back of the mission-mode SDC
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 14-repairs.rst
   * - ``ci-18``
     - df6d2fa, fresh clone, empty HOME
     - ``.ci/run``: 18 of 18 steps pass, 18 minutes with the benches on the RTL of 1.1 in a group of their own
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 14-repairs.rst
   * - ``feed-sim-1``
     - scratch copies of the RTL and bench of 1.2 with the new case, and of the mended RTL, ahead of 8e2a830
     - the simulator: ``program_words`` fails on 1.2 and passes on 1.3; ``workload``, ``registers``, ``requests``, ``resets`` and ``sic`` pass on 1.3
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 15-feed.rst
   * - ``r12-m4``
     - the flow and patches of 1.2, as at e82a4d6
     - ``make repairs`` on that machine: the figures of ``r12-dev-2``
     - +10.0 (swap stage)
     - 0
     - +9.3 FF
     - \-
     - 0 router
     - \-
     - 15-feed.rst
   * - ``r13-dev-1``
     - 22a5632
     - ``make feed``: the layout of 1.3 to the swap stage
     - +10.0 (swap stage)
     - 0
     - +9.0 FF
     - 760 tracks (global route)
     - 0 router
     - \-
     - 15-feed.rst
   * - ``views-13-1``, ``views-12-m4``
     - builds of ``r13-dev-1`` and ``r12-m4``
     - views of 1.3 and 1.2, the read-backs of 1.3 (all pass) and the picture of 1.3
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 15-feed.rst
   * - ``lock-13``
     - dace65c
     - ``--only lock`` on ``signoff/mdet_tile_feed.toml``: passes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 15-feed.rst
   * - ``ci-19``
     - dace65c, fresh clone, empty HOME
     - ``.ci/run``: 20 of 20 steps pass, 35.5 minutes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 15-feed.rst
   * - ``v1.3-signoff``
     - dace65c, fresh clone, empty build
     - ``make -j 2 signoff``: ``SIGNOFF OPEN``, 27 checks pass, ``mutants`` open, ``lock`` not applicable there; own checks pass; its figures equal those of ``v1.3-signoff-m5``
     - +10.6
     - 0
     - +8.4 FF
     - 760 tracks (global route)
     - 0 outside the stock list (88 windows); LVS passes
     - 14,356
     - 15-feed.rst
   * - ``drc-13-s1``, ``drc-13-s2``
     - build of ``r13-dev-1``
     - DRC draws of seeds 1 and 2 on the 1.3 layout
     - \-
     - \-
     - \-
     - \-
     - 0 outside the stock list in each
     - \-
     - 15-feed.rst
   * - ``v1.3-signoff-m5``
     - ba8186b, fresh clone, empty build, replacement machine
     - ``make -j 2 signoff``: ``SIGNOFF OPEN``, 28 checks pass, ``mutants`` open on its ``tool:`` row; own checks pass
     - +10.6
     - 0
     - +8.4 FF
     - 760 tracks (global route)
     - 0 outside the stock list (88 windows); LVS passes
     - 14,356
     - 15-feed.rst
   * - ``views-13-m5``
     - build of ``v1.3-signoff-m5``
     - views of 1.3 and their read-backs: all pass, the figures of ``views-13-1``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 15-feed.rst
   * - ``drc-13-m5-s1`` to ``drc-13-m5-s14``
     - build of ``v1.3-signoff-m5``
     - DRC draws of seeds 1 to 14 on the 1.3 layout
     - \-
     - \-
     - \-
     - \-
     - 0 outside the stock list in each; 325 of 440 windows with seed 0
     - \-
     - 15-feed.rst
   * - ``ci-20``
     - 10646eb (``v1.3``), fresh clone, empty HOME
     - ``.ci/run``: 20 of 20 steps pass, 21 minutes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 15-feed.rst
