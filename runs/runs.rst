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
