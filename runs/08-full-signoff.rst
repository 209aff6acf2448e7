Full sign-off of the new RTL and power grid
===========================================

The tile was rebuilt from a clean build folder at commit 6d70852 (RTL 5b97b88, with the power grid, signal layers and ECO stage of the commits before it), as run ``lead-route-4``. ``make signoff-inputs`` ran synthesis, the layout through routing, the ECO stage and the GDS in about 15 minutes at eight threads. The whole sign-off command then ran on it with the bench of d813c80, as ``signoff run signoff/mdet_tile.toml -j 4 --record`` (run ``signoff-full-3``), in 84 minutes with nothing else on the machine but the project's own checks.

The verdict was ``SIGNOFF OPEN``: 27 checks passed, and the only check short of a pass is ``mutants``, which is listed in ``signoff/pending`` as a fault of the command (it did not try the survivors for unused differences, "the design is too large"). The tile is therefore not signed off. The run wrote ``runs/signoff.csv``, the command's record of its main figures, which later runs compare against.

::

   PASS  ir           2 of 2 items passed, 2888 s
   PASS  drc          3 of 3 items passed, 4843 s
           note: the deck ran on 88 of the die's 440 windows; --seed draws others
   PASS  slack        36 of 36 items passed, 3060 s
   PASS  gatesim      22 of 22 items passed, 4316 s
   OPEN  mutants      1 of 2 items passed, 5052 s
   SIGNOFF OPEN mdet_tile (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures of ``signoff-full-3`` and the project's own checks on ``lead-route-4``
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of both modes and corners
     - +19.5 ps (SS, mission, ``u_llr.u_cancel``)
   * - hold slack, worst
     - +9.2 ps
   * - static IR drop
     - 1.22% (7.72 mV) on VDD and 1.29% (8.10 mV) on VSS, both at ``u_lmem1``
   * - DRC
     - 0 markers outside the stock list in 88 windows; 134,318 markers of 13 stock rules, not judged
   * - LVS
     - 7 of 7 items pass
   * - port registers against their clock's mean arrival (sign-off)
     - 11.4 ps at SS, 16.5 ps at FF on ``clk``, under 1 ps on ``pclk``
   * - clock-pin slew (sign-off, TT)
     - at most 29.3 ps
   * - power on the workload, SS
     - 62.1 mW, of which 52.5 mW in the SRAMs
   * - coverage
     - 97.8% of lines, 96.5% of branches
   * - bench figures
     - ``mmse_block_cycles`` 255, ``pivot_cycles`` 17
   * - die, core
     - 399.924 x 101.520 um (40,600 um2), core 397.764 x 99.360 um
   * - placed cells, cell area, utilization
     - 109,158, 14,466 um2, 56.5%
   * - own clock report
     - port registers within 12.0 ps of the mean at SS and 14.8 ps at FF; insertion 378 to 405 ps at SS and 228 to 253 ps at FF; clock-pin slew at most 50.7 ps (``u_hmem3``); SRAM clocks within 18 ps of the register mean
   * - own hold-buffer and cell reports
     - hold buffers 2.58% of cell area; 0 cells off the approved list; SLVT 21.5% of logic instances
   * - own four-state reset check and scan flush, routed netlist
     - both pass; chains of 1,500 and 1,501 flops, one lockup latch

The DRC check also counted markers of GCUT.AUX.1, M2.A.1, V1.M2.EN.2 and others in the raw reports of some windows. Each read lies in the margin of 0.6 um that a window is cut with, outside the window itself, where the cut leaves a via's or a gate's other half out, so the check does not count them. The window draw follows seed 0; the other 352 windows were not checked.

The directed tests of R14 to R19 of the design review were also run in the two grouped bench runs (``requests`` and ``resets``) on the RTL of 62af555, before the fixes of 5b97b88, with the bench of d813c80 (run ``prefix-groups``). Both runs fail there, on the tests that the fixes answer::

   ERROR order, cycle 57364 (71705.000 ns): packet 4 beat 0: data 12452ce325fc2737 tlast 0, expected ba6e81cc7f7f7f81 tlast 0; ...
   ERROR short_core_reset, cycle 119327 (149159.300 ns): APB_STATUS.CORE_IN_RESET was 1 in 0 reads, one every second pclk cycle, for a pulse 8 clk edges in
   BENCH FAIL requests: 320 errors
   BENCH FAIL resets: 16 errors

The other four tests pass on both versions of the RTL.

What was not run: a second draw of DRC windows (``--seed``) and a release run. The hand-off views (LEF, netlist, SDC, Liberty and SPEF at SS and FF) were built from this layout's ECO database with ``make views``, each corner in a session of its own; no check compares them.
