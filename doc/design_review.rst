Design review of the tile plan
==============================

The plan was checked before design work by working concrete cases through it: ordinary block traffic, limits and mode changes, and the timing, area and clock budgets. Each finding below has a failing case, the change made to the plan, and the test or run that covers it. Test names are runs of the top-level testbench (``+test=NAME``) unless stated otherwise. The runs ``requests`` and ``resets`` each run several tests one after the other, each from power-up, and the part named in brackets is the test that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Block n+1 reads ``H(5)`` for its build while block n equalizes. A new ``H(5)`` arrives and is written. Block n+1 then writes its filter, built from the old matrix, over the new one, and every later block on index 5 uses a stale filter without a flag.
     - high
     - A generation bit for each index. A write-back whose matrix was replaced after the build read it is dropped and sets ``ERR.WB_DROP``.
     - ``+test=requests`` (its ``hupdate`` part)
   * - R2
     - The 128-cycle build counted only multiplier issue cycles. With broadcast, drain and register-file write it is 44 + 4P cycles, so P = 22 gives 260 cycles a block (98.5 M vectors/s).
     - medium
     - P at most 21 for the rate (20 planned). The reciprocal unit accepts one input a cycle, so the gain reciprocals hide under the W phase.
     - ``+test=workload``: ``mmse_block_cycles`` at most 256 and ``pivot_cycles`` at most 21
   * - R3
     - One valid bit cannot say whether an index holds ``H`` or a filter. After a core reset alone, or an MRC or SIC block on an index that holds an MMSE filter, the tile builds from ``W`` or uses the wrong gains.
     - high
     - A state for each index (empty, channel, filter), cleared by the core reset. Only linear MMSE writes back. A block whose mode does not fit the state gives zero LLRs in a full packet and sets ``ERR.STATE``.
     - ``+test=states``
   * - R4
     - With two multipliers an element equalizes in 64 cycles, but a two-lane LLR unit writing one 64-bit word a cycle still needs 128, so the extra multipliers do no work.
     - medium
     - The LLR lanes and the LLR write width scale with ``MULTS_PER_PE``, with a symbol buffer before the LLR unit.
     - trial synthesis record of the parameter choice in runs/
   * - R5
     - The kit's model of ``fakeram_256x64`` ORs each write into the stored word, so the first matrix reads back X and later ones read old OR new.
     - medium
     - The project's own overwrite models of both macros, with read data one cycle after the read.
     - ``tb/sram_model_tb.sv``
   * - R6
     - The output stalls with ``llr_axis_tvalid`` high and the output unit's clock gate closed. A core reset then leaves the gated flops unreset, and a stale beat leaves after the reset. Gated flops also stay X after power-up.
     - high
     - Every clock gate opens while its domain is in reset, and the internal reset lasts at least two cycles.
     - ``+test=backpressure``; four-state simulation of the control outputs after reset
   * - R7
     - The block exponent of ``H(3)`` has no storage once seven other matrices arrive before block 3 is built, so 16 to 256-QAM LLRs are mis-scaled.
     - medium
     - The gain word of each index holds four 14-bit gains and the 8-bit exponent, rewritten with the filter's exponent at write-back.
     - ``+test=exponents``
   * - R8
     - Firmware holds ``rst_n`` low and writes N0 over APB. The core never acknowledges, ``apb_pready`` stays low and the bus hangs.
     - medium
     - The core reset status is synchronised into ``pclk``. Such accesses complete with ``apb_pslverr`` and no effect, and set a sticky flag.
     - ``+test=resets`` (its ``core_reset`` part)
   * - R9
     - Sixteen elements need about 6,600 um2 of cells, 70% of a 106 um array band before buffers, so the array spreads into its neighbours and the bus-length claim fails.
     - high
     - An array band of about 130 um for about 60% local density. The channel-memory row starts at the west edge and the configuration memory moves under it.
     - placement run record in runs/ (the array band as placed); band density and bus lengths are not measured yet
   * - R10
     - An SRAM clock pin (25 fF) hung on a leaf after the tree raises its slew from 27 to 81 ps and leaves 958 SRAM inputs with an unknown clock arrival for hold.
     - high
     - SRAM clock pins are tree sinks from the start, each on its own leaf driver, balanced with the flops.
     - clock tree run record: SRAM arrival against the flops, clock slew
   * - R11
     - Port skid registers behind unit clock gates and a west-fed trunk give about 84 ps of skew, and about 40 ps between the strip's ends at the fast corner, against a 30 ps port window.
     - medium
     - Port registers are not gated. The stem runs to the centre before the trunk splits, and every gated net gets its own tree. The window is checked at SS and FF.
     - clock tree run record in runs/: port-register arrival window at SS and FF
   * - R12
     - AO322 has seven inputs and an integer drive, so a name-based list keeps it and the cell report passes on a wrong list.
     - medium
     - The cell-list script counts input pins from Liberty.
     - cell-list test on a netlist that uses AO322
   * - R13
     - An outline sized at 53% before the scan swap starts at 55% after it, and a reset gate on every flop adds up to 10,000 instances.
     - medium
     - The outline is sized from the scan-swapped netlist, and only control state is reset.
     - trial synthesis cell count and utilization record in runs/

A second reading of the plan against the requirements worked six cases of requests and resets through it. Each case below held for the plan. Where the design already handled it, the fix column says so, and the case was still given a directed test.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - Index 5 holds ``H0``, and a block measured under it waits in the vector store behind seven others. ``H1`` for index 5 arrives and is written at once, so the waiting block is detected with ``H1``, without a flag. Nothing at the ports tells the estimator when a block has read its index.
     - high
     - A complete matrix waits, with ``h_axis_tready`` low once its buffer is full, until every block that was complete in the same cycle or before it on its index has read that index. Blocks and matrices on one index take effect in the order in which their last beats are accepted. Release 1.2 extends the wait to a block whose last beat still waits in the vector input buffer.
     - ``+test=requests`` (its ``order`` part, and in 1.2 its ``overtake`` part), each of which fails on the RTL before its fix
   * - R15
     - Two matrices for one index arrive during a linear MMSE build on it. The generation bit flips twice and matches the value that the build read, so the filter from the oldest matrix is written back over the newest.
     - high
     - Already handled in the RTL: the matrix input tracks the last two reads and marks a tracked index as written at every matrix, which drops the write-back. The reference model had the same fault and now drops it too.
     - ``+test=requests`` (``wb_twice``)
   * - R16
     - A core reset of two ``clk`` cycles falls between ``pclk`` edges, so ``APB_STATUS.CORE_IN_RESET`` never shows it, and an access that was crossing to the core when the reset began arrives after it and is performed without an error.
     - medium
     - The internal core reset lasts at least 48 ``clk`` cycles (60 ns), which the APB domain always sees and which outlasts the request's crossing. An error always means that the access had no effect.
     - ``+test=resets`` (``short_core_reset``), which fails on the RTL before the fix
   * - R17
     - An APB write to the configuration memory waits for a block boundary. ``presetn`` is pulsed and the master writes ``N0``. The waiting write would then complete the new transfer.
     - medium
     - Already handled: the core drops a waiting access when its synchronised request falls, and the internal APB reset lasts at least two ``pclk`` cycles, long enough for the fall to be seen.
     - ``+test=resets`` (``apb_reset_cancel``)
   * - R18
     - Matrices and blocks arrive after power-up before software has loaded the configuration memory, so the sequencer runs random words and holds the memory, and after a core reset alone blocks resume with the reset value of ``N0``.
     - medium
     - Already handled: ``CTRL.RUN`` is cleared by the core reset, no block starts while it is 0, and configuration-memory accesses then complete at once.
     - ``+test=requests`` (``run_gate``)
   * - R19
     - After a core reset alone, a source that is not reset sends the rest of a cut matrix or block, which the tile takes as a new one.
     - low
     - Already handled for alignment: every matrix and block ends at its ``tlast``, so the remainder of a matrix is dropped with ``ERR.H_FRAME`` and the remainder of a block gives one zero packet with ``ERR.Y_FRAME``, and the next ones are received whole. The interface document states this outcome.
     - ``+test=resets`` (``cut_stream``)

Lesser points, also taken into the plan:

- ``apb_pready`` is low while the APB domain is in reset, so a transfer started in the first cycle after ``presetn`` rises waits (``+test=resets``, its ``apb_reset`` part).
- A core reset cuts an ``llr_axis`` packet without ``tlast``, and the interface document states how the decoder must treat it (``+test=backpressure``).
- An APB access to the configuration memory waits for the sequencer's block boundary (``+test=workload`` loads the memory while idle; the ``apb_reset`` part of ``+test=resets`` reads it back during traffic).
- Reads of the vector store win over writes, with ``y_axis_tready`` low in that cycle (every run with back-to-back blocks).
- The power grid needs M7 straps to join M6 to the M8 and M9 mesh (power grid script).
- Static IR drop is analysed from feed points on a 50 um grid, not from whole straps (sign-off configuration).
