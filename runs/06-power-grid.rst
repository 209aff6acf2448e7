Power grid
==========

The first sign-off run missed the static IR drop limit of 2% (12.6 mV) on both rails. Run ``ir-1`` repeated the sign-off command's ``ir`` check on a build of commit 5b97b88 (with uncommitted changes to the back-end scripts) and the first grid, with nearly the same figures::

   fail drop/VDD: 5.1402 % (at most 2), 32.4 mV at u_lmem1.u_macro (351.338, 11.904)
   fail drop/VSS: 3.0956 % (at most 2), 19.5 mV at u_hmem0.u_macro (9.44, 79.104)

The check cannot judge a placed tile. It extracts the parasitics for the power analysis from the routed wires, and on the placed DEF it stopped with "extraction found no routed net". Each grid was therefore judged on the routed tile.

Cause
-----

The check's currents and voltages show where the drop arises. The tile draws 62.6 mW at SS, of which the thirteen SRAMs draw 52 mW, so the worst drop is at a macro and the rails and the M2 to M5 via stacks carry almost nothing. No cell was within 9.0 mV of the supply on VDD, and cells within 2 um of a feed point lost 11 to 21 mV. Each feed point is a square of the M9 strap's width (1.6 um), and none lay over an M8 strap of its own net. The whole current of a feed point (7 to 9 mA) therefore ran about 8 um along one M9 strap before it reached M8, which costs 15 to 17 mV at the two feed points next to ``u_lmem1`` (0.4 ohm a square). The rest of the drop at ``u_lmem1`` lay in the spread through the M8 and M9 mesh and in the stack above the macro: its M4 rails reach M6 only through the M5 macro straps (two cuts of V5 on each crossing), and M7 crossed it every 10.8 um.

Fix
---

The grid below M5 is unchanged. Above it:

.. list-table::
   :header-rows: 1

   * - Layer
     - First grid (um)
     - New grid (um)
   * - M5 over the SRAMs
     - 0.12 at 2.7
     - 0.216 at 2.7
   * - M7
     - 0.544 at 10.8
     - 0.544 at 5.4
   * - M8
     - 1.6 at 12.5
     - 2.0 at 6.25, in VDD and VSS pairs 1.5 um below and above the feed rows
   * - M9
     - 1.6 at 12.5
     - 2.0 at 12.5, centred on the feed points

With the M8 pairs on the feed rows, each feed point's square overlaps an M8 strap of its own net. M8 and M9 are at the kit's maximum width of 2.0 um, and the M8 pairs keep the minimum spacing of 1.0 um. At a width of 0.216 um the macro straps get four cuts of V5 where they cross M6. Macro straps every 1.35 um (runs ``ir-3`` and ``ir-4``) lowered the worst drop by a further 0.6 mV, but raised the overflow of global routing by about 60%, so the pitch stays at 2.7 um. The core's M5 straps stay at 0.12 um, because the cells draw little current. No M3 or M4 straps were added. The via cut pitches of V6 and V8 are as before.

Runs ``ir-2`` and ``ir-3`` took the routed database of ``ir-1``, replaced its supply wires with the grid under test and ran the ``ir`` check on that layout. With the first grid put back this way, the DEF's pins, vias and supply wires were identical to those of ``ir-1``. Runs ``ir-4`` to ``ir-7`` are builds from the power grid stage on at commit b50a8b1 (``ir-4`` and ``ir-7`` to the final stage, ``ir-5`` and ``ir-6`` to global routing), with the grid change uncommitted and with uncommitted changes to the global and detailed routing scripts that start signal wires on M2 (an earlier form of commit 328dd50). Run ``ir-8`` is the ``ir`` check on the final stage of ``ir-7``, which has the new grid. Every build kept the outline of 397.764 by 99.360 um of core, given on the command line, because the netlist of 5b97b88 is smaller and would otherwise have shrunk the die.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD worst
     - VSS worst
     - VDD average
   * - ``ir-1``
     - first grid, full build
     - 5.14% (32.4 mV), ``u_lmem1``
     - 3.10% (19.5 mV), ``u_hmem0``
     - 15.8 mV
   * - ``ir-2``
     - M7, M8 and M9 as new, core and macro M5 straps 0.216 at 5.4 and 2.7
     - 1.22% (7.69 mV), ``u_lmem1``
     - 1.28% (8.07 mV), ``u_lmem1``
     - 1.74 mV
   * - ``ir-3``
     - as ``ir-2``, core M5 straps 0.12, macro straps 0.216 at 1.35
     - 1.13% (7.10 mV), ``u_lmem1``
     - 1.24% (7.82 mV), ``u_lmem1``
     - 1.82 mV
   * - ``ir-4``
     - as ``ir-3``, full build to the final stage
     - 1.13% (7.09 mV), ``u_lmem1``
     - 1.24% (7.81 mV), ``u_lmem1``
     - 1.83 mV
   * - ``ir-8``
     - new grid, on the final stage of ``ir-7``
     - 1.22% (7.71 mV), ``u_lmem1``
     - 1.28% (8.09 mV), ``u_lmem1``
     - 1.78 mV

The check on the new grid (``ir-8``) reads::

   pass drop/VDD: 1.2237 % (at most 2), 7.71 mV at u_lmem1.u_macro (351.338, 11.904)
   pass drop/VSS: 1.284 % (at most 2), 8.09 mV at u_lmem1.u_macro (351.338, 11.52)
   fail pending/*: nothing fails under the pending row mdet_tile:ir: remove the row

The pending row for ``ir`` can be removed once a sign-off run confirms the drop on the ECO stage's layout.

Routing
-------

Global routing was compared on builds of the same flow (b50a8b1 with the routing scripts' changes), from the power grid stage on. Overflow is counted against the adjusted capacity, first after the initial route and then after the repairs of the global route stage. Setup is the worst slack at SS on ``clk``.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Overflow (tracks)
     - Worst layers
     - Setup at global route, before and after repair (ps)
   * - ``ir-5``
     - first grid
     - 1,397, then 1,676
     - M6 605, M4 431, M2 350
     - -3.4, +13.1
   * - ``ir-4``
     - as ``ir-3`` (macro straps at 1.35)
     - 2,422, then 2,284
     - M6 977, M4 682, M2 664
     - -27.9, +3.2
   * - ``ir-6``
     - as ``ir-3``, with M7 at 10.8
     - 2,111, then 2,060
     - M6 958, M2 576, M4 543
     - -29.8, +17.1
   * - ``ir-7``
     - new grid
     - 1,474, then 1,461
     - M6 557, M4 468, M2 415
     - -1.6, +11.1

Every overflowed edge had free tracks in all four runs. Although the grids take no track of M2, M4 or M6, the dense macro straps of ``ir-4`` raised the overflow by about 60%, and the denser M7 by 15%. With the new grid (``ir-7``) the overflow after the first route is 5% above the first grid's and lower after the repairs, and the detailed router ended with no violation. Its final stage gave a setup slack of +15.3 ps at SS and a hold slack of +0.8 ps at FF.

Not run on the new grid: the ECO stage, the GDS, the deck checks (DRC and LVS) and timing sign-off. The M8 and M9 straps sit at the deck's maximum width (M8.W.5, M9.W.5) and the M8 pairs at its minimum spacing, so DRC should be run before the grid is relied on.
