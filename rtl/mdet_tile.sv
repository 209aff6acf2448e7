module mdet_tile #(
  parameter int MULTS_PER_PE = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [95:0] h_axis_tdata,
  input  logic [15:0] h_axis_tuser,
  input  logic        h_axis_tvalid,
  input  logic        h_axis_tlast,
  output logic        h_axis_tready,

  input  logic [95:0] y_axis_tdata,
  input  logic [15:0] y_axis_tuser,
  input  logic        y_axis_tvalid,
  input  logic        y_axis_tlast,
  output logic        y_axis_tready,

  output logic [63:0] llr_axis_tdata,
  output logic        llr_axis_tvalid,
  output logic        llr_axis_tlast,
  input  logic        llr_axis_tready,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // core reset
  // the internal reset is held for 48 cycles after the synchroniser releases it, so that the APB
  // domain always sees it and an access already on its way to the core arrives while it lasts
  logic       core_release;
  logic [5:0] core_hold;
  logic       core_reset_last;
  logic       rst;

  mdet_sync #(.WIDTH(1)) u_rst_core (
    .clk(clk),
    .d(rst_n),
    .q(core_release)
  );

  always_ff @(posedge clk) begin
    if (!core_release) begin
      core_hold <= 6'd47;
    end else if (core_hold != 6'd0) begin
      core_hold <= core_hold - 6'd1;
    end
    core_reset_last <= rst;
  end

  assign rst = !core_release || core_hold != 6'd0;

  // apb reset
  logic apb_release;
  logic apb_reset_last;
  logic apb_reset_before;
  logic prst;

  mdet_sync #(.WIDTH(1)) u_rst_apb (
    .clk(pclk),
    .d(presetn),
    .q(apb_release)
  );

  always_ff @(posedge pclk) begin
    apb_reset_last <= prst;
    apb_reset_before <= apb_reset_last;
  end

  assign prst = !apb_release || (apb_reset_last && !apb_reset_before);

  // core reset status in the apb domain, taken from a register of the core domain
  logic core_in_reset;

  mdet_sync #(.WIDTH(1)) u_rst_status (
    .clk(pclk),
    .d(core_reset_last),
    .q(core_in_reset)
  );

  // apb to core crossing
  logic        cr_req;
  logic [4:0]  cr_addr;
  logic        cr_write;
  logic [31:0] cr_wdata;
  logic        cr_ack;
  logic        cr_err;
  logic [31:0] cr_rdata;

  mdet_apb u_apb (
    .pclk(pclk),
    .prst(prst),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_in_reset(core_in_reset),
    .cr_req(cr_req),
    .cr_addr(cr_addr),
    .cr_write(cr_write),
    .cr_wdata(cr_wdata),
    .cr_ack(cr_ack),
    .cr_err(cr_err),
    .cr_rdata(cr_rdata)
  );

  // registers and configuration memory
  logic        ctrl_run;
  logic [31:0] n0;
  logic [2:0]  csr_llr_shift;
  logic [6:0]  prog_mrc;
  logic [6:0]  prog_mmse;
  logic [6:0]  prog_sic;
  logic        cm_rd;
  logic [6:0]  cm_addr;
  logic [63:0] cm_rdata;
  logic        cm_hold;
  logic        seq_idle;
  logic        st_busy;
  logic        ev_state_err;
  logic        ev_pivot_sat;
  logic        pivot_cycles_valid;
  logic [7:0]  pivot_cycles;
  logic        ev_h_frame;
  logic        ev_wb_drop;
  logic        ev_y_frame;
  logic [3:0]  blocks_stored;
  logic        ev_blocks_done;
  logic        cmem_ce;
  logic        cmem_we;
  logic [6:0]  cmem_addr;
  logic [63:0] cmem_wdata;
  logic [63:0] cmem_rdata;

  mdet_csr u_csr (
    .clk(clk),
    .rst(rst),
    .test_en(scan_en),
    .cr_req(cr_req),
    .cr_addr(cr_addr),
    .cr_write(cr_write),
    .cr_wdata(cr_wdata),
    .cr_ack(cr_ack),
    .cr_err(cr_err),
    .cr_rdata(cr_rdata),
    .ctrl_run(ctrl_run),
    .n0(n0),
    .llr_shift(csr_llr_shift),
    .prog_mrc(prog_mrc),
    .prog_mmse(prog_mmse),
    .prog_sic(prog_sic),
    .cm_rd(cm_rd),
    .cm_addr(cm_addr),
    .cm_rdata(cm_rdata),
    .cm_hold(cm_hold),
    .seq_idle(seq_idle),
    .st_busy(st_busy),
    .ev_state_err(ev_state_err),
    .ev_pivot_sat(ev_pivot_sat),
    .pivot_cycles_valid(pivot_cycles_valid),
    .pivot_cycles(pivot_cycles),
    .ev_h_frame(ev_h_frame),
    .ev_wb_drop(ev_wb_drop),
    .ev_y_frame(ev_y_frame),
    .blocks_stored(blocks_stored),
    .ev_blocks_done(ev_blocks_done),
    .cmem_ce(cmem_ce),
    .cmem_we(cmem_we),
    .cmem_addr(cmem_addr),
    .cmem_wdata(cmem_wdata),
    .cmem_rdata(cmem_rdata)
  );

  mdet_sram_128x64 u_cmem (
    .clk(clk),
    .ce(cmem_ce),
    .we(cmem_we),
    .addr(cmem_addr),
    .wdata(cmem_wdata),
    .rdata(cmem_rdata)
  );

  // channel matrix input and its memories
  logic [7:0]   match_index;
  logic [7:0]   match_waiting;
  logic         hm_req;
  logic         hm_we;
  logic [7:0]   hm_index;
  logic [383:0] hm_wdata;
  logic [63:0]  gm_wdata;
  logic         hm_wgen;
  logic [383:0] hm_rdata;
  logic [63:0]  gm_rdata;
  logic [1:0]   hm_rstate;
  logic         hm_rgen;
  logic         hmem_ce;
  logic         hmem_we;
  logic [7:0]   hmem_addr;
  logic [383:0] hmem_wdata;
  logic [383:0] hmem_rdata;
  logic [63:0]  gmem_wdata;
  logic [63:0]  gmem_rdata;

  mdet_hin u_hin (
    .clk(clk),
    .rst(rst),
    .test_en(scan_en),
    .h_axis_tdata(h_axis_tdata),
    .h_axis_tuser(h_axis_tuser),
    .h_axis_tvalid(h_axis_tvalid),
    .h_axis_tlast(h_axis_tlast),
    .h_axis_tready(h_axis_tready),
    .hm_req(hm_req),
    .hm_we(hm_we),
    .hm_index(hm_index),
    .hm_wdata(hm_wdata),
    .gm_wdata(gm_wdata),
    .hm_wgen(hm_wgen),
    .hm_rdata(hm_rdata),
    .gm_rdata(gm_rdata),
    .hm_rstate(hm_rstate),
    .hm_rgen(hm_rgen),
    .mem_ce(hmem_ce),
    .mem_we(hmem_we),
    .mem_addr(hmem_addr),
    .hmem_wdata(hmem_wdata),
    .hmem_rdata(hmem_rdata),
    .gmem_wdata(gmem_wdata),
    .gmem_rdata(gmem_rdata),
    .match_index(match_index),
    .match_waiting(match_waiting),
    .ev_h_frame(ev_h_frame),
    .ev_wb_drop(ev_wb_drop)
  );

  mdet_sram_256x64 u_hmem0 (
    .clk(clk),
    .ce(hmem_ce),
    .we(hmem_we),
    .addr(hmem_addr),
    .wdata(hmem_wdata[63:0]),
    .rdata(hmem_rdata[63:0])
  );

  mdet_sram_256x64 u_hmem1 (
    .clk(clk),
    .ce(hmem_ce),
    .we(hmem_we),
    .addr(hmem_addr),
    .wdata(hmem_wdata[127:64]),
    .rdata(hmem_rdata[127:64])
  );

  mdet_sram_256x64 u_hmem2 (
    .clk(clk),
    .ce(hmem_ce),
    .we(hmem_we),
    .addr(hmem_addr),
    .wdata(hmem_wdata[191:128]),
    .rdata(hmem_rdata[191:128])
  );

  mdet_sram_256x64 u_hmem3 (
    .clk(clk),
    .ce(hmem_ce),
    .we(hmem_we),
    .addr(hmem_addr),
    .wdata(hmem_wdata[255:192]),
    .rdata(hmem_rdata[255:192])
  );

  mdet_sram_256x64 u_hmem4 (
    .clk(clk),
    .ce(hmem_ce),
    .we(hmem_we),
    .addr(hmem_addr),
    .wdata(hmem_wdata[319:256]),
    .rdata(hmem_rdata[319:256])
  );

  mdet_sram_256x64 u_hmem5 (
    .clk(clk),
    .ce(hmem_ce),
    .we(hmem_we),
    .addr(hmem_addr),
    .wdata(hmem_wdata[383:320]),
    .rdata(hmem_rdata[383:320])
  );

  mdet_sram_256x64 u_gmem (
    .clk(clk),
    .ce(hmem_ce),
    .we(hmem_we),
    .addr(hmem_addr),
    .wdata(gmem_wdata),
    .rdata(gmem_rdata)
  );

  // received vector input and its memories
  logic        blk_valid;
  logic [7:0]  blk_index;
  logic [1:0]  yin_blk_mode;
  logic [1:0]  yin_blk_mod;
  logic        blk_bad;
  logic [2:0]  blk_slot;
  logic        blk_pop;
  logic        ym_rd;
  logic [7:0]  ym_addr;
  logic [95:0] ym_rdata;
  logic        blk_free;
  logic        ymem_ce;
  logic        ymem_we;
  logic [7:0]  ymem_addr;
  logic [95:0] ymem_wdata;
  logic [95:0] ymem_rdata;
  logic [63:0] ymem_high_rdata;

  mdet_yin u_yin (
    .clk(clk),
    .rst(rst),
    .test_en(scan_en),
    .y_axis_tdata(y_axis_tdata),
    .y_axis_tuser(y_axis_tuser),
    .y_axis_tvalid(y_axis_tvalid),
    .y_axis_tlast(y_axis_tlast),
    .y_axis_tready(y_axis_tready),
    .blk_valid(blk_valid),
    .blk_index(blk_index),
    .blk_mode(yin_blk_mode),
    .blk_mod(yin_blk_mod),
    .blk_bad(blk_bad),
    .blk_slot(blk_slot),
    .blk_pop(blk_pop),
    .ym_rd(ym_rd),
    .ym_addr(ym_addr),
    .ym_rdata(ym_rdata),
    .blk_free(blk_free),
    .ev_y_frame(ev_y_frame),
    .blocks_stored(blocks_stored),
    .match_index(match_index),
    .match_waiting(match_waiting),
    .mem_ce(ymem_ce),
    .mem_we(ymem_we),
    .mem_addr(ymem_addr),
    .mem_wdata(ymem_wdata),
    .mem_rdata(ymem_rdata)
  );

  mdet_sram_256x64 u_ymem0 (
    .clk(clk),
    .ce(ymem_ce),
    .we(ymem_we),
    .addr(ymem_addr),
    .wdata(ymem_wdata[63:0]),
    .rdata(ymem_rdata[63:0])
  );

  // the upper macro stores bits 95:64 in its low half and leaves its high half at zero
  mdet_sram_256x64 u_ymem1 (
    .clk(clk),
    .ce(ymem_ce),
    .we(ymem_we),
    .addr(ymem_addr),
    .wdata({32'd0, ymem_wdata[95:64]}),
    .rdata(ymem_high_rdata)
  );

  assign ymem_rdata[95:64] = ymem_high_rdata[31:0];

  logic unused_ymem;
  assign unused_ymem = ^ymem_high_rdata[63:32];

  // sequencer, array and reciprocal unit
  logic         blk_start;
  logic         blk_zero;
  logic [1:0]   blk_mode;
  logic [1:0]   blk_mod;
  logic [2:0]   llr_shift;
  logic [55:0]  gains;
  logic [7:0]   order;
  logic [191:0] bcoef;
  logic         llr_ready;
  logic         llr_busy;
  logic         array_enable;
  logic         pe_mac;
  logic [2:0]   pe_kind;
  logic [1:0]   pe_part;
  logic         pe_clear;
  logic         pe_load;
  logic         pe_norm;
  logic [2:0]   pe_dest;
  logic         pe_align;
  logic [1:0]   pe_fload;
  logic [1:0]   pe_k;
  logic [1:0]   pe_m;
  logic         pe_restore;
  logic [1:0]   row_source;
  logic [2:0]   col_source;
  logic [1:0]   bus_index;
  logic         col_zero;
  logic         p_from_recip;
  logic [16:0]  p_mant;
  logic [4:0]   p_delta;
  logic         h_load;
  logic         y_load;
  logic         exp_capture;
  logic [3:0]   exp_columns;
  logic         lead_capture;
  logic [3:0]   lead_rows;
  logic [7:0]   filter_top;
  logic         pivot_send;
  logic [17:0]  pivot_mant;
  logic [6:0]   pivot_exp;
  logic         pivot_leave;
  logic         pivot_done;
  logic [71:0]  diag_mant;
  logic [27:0]  diag_exp;
  logic [71:0]  q_mant;
  logic [27:0]  q_exp;
  logic         ra_capture;
  logic         ra_emit;
  logic         ra_last;
  logic [1:0]   ra_pass;
  logic [7:0]   ra_extra;
  logic         scale_load;
  logic [1:0]   scale_row;
  logic [16:0]  scale_mant;
  logic [8:0]   scale_shift;
  logic         ra_valid;
  logic         sym_valid;
  logic [127:0] sym_data;
  logic         sym_last;
  logic [1:0]   sym_pass;
  logic [383:0] filter_word;
  logic         recip_valid;
  logic [17:0]  recip_in_mant;
  logic [7:0]   recip_in_exp;
  logic [1:0]   recip_in_mode;
  logic [1:0]   recip_in_tag;
  logic         recip_out_valid;
  logic [1:0]   recip_out_tag;
  logic [16:0]  recip_out_mant;
  logic [4:0]   recip_out_delta;
  logic         recip_out_sat;
  logic         gain_valid;
  logic [1:0]   gain_tag;
  logic [13:0]  gain;
  logic         scale_valid;
  logic [1:0]   scale_tag;
  logic [16:0]  recip_scale_mant;
  logic [4:0]   recip_scale_delta;

  mdet_seq u_seq (
    .clk(clk),
    .rst(rst),
    .ctrl_run(ctrl_run),
    .n0(n0),
    .llr_shift_in(csr_llr_shift),
    .prog_mrc(prog_mrc),
    .prog_mmse(prog_mmse),
    .prog_sic(prog_sic),
    .cm_rd(cm_rd),
    .cm_addr(cm_addr),
    .cm_rdata(cm_rdata),
    .cm_hold(cm_hold),
    .seq_idle(seq_idle),
    .st_busy(st_busy),
    .ev_state_err(ev_state_err),
    .ev_pivot_sat(ev_pivot_sat),
    .pivot_cycles_valid(pivot_cycles_valid),
    .pivot_cycles(pivot_cycles),
    .blk_valid(blk_valid),
    .blk_index(blk_index),
    .blk_mode_in(yin_blk_mode),
    .blk_mod_in(yin_blk_mod),
    .blk_bad(blk_bad),
    .blk_slot(blk_slot),
    .blk_pop(blk_pop),
    .ym_rd(ym_rd),
    .ym_addr(ym_addr),
    .blk_free(blk_free),
    .hm_req(hm_req),
    .hm_we(hm_we),
    .hm_index(hm_index),
    .hm_wdata(hm_wdata),
    .gm_wdata(gm_wdata),
    .hm_wgen(hm_wgen),
    .gm_rdata(gm_rdata),
    .hm_rstate(hm_rstate),
    .hm_rgen(hm_rgen),
    .blk_start(blk_start),
    .blk_zero(blk_zero),
    .blk_mode(blk_mode),
    .blk_mod(blk_mod),
    .llr_shift(llr_shift),
    .gains(gains),
    .order(order),
    .bcoef(bcoef),
    .llr_ready(llr_ready),
    .array_enable(array_enable),
    .pe_mac(pe_mac),
    .pe_kind(pe_kind),
    .pe_part(pe_part),
    .pe_clear(pe_clear),
    .pe_load(pe_load),
    .pe_norm(pe_norm),
    .pe_dest(pe_dest),
    .pe_align(pe_align),
    .pe_fload(pe_fload),
    .pe_k(pe_k),
    .pe_m(pe_m),
    .pe_restore(pe_restore),
    .row_source(row_source),
    .col_source(col_source),
    .bus_index(bus_index),
    .col_zero(col_zero),
    .p_from_recip(p_from_recip),
    .p_mant(p_mant),
    .p_delta(p_delta),
    .h_load(h_load),
    .y_load(y_load),
    .exp_capture(exp_capture),
    .exp_columns(exp_columns),
    .lead_capture(lead_capture),
    .lead_rows(lead_rows),
    .filter_top(filter_top),
    .pivot_send(pivot_send),
    .pivot_mant(pivot_mant),
    .pivot_exp(pivot_exp),
    .pivot_leave(pivot_leave),
    .pivot_done(pivot_done),
    .diag_mant(diag_mant),
    .diag_exp(diag_exp),
    .q_mant(q_mant),
    .q_exp(q_exp),
    .ra_capture(ra_capture),
    .ra_emit(ra_emit),
    .ra_last(ra_last),
    .ra_pass(ra_pass),
    .ra_extra(ra_extra),
    .scale_load(scale_load),
    .scale_row(scale_row),
    .scale_mant(scale_mant),
    .scale_shift(scale_shift),
    .ra_valid(ra_valid),
    .sym_data(sym_data),
    .filter_word(filter_word),
    .recip_valid(recip_valid),
    .recip_mant(recip_in_mant),
    .recip_exp(recip_in_exp),
    .recip_mode(recip_in_mode),
    .recip_tag(recip_in_tag),
    .recip_out_valid(recip_out_valid),
    .recip_out_sat(recip_out_sat),
    .gain_valid(gain_valid),
    .gain_tag(gain_tag),
    .gain_in(gain),
    .scale_valid(scale_valid),
    .scale_tag(scale_tag),
    .scale_mant_in(recip_scale_mant),
    .scale_delta_in(recip_scale_delta)
  );

  mdet_array #(.MULTS_PER_PE(MULTS_PER_PE)) u_array (
    .clk(clk),
    .rst(rst),
    .test_en(scan_en),
    .enable(array_enable),
    .pe_mac(pe_mac),
    .pe_kind(pe_kind),
    .pe_part(pe_part),
    .pe_clear(pe_clear),
    .pe_load(pe_load),
    .pe_norm(pe_norm),
    .pe_dest(pe_dest),
    .pe_align(pe_align),
    .pe_fload(pe_fload),
    .pe_k(pe_k),
    .pe_m(pe_m),
    .pe_restore(pe_restore),
    .row_source(row_source),
    .col_source(col_source),
    .bus_index(bus_index),
    .col_zero(col_zero),
    .p_from_recip(p_from_recip),
    .p_mant(p_mant),
    .p_delta(p_delta),
    .recip_mant(recip_out_mant),
    .recip_delta(recip_out_delta),
    .h_load(h_load),
    .h_word(hm_rdata),
    .y_load(y_load),
    .y_word(ym_rdata),
    .exp_capture(exp_capture),
    .exp_columns(exp_columns),
    .lead_capture(lead_capture),
    .lead_rows(lead_rows),
    .filter_top(filter_top),
    .pivot_send(pivot_send),
    .pivot_mant(pivot_mant),
    .pivot_exp(pivot_exp),
    .pivot_leave(pivot_leave),
    .pivot_done(pivot_done),
    .diag_mant(diag_mant),
    .diag_exp(diag_exp),
    .q_mant(q_mant),
    .q_exp(q_exp),
    .ra_capture(ra_capture),
    .ra_emit(ra_emit),
    .ra_last(ra_last),
    .ra_pass(ra_pass),
    .ra_extra(ra_extra),
    .scale_load(scale_load),
    .scale_row(scale_row),
    .scale_mant(scale_mant),
    .scale_shift(scale_shift),
    .ra_valid(ra_valid),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .sym_last(sym_last),
    .sym_pass(sym_pass),
    .filter_word(filter_word)
  );

  mdet_recip u_recip (
    .clk(clk),
    .rst(rst),
    .test_en(scan_en),
    .in_valid(recip_valid),
    .in_mant(recip_in_mant),
    .in_exp(recip_in_exp),
    .in_mode(recip_in_mode),
    .in_tag(recip_in_tag),
    .out_valid(recip_out_valid),
    .out_tag(recip_out_tag),
    .out_mant(recip_out_mant),
    .out_delta(recip_out_delta),
    .out_sat(recip_out_sat),
    .gain_valid(gain_valid),
    .gain_tag(gain_tag),
    .gain(gain),
    .scale_valid(scale_valid),
    .scale_tag(scale_tag),
    .scale_mant(recip_scale_mant),
    .scale_delta(recip_scale_delta)
  );

  // llr unit and output
  logic             lb_ready;
  logic             lb_we;
  logic [6:0]       lb_addr;
  logic [63:0]      lb_wdata;
  logic             lb_done;
  logic [1:0]       lb_mod;
  logic             lb_zero;
  logic [2:0]       lmem_ce;
  logic [2:0]       lmem_we;
  logic [2:0][6:0]  lmem_addr;
  logic [63:0]      lmem_wdata;
  logic [2:0][63:0] lmem_rdata;

  mdet_llr u_llr (
    .clk(clk),
    .rst(rst),
    .test_en(scan_en),
    .blk_start(blk_start),
    .blk_zero(blk_zero),
    .blk_mode(blk_mode),
    .blk_mod(blk_mod),
    .llr_shift(llr_shift),
    .gains(gains),
    .order(order),
    .bcoef(bcoef),
    .llr_ready(llr_ready),
    .llr_busy(llr_busy),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .sym_last(sym_last),
    .sym_pass(sym_pass),
    .lb_ready(lb_ready),
    .lb_we(lb_we),
    .lb_addr(lb_addr),
    .lb_wdata(lb_wdata),
    .lb_done(lb_done),
    .lb_mod(lb_mod),
    .lb_zero(lb_zero),
    .ev_blocks_done(ev_blocks_done)
  );

  mdet_lout u_lout (
    .clk(clk),
    .rst(rst),
    .lb_ready(lb_ready),
    .lb_we(lb_we),
    .lb_addr(lb_addr),
    .lb_wdata(lb_wdata),
    .lb_done(lb_done),
    .lb_mod(lb_mod),
    .lb_zero(lb_zero),
    .ev_blocks_done(ev_blocks_done),
    .llr_axis_tdata(llr_axis_tdata),
    .llr_axis_tvalid(llr_axis_tvalid),
    .llr_axis_tlast(llr_axis_tlast),
    .llr_axis_tready(llr_axis_tready),
    .mem_ce(lmem_ce),
    .mem_we(lmem_we),
    .mem_addr(lmem_addr),
    .mem_wdata(lmem_wdata),
    .mem_rdata(lmem_rdata)
  );

  mdet_sram_128x64 u_lmem0 (
    .clk(clk),
    .ce(lmem_ce[0]),
    .we(lmem_we[0]),
    .addr(lmem_addr[0]),
    .wdata(lmem_wdata),
    .rdata(lmem_rdata[0])
  );

  mdet_sram_128x64 u_lmem1 (
    .clk(clk),
    .ce(lmem_ce[1]),
    .we(lmem_we[1]),
    .addr(lmem_addr[1]),
    .wdata(lmem_wdata),
    .rdata(lmem_rdata[1])
  );

  mdet_sram_128x64 u_lmem2 (
    .clk(clk),
    .ce(lmem_ce[2]),
    .we(lmem_we[2]),
    .addr(lmem_addr[2]),
    .wdata(lmem_wdata),
    .rdata(lmem_rdata[2])
  );

  logic unused_status;
  assign unused_status = ^{recip_out_tag, llr_busy};

endmodule
