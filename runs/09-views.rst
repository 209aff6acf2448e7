Hand-off views and their read-back
==================================

The views of run ``closure-2`` (RTL and flow of commit 89f57da, built from a clean folder) were written by ``make views`` from its ECO database as run ``views-2``. ``make check-views`` then read them back in the flow's own router and timer, with the read-back scripts of 6fea86b, and every read-back passed. Commit ff84158 later held the SDC comparison to 5 ps instead of 10 ps, which the figures below meet. ``make check-views-cases`` broke each view once, and each read-back failed as expected.

The views of ``lead-route-4`` (commit 6d70852, RTL 5b97b88) were read back as run ``views-1`` in OpenROAD and OpenSTA. OpenSTA left 14,178 shift-mode endpoints untimed at each corner. Once ``scan_en`` holds the ``SE`` pin of the kit's clock gates at 1, it disables their arc from ``CLK`` to ``GCLK`` that has no condition, and the conditional arcs that remain carry only the falling edge, so no register behind a clock gate receives a rising edge. The read-back therefore failed on both shift-mode SDCs, while a run by hand in the flow's own timer timed every endpoint and gave the flow's figures within 2.0 ps. That was the reason to move the read-back into the flow's tool (6fea86b).

.. list-table:: Read-back before and after the move
   :header-rows: 1

   * - Figure
     - ``views-1`` (``lead-route-4``)
     - ``views-2`` (``closure-2``)
   * - shift-mode endpoints left untimed, each corner
     - 14,178
     - 0
   * - SDC worst setup and hold against the flow's ECO report
     - within 2.0 ps (``func``), 5.3 ps (``shift`` setup)
     - within 2.6 ps
   * - model port slacks against the netlist's, clocked ports
     - within 20.1 ps (SS), 9.7 ps (FF)
     - within 2.9 ps (SS), 3.0 ps (FF)
   * - ``make check-views``
     - failed on both shift-mode SDCs
     - passed

Lines from the views and the read-back::

   views func ss: clk from u_lmem2.u_macro/clk, early 352.5 ps, late 403.8 ps
   views func ff: clk from u_array.g_row[0].g_col[3].u_pe.n1_x[0]$_DFF_P_/CLK, early 214.2 ps, late 247.5 ps
   399 signal pins, written to build/mdet_tile/views/readback/lef_pins.txt
   build/mdet_tile/views/mdet_tile.v: 108742 instances, 13 macros, 0 fill/decap/tap, 108729 logic of which 24513 SLVT (22.55%, limit 35.0%), 0 off the list
   mdet_tile_func_ff.sdc: setup wns 376.1 ps, hold wns 9.7 ps
   setup: 376.1 ps here, 378.7 ps in the flow, -2.6 ps
   bounded by set_max_delay, not comparable: rst_n setup: 1165.9 ps in the netlist, 1510.5 ps in the model

.. list-table:: Views of ``closure-2``
   :header-rows: 1

   * - File
     - Bytes
   * - ``eco.gds``
     - 172,813,082
   * - ``eco.odb``, ``eco.def``
     - 333,730,861 and 158,623,263
   * - ``views/mdet_tile.lef``
     - 67,765
   * - ``views/mdet_tile.v``
     - 13,502,020
   * - ``views/mdet_tile_ss.lib``, ``_ff.lib``
     - 1,108,497 and 1,100,407
   * - ``views/mdet_tile_ss.spef``, ``_ff.spef``
     - 139,727,312 and 139,727,351
   * - ``views/mdet_tile_func_ss.sdc``, ``_func_ff``, ``_shift_ss``, ``_shift_ff``
     - 127,033, 127,064, 126,940 and 126,971

Read-back
---------

.. list-table:: Read-back in ``views-2``
   :header-rows: 1

   * - View, read against
     - Agreed
     - Differed, and why
   * - LEF with the kit's technology LEF, against the interface document and the floorplan
     - 399 signal pins with the names and directions of the interface document, each on its floorplan side and layer (M4 west, M5 north and south). 31 straps each of ``VDD`` and ``VSS`` on M9. Obstructions over the whole outline on M1 to M9 and none on the pad layer.
     - nothing
   * - Liberty at SS and FF, pins and directions, in a parent that holds only the tile
     - 399 pins, each with the direction of the interface document. The eight ``scan_out`` pins have no timing group, as they are constant in mission mode.
     - nothing
   * - Liberty at SS and FF, port slacks against the view netlist with the same SDC
     - every clocked port within 2.9 ps at SS and 3.0 ps at FF (``h_axis_tready`` setup at both), against a limit of 25 ps
     - ``rst_n``, ``presetn`` and ``scan_in[0]`` by 186 to 345 ps, because their bound ignores clock latency and the model's arcs contain the insertion delay
   * - Liberty and netlist, against the port items of ``signoff-full-4``
     - register-to-register setup and hold equal sign-off's (+26.8 and +30.1 ps at SS, +9.5 ps hold at FF); FF setup at ``scan_in[0]`` 376.1 ps in the netlist against 372.6 ps in sign-off
     - output setup and hold 35 to 61 ps below sign-off's in the netlist and the model (``llr_axis_tlast`` setup 379.4 and 376.8 against 437.3 ps at SS, ``llr_axis_tdata[29]`` hold 63.6 and 65.2 against 114.0 ps), because the SDC loses the credit for the clock path that the output's register shares with the reference pin (see below); the model's ``scan_in[0]`` bound ignores clock latency, as above
   * - SDC of each mode and corner alone, against the flow's report of the ECO stage
     - every endpoint timed in both modes, the first stages of the two reset synchronisers through their bound from the reset pin. Worst setup and hold within 0.1 ps of the flow's, except ``func`` setup at FF.
     - ``func`` setup at FF 2.6 ps below the flow's, which lies between the ECO session and the saved database (see below)
   * - mean clock arrival, against the own clock report and the ``clocks`` check
     - 378.2 and 230.9 ps on ``clk``, 357.3 and 199.4 ps on ``pclk`` at SS and FF, in the SDCs' comments and in the own clock report of the same database
     - the ``clocks`` check of ``signoff-full-4`` reads 383.1 and 235.9 ps on ``clk`` and 355.1 and 198.3 ps on ``pclk``, 2.2 to 5.0 ps from the own report, because sign-off extracts the wires again and takes its own mean over the clock pins
   * - clock tree arcs of the models, against the own clock report
     - rising-edge latency of ``clk`` from 352.0 to 412.5 ps at SS and 215.0 to 254.5 ps at FF, of ``pclk`` from 346.5 to 364.5 ps and 194.3 to 202.7 ps, each range holding the report's least and greatest midway arrival
     - not compared further, as the models give one early and one late figure for each clock
   * - view netlist against the approved cell list
     - 0 cells off the list, 22.55% SLVT (24,513 of 108,729 logic instances)
     - nothing

.. list-table:: Worst setup and hold (ps) of each stand-alone SDC with the view netlist and SPEF
   :header-rows: 1

   * - Mode, corner
     - Flow's report of the ECO stage
     - The flow's constraints on the saved database
     - Read-back
   * - ``func``, SS
     - 19.4, 30.5
     - 19.4, 30.5
     - 19.4, 30.5
   * - ``func``, FF
     - 378.7, 9.7
     - 375.9, 9.7
     - 376.1, 9.7
   * - ``shift``, SS
     - 4570.6, 30.5
     - 4570.5, 30.5
     - 4570.6, 30.5
   * - ``shift``, FF
     - 4745.7, 9.7
     - 4745.7, 9.7
     - 4745.7, 9.7

The middle column was run by hand in the flow's timer, on ``eco.odb`` read into a new session with the flow's own constraints and its extraction. There the worst ``func`` setup at FF is 375.9 ps, on the path from ``scan_in[0]`` to the scan input of ``u_apb.apb_prdata[15]``, which the read-back gives as 376.1 ps. The 2.6 ps that the read-back reports therefore lie between the ECO session's own timing of the design it has just routed and a new session on the saved database, which the views and sign-off read, and not in the SDC. Their cause in the ECO session was not traced.

Port slacks against the flow's constraints
------------------------------------------

The read-back compares only the worst slack of each scene, which lies on a port path only for ``func`` at FF (``scan_in[0]``) and ``shift`` at SS (``apb_paddr[6]``). The port slacks of the stand-alone SDC were therefore also compared by hand, port by port, with those of the flow's own constraints on the saved database.

.. list-table:: Port slack of the stand-alone SDC less that of the flow's constraints (ps), ``func``
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - ``clk`` inputs, ``scan_in[0]`` included
     - +8.1
     - -1.9
     - +0.2
     - -0.1
   * - ``apb_*`` inputs
     - +0.1
     - -0.1
     - +0.2
     - -0.2
   * - ``llr_axis_*`` outputs, ``y_axis_tready``
     - -19.8
     - -9.8
     - -10.9
     - -10.6
   * - ``h_axis_tready``
     - -40.4
     - -30.4
     - -23.2
     - -22.9
   * - ``apb_*`` outputs
     - -45.2 to -50.2
     - -45.0 to -49.9
     - -23.2 to -26.1
     - -22.9 to -25.7
   * - ``rst_n``, ``presetn``
     - 0.0
     - no hold check
     - 0.0
     - no hold check

Two causes account for the table. The port delays count from the clock pin nearest the mean arrival, which sign-off's constraint helper chooses when the constraints are read. The view session reads them after extraction at one corner and took ``u_lmem2.u_macro/clk`` at SS, whose arrival (352.5 ps early, 403.8 ps late) lies on the register mean of 378.2 ps. The flow's stages read them before extraction, in a session of both corners, and on the saved database that took ``u_array.g_row[0].g_col[2].u_pe.a_m[0]$_DFFE_PP_/CLK`` (354.4 ps early, 411.9 ps late at SS), whose midway arrival lies 4.9 ps after the mean. At SS that gives the ``clk`` inputs 8.1 ps more setup slack and 1.9 ps less hold slack, and the ``clk`` outputs 1.9 ps less setup slack and 8.1 ps more hold slack, before the loss below. At FF the two pins lie within 0.2 ps of each other. On outputs the SDC also loses the credit for the clock path that the output's register shares with the reference pin. On ``pclk``, whose registers share almost the whole tree, that credit is about the spread between the pin's early and late arrival (50.1 ps at SS, 25.9 ps at FF).

The SDCs pass the read-back in spite of the 8.1 ps, because no ``clk`` port holds the worst slack of a scene at SS. The SDC's reference is the nearer of the two to the mean that the budgets count from.

Failure cases
-------------

Each read-back was seen to fail on a broken copy of its view (``make check-views-cases`` on ``closure-2``)::

   ok   check-views-cases: failed as expected (apb_paddr[0]: on M6)
   ok   check-views-cases: failed as expected (sources a file)
   ok   check-views-cases: failed as expected (in the flow)
   ok   check-views-cases: failed as expected (h_axis_tlast: output in the model)
   ok   check-views-cases: failed as expected (FAIL h_axis_tdata[5] setup)

Not checked
-----------

The LEF was read by the flow's router only, and no parent was placed or routed against it. The GDS of ``closure-2`` passed the DRC draws and LVS of run ``signoff-full-4`` and the DRC draws of ``drc-s1`` to ``drc-s4`` (run record "Closure sign-off"), whose figures are those of this database. The Liberty models cover the mission mode only. The port comparison with the flow's constraints and the timing of the saved database were run by hand and are not part of ``make check-views``, so a gap between the flow's reference pin and the SDC's would not fail it. The SRAMs stay empty cells in the GDS and typical-only in timing.
