First routed tile
=================

The placed tile of the RTL of commit 7f2951a was taken through the clock tree, timing repair, global and detailed routing, fill and the GDS merge with the back-end scripts (``make signoff-inputs``, eight threads, about 15 minutes from synthesis). Two runs decided something.

Run ``lead-route-1`` (flow e2370db) repaired setup and hold in mission mode only, at SS and FF, and ended with no router violation and positive slack by the flow's own timing. The sign-off command's timing of a routed tile from the same scripts (``--only slack,electrical,clocks``) then failed hold in scan shift::

   fail hold/shift/FF: -0.063457 ns, u_apb.cr_wdata[5] to u_cmem.u_macro/wd_in[37]; 35 of 36157 endpoints miss
   fail hold/shift/SS: -0.038243 ns, scan_in[0] to u_apb.apb_prdata[31]/SI; 6 of 36157 endpoints miss

In mission mode the path from the APB registers to the configuration memory is a crossing, bounded for setup and cut for hold, so the repair never saw it. In scan shift ``clk`` and ``pclk`` run in phase and are timed together, so the same path, and the scan path into the APB registers, have real hold checks. The repair steps now load both modes at both corners (commit 434b32a).

Run ``lead-route-2`` (flow 434b32a):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lead-route-1``
     - ``lead-route-2``
   * - setup WNS at SS, mission
     - +23.1 ps
     - +24.6 ps
   * - hold WNS at SS, mission
     - +27.7 ps
     - +27.1 ps
   * - hold WNS at FF, mission
     - +4.8 ps
     - +4.9 ps
   * - hold WNS at SS and FF, shift
     - not repaired
     - +7.4 ps, +4.9 ps
   * - global route overflow
     - \-
     - 1,219 tracks (M2, M4, M6), worst bin 109%
   * - router violations
     - 0
     - 0
   * - hold buffers
     - \-
     - 4,495 cells, 2.6% of cell area
   * - utilization (cells, taps, macros)
     - \-
     - 55.7%

The slack figures are the flow's own, from placement-based parasitics after routing. Global routing ended with overflow, which detailed routing resolved; the tightest bin lies at the west edge of the array band (137 um, 65 um).

The project's clock report on ``lead-route-2``: 11,905 register and 13 SRAM clock pins on ``clk``; insertion delay 364 to 398 ps at SS (mean 380) and 217 to 246 ps at FF (mean 232); the 666 port registers within 17.1 ps of the mean at SS and 14.6 ps at FF, against 30 ps; every SRAM clock pin within 17 ps of the register mean; the worst clock-pin slew 50.5 ps (an SRAM pin). The cell report on the routed DEF finds no instance off the approved list and 13.1% SLVT among 105,563 logic instances.
