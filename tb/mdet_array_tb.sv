`timescale 1ns/1ps

module mdet_array_tb;

  localparam int BLOCKS = 8;
  localparam int WORDS = 8192;
  localparam logic [1:0] STATE_EMPTY = 2'd0;
  localparam logic [1:0] STATE_CHANNEL = 2'd1;
  localparam logic [1:0] STATE_FILTER = 2'd2;
  localparam int PIVOT_LIMIT = 24;

  logic clk = 1'b0;
  always #0.625 clk = ~clk;

  logic rst = 1'b1;
  longint cycle = 0;
  int errors = 0;

  always @(posedge clk)
    cycle++;

  task automatic error(string what);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  // expected blocks
  logic [31:0] words [WORDS];
  int block_count = 0;
  logic [7:0] block_index [BLOCKS];
  logic [1:0] block_mode [BLOCKS];
  logic [1:0] block_mod [BLOCKS];
  logic block_load [BLOCKS];
  int block_passes [BLOCKS];
  int block_steps [BLOCKS];
  logic [31:0] block_n0 [BLOCKS];
  logic [7:0] block_exponent [BLOCKS];
  logic [383:0] block_h [BLOCKS];
  logic [95:0] block_y [BLOCKS][32];
  logic [55:0] block_gains [BLOCKS];
  logic [7:0] block_order [BLOCKS];
  logic [191:0] block_bcoef [BLOCKS];
  logic [24:0] block_diagonal [BLOCKS][8][4];
  logic [127:0] block_symbols [BLOCKS][4][32];

  task automatic load_blocks();
    int at;
    for (int i = 0; i < WORDS; i++)
      words[i] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/array_blocks.hex", words);
    at = 0;
    while (words[at] != 32'hFFFF_FFFF && block_count < BLOCKS) begin
      int b;
      b = block_count;
      block_index[b] = words[at][7:0];
      block_mode[b] = words[at][9:8];
      block_mod[b] = words[at][11:10];
      block_load[b] = words[at][13];
      block_passes[b] = int'(words[at][19:16]);
      block_steps[b] = int'(words[at][23:20]);
      block_n0[b] = words[at + 1];
      block_exponent[b] = words[at + 2][7:0];
      at += 3;
      for (int n = 0; n < 12; n++)
        block_h[b][32 * n +: 32] = words[at + n];
      at += 12;
      for (int v = 0; v < 32; v++) begin
        block_y[b][v] = {words[at + 2], words[at + 1], words[at]};
        at += 3;
      end
      block_gains[b] = {words[at + 1][23:0], words[at]};
      block_order[b] = words[at + 2][7:0];
      at += 3;
      for (int n = 0; n < 6; n++)
        block_bcoef[b][32 * n +: 32] = words[at + n];
      at += 6;
      for (int s = 0; s < block_steps[b]; s++)
        for (int d = 0; d < 4; d++)
          block_diagonal[b][s][d] = words[at++][24:0];
      for (int p = 0; p < block_passes[b]; p++)
        for (int v = 0; v < 32; v++) begin
          block_symbols[b][p][v] = {words[at + 3], words[at + 2], words[at + 1], words[at]};
          at += 4;
        end
      block_count++;
    end
    if (block_count == 0)
      error("no blocks in tests/cases/array_blocks.hex");
  endtask

  // sequencer and registers
  logic ctrl_run = 1'b0;
  logic [31:0] n0 = '0;
  logic [2:0] llr_shift_in = 3'd3;
  logic [6:0] prog_mrc = 7'd0;
  logic [6:0] prog_mmse = 7'd16;
  logic [6:0] prog_sic = 7'd32;
  logic cm_rd;
  logic [6:0] cm_addr;
  logic [63:0] cm_rdata;
  logic cm_hold = 1'b0;
  logic seq_idle;
  logic st_busy;
  logic ev_state_err;
  logic ev_pivot_sat;
  logic pivot_cycles_valid;
  logic [7:0] pivot_cycles;

  // vector store
  logic blk_valid = 1'b0;
  logic [7:0] blk_index = '0;
  logic [1:0] blk_mode_in = '0;
  logic [1:0] blk_mod_in = '0;
  logic blk_bad = 1'b0;
  logic [2:0] blk_slot = '0;
  logic blk_pop;
  logic ym_rd;
  logic [7:0] ym_addr;
  logic [95:0] ym_rdata;
  logic blk_free;

  // channel memory
  logic hm_req;
  logic hm_we;
  logic [7:0] hm_index;
  logic [383:0] hm_wdata;
  logic [63:0] gm_wdata;
  logic hm_wgen;
  logic [383:0] hm_rdata;
  logic [63:0] gm_rdata;
  logic [1:0] hm_rstate;
  logic hm_rgen;

  // llr unit side
  logic blk_start;
  logic blk_zero;
  logic [1:0] blk_mode;
  logic [1:0] blk_mod;
  logic [2:0] llr_shift;
  logic [55:0] gains;
  logic [7:0] order;
  logic [191:0] bcoef;
  logic llr_ready = 1'b1;

  // array controls
  logic array_enable;
  logic pe_mac;
  logic [2:0] pe_kind;
  logic [1:0] pe_part;
  logic pe_clear;
  logic pe_load;
  logic pe_norm;
  logic [2:0] pe_dest;
  logic pe_align;
  logic pe_restore;
  logic [1:0] pe_fload;
  logic [1:0] pe_k;
  logic [1:0] pe_m;
  logic [1:0] row_source;
  logic [2:0] col_source;
  logic [1:0] bus_index;
  logic col_zero;
  logic p_from_recip;
  logic [16:0] p_mant;
  logic [4:0] p_delta;
  logic h_load;
  logic y_load;
  logic exp_capture;
  logic [3:0] exp_columns;
  logic lead_capture;
  logic [3:0] lead_rows;
  logic [7:0] filter_top;
  logic pivot_send;
  logic [17:0] pivot_mant;
  logic [6:0] pivot_exp;
  logic pivot_leave;
  logic pivot_done;
  logic [71:0] diag_mant;
  logic [27:0] diag_exp;
  logic [71:0] q_mant;
  logic [27:0] q_exp;
  logic ra_capture;
  logic ra_emit;
  logic ra_last;
  logic [1:0] ra_pass;
  logic [7:0] ra_extra;
  logic scale_load;
  logic [1:0] scale_row;
  logic [16:0] scale_mant;
  logic [8:0] scale_shift;
  logic ra_valid;
  logic sym_valid;
  logic [127:0] sym_data;
  logic sym_last;
  logic [1:0] sym_pass;
  logic [383:0] filter_word;

  // reciprocal unit
  logic recip_valid;
  logic [17:0] recip_mant;
  logic [7:0] recip_exp;
  logic [1:0] recip_mode;
  logic [1:0] recip_tag;
  logic recip_out_valid;
  logic [1:0] recip_out_tag;
  logic [16:0] recip_out_mant;
  logic [4:0] recip_out_delta;
  logic recip_out_sat;
  logic gain_valid;
  logic [1:0] gain_tag;
  logic [13:0] gain;
  logic scale_valid;
  logic [1:0] scale_tag;
  logic [16:0] scale_mant_out;
  logic [4:0] scale_delta_out;

  mdet_seq u_seq (
    .clk(clk),
    .rst(rst),
    .ctrl_run(ctrl_run),
    .n0(n0),
    .llr_shift_in(llr_shift_in),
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
    .blk_mode_in(blk_mode_in),
    .blk_mod_in(blk_mod_in),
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
    .pe_restore(pe_restore),
    .pe_fload(pe_fload),
    .pe_k(pe_k),
    .pe_m(pe_m),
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
    .recip_mant(recip_mant),
    .recip_exp(recip_exp),
    .recip_mode(recip_mode),
    .recip_tag(recip_tag),
    .recip_out_valid(recip_out_valid),
    .recip_out_sat(recip_out_sat),
    .gain_valid(gain_valid),
    .gain_tag(gain_tag),
    .gain_in(gain),
    .scale_valid(scale_valid),
    .scale_tag(scale_tag),
    .scale_mant_in(scale_mant_out),
    .scale_delta_in(scale_delta_out)
  );

  mdet_array u_array (
    .clk(clk),
    .rst(rst),
    .test_en(1'b0),
    .enable(array_enable),
    .pe_mac(pe_mac),
    .pe_kind(pe_kind),
    .pe_part(pe_part),
    .pe_clear(pe_clear),
    .pe_load(pe_load),
    .pe_norm(pe_norm),
    .pe_dest(pe_dest),
    .pe_align(pe_align),
    .pe_restore(pe_restore),
    .pe_fload(pe_fload),
    .pe_k(pe_k),
    .pe_m(pe_m),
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
    .test_en(1'b0),
    .in_valid(recip_valid),
    .in_mant(recip_mant),
    .in_exp(recip_exp),
    .in_mode(recip_mode),
    .in_tag(recip_tag),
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
    .scale_mant(scale_mant_out),
    .scale_delta(scale_delta_out)
  );

  // configuration memory, read data one cycle after the read
  logic [63:0] cmem [128];

  always @(posedge clk)
    if (cm_rd)
      cm_rdata <= cmem[cm_addr];

  // channel and gain memory with each index's state and generation
  logic [383:0] channel_word [256];
  logic [63:0] gain_word [256];
  logic [1:0] index_state [256];
  logic index_generation [256];
  int write_backs = 0;
  int dropped_write_backs = 0;

  always @(posedge clk) begin
    if (hm_req && !hm_we) begin
      hm_rdata <= channel_word[hm_index];
      gm_rdata <= gain_word[hm_index];
      hm_rstate <= index_state[hm_index];
      hm_rgen <= index_generation[hm_index];
    end
    if (hm_req && hm_we) begin
      if (index_state[hm_index] == STATE_CHANNEL && index_generation[hm_index] == hm_wgen) begin
        channel_word[hm_index] <= hm_wdata;
        gain_word[hm_index] <= gm_wdata;
        index_state[hm_index] <= STATE_FILTER;
        write_backs++;
      end else begin
        dropped_write_backs++;
      end
    end
  end

  task automatic store_matrix(int b);
    channel_word[block_index[b]] = block_h[b];
    gain_word[block_index[b]] = {block_exponent[b], 56'h0};
    index_state[block_index[b]] = STATE_CHANNEL;
    index_generation[block_index[b]] = !index_generation[block_index[b]];
  endtask

  // vector store, slot b of block b
  logic [95:0] vector_store [256];
  int blocks_freed = 0;

  always @(posedge clk) begin
    if (ym_rd)
      ym_rdata <= vector_store[ym_addr];
    if (blk_free)
      blocks_freed++;
  end

  // pivot steps measured at the array's ports
  longint leave_cycle = -1;
  int steps_measured = 0;
  int step_of_block = 0;
  int measured_block = 0;
  int longest_step = 0;
  int lengths [$];
  int reported_steps = 0;

  always @(posedge clk) begin
    if (!rst && pivot_done) begin
      if (leave_cycle < 0) begin
        error("pivot_done without pivot_leave");
      end else begin
        int length;
        length = int'(cycle - leave_cycle + 1);
        lengths.push_back(length);
        if (length > longest_step)
          longest_step = length;
        if (length > PIVOT_LIMIT)
          error($sformatf("pivot step of %0d cycles, the limit is %0d", length, PIVOT_LIMIT));
        while (measured_block < block_count && step_of_block >= block_steps[measured_block]) begin
          measured_block++;
          step_of_block = 0;
        end
        if (measured_block >= block_count) begin
          error("more pivot steps than the blocks need");
        end else begin
          for (int d = 0; d < 4; d++)
            if ({diag_exp[7 * d +: 7], diag_mant[18 * d +: 18]} !== block_diagonal[measured_block][step_of_block][d])
              error($sformatf("block %0d step %0d: diagonal %0d is %h x 2^%0d at pivot_done, the model has %h x 2^%0d",
                    measured_block, step_of_block, d, diag_mant[18 * d +: 18], $signed(diag_exp[7 * d +: 7]),
                    block_diagonal[measured_block][step_of_block][d][17:0],
                    $signed(block_diagonal[measured_block][step_of_block][d][24:18])));
          step_of_block++;
        end
        steps_measured++;
      end
      leave_cycle = -1;
    end
    if (!rst && pivot_leave) begin
      if (leave_cycle >= 0)
        error("pivot_leave twice without pivot_done");
      leave_cycle = cycle;
    end
    if (!rst && pivot_cycles_valid) begin
      reported_steps++;
      if (lengths.size() == 0) begin
        error($sformatf("pivot_cycles %0d reported before any step was measured", pivot_cycles));
      end else begin
        int measured;
        measured = lengths.pop_front();
        if (int'(pivot_cycles) != measured)
          error($sformatf("pivot_cycles reports %0d, the ports gave %0d", pivot_cycles, measured));
      end
    end
    if (!rst && ev_pivot_sat)
      error("ev_pivot_sat on a well-conditioned matrix");
    if (!rst && ev_state_err)
      error("ev_state_err on a block whose index serves its mode");
  end

  // symbols and block parameters as the llr unit takes them
  int started = 0;
  int symbol_block = 0;
  int symbol_pass = 0;
  int symbol_vector = 0;
  int symbols_checked = 0;

  always @(posedge clk) begin
    if (!rst && blk_start) begin
      if (started >= block_count) begin
        error("blk_start beyond the last block");
      end else begin
        if (blk_zero)
          error($sformatf("block %0d started with blk_zero", started));
        if (blk_mode !== block_mode[started] || blk_mod !== block_mod[started])
          error($sformatf("block %0d started with mode %0d modulation %0d", started, blk_mode, blk_mod));
        if (gains !== block_gains[started])
          error($sformatf("block %0d gains %h, the model has %h", started, gains, block_gains[started]));
        if (order !== block_order[started])
          error($sformatf("block %0d order %h, the model has %h", started, order, block_order[started]));
        if (llr_shift !== llr_shift_in)
          error($sformatf("block %0d llr_shift %0d", started, llr_shift));
      end
      started++;
    end
    if (!rst && sym_valid) begin
      if (symbol_block >= block_count) begin
        error("symbols beyond the last block");
      end else begin
        logic [127:0] expected;
        expected = block_symbols[symbol_block][symbol_pass][symbol_vector];
        for (int r = 0; r < 4; r++)
          if ((block_mode[symbol_block] != 2'd2 || r == symbol_pass) && sym_data[32 * r +: 32] !== expected[32 * r +: 32])
            error($sformatf("block %0d pass %0d vector %0d row %0d: symbol %h, the model has %h", symbol_block,
                  symbol_pass, symbol_vector, r, sym_data[32 * r +: 32], expected[32 * r +: 32]));
        if (sym_last !== (symbol_vector == 31) || sym_pass !== 2'(symbol_pass))
          error($sformatf("block %0d pass %0d vector %0d: sym_last %0b sym_pass %0d", symbol_block, symbol_pass,
                symbol_vector, sym_last, sym_pass));
        symbols_checked++;
        if (block_mode[symbol_block] == 2'd2 && symbol_vector == 31 && symbol_pass == 3 && bcoef !== block_bcoef[symbol_block])
          error($sformatf("block %0d bcoef %h, the model has %h", symbol_block, bcoef, block_bcoef[symbol_block]));
        symbol_vector++;
        if (symbol_vector == 32) begin
          symbol_vector = 0;
          symbol_pass++;
          if (symbol_pass == block_passes[symbol_block]) begin
            symbol_pass = 0;
            symbol_block++;
          end
        end
      end
    end
  end

  initial begin
    longint start;
    for (int i = 0; i < 256; i++) begin
      index_state[i] = STATE_EMPTY;
      index_generation[i] = 1'b0;
      channel_word[i] = '0;
      gain_word[i] = '0;
    end
    $readmemh("tests/cases/cmem_image.hex", cmem);
    load_blocks();
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    ctrl_run <= 1'b1;
    repeat (5) @(posedge clk);

    // one block at a time in the queue, each offered as soon as the one before is taken
    for (int b = 0; b < block_count; b++) begin
      if (block_load[b])
        store_matrix(b);
      for (int v = 0; v < 32; v++)
        vector_store[32 * b + v] = block_y[b][v];
      n0 <= block_n0[b];
      blk_index <= block_index[b];
      blk_mode_in <= block_mode[b];
      blk_mod_in <= block_mod[b];
      blk_slot <= 3'(b);
      blk_valid <= 1'b1;
      start = cycle;
      do
        @(posedge clk);
      while (!blk_pop && cycle - start < 20000);
      if (!blk_pop)
        error($sformatf("block %0d was never taken", b));
      blk_valid <= 1'b0;
    end

    start = cycle;
    while (symbol_block < block_count && cycle - start < 40000)
      @(posedge clk);
    repeat (100) @(posedge clk);

    if (symbol_block != block_count)
      error($sformatf("symbols of %0d of %0d blocks arrived", symbol_block, block_count));
    if (started != block_count)
      error($sformatf("%0d blk_start pulses for %0d blocks", started, block_count));
    if (step_of_block != block_steps[block_count - 1] || measured_block != block_count - 1)
      error($sformatf("pivot steps stopped at block %0d step %0d", measured_block, step_of_block));
    if (reported_steps != steps_measured || lengths.size() != 0)
      error($sformatf("%0d pivot steps measured, %0d reported", steps_measured, reported_steps));
    if (blocks_freed != block_count)
      error($sformatf("%0d of %0d vector slots freed", blocks_freed, block_count));
    if (write_backs != 2 || dropped_write_backs != 0)
      error($sformatf("%0d filter write-backs and %0d dropped, expected 2 and none", write_backs, dropped_write_backs));

    $display("%0d blocks, %0d symbols and %0d pivot steps checked, longest step %0d cycles",
             block_count, symbols_checked, steps_measured, longest_step);
    $display("FIGURE pivot_cycles %0d", longest_step);
    if (errors == 0 && steps_measured > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
