First full sign-off run
=======================

The first run of ``signoff run signoff/mdet_tile.toml -j 4`` (run ``signoff-full-2``) read the routed tile of run ``lead-route-2`` (commit 434b32a). It was stopped after 77 minutes, with the deck checks far from done, to leave the machine to the CI run of the last commit; ``so-route3`` was still running when the session ended. Its GDS was stale: ``build/mdet_tile/final.gds`` had been written by ``lead-route-1`` before the database was rebuilt with the shift-mode hold repair, and the GDS stage had not been rerun. The deck checks of that run therefore compared two different layouts::

   FAIL  lvs   fail gds/wires: 1915731 wires, vias or pins of the database are missing from the GDS
               fail gds/cells: 617928 cells differ between the GDS and the database

Every other check of that run read the database, the netlist or the sources, which were consistent. The deck and layout checks were then run again on the tile of run ``lead-route-3`` (commit c7834e1, ``--only drc,lvs,routing,ir,clocks,slack``, run ``so-route3``), whose database and GDS come from one build.

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-full-2`` (``lead-route-2``)
     - ``so-route3`` (``lead-route-3``)
   * - lock, design, size, structure, placement, crossings, grid, equiv
     - pass
     - not run
   * - bench, coverage
     - pass (block period 255, pivot step 17; lines and branches above 90%)
     - not run
   * - macros, electrical, parasitics, slack (36 items), corners, power
     - pass
     - slack passes, 36 of 36; the others not run
   * - ir
     - fail by the check's own logs (VDD 5.1%, VSS 3.1%); the run was stopped before it printed the verdict
     - not finished
   * - lvs
     - fail (stale GDS)
     - pass, 7 of 7
   * - drc
     - not finished (20 of 88 windows when stopped), and its GDS was stale
     - not finished; its first seven windows hold markers of rules that stock blocks do not break (M4.W.5, M1.A.1, M3.A.1, V1.M2.EN.2, GCUT.AUX.1, and 229 unnamed slivers of a few nanometres)
   * - routing
     - not finished
     - not finished
   * - clocks, sdc, constrained, exceptions
     - not finished
     - not finished
   * - gatesim, rtl, mutants, goals, faults, record
     - not finished
     - not run

Static IR drop misses the 2% limit on both rails. On ``lead-route-2`` the worst drop on VDD is 32.1 mV (5.1%), at the supply pins of ``u_lmem1`` in the south-east corner, with an average drop of 15.3 mV; on VSS the worst is 19.4 mV (3.1%). No node of the grid stays within 8 mV of the supply, so the resistance sits in the whole stack from the M9 feed points down to the M1 rails, not only near the macros. The grid jumps from M2 to M5 in one via stack at the M5 strap pitch of 5.4 um and uses M1 and M2 rails of 0.018 um, and the macros' supply reaches them only through the M5 macro straps. The next power-grid run should add M3 and M4 straps in the array band, halve the M5 pitch, and widen the macro straps, judged by the sign-off command's ``ir`` check alone before routing. That run was not made in this session, and the item stays open.

The run gave no verdict, so the sign-off command's own record of it is only in the check folders of ``build/signoff/mdet_tile`` on the machine that ran it. What failed or did not finish stands in ``signoff/pending``. The deck checks take far longer on this tile than the half hour that a whole run was expected to need, mostly in DRC over 88 windows of 10 um; the next full run should start with nothing else on the machine.
