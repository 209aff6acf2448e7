Global-route overflow
=====================

Run ``lead-route-4`` (commit 6d70852) reached detailed routing with 1,244 tracks of overflow on 1,219 gcell edges after the first global route, and 1,407 after the repair's incremental route. Every overflowed edge was over the capacity left by the layer adjustments (0.4 on M2 and M3, 0.25 on M4 to M7), and every one still had free tracks, so detailed routing finished with no violations. The overflow was all on the horizontal layers (M2, M4, M6), in the west band's east edge, where the array meets the SRAM row.

Cause
-----

The congestion report names the nets of every overflowed edge and its box. Binned over the die, the overflow formed three groups:

- the 1 um strip above ``u_hmem5`` and the column at its east edge, where the matrix stream's wires ran along the top edge from pins spread over x = 65 to 122 um to input registers that had been placed east of the row (the nets of this group are ``h_axis_tdata``, ``h_axis_tuser`` and the handshake);
- under and beside ``u_hmem5``, at x = 120 to 175 um and y = 20 to 75 um. About 2,000 nets cross the line x = 140 um from the west band into the array: the filter write-back (384 bits to ``hm_wdata``), the channel words read from the six memories (384 bits to ``h_q``), the matrix input and the sequencer's controls. The macro row blocks M1 to M4 over 42 of the 99 um of that line, and over the macros M6 is the only horizontal layer;
- at every location, in columns: 62% of the overflow of ``lead-route-4`` lay in the gcells over the core's M5 straps. Each strap is joined to the M2 rails by a via stack at every rail, whose M3 and M4 landings block horizontal M4 tracks and crowd M2 at each strap, every 5.4 um. Every horizontal wire longer than one pitch crosses such a column, so the columns set the horizontal capacity of the region.

Fixes
-----

- The pins are placed again after a first global placement that ignores them, and the cells are then placed again with the pins fixed (``flow/global_place.tcl``). The matrix stream's pins now stand over their registers (x = 36 to 140 um in run ``pins1``), and the strip above ``u_hmem5`` no longer overflows.
- ``u_hmem5`` turns MY and faces a fourth channel at the array's edge (``flow/macro_place.tcl``), so its read and write words no longer pass under the row. The four channels are 9.5 um wide instead of three of 12.7 um. The other memories keep their pairs.

Three further changes were tried and dropped. The core's M5 straps every 10.8 um instead of 5.4 um (run ``strap1``) halved the columns of via stacks and lowered the overflow to 817 tracks at the first route, but the sign-off command's ``ir`` check on that layout (run ``so-ir-strap1``) read 1.60% on VDD and 1.90% on VSS, against 1.22% and 1.29% with the straps every 5.4 um, both at a clock buffer at the north edge beside ``u_ymem0``, where the rails then carry the drop. That leaves too little of the 2% limit to the level above, so the pitch stays at 5.4 um. A soft placement blockage 4 um high under the whole SRAM row (run ``strip1``) left the overflow where it was (1,134 tracks at the first route against 989 without it). Running the router's rounds to its limit of 50 (``-congestion_iterations 50``) changed nothing, because the router ends its rounds once every overflowed edge still has free tracks, after ten to twelve rounds in these runs.

Results
-------

Overflow in tracks at the first global route, by layer, and at the end of the global-route stage (after the repair's incremental route). Runs ``pins1``, ``pins2``, ``mac1`` and ``strap1`` were built at eight threads from the synthesis of 6d70852, which the later commits leave unchanged. ``pins1`` used the repair stages as they were before commit 1735d04, the others as after it. The timing and wire figures are the flow's own reports of the ECO stage, not sign-off's.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - M2
     - M4
     - M6
     - M3, M5, M7
     - First route
     - After repair
     - Wire length (global route)
     - SS setup, FF hold (ECO)
     - Detailed-route violations
   * - ``lead-route-4``
     - none
     - 363
     - 377
     - 494
     - 10
     - 1,244
     - 1,407
     - 1,058,725 um
     - +10.6 ps, +9.2 ps
     - 0
   * - ``pins1``
     - pins from a first placement
     - 452
     - 556
     - 239
     - 22
     - 1,269
     - 1,195
     - 1,059,371 um
     - (stopped at global route)
     - \-
   * - ``pins2``
     - as ``pins1``, repair once a stage
     - 793
     - 916
     - 416
     - 45
     - 2,170
     - 1,864
     - 1,061,460 um
     - +15.4 ps, +10.2 ps
     - 0
   * - ``mac1``
     - as ``pins2``, ``u_hmem5`` into its own channel
     - 355
     - 463
     - 153
     - 18
     - 989
     - 1,088
     - 1,036,125 um
     - +12.5 ps, +9.3 ps
     - 0
   * - ``strap1``
     - as ``mac1``, core M5 straps at 10.8 um
     - 289
     - 327
     - 187
     - 14
     - 817
     - 800
     - 1,039,027 um
     - +19.1 ps, +10.0 ps
     - 0 (dropped, see above)
   * - ``closure-2``
     - as ``mac1``, RTL 89f57da, clean build
     - 238
     - 330
     - 83
     - 7
     - 658
     - 648
     - 1,035,161 um
     - +19.4 ps, +9.7 ps
     - 0

Runs ``pins1`` and ``pins2`` differ only in the repair stages, whose second design repair had changed nothing, yet their overflow differs by 900 tracks. The overflow of one draw therefore moves by several hundred tracks with the course that timing repair takes, and only the larger steps above are clear of that spread. The share of the overflow in the strap columns was 62% in ``lead-route-4``, 79% in ``mac1``, 72% in ``strap1`` and 88% in ``closure-2``. A clean build of the commit of ``mac1`` (run ``closure-1``) gave an ECO database identical to that of ``mac1``, so the flow repeats exactly at eight threads.

The overflow did not reach zero. The closure candidate ``closure-2`` (the flow of ``mac1`` on the RTL of 89f57da, which changes one control path of the sequencer, built from a clean folder) reached 658 tracks at the first route on 646 edges, and 648 after the repair, all with free tracks. 88% of it lies in the gcells over the M5 strap columns, under the SRAM row and in the array's west part at x = 100 to 180 um. Its cause is the one above: about 2,000 nets cross from the west band into the array through the 58 um of height that the macro row leaves open, across columns of via stacks. Removing it would take a change of the data flow between the channel memories and the array, or of the row itself, which the plan fixes. Detailed routing was started from this state because every overflowed edge still had free tracks, and it finished with no violations in each run.

The map below (``scripts/congestion_map.py`` on the congestion report of the global-route stage) shows the overflow in bins of 2 um, yellow for one track and red for eight or more, over the die and its macros, before (``lead-route-4``) and after (``closure-2``).

.. image:: congestion_lead-route-4.png
   :alt: global-route overflow of run lead-route-4

.. image:: congestion_closure-2.png
   :alt: global-route overflow of run closure-2
