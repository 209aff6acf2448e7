Integration notes
=================

The tile is one flat hard block, ``mdet_tile``, with its own clock tree, power grid and thirteen SRAM macros. The modem places four copies in the strip between the channel estimator to the north and the LDPC decoder to the south. This note lists what the level above must provide and what it can rely on. Port behaviour is in the interface document, and the block's size, pins and grid are in the specification's floorplan section.

Clocks and resets
-----------------

``clk`` is the core clock, 800 MHz in mission mode and 100 MHz during scan shift. ``pclk`` is the APB clock, 100 MHz, asynchronous to ``clk`` in mission mode. During scan shift both clocks must be driven at 10 ns and in phase, because the scan chains pass from ``pclk`` registers to ``clk`` registers through lockup latches and are timed together.

``rst_n`` and ``presetn`` are asynchronous, active low, and may be asserted and released at any time, each alone. The tile synchronises each in its own domain and resets synchronously, so its clock must run for at least three cycles while the reset is low. No reset sequencing between the two is needed.

Port timing
-----------

The port budgets of the specification hold from the mean clock arrival at the tile's registers. The level above must deliver the north stream inputs at most 500 ps after its clock edge at the tile's pin and accept the outputs 500 ps after the edge, the south stream 560 ps, and APB 4.5 ns on ``pclk``. The Liberty views that the flow writes at the slow and fast corners include the tile's clock insertion delay in every arc, so the level above times against them with ideal or propagated clocks as usual. Every data input expects a driver no weaker than ``BUFx2_ASAP7_75t_R`` and every output is characterised into 5 fF plus the wire.

Software
--------

The configuration memory has no reset and no default contents. After power-up, software loads the 128-word image of the specification through ``CMEM_ADDR``, ``CMEM_WDATA_LO`` and ``CMEM_WDATA_HI``, writes ``N0``, ``LLR_SHIFT`` and, where the image changed, ``PROG``, and then sets ``CTRL.RUN``. The image survives a core reset, so after one software only sets ``RUN`` again. Every filter index is empty after a core reset, so the channel estimator must send each matrix again before blocks that use it.

The decoder
-----------

Packets leave in block order, stream-major, with ``tlast`` on the last beat. When the core reset begins during a packet, the packet ends without ``tlast``, and the first beat after the reset belongs to a new packet. The decoder's input must therefore be reset with the tile's core, or drop a partial packet when the system's reset controller reports the tile's core reset.

Power
-----

The tile's supplies ``VDD`` and ``VSS`` are pins on its M9 straps. The modem's upper grid must land on them at points no more than 50 um apart along each strap, which is how the tile's static IR drop was analysed. Signal wires use M2 to M7, M1 holds only the cells' pins, and M8 and M9 inside the tile carry power only. The level above routes no signal over the tile.
