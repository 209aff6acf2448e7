Layout deck markers of the routed tile
======================================

The sign-off drc check runs the platform's KLayout deck on a draw of 10 um windows (88 of the tile's 440) and fails every rule that stock blocks do not break. A whole run takes over an hour, so the markers were hunted on single windows instead. Each window was cut from the GDS the way the check cuts it (every shape that touches the window plus a 0.6 um margin, kept whole, the pin shapes of the SRAM abstracts added as metal, and the nearest tap cell), and the deck was run on it flat with ``klayout -b``, four windows at a time. A marker that lies inside the pins of an SRAM abstract on its own layer was left out, as the check leaves it out. The windows were the check's own draw for seed 0, recomputed with wire counts taken from the routed DEF, plus the die edges with the ports, the SRAM edges and the array band.

Three runs were made:

- ``drc-1`` read the base tile (built at 07:11 to 07:17 from the work tree of commit 62af555 with the uncommitted changes of that time), 118 windows.
- ``drc-2`` read the final-stage GDS of the tile rebuilt with the routing change below (flow at b50a8b1 plus the uncommitted change, same synthesized netlist), 105 windows, 103 of them the same as in ``drc-1``. The power-grid script of that build held another uncommitted change of that time, which is why the stock V7.M8.AUX.2 count rose in some windows.
- ``drc-3`` read the GDS of the ECO stage, which is now the last stage, from a second rebuild of the same flow and netlist (the power-grid script again with the uncommitted change of its time), 16 windows: the twelve densest of the draw, (20, 2), two SRAM edges and the west port edge.

Router wires on M1
------------------

The only marker of ``drc-1`` outside the stock rules was one V0.M1.AUX.3 in window (20, 2)::

   <category>'V0.M1.AUX.3'</category>
   polygon: (201.6,20.376;201.6,20.394;201.618,20.394;201.618,20.376)
   V0.M1.AUX.3 : V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length

The V0 belongs to pin A1 of ``_136355_`` (AO21x1_ASAP7_75t_R), whose M1 has a horizontal arm exactly as tall as the V0. Net ``_039315_`` came down from M2 through two V1 vias at x = 201.609 um, 36 nm apart, and joined them with an M1 wire across that arm. Merged with the pin, the wire and the vias' M1 pads leave no pair of opposite V0 edges flush with M1. The flow allowed signal wires from M1 up (``signal_layers`` M1 to M7), and the router used M1 for 36,885 wire pieces and 1,104 patches in the base tile. Its one remaining violation was also on M1 (corner spacing of net ``_086676_`` at 215.55, 41.68 um). The platform's own flow starts signal routing on M2 and never draws router wire on M1, which is why stock blocks do not break this rule.

Global routing now sets the signal layers to M2 up to the top signal layer before it routes, and detailed routing gets M2 as its bottom layer. Both settings stay in the database, so the later stages inherit them, and the ECO stage's DEF holds no router wire on M1 either. The router still reaches the cells' M1 pins through V1 vias, and none of the V0.M1.AUX.3 markers came back in ``drc-2`` or ``drc-3``.

Markers at the SRAM pins
------------------------

Windows at the west and east edges of the SRAMs (for example (4, 2), (7, 6), (34, 0) and (37, 2)) hold M4.S.2, M4.S.3 and M4.S.4 markers between the abstracts' M4 pins and the router's wires. Every one of them lies inside the bounding box of its macro's M4 pins, so the check does not count them (114 M4.S.2, 197 M4.S.3 and 2 M4.S.4 in ``drc-1``). Nothing was changed for them.

Markers of the earlier run
--------------------------

The earlier sign-off run (``so-route3``) reported M4.W.5, M1.A.1, M3.A.1, V1.M2.EN.2, GCUT.AUX.1 and 229 slivers of a few nanometres in its first seven windows. None of these rules fired in any window of ``drc-1``, including the seven densest windows of the recomputed draw. The GDS of that run is no longer on the machine, so their cause could not be traced. A layout of one instance of every cell that the tile uses breaks no rule outside the stock list either, so none of them comes from the cells themselves. Router wire on M1, which is now gone, is the likely source of M1.A.1 but this was not shown.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Window (column, row)
     - Rule
     - ``drc-1``
     - ``drc-2``
     - ``drc-3``
   * - (20, 2), x 200.0 to 210.0 um, y 18.5 to 27.7 um
     - V0.M1.AUX.3
     - 1
     - 0
     - 0
   * - all windows read
     - rules outside the stock list
     - 1 (118 windows)
     - 0 (105 windows)
     - 0 (16 windows)

.. list-table::
   :header-rows: 1

   * - Figure
     - Base tile
     - ``drc-2`` tile
     - ``drc-3`` tile
   * - router wire pieces on M1
     - 36,885
     - 0
     - 0 (ECO stage)
   * - router patches on M1
     - 1,104
     - 0
     - 0 (ECO stage)
   * - router violations
     - 1 (M1 corner spacing)
     - 0
     - 0, and 0 after the ECO stage
   * - global route overflow
     - 1,304 tracks
     - 1,655 tracks
     - 1,407 tracks
   * - final setup WNS at SS, mission
     - +29.9 ps
     - +22.6 ps
     - +18.8 ps (ECO stage +18.8 ps)
   * - final hold WNS at FF, mission
     - +6.7 ps
     - \-0.3 ps
     - +6.1 ps (ECO stage +5.9 ps)

The slack figures are the flow's own, from each stage's extraction. The three tiles differ in placement as well, because the rebuilds also redid the stages before routing, so the slack moves are not the routing change's alone. The small hold miss at FF of the ``drc-2`` tile did not come back in the ``drc-3`` tile.

Not checked
-----------

The deck ran on windows only, never on the whole die, so a marker in a window outside these sets stays possible, and the ECO stage's GDS was read in 16 windows only. The sign-off command itself was not run on the new tiles, so its own draw of windows and its timing, electrical and LVS checks of them are still to come.
