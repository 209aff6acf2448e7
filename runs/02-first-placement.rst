First placement of the whole tile
=================================

The RTL of commit 8fa5e44 was taken through synthesis, floorplan, macro and pin placement, power grid, taps, the scan swap, timing-driven global placement, scan stitching and detailed placement with the flow of commit d5ae931 (run ``lead-place-2``, ``make place BUILD=build/lead/syn THREADS=4``, about three minutes). Synthesis gave 94,381 cells with 11,989 registers. The outline came from 53% utilization of the scan-swapped netlist: a die of 399.9 by 101.5 um (core 397.8 by 99.4 um), aspect 4.0, and 54.4% utilization after placement (13,749 um2 of cells and 7,765 um2 of macros). The database holds 104,243 instances with taps and fill, the eight chains hold 1,498 or 1,499 flops each, and the cell report finds no instance off the approved list and 9.5% SLVT.

Setup at SS with ideal clocks, placement parasitics, scan flops, 5% derates and 30 ps of uncertainty:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS ``clk``
     - -32.9 ps (limit for this stage: -62 ps, 5% of the period)
   * - TNS ``clk``
     - -146 ps
   * - worst hold, ideal clocks
     - +33.5 ps
   * - global placement overflow
     - 0.099
   * - routing estimate, worst 1% of bins
     - 1.108 of the target
   * - repair at placement
     - 75 buffers, 62 cells resized

The worst paths end in the row adders' imaginary sum, the element's one-stage 18x18 product and the LLR unit's gain-scale multiply. All are a few gate delays over, and are left to repair after the clock tree::

   u_array.g_adder[0].z_im[27]                        -32.9 ps
   u_array.g_adder[0].z_im[26]                        -19.5 ps
   u_llr.u_gain.s2_k_mant[12]                         -13.6 ps
   u_array.g_row[1].g_col[2].u_pe...product_q[26]     -13.4 ps

An earlier run of the same RTL with the flow scripts still in progress (``lead-place-1``) gave -20.2 ps, with its worst path into the element's multiplier. The layout picture shows the array band between about 125 and 250 um from the west edge, the channel memories along the north-west edge, and the vector and LLR memories to the east, as planned. The stage met the 5% criterion, so no RTL change followed from it. Routing congestion was judged only from the placer's estimate.
