Hand-off views and their read-back
==================================

The views were built with ``make views`` from the ECO database of ``lead-route-4`` (commit 6d70852, RTL 5b97b88), copied into a build folder of its own, with the view scripts of dfaeece on four cores. Make rebuilt only the views and the GDS, whose script has a newer date in the new work tree than the copied GDS. The new GDS differs from the one that ``signoff-full-3`` read in its date stamps alone. The same views came out byte for byte when written again with the extraction procedure of the current flow. The views were then read back with the scripts of 486286e as run ``views-1``, in OpenROAD and OpenSTA alone.

The SDC that the views had held until then still named the register that the port budgets count from, as ``-reference_pin``, and covered the mission mode only. Each corner's session now also writes both modes in full, drivers included, with that register's late and early arrival written in as numbers. Two things went wrong on the way. Reading the shift constraints into the mode that held the mission ones kept the mission mode's exceptions between ``clk`` and ``pclk``, so each mode is now read into a mode of its own. A first version wrote the mean arrival of all registers in place of the reference register's arrivals, and its worst setup at FF came out 15.8 ps above the flow's, because the worst path there starts at ``scan_in[0]`` and the flow launches it at the reference register's late arrival, about 16 ps after the mean of 237.4 ps. The arrivals are taken under the full constraints, because those without drivers, which the timing models need, put the mean of ``clk`` at SS 30 ps earlier (360.1 against 390.6 ps).

::

   views func ss: clk from u_array.g_adder[3].row_scale[14]$_DFFE_PP_/CLK, early 362.4 ps, late 418.7 ps
   views func ff: clk from u_llr.u_cancel.a_acc_i[7]$_DFFE_PP_/CLK, early 219.6 ps, late 255.2 ps
   mdet_tile_shift_ff.sdc: setup wns 4748.4 ps, hold wns 10.6 ps
   setup: 4748.4 ps here, 4743.1 ps in the flow, +5.3 ps

.. list-table:: Views of ``lead-route-4``
   :header-rows: 1

   * - File
     - Bytes
   * - ``eco.gds``
     - 172,252,920
   * - ``eco.odb``, ``eco.def``
     - 330,403,927 and 157,770,523
   * - ``views/mdet_tile.lef``
     - 67,765
   * - ``views/mdet_tile.v``
     - 13,558,007
   * - ``views/mdet_tile_ss.lib``, ``_ff.lib``
     - 1,089,351 and 1,083,914
   * - ``views/mdet_tile_ss.spef``, ``_ff.spef``
     - 143,121,980 each
   * - ``views/mdet_tile_func_ss.sdc``, ``_func_ff``, ``_shift_ss``, ``_shift_ff``
     - 127,060, 127,047, 126,967 and 126,954

.. list-table:: Read-back in ``views-1``
   :header-rows: 1

   * - View, read against
     - Agreed
     - Differed, and why
   * - LEF with the kit's technology LEF, against the interface document and the floorplan
     - 399 signal pins with the names and directions of the interface document, each on its floorplan side and layer (M4 west, M5 north and south); 31 straps each of ``VDD`` and ``VSS`` on M9; obstructions over the whole outline on M1 to M9
     - nothing
   * - Liberty at SS and FF, pins and directions, in a parent that holds only the tile
     - 399 pins, each with the direction of the interface document
     - nothing
   * - Liberty at SS and FF, port slacks against the view netlist with the same SDC
     - every clocked port within 20.1 ps at SS and 9.7 ps at FF, most groups within 3 ps
     - ``rst_n``, ``presetn`` and ``scan_in[0]`` by 197 to 352 ps, because their bound ignores clock latency and the model's arcs contain the insertion delay
   * - Liberty and netlist, against the port items of ``signoff-full-3``
     - worst setup at FF, ``scan_in[0]``: 364.3 ps in the netlist, 364.0 ps in sign-off
     - output setup and hold 34 to 61 ps lower than sign-off's (at SS, ``llr_axis_tlast`` 358.9 against 420.3 ps, ``llr_axis_tdata[25]`` hold 60.9 against 116.0 ps), because the SDC loses the credit for the clock path that an output's register shares with the reference register, and sign-off's reference register is another
   * - SDC of each mode and corner alone in OpenSTA, against the flow's report of the ECO stage
     - ``func`` at SS and FF within 2.0 ps, every endpoint timed; ``shift`` worst setup within 5.3 ps
     - **miss**: in ``shift`` OpenSTA leaves 14,178 endpoints untimed at each corner, because it disables the clock gates' rising clock arc once ``scan_en`` holds their ``SE`` pin at 1; its shift-mode hold (34.0 and 10.6 ps) is therefore the worst of the rest
   * - mean clock arrival, against the ``clocks`` check and the own clock report
     - 390.6 and 237.4 ps on ``clk``, 380.0 and 211.6 ps on ``pclk`` at SS and FF, as in the own clock report
     - sign-off's means are 0.4 to 2.9 ps apart, with the wires that it extracts again
   * - view netlist against the approved cell list
     - 0 cells off the list, 21.48% SLVT
     - nothing

.. list-table:: Worst setup and hold (ps) of each stand-alone SDC with the view netlist and SPEF
   :header-rows: 1

   * - Mode, corner
     - Flow's report of the ECO stage
     - OpenSTA
     - The flow's own timer
   * - ``func``, SS
     - 10.6, 29.4
     - 11.7, 29.4
     - 10.6, 29.4
   * - ``func``, FF
     - 366.3, 9.2
     - 364.3, 9.2
     - 364.3, 9.2
   * - ``shift``, SS
     - 4556.8, 29.4
     - 4557.2, 34.0 (14,178 endpoints untimed)
     - 4556.7, 29.4
   * - ``shift``, FF
     - 4743.1, 9.2
     - 4748.4, 10.6 (14,178 endpoints untimed)
     - 4743.1, 9.2

The last column was run once by hand, in the flow's own timer with the routed database, each SDC and its corner's SPEF. It matches the flow's report within 2.0 ps, so the SDCs carry the flow's constraints. OpenSTA's 4748.4 ps at FF in shift mode is sign-off's 4748.8 ps on the same path, from ``u_apb.cr_wdata[3]`` into the lockup latch, where the flow's timer gives 5.3 ps less. The read-back first compared within 5 ps and failed there by 0.3 ps, so it now allows 10 ps and says why. The view netlist timed in OpenSTA with sign-off's own SS parasitics and the stand-alone SDC gave 19.5 and 28.9 ps, sign-off's ``setup/func/SS`` and ``hold/func/SS``.

The shift-mode hold of OpenSTA first looked close enough (+4.6 ps at SS), until the scan input of ``u_recip.r6_high[0]``, where sign-off finds the worst hold of the shift mode at FF, turned out to have no timed path at all. OpenSTA times 5,802 setup endpoints in shift mode against 25,242 in mission mode. ``report_edges`` on ``u_recip.u_gate.u_cell`` (``ICGx8DC_ASAP7_75t_L``) shows the arc without a condition from ``CLK`` to ``GCLK`` disabled by the constant on ``SE``, while the arcs with the condition ``ENA+(!ENA*SE)``, which is then true, carry only the fall. The project's own ``constraints/shift.sdc`` gives the same 14,180 unconstrained endpoints in OpenSTA, so the stand-alone SDC is not the cause. The read-back now fails when an endpoint is left untimed, and it fails on both shift-mode SDCs. That stays a listed miss until the parent's timer or the kit's clock-gate view is settled.

Each read-back was seen to fail on a broken copy of its view (``make check-views-cases``)::

   ok   check-views-cases: failed as expected (apb_paddr[0]: on M6)
   ok   check-views-cases: failed as expected (sources a file)
   ok   check-views-cases: failed as expected (in the flow)
   ok   check-views-cases: failed as expected (h_axis_tlast: output in the model)
   ok   check-views-cases: failed as expected (FAIL h_axis_tdata[5] setup)

``make check-views`` therefore ends in a failure, on the two shift-mode SDCs alone. What was not checked: the LEF was read by OpenROAD only, and no parent was placed or routed against it. The GDS was not run through DRC or LVS again, as it differs from sign-off's only in its date stamps. The Liberty models cover the mission mode only, and their clock tree arcs were printed but not compared with the own clock report. The SRAMs stay empty cells in the GDS and typical-only in timing.
