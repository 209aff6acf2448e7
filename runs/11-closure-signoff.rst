Closure sign-off
================

The closure candidate ``closure-2`` was built from a clean build folder at commit 89f57da, which carries the pin placement from a first placement, ``u_hmem5`` facing its own channel at the array's edge (run record "Global-route overflow"), one design repair a stage, and the sequencer fix for the word after EQUALIZE. ``make signoff-inputs`` at eight threads took about 12 minutes. The commits from there to 538cea3, the commit of the run, change only the bench, the model, the documents and the views' read-back, none of which is an input of a layout stage, so the database is that of the closing commit. The whole sign-off command ran on it with the bench of 538cea3, as ``signoff run signoff/mdet_tile.toml -j 4 --record`` (run ``signoff-full-4``), in 102 minutes.

The verdict was ``SIGNOFF OPEN``: 27 checks passed, and the only check short of a pass is ``mutants``, open in ``signoff/pending`` as a fault of the command. The tile is therefore not signed off. The run wrote ``runs/signoff.csv``.

::

   PASS  slack        36 of 36 items passed, 3508 s
   PASS  ir           2 of 2 items passed, 3877 s
   PASS  clocks       16 of 16 items passed, 4616 s
   PASS  gatesim      22 of 22 items passed, 5563 s
   PASS  rtl          7 of 7 items passed, 5683 s
   PASS  drc          3 of 3 items passed, 5893 s
           note: the deck ran on 88 of the die's 440 windows; --seed draws others
           note: 134133 markers lie in 14 rules that stock blocks break too, and are not judged
   OPEN  mutants      1 of 2 items passed, 6141 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large
   SIGNOFF OPEN mdet_tile (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures of ``signoff-full-4`` and the project's own checks on ``closure-2``
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of both modes and corners
     - +26.8 ps (SS, mission, into ``u_array.g_adder[3].z_re``)
   * - hold slack, worst
     - +9.5 ps (FF)
   * - static IR drop
     - 1.22% (7.72 mV) on VDD at ``u_lmem1``, 1.39% (8.75 mV) on VSS at a clock buffer on the north edge by ``u_ymem0``
   * - DRC
     - 0 markers outside the stock list in the 88 windows of seed 0; 134,133 markers of 14 stock rules, not judged
   * - LVS
     - 7 of 7 items pass
   * - port registers against their clock's mean arrival (sign-off)
     - 17.7 ps at SS and 11.8 ps at FF on ``clk``, under 1 ps on ``pclk``; mean arrival 383.1 and 235.9 ps on ``clk``, 355.1 and 198.3 ps on ``pclk``
   * - clock-pin slew (sign-off, TT)
     - at most 30.6 ps
   * - power on the workload, SS
     - 62.2 mW, of which 52.5 mW in the SRAMs
   * - coverage
     - 98.3% of lines, 96.8% of branches
   * - bench figures
     - ``mmse_block_cycles`` 255, ``pivot_cycles`` 17
   * - synthesized cells
     - 91,414 (91,141 without buffers and ties)
   * - die, core
     - 399.924 x 101.520 um (40,600 um2), core 397.764 x 99.360 um
   * - placed cells, cell area, utilization
     - 108,729, 14,452 um2, 56.5%
   * - wire length, router violations
     - 812,984 um, 0
   * - own clock report
     - port registers within 16.1 ps of the mean at SS and 10.3 ps at FF on ``clk``, 0.4 ps on ``pclk``; mean insertion 378.2 ps at SS and 230.9 ps at FF on ``clk``, 357.3 and 199.4 ps on ``pclk``
   * - own hold-buffer, utilization and cell reports
     - hold buffers 2.53% of cell area (4,477 cells, 365.8 um2); utilization 56.5%; 108,729 logic instances, 0 off the approved list, SLVT 22.55%
   * - own four-state reset check and scan flush, routed netlist
     - both pass; four chains of 1,501 and four of 1,500 flops, one lockup latch in chain 0

The layout picture is ``mdet_tile_routed_small.png`` (``make final-picture-small``).

Worst endpoints
---------------

``scripts/worst_paths.py`` lists the worst ten setup and hold endpoints of each mode at SS and FF from the run's per-endpoint tables. In the mission mode, the scan data pins (SI) of flops appear among the hold endpoints, because the timer checks hold on them with ``scan_en`` held at 0 too.

::

   func SS setup, worst 10 of 25244 endpoints
        +26.8 ps  u_array.g_adder[3].z_re[26]$_DFFE_PP_/D <- u_array.g_row[3].g_col[0].u_pe.acc_r[4]$_DFFE_PP_/QN
        +27.0 ps  u_array.g_adder[3].z_re[27]$_DFFE_PP_/D <- u_array.g_row[3].g_col[0].u_pe.acc_r[4]$_DFFE_PP_/QN
        +28.3 ps  u_llr.u_cancel.c_difference[23]$_DFFE_PP_/D <- u_llr.u_cancel.a_count[0]$_SDFFE_PP0P_/QN
        +28.7 ps  u_llr.u_cancel.c_difference[21]$_DFFE_PP_/D <- u_llr.u_cancel.a_count[0]$_SDFFE_PP0P_/QN
        +30.3 ps  u_array.g_adder[2].z_re[27]$_DFFE_PP_/D <- u_array.g_row[2].g_col[2].u_pe.acc_r[0]$_DFFE_PP_/QN
        +30.6 ps  u_array.g_row[0].g_col[2].u_pe.g_lane[0].product_q[33]$_DFF_P_/D <- u_array.ctl_kind[0]$_DFF_P_/QN
        +31.0 ps  u_llr.u_dim_i.g_bit[1].u_bit.llr[6]$_DFF_P_/D <- u_llr.block_mod[1]$_DFFE_PP_/QN
        +31.1 ps  u_llr.u_cancel.c_difference[25]$_DFFE_PP_/D <- u_llr.u_cancel.a_count[0]$_SDFFE_PP0P_/QN
        +32.1 ps  u_recip.r6_low[25]$_DFF_P_/D <- u_recip.r5_e[3]$_DFF_P_/QN
        +32.5 ps  u_array.g_adder[3].z_im[27]$_DFFE_PP_/D <- u_array.g_row[3].g_col[0].u_pe.acc_i[6]$_DFFE_PP_/QN
   func SS hold, worst 10 of 25024 endpoints
        +30.1 ps  u_recip.r2_d[13]$_DFF_P_/SI <- u_recip.r2_x0[2]$_DFF_P_/QN
        +31.1 ps  u_array.g_adder[3].z18_im[13]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_re[2]$_DFFE_PP_/QN
        +31.8 ps  u_recip.r3_x0[10]$_DFF_P_/SI <- u_recip.r2_x0[13]$_DFF_P_/QN
        +31.9 ps  u_array.g_adder[3].z18_im[0]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_im[11]$_DFFE_PP_/QN
        +32.8 ps  u_recip.r5_x0[6]$_DFF_P_/SI <- u_recip.r5_x0[7]$_DFF_P_/QN
        +33.1 ps  u_array.g_adder[3].z18_re[2]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_re[4]$_DFFE_PP_/QN
        +33.6 ps  u_array.g_adder[3].z18_re[7]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_im[7]$_DFFE_PP_/QN
        +33.7 ps  u_array.g_adder[2].z18_re[13]$_DFFE_PP_/SI <- u_array.g_adder[2].z18_re[12]$_DFFE_PP_/QN
        +33.7 ps  u_recip.r3_x0[1]$_DFF_P_/SI <- u_recip.r2_x0[11]$_DFF_P_/QN
        +33.7 ps  u_array.g_adder[2].z18_im[15]$_DFFE_PP_/SI <- u_array.g_adder[2].z18_im[10]$_DFFE_PP_/QN
   func FF setup, worst 10 of 25244 endpoints
       +372.6 ps  u_apb.apb_prdata[15]$_DFFE_PP_/SI <- scan_in[0]
       +390.2 ps  u_lout.spare_count[1]$_SDFF_PP0_/D <- llr_axis_tready
       +390.2 ps  u_hin.spare_data[0]$_DFFE_PP_/D <- h_axis_tvalid
       +390.5 ps  u_hin.spare_data[14]$_DFFE_PP_/D <- h_axis_tvalid
       +390.6 ps  u_hin.spare_data[5]$_DFFE_PP_/D <- h_axis_tvalid
       +392.1 ps  u_hin.spare_data[42]$_DFFE_PP_/D <- h_axis_tvalid
       +393.3 ps  u_lout.out_data[23]$_DFFE_PP_/D <- llr_axis_tready
       +393.7 ps  u_lout.out_data[10]$_DFFE_PP_/D <- llr_axis_tready
       +393.7 ps  u_lout.out_data[7]$_DFFE_PP_/D <- llr_axis_tready
       +393.8 ps  u_lout.out_data[5]$_DFFE_PP_/D <- llr_axis_tready
   func FF hold, worst 10 of 25024 endpoints
         +9.5 ps  u_recip.r2_d[13]$_DFF_P_/SI <- u_recip.r2_x0[2]$_DFF_P_/QN
         +9.6 ps  u_array.g_adder[3].z18_im[13]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_re[2]$_DFFE_PP_/QN
         +9.8 ps  u_recip.r3_x0[10]$_DFF_P_/SI <- u_recip.r2_x0[13]$_DFF_P_/QN
         +9.8 ps  u_array.row_m_q[1][2]$_DFF_P_/SI <- u_array.row_m_q[1][19]$_DFF_P_/QN
        +10.0 ps  u_array.g_adder[3].z18_im[0]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_im[11]$_DFFE_PP_/QN
        +10.0 ps  u_array.g_adder[0].z18_im[13]$_DFFE_PP_/SI <- u_array.g_adder[0].z18_re[5]$_DFFE_PP_/QN
        +10.0 ps  u_array.g_adder[1].z_re[13]$_DFFE_PP_/SI <- u_array.g_adder[1].z18_re[6]$_DFFE_PP_/QN
        +10.1 ps  u_array.g_adder[2].z18_re[13]$_DFFE_PP_/SI <- u_array.g_adder[2].z18_re[12]$_DFFE_PP_/QN
        +10.1 ps  u_apb.cr_wdata[14]$_DFFE_PP_/D <- apb_pwdata[14]
        +10.5 ps  u_array.g_adder[0].z18_re[14]$_DFFE_PP_/SI <- u_array.g_adder[0].z18_re[6]$_DFFE_PP_/QN
   shift SS setup, worst 10 of 25071 endpoints
      +4580.9 ps  u_apb.reset_error$_DFFE_PP_/D <- apb_paddr[6]
      +4603.8 ps  u_apb.apb_pslverr$_DFFE_PP_/D <- apb_paddr[6]
      +4656.6 ps  u_apb.state[1]$_DFFE_PP_/D <- apb_paddr[6]
      +4659.1 ps  u_apb.apb_pready$_DFFE_PP_/D <- apb_paddr[6]
      +4725.6 ps  scan_lockup_0/D <- u_apb.cr_wdata[6]$_DFFE_PP_/QN (latch setup)
      +4793.4 ps  u_apb.apb_prdata[2]$_DFFE_PP_/D <- apb_paddr[6]
      +4809.8 ps  u_csr.cr_rdata[13]$_DFFE_PP_/SI <- scan_lockup_0/Q
      +4811.2 ps  u_apb.apb_prdata[18]$_DFFE_PP_/D <- apb_paddr[6]
      +4811.5 ps  u_apb.apb_prdata[30]$_DFFE_PP_/D <- apb_paddr[6]
      +4811.7 ps  u_apb.apb_prdata[6]$_DFFE_PP_/D <- apb_paddr[6]
   shift SS hold, worst 10 of 25069 endpoints
        +30.1 ps  u_recip.r2_d[13]$_DFF_P_/SI <- u_recip.r2_x0[2]$_DFF_P_/QN
        +31.1 ps  u_array.g_adder[3].z18_im[13]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_re[2]$_DFFE_PP_/QN
        +31.8 ps  u_recip.r3_x0[10]$_DFF_P_/SI <- u_recip.r2_x0[13]$_DFF_P_/QN
        +31.9 ps  u_array.g_adder[3].z18_im[0]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_im[11]$_DFFE_PP_/QN
        +32.8 ps  u_recip.r5_x0[6]$_DFF_P_/SI <- u_recip.r5_x0[7]$_DFF_P_/QN
        +33.1 ps  u_array.g_adder[3].z18_re[2]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_re[4]$_DFFE_PP_/QN
        +33.6 ps  u_array.g_adder[3].z18_re[7]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_im[7]$_DFFE_PP_/QN
        +33.7 ps  u_array.g_adder[2].z18_re[13]$_DFFE_PP_/SI <- u_array.g_adder[2].z18_re[12]$_DFFE_PP_/QN
        +33.7 ps  u_recip.r3_x0[1]$_DFF_P_/SI <- u_recip.r2_x0[11]$_DFF_P_/QN
        +33.7 ps  u_array.g_adder[2].z18_im[15]$_DFFE_PP_/SI <- u_array.g_adder[2].z18_im[10]$_DFFE_PP_/QN
   shift FF setup, worst 10 of 25071 endpoints
      +4751.6 ps  scan_lockup_0/D <- u_apb.cr_wdata[6]$_DFFE_PP_/QN (latch setup)
      +4929.9 ps  u_csr.cr_rdata[13]$_DFFE_PP_/SI <- scan_lockup_0/Q
      +4958.3 ps  u_apb.reset_error$_DFFE_PP_/D <- apb_paddr[6]
      +4970.4 ps  u_apb.apb_pslverr$_DFFE_PP_/D <- apb_paddr[6]
      +4994.0 ps  u_apb.state[1]$_DFFE_PP_/D <- apb_paddr[6]
      +4995.0 ps  u_apb.apb_pready$_DFFE_PP_/D <- apb_paddr[6]
      +5060.0 ps  u_apb.apb_prdata[2]$_DFFE_PP_/D <- apb_paddr[6]
      +5066.6 ps  u_apb.cr_wdata[11]$_DFFE_PP_/D <- apb_psel
      +5066.6 ps  u_apb.cr_wdata[4]$_DFFE_PP_/D <- apb_psel
      +5066.9 ps  u_apb.cr_wdata[21]$_DFFE_PP_/D <- apb_psel
   shift FF hold, worst 10 of 25069 endpoints
         +9.5 ps  u_recip.r2_d[13]$_DFF_P_/SI <- u_recip.r2_x0[2]$_DFF_P_/QN
         +9.6 ps  u_array.g_adder[3].z18_im[13]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_re[2]$_DFFE_PP_/QN
         +9.8 ps  u_recip.r3_x0[10]$_DFF_P_/SI <- u_recip.r2_x0[13]$_DFF_P_/QN
         +9.8 ps  u_array.row_m_q[1][2]$_DFF_P_/SI <- u_array.row_m_q[1][19]$_DFF_P_/QN
        +10.0 ps  u_array.g_adder[3].z18_im[0]$_DFFE_PP_/SI <- u_array.g_adder[3].z18_im[11]$_DFFE_PP_/QN
        +10.0 ps  u_array.g_adder[0].z18_im[13]$_DFFE_PP_/SI <- u_array.g_adder[0].z18_re[5]$_DFFE_PP_/QN
        +10.0 ps  u_array.g_adder[1].z_re[13]$_DFFE_PP_/SI <- u_array.g_adder[1].z18_re[6]$_DFFE_PP_/QN
        +10.1 ps  u_array.g_adder[2].z18_re[13]$_DFFE_PP_/SI <- u_array.g_adder[2].z18_re[12]$_DFFE_PP_/QN
        +10.1 ps  u_apb.cr_wdata[14]$_DFFE_PP_/D <- apb_pwdata[14]
        +10.5 ps  u_array.g_adder[0].z18_re[14]$_DFFE_PP_/SI <- u_array.g_adder[0].z18_re[6]$_DFFE_PP_/QN

DRC beyond the drawn windows
----------------------------

The command's ``drc`` check runs the kit's deck on 88 of the die's 440 windows, drawn by a seed. Besides seed 0 in ``signoff-full-4``, four more draws ran on the GDS of ``closure-2``, each alone with its own output folder (``signoff run signoff/mdet_tile.toml --only drc --seed N -j 2``, runs ``drc-s1`` to ``drc-s4``, side by side, 38 to 39 minutes each). Each passed with no marker outside the rules that stock blocks break too.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Verdict
     - Markers in stock rules, not judged
   * - ``signoff-full-4``
     - 0
     - pass
     - 134,133 in 14 rules
   * - ``drc-s1``
     - 1
     - pass
     - 137,298 in 14 rules
   * - ``drc-s2``
     - 2
     - pass
     - 138,416 in 13 rules
   * - ``drc-s3``
     - 3
     - pass
     - 136,194 in 13 rules
   * - ``drc-s4``
     - 4
     - pass
     - 135,676 in 14 rules

The five draws together covered 244 distinct windows of the 440, counted by the centre of each window's cut GDS on a grid of 40 by 11 windows. The other 196 windows were never drawn and are unchecked. The stock rules seen were GATE.ACTIVE.S.4, LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2 and V7.M8.AUX.2. The same four seeds had also passed on ``closure-1`` (commit bd64715), the layout before the sequencer fix.

Mutants
-------

The check drew the same 50 mutants as before (only line numbers in ``rtl/mdet_seq.sv`` moved) and caught 24 of 30 over all modules, against 26 needed, and 19 of 20 in control logic. Mutant 104 is now caught by the programs test. The survivors are 0, 5, 13, 16, 26 and 27 over all modules and 107 in control logic. The command again did not try them for differences that no output uses ("the design is too large"); run ``so-mut-pat`` set ``patience = 8`` and got the same message, so the key does not reach that analysis. ``runs/04-mutants.rst`` argues each survivor and records what was tried; the row stays in ``signoff/pending`` with a ``tool:`` reason.

The sequencer fix
-----------------

Writing the programs test showed that the sequencer skipped the word after an EQUALIZE and ran the word after it twice, which the standard image hides with two END words after each EQUALIZE. Commit 89f57da fixes it in ``rtl/mdet_seq.sv`` (the flag ``word_held``), the specification runs the words after EQUALIZE in address order, and a phase of the programs test fails on the RTL before the fix (an extra MRC packet, then the LLR unit's assertion) and passes after it. The linear MMSE block period stayed at 255 cycles and the pivot step at 17 (run ``so-eqfix-bench``).

Flow changes since ``lead-route-4``
-----------------------------------

Extraction, ``write_spef`` and ``read_spef`` now stand in one procedure, ``extract_routed``, used by the ECO, final and view stages and the clock report. The design repair with the case analysis lifted is the stage's only ``repair_design``: the second call that followed it in ``pins1`` resized and inserted nothing, and on the same placement the repair stage gave 22,402 against 22,315 um2 (+0.4%), +21.1 against +21.2 ps SS setup and +6.3 against +6.9 ps FF hold, and 3,507 against 3,504 hold buffers (runs ``pins2`` and ``pins1``). These small differences come from the timing repair taking another course from an unchanged start, and they are listed here as they are. Commit 0b8bf6c moved the core geometry and band edges that the macro and pin placement both computed into ``flow/bands.tcl``; a clean build of it (run ``bands``) gave a netlist and an ECO DEF identical to those of ``closure-2``, so this sign-off stands for it.

Not run or not met
------------------

- The mutant bar over all modules is missed (24 of 30, 26 needed), as above.
- Global routing ends with 648 tracks of overflow, all with free tracks, before detailed routing (run record "Global-route overflow").
- 196 of the 440 DRC windows were never drawn and are unchecked.
- The release run (``make signoff`` from a fresh clone of a release commit, and ``signoff run --release``) was not made.
- The rtl check compares 1,098 of 37,085 points by 20,000 random cycles and not by proof (the SRAM write enables), as the command notes.
