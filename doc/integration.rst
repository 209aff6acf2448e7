Integration notes
=================

The tile ``mdet_tile`` is one flat hard block with its own clock trees, power grid and thirteen SRAM macros. The modem places four copies in a row in the strip between the channel estimator to the north and the LDPC decoder to the south. Each copy takes its matrices and vectors on the north edge, returns LLRs on the south edge, and is configured over APB on the west edge. Port behaviour is defined in the interface document, and the floorplan and power grid in the specification's sections of those names.

Release 1.3 mends one fault of the sequencer (run record "Release 1.3: reciprocal requests during a pivot"): a program whose STORED jumps straight to a PIVOT now gives its block's packet instead of holding the sequencer. It is a new layout of the mended RTL inside the outline of 1.2, with every signal pin where 1.1 and 1.2 have it, followed by the threshold-voltage swap. For a parent the outline, pins and port behaviour stay those of 1.2; the clock trees are new, so the timing models differ, and the mean clock arrival at the registers at SS is 417.1 ps on ``clk`` (409.4 ps in 1.2) and 414.1 ps on ``pclk`` (413.2 ps), which the port delays of the constraints carry. The views of 1.3 come from ``make views-1.3`` (under ``build/mdet_tile_1.3/views``), each corner's timing model and constraints in a session of its own. Of the views of 1.3 against those of 1.2, built in runs ``views-13-1`` and ``views-12-m4``:

.. list-table:: Views of release 1.3 against release 1.2 (runs ``views-13-1`` and ``views-12-m4``)
   :header-rows: 1

   * - View
     - Against 1.2
     - Why
   * - abstract (LEF)
     - equal byte for byte
     - the same outline, pins, supply straps and obstructions
   * - constraints, four SDCs
     - differ in the clock arrivals and in every port delay that contains them
     - the clock trees are new
   * - netlist, timing models, parasitics, layout (GDS)
     - differ
     - the RTL, the placement and the wiring are new

Every read-back of the views of 1.3 passes; read with its own netlist and SPEF at FF, the mission-mode SDC gives a worst setup slack of 343.7 ps against the swap stage's 340.2 ps, within the 5 ps tolerance. Run ``views-13-m5`` wrote the views again from the build of the release run ``v1.3-signoff-m5``, with the same read-back figures and clock arrivals.

Release 1.2 repairs seven faults of the RTL (run record "Release 1.2: functional repairs") and is a new layout of the repaired RTL inside the outline of 1.1, with every signal pin where 1.1 has it, followed by the threshold-voltage swap of 1.1. For a parent three things change. The handshake outputs ``h_axis_tready``, ``y_axis_tready``, ``llr_axis_tvalid``, ``apb_pready`` and ``apb_pslverr`` are now low from the first cycle of their domain's internal reset, each the AND of its register with the output of that domain's reset synchroniser, so their output arcs start at either register. The clock trees are new, and the mean clock arrival at the registers rose from 378.2 to 409.4 ps on ``clk`` and from 357.3 to 413.2 ps on ``pclk`` at SS, which the port delays of the constraints carry. The views of 1.2 come from ``make views-1.2`` (under ``build/mdet_tile_1.2/views``); of the views of 1.2 against those of 1.1, built in runs ``views-12-1`` and ``views-11-m3`` from layouts equal byte for byte to those of the builds of ``v1.2-signoff`` and ``v1.1-head-m2``:

.. list-table:: Views of release 1.2 against release 1.1 (runs ``views-12-1`` and ``views-11-m3``)
   :header-rows: 1

   * - View
     - Against 1.1
     - Why
   * - abstract (LEF)
     - equal byte for byte
     - the same outline, pins, supply straps and obstructions
   * - constraints, four SDCs
     - differ in the clock arrivals and in every port delay that contains them
     - the clock trees are new
   * - netlist, timing models, parasitics, layout (GDS)
     - differ
     - the RTL, the placement and the wiring are new

Every read-back of the views of 1.2 passes but one. Read with its own netlist and SPEF at FF, the mission-mode SDC gives a worst setup slack of 343.1 ps, where the swap stage's report gives 329.9 ps and sign-off 337.6 ps, so the read-back misses its 5 ps tolerance against the flow's figure (an open item in ``signoff/pending``). That path is a scan input of an APB read-data register, with more than a quarter of the period to spare. The tables below keep the figures of 1.0 and 1.1, and are not measured again for 1.2 or 1.3 unless a row says so.

Release 1.1 is the same tile with lower leakage: a threshold-voltage swap on the routed database of 1.0 moved 31,604 logic cells to slower flavours of the same footprint (run record "Release 1.1: leakage recovery by threshold-voltage swap"). The outline, pins, constraints and clock arrivals that a parent sees did not change; the timing models did, where swapped cells lie on the paths of ports. ``make views`` now writes the views from the swap stage; of the views of 1.1 against those of 1.0, both built in run ``views-leak-1``:

.. list-table:: Views of release 1.1 against release 1.0 (run ``views-leak-1``)
   :header-rows: 1

   * - View
     - Against 1.0
     - Why
   * - abstract (LEF)
     - equal byte for byte
     - the flavours of a cell share size and pins, and no cell moved
   * - constraints, four SDCs
     - equal byte for byte
     - the clock tree is unchanged, so the arrivals that the port delays contain are the same
   * - netlist
     - equal but for the cell names of the 31,604 swapped cells
     - only the flavour of those cells changed
   * - timing models, SS and FF
     - differ in their timing tables
     - the swapped cells are slower; the port arcs through them changed
   * - parasitics, SS and FF
     - equal but for the driver's cell name on each ``*D`` line and 59 (SS) or 45 (FF) lines of rounding, at most 0.043%, or node order
     - no wire moved; the extraction names the driving cell
   * - layout (GDS)
     - differs (``scripts/compare_gds.py`` on the 1.0 ECO GDS of the dev build and the swap stage's GDS of ``v1.1-signoff``); where it differs was not listed
     - it is streamed from the DEF, in which each swapped instance names the cell of its new flavour

The views are written from ``vt_swap.odb`` and ``vt_swap.gds``; the 1.0 views come from ``make views LAST=build/mdet_tile/eco``. The tables below keep the figures of release 1.0 where 1.1 left them unchanged, and say so where it did not.

Every figure below sits in a table that names the run it comes from. The database is that of run ``closure-2`` (RTL and flow of commit 89f57da), and the sign-off figures are those of run ``signoff-full-4`` on it. The read-back figures come from run ``views-2``, which read the views of the same database and is recorded in the run record "Hand-off views and their read-back". Release 1.0 (commit ab4e115, tag ``v1.0``) rebuilt the same database from a fresh clone: run ``v1.0-signoff`` gave the same netlist and DEF byte for byte and a GDS identical by layout comparison, and run ``v1.0-views``, on a first clone's build of the same layout, gave views equal byte for byte to those of ``views-2`` (run record "Release 1.0"), so the tables hold for the release. A later build replaces the tables row by row.

Views
-----

``make views`` writes the views from the database of the last stage, the swap stage of release 1.1 (``vt_swap``), which sign-off reads. Nothing in the table is committed. Paths are relative to the build folder ``build/mdet_tile/``.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - File
     - Contents
   * - layout
     - ``vt_swap.gds``
     - the tile streamed from the routed DEF with the kit's cell layouts, as sign-off reads it
   * - abstract
     - ``views/mdet_tile.lef``
     - outline, signal and supply pins, obstructions
   * - timing models
     - ``views/mdet_tile_ss.lib``, ``views/mdet_tile_ff.lib``
     - one cell per corner for the ``func`` mode, each written in a session of its own from its corner's parasitics
   * - netlist
     - ``views/mdet_tile.v``
     - the routed netlist without fill, decap and tap cells
   * - parasitics
     - ``views/mdet_tile_ss.spef``, ``views/mdet_tile_ff.spef``
     - extraction of the routed wires at each corner
   * - constraints
     - ``views/mdet_tile_func_ss.sdc``, ``_func_ff``, ``_shift_ss``, ``_shift_ff``
     - both modes at both corners, each standing alone
   * - routed database
     - ``vt_swap.odb``, ``vt_swap.def``
     - the database in the router's own format, and the same design as DEF for other tools
   * - approved cells
     - ``celllist/approved.txt``
     - the cells that the flow may use, made by ``scripts/celllist/make_list.tcl``

The kit has no layout of the SRAM macros, so each of the thirteen is an empty cell of its macro's name (``fakeram_256x64``, ``fakeram7_128x64``) in the GDS, which a merge or check at the parent therefore sees as a black box. The kit has one set of RC rules, so the two SPEF files come from the same rules and differ only in rounding and in the order of some nodes. The timing models are written from constraints without ``set_driving_cell``, because the model would otherwise count the clock port's driver into every arc. Each model covers the ``func`` mode only. The shift mode is timed from the netlist, the parasitics and its SDC.

Each SDC holds the whole constraint set of its mode, drivers and loads included. It sources no file and names no reference pin. The port delays are written as numbers that already contain the clock arrival that the budgets count from (see Port timing), and a comment at the top of the file names the clock pin and the arrivals used.

Outline and pins
----------------

The abstract is a ``CLASS BLOCK`` macro with its origin at the lower left corner.

.. list-table:: Outline (``closure-2``)
   :header-rows: 1

   * - Quantity
     - Value
   * - outline
     - 399.924 x 101.520 um
   * - core inside the outline
     - 397.764 x 99.360 um, from (1.080, 1.080) um
   * - signal pins
     - 399, of 0.024 x 0.084 um, each at the outline
   * - supply pins
     - 31 straps each of ``VDD`` and ``VSS`` on M9 (see Power)

Every signal pin sits on the edge that the floorplan gives its interface. Pins on the west edge are on M4, pins on the north and south edges on M5. The pins are placed after a first global placement, so each span lies near the logic it serves. The pin placer sets the bits of a bus in its own order within the span, so the LEF gives the position of each bit. The table lists the spans along each edge, west to east on the long edges and south to north on the west edge.

.. list-table:: Pin spans (``closure-2``)
   :header-rows: 1

   * - Edge, layer
     - Pins
     - Span (um)
   * - north, M5
     - ``h_axis_tdata``, with ``h_axis_tlast``, ``h_axis_tready`` and ``h_axis_tvalid`` among its bits
     - 47.820 to 138.060
   * - north, M5
     - ``h_axis_tuser``
     - 138.156 to 139.596
   * - north, M5
     - ``y_axis_tuser[11:0]``, ``y_axis_tlast``, ``y_axis_tready``, ``y_axis_tvalid``
     - 287.148 to 288.492
   * - north, M5
     - ``y_axis_tdata``
     - 339.948 to 380.748
   * - north, M5
     - ``y_axis_tuser[15:12]``, which the tile ignores
     - 397.548 to 397.836
   * - south, M5
     - ``llr_axis_tdata``, ``llr_axis_tvalid``, ``llr_axis_tlast``, ``llr_axis_tready``
     - 324.012 to 340.140
   * - west, M4
     - ``scan_in[7:3]``
     - 2.124 to 2.508
   * - west, M4
     - ``apb_prdata``, ``apb_pwdata``, ``apb_paddr[11:2]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pready``, ``apb_pslverr``, ``pclk``, ``presetn``
     - 9.708 to 20.364
   * - west, M4
     - ``scan_en``
     - 47.532
   * - west, M4
     - ``clk``
     - 48.492
   * - west, M4
     - ``scan_out[7:0]``
     - 53.580 to 54.828
   * - west, M4
     - ``scan_in[2:0]``, ``apb_paddr[1:0]`` (ignored), ``rst_n``
     - 57.804 to 58.284

The two data spans of the north edge are not filled evenly. Of the 96 bits of ``h_axis_tdata``, 46 lie at the track pitch of 0.096 um from 133.356 um on, and the others are spread west of them. Of those of ``y_axis_tdata``, 73 lie at the track pitch from 339.948 to 347.148 um, and the others are spread east of them up to 380.748 um.

The east edge has no pins.

Keep-outs and routing over the tile
-----------------------------------

The abstract blocks every layer from M1 to M9 over the whole outline, M8 included, because the tile draws on each of them. M8 and M9 carry the tile's power mesh, M2 to M7 its signal and clock wires, and M1 its cells' pins. The parent therefore routes no signal across the tile and reaches the tile only at its pins. Only the pad layer above M9 is left free. The supply pins lie under the M9 obstruction, as the pins of the kit's SRAM abstracts lie under theirs, which the tile's own router reached through the pin shapes.

The abstract has no halo. The tile's own cells keep to its core (see Outline and pins).

Power
-----

``VDD`` and ``VSS`` are pins on the tile's M9 straps, 2.0 um wide, running the height of the core from y = 1.071 to 100.449 um. The parent's grid lands on them from the layer above M9.

.. list-table:: Supply pins and feed points (``closure-2``)
   :header-rows: 1

   * - Net
     - M9 strap centres (um)
     - Feed points (um)
   * - ``VDD``
     - x = 12.5 + 12.5 i, i = 0 to 30
     - x = 25 + 50 i, i = 0 to 7, at y = 25 and 75
   * - ``VSS``
     - x = 18.75 + 12.5 i, i = 0 to 30
     - x = 31.25 + 50 i, i = 0 to 7, at y = 25 and 75

The static IR drop of the tile is analysed with an ideal supply at each of the sixteen feed points of each net, which ``power.sources`` in ``signoff/mdet_tile.toml`` lists. Each feed point lies over an M8 strap of its own net. The parent's grid must therefore supply each net at all sixteen points, and the tile's figure does not hold for a grid with fewer or other points.

The limit is 2% of the supply per rail, 12.6 mV at SS (0.63 V), from the parent's source to the tile's cells. The drop in the parent's grid up to the feed points adds to the tile's own, so the parent may drop only what the tile leaves.

.. list-table:: IR drop per rail at SS (1.0: ``signoff-full-4``; 1.1: ``so-leak-1``)
   :header-rows: 1

   * - Rail
     - Tile, feed points to cells, 1.0
     - Tile, 1.1
     - Left for the parent's grid, 1.1
   * - ``VDD``
     - 1.22% (7.72 mV), at ``u_lmem1``
     - 1.22% (7.71 mV), at ``u_lmem1``
     - 0.78% (4.89 mV)
   * - ``VSS``
     - 1.39% (8.75 mV), at a clock buffer on the north edge by ``u_ymem0``
     - 1.39% (8.73 mV), at the same clock buffer
     - 0.61% (3.87 mV)

.. list-table:: Power at SS on the sign-off workload (1.0: ``signoff-full-4``; 1.1: ``so-leak-1``)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - tile
     - 62.2 mW
     - 60.8 mW
   * - of which the SRAMs
     - 52.5 mW
     - 52.5 mW
   * - leakage
     - 3.87 mW
     - 2.60 mW

Clocks
------

``clk`` is the core clock, 800 MHz in mission mode, and ``pclk`` the APB clock, 100 MHz and asynchronous to ``clk``. During scan shift both run at 100 MHz and in phase. Each clock has its own tree inside the tile, so the parent delivers each to one pin and balances against the insertion delay below. The tile's constraints assume a setup uncertainty of 30 ps on ``clk`` and 200 ps on ``pclk``, and a hold uncertainty of 10 ps on both.

.. list-table:: Insertion delay from the clock pin to the register clock pins, midway between early and late arrival, with ``BUFx4_ASAP7_75t_R`` driving the pin
   :header-rows: 1

   * - Clock, corner
     - Least (ps)
     - Mean (ps)
     - Greatest (ps)
     - Mean in sign-off (ps)
   * - ``clk``, SS
     - 360.5
     - 378.2
     - 400.1
     - 383.1
   * - ``clk``, FF
     - 218.4
     - 230.9
     - 246.2
     - 235.9
   * - ``pclk``, SS
     - 356.9
     - 357.3
     - 357.5
     - 355.1
   * - ``pclk``, FF
     - 199.0
     - 199.4
     - 199.7
     - 198.3

The least, mean and greatest delays are from the own clock report (``scripts/clock_report.tcl``, which ``make check-clocks`` runs) on the ECO database of ``closure-2``, and the last column from the ``clocks`` check of ``signoff-full-4``, which extracts the wires again. The Liberty models carry the insertion delay as clock tree arcs on ``clk`` and ``pclk``, so a parent's timer that includes a block's internal latency sees it there.

.. list-table:: Other clock figures (own clock report, ``closure-2``)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - port registers of ``clk`` from the mean, at most
     - 16.1 ps
     - 10.3 ps
   * - port registers of ``pclk`` from the mean, at most
     - 0.4 ps
     - 0.4 ps
   * - SRAM clock pins from the register mean, at most
     - 12.6 ps (``u_ymem0``)
     - 8.4 ps (``u_ymem0``)
   * - clock-pin slew, at most
     - 50.9 ps (``u_hmem2``)
     - \-

Port timing
-----------

The port budgets of the specification count from the mean clock arrival at the tile's registers. A budget B on an input means that the parent must deliver the data B after the clock edge as it reaches the tile's registers, that is B plus the insertion delay after the edge at the tile's clock pin. A budget B on an output is the time that the parent's logic has from the tile's pin to the next such edge. The port registers stay within 30 ps of the mean, so the budget holds for every port.

.. list-table:: Port budgets and the worst slack left at them (``views-2``, stand-alone SDC with the netlist and the SPEF)
   :header-rows: 1

   * - Ports
     - Clock
     - Budget, ``func``
     - Budget, ``shift``
     - Worst setup, hold slack at SS (ps)
     - Worst setup, hold slack at FF (ps)
   * - ``h_axis_*``, ``y_axis_*`` inputs
     - ``clk``
     - 500 ps
     - 4.5 ns
     - 82.0, 60.2
     - 384.7, 20.4
   * - ``h_axis_tready``, ``y_axis_tready``
     - ``clk``
     - 500 ps
     - 4.5 ns
     - 450.8, 95.4
     - 591.6, 31.0
   * - ``llr_axis_tready``
     - ``clk``
     - 560 ps
     - 4.5 ns
     - 145.2, 94.7
     - 389.8, 31.2
   * - ``llr_axis_*`` outputs
     - ``clk``
     - 560 ps
     - 4.5 ns
     - 379.4, 63.6
     - 524.2, 15.9
   * - ``apb_*`` inputs
     - ``pclk``
     - 4.5 ns
     - 4.5 ns
     - 4570.6, 38.7
     - 4953.7, 10.9
   * - ``apb_*`` outputs
     - ``pclk``
     - 4.5 ns
     - 4.5 ns
     - 5016.2, 76.3
     - 5170.2, 34.5
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 562.5 ps
     - 4.5 ns
     - 156.6 (``scan_in[0]``), 87.1
     - 376.1 (``scan_in[0]``), 27.9
   * - ``rst_n``, ``presetn``
     - none
     - one period of ``clk`` or ``pclk``
     - 10 ns
     - 1165.9 and 9930.8, no hold check
     - 1208.2 and 9966.2, no hold check

Every budget has a least delay of 0, which sets the hold check. The constraints drive each data input with ``BUFx2_ASAP7_75t_R`` and each clock with ``BUFx4_ASAP7_75t_R``, and load each output with 5 fF. ``scan_out`` is held low by ``scan_en`` in mission mode and has no timed path there. ``scan_in[0]`` enters the chain at a ``pclk`` register, so in mission mode its path is bounded by the crossing's 1.25 ns limit and not by its budget.

The port delays count from the clock pin nearest the mean arrival, a register's or an SRAM's, late for setup and early for hold. The pin is chosen when the constraints are read. The stand-alone SDC writes the chosen pin's arrivals in as numbers. Each view is written in a session of one corner, after the routed wires have been extracted, and takes the pin nearest the mean at that corner. The flow chooses over both corners, before the extraction, so the two can count from different pins.

.. list-table:: Arrivals that the stand-alone SDC counts from (``views-2``)
   :header-rows: 1

   * - Clock, corner
     - Clock pin
     - Early (ps)
     - Late (ps)
     - Mean of the registers (ps)
   * - ``clk``, SS
     - ``u_lmem2.u_macro/clk``
     - 352.5
     - 403.8
     - 378.2
   * - ``clk``, FF
     - ``u_array.g_row[0].g_col[3].u_pe.n1_x[0]$_DFF_P_/CLK``
     - 214.2
     - 247.5
     - 230.9
   * - ``pclk``, SS
     - ``u_apb.apb_prdata[26]$_DFFE_PP_/CLK``
     - 332.2
     - 382.3
     - 357.3
   * - ``pclk``, FF
     - ``u_apb.apb_prdata[20]$_DFFE_PP_/CLK``
     - 186.4
     - 212.3
     - 199.4

On the saved database of ``closure-2``, the flow's constraints count ``clk`` from ``u_array.g_row[0].g_col[2].u_pe.a_m[0]$_DFFE_PP_/CLK`` at both corners. At SS that pin's arrival lies midway 4.9 ps after the register mean (354.4 ps early, 411.9 ps late), where the SDC's pin lies on it. The ``clk`` inputs therefore keep 8.1 ps more setup slack and 1.9 ps less hold slack at SS under the SDC than in the flow. Elsewhere the SDC gives the flow's input slacks within 0.2 ps. On outputs the SDC loses the credit for the clock path that the output's register shares with the reference pin, so its output slacks come out 10 to 50 ps below the flow's at SS and 11 to 26 ps below at FF. The loss is greatest on ``pclk``, whose tree the APB registers share almost whole.

In the Liberty models every arc counts from the edge at the tile's clock pin and contains the insertion delay. A parent times them with its clock at the tile's pin, ideal or propagated, and with input and output delays that express the budgets as above. Three kinds of path differ between the models and the netlist. The resets and ``scan_in[0]`` are bounded by ``set_max_delay -ignore_clock_latency``, under which the models' arcs, which contain the insertion delay, come out too loose by about that delay, so these three are timed from the netlist. Paths between ``clk`` and ``pclk`` are bounded by exceptions with ``-to``, which the models leave out, but no port arc crosses the two clocks except that of ``scan_in[0]``. ``scan_out`` and ``scan_en`` have no arcs, because both are constant in mission mode.

Resets
------

``rst_n`` is the core reset and ``presetn`` the APB reset, both active low and asynchronous at the pins. No order is required between them, and each may be asserted and released alone at any time. Each enters a two-flop synchroniser of its own domain and acts synchronously after it.

.. list-table:: Reset behaviour (interface document, Resets)
   :header-rows: 1

   * - Reset
     - Internal reset begins
     - Internal reset ends
     - Least internal length
   * - ``rst_n``
     - two ``clk`` cycles after the pin falls
     - 49 or 50 ``clk`` cycles after the pin rises
     - 48 ``clk`` cycles
   * - ``presetn``
     - two ``pclk`` cycles after the pin falls
     - two or three ``pclk`` cycles after the pin rises
     - two ``pclk`` cycles

A pulse on a reset pin must span a rising edge of its clock, and the clock must run while the reset is low. The configuration memory has no reset and keeps its contents through a core reset. A packet that is leaving on ``llr_axis`` when the core reset begins ends without ``tlast``, so the decoder's input must be reset with the tile's core, or drop a partial packet when the system's reset controller reports the tile's core reset. After power-up software loads the configuration image, writes ``N0``, ``LLR_SHIFT`` and ``PROG``, and sets ``CTRL.RUN``. After a core reset it sets ``RUN`` again.

Scan
----

Every flop of the tile is a scan flop, stitched by location into eight chains. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The chains shift while ``scan_en`` is high, with ``clk`` and ``pclk`` both at 100 MHz and in phase. Every port then has 45% of the 10 ns period.

.. list-table:: Scan chains (``closure-2``, ``flow/scan_stitch.tcl``)
   :header-rows: 1

   * - Chains
     - Flops each
     - Contents
   * - 0
     - 1,501
     - the 84 ``pclk`` flops first, then a lockup latch (``DLLx1``, open while ``pclk`` is low), then ``clk`` flops
   * - 1 to 3
     - 1,501
     - ``clk`` flops
   * - 4 to 7
     - 1,500
     - ``clk`` flops

The kit's scan flop has only an inverted output, so each flop inverts the bit it passes on. A bit shifted through a chain of 1,501 flops leaves inverted, and one shifted through 1,500 leaves as it entered. Each ``scan_out`` is the AND of its chain's last flop and ``scan_en``, through a buffer, so it is low in mission mode. The reset synchronisers are in the chains like any other flop, and need no test control. No chain ends on a synchroniser's first stage.

OpenSTA does not time the shift mode in full. Once ``scan_en`` holds the ``SE`` pin of the kit's integrated clock gates at 1, it disables their unconditional clock arc, and the conditional arcs that remain carry only the falling edge, so no register behind a clock gate receives a rising edge. The flow's timer, the read-back of the views and sign-off time these registers. A parent that times the shift mode in OpenSTA therefore leaves most of the tile untimed (14,178 endpoints in the views of ``lead-route-4``), and must take the shift-mode figures of the flow or of sign-off instead (run record "Hand-off views and their read-back").

Approved cells
--------------

The flow uses only the cells of the approved list, which ``scripts/celllist/make_list.tcl`` makes from the kit's Liberty and LEF. ``scripts/celllist/report_cells.tcl`` checks a netlist in Verilog or DEF against the list and counts the share of SLVT instances, whose limit is 35%. ``make report-cells-final`` runs it on the routed DEF and ``make check-views-cells`` on the view netlist.

.. list-table:: Cell report of the view netlist (``closure-2`` for 1.0, ``views-leak-1`` for 1.1)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - logic instances
     - 108,729, and 13 macros
     - 108,729, and 13 macros
   * - cells off the approved list
     - 0
     - 0
   * - SLVT share of logic instances
     - 22.55% (24,513 instances)
     - 4.91% (5,340 instances)

Figures that rest on the SRAM models
------------------------------------

The kit's SRAM models have a typical Liberty view only and no layout. The figures below rest on them and are estimates until real memories replace them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Why it is an estimate
   * - timing of every path that starts or ends at an SRAM pin, at SS and FF, and the port arcs among them
     - both corners use the typical view, with a 10% derate in place of 5%
   * - SRAM clock-pin arrivals, the insertion delay they are balanced against, and the arrival that the stand-alone SDC counts from at SS, which is that of ``u_lmem2``'s clock pin
     - the macros' clock pin loads are typical
   * - the SRAMs' share of the power, and the current per rail (see Power)
     - the SRAMs' power is that of their typical view
   * - static IR drop per rail
     - each 256x64 macro is taken to draw 2.0 mW and each 128x64 macro 1.2 mW
   * - DRC and LVS of the layout
     - the SRAM cells are empty in the GDS, so nothing inside them was checked

Checking the views
------------------

``make check-views`` reads every view back as a parent would, in the flow's own router and timer. It holds the LEF's pins against the interface document and the floorplan, times each SDC alone with the netlist and the SPEF against the flow's own worst setup and hold within 5 ps, and puts each Liberty model into a parent that holds only the tile, whose port slacks must stay within 25 ps of the netlist's. It fails when an SDC leaves an endpoint untimed, other than the first stages of the reset synchronisers, which their bound from the reset pin covers. ``SIGNOFF_REPORT`` names a sign-off report whose port figures are printed beside them. ``make check-views-cases`` breaks each view once and expects each read-back to fail.
