module mdet_seq (
  input  logic         clk,
  input  logic         rst,

  input  logic         ctrl_run,
  input  logic [31:0]  n0,
  input  logic [2:0]   llr_shift_in,
  input  logic [6:0]   prog_mrc,
  input  logic [6:0]   prog_mmse,
  input  logic [6:0]   prog_sic,
  output logic         cm_rd,
  output logic [6:0]   cm_addr,
  input  logic [63:0]  cm_rdata,
  input  logic         cm_hold,
  output logic         seq_idle,
  output logic         st_busy,
  output logic         ev_state_err,
  output logic         ev_pivot_sat,
  output logic         pivot_cycles_valid,
  output logic [7:0]   pivot_cycles,

  input  logic         blk_valid,
  input  logic [7:0]   blk_index,
  input  logic [1:0]   blk_mode_in,
  input  logic [1:0]   blk_mod_in,
  input  logic         blk_bad,
  input  logic [2:0]   blk_slot,
  output logic         blk_pop,
  output logic         ym_rd,
  output logic [7:0]   ym_addr,
  output logic         blk_free,

  output logic         hm_req,
  output logic         hm_we,
  output logic [7:0]   hm_index,
  output logic [383:0] hm_wdata,
  output logic [63:0]  gm_wdata,
  output logic         hm_wgen,
  input  logic [63:0]  gm_rdata,
  input  logic [1:0]   hm_rstate,
  input  logic         hm_rgen,

  output logic         blk_start,
  output logic         blk_zero,
  output logic [1:0]   blk_mode,
  output logic [1:0]   blk_mod,
  output logic [2:0]   llr_shift,
  output logic [55:0]  gains,
  output logic [7:0]   order,
  output logic [191:0] bcoef,
  input  logic         llr_ready,

  output logic         array_enable,
  output logic         pe_mac,
  output logic [2:0]   pe_kind,
  output logic [1:0]   pe_part,
  output logic         pe_clear,
  output logic         pe_load,
  output logic         pe_norm,
  output logic [2:0]   pe_dest,
  output logic         pe_align,
  output logic         pe_restore,
  output logic [1:0]   pe_fload,
  output logic [1:0]   pe_k,
  output logic [1:0]   pe_m,
  output logic [1:0]   row_source,
  output logic [2:0]   col_source,
  output logic [1:0]   bus_index,
  output logic         col_zero,
  output logic         p_from_recip,
  output logic [16:0]  p_mant,
  output logic [4:0]   p_delta,
  output logic         h_load,
  output logic         y_load,
  output logic         exp_capture,
  output logic [3:0]   exp_columns,
  output logic         lead_capture,
  output logic [3:0]   lead_rows,
  input  logic [7:0]   filter_top,
  output logic         pivot_send,
  input  logic [17:0]  pivot_mant,
  input  logic [6:0]   pivot_exp,
  input  logic         pivot_leave,
  input  logic         pivot_done,
  input  logic [71:0]  diag_mant,
  input  logic [27:0]  diag_exp,
  input  logic [71:0]  q_mant,
  input  logic [27:0]  q_exp,
  output logic         ra_capture,
  output logic         ra_emit,
  output logic         ra_last,
  output logic [1:0]   ra_pass,
  output logic [7:0]   ra_extra,
  output logic         scale_load,
  output logic [1:0]   scale_row,
  output logic [16:0]  scale_mant,
  output logic [8:0]   scale_shift,
  input  logic         ra_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] sym_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [383:0] filter_word,

  output logic         recip_valid,
  output logic [17:0]  recip_mant,
  output logic [7:0]   recip_exp,
  output logic [1:0]   recip_mode,
  output logic [1:0]   recip_tag,
  input  logic         recip_out_valid,
  input  logic         recip_out_sat,
  input  logic         gain_valid,
  input  logic [1:0]   gain_tag,
  input  logic [13:0]  gain_in,
  input  logic         scale_valid,
  input  logic [1:0]   scale_tag,
  input  logic [16:0]  scale_mant_in,
  input  logic [4:0]   scale_delta_in
);

  // word format
  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_GRAM = 4'd1;
  localparam logic [3:0] OP_PIVOT = 4'd2;
  localparam logic [3:0] OP_FILTER = 4'd3;
  localparam logic [3:0] OP_SELECT = 4'd4;
  localparam logic [3:0] OP_BCOEF = 4'd5;
  localparam logic [3:0] OP_EQUALIZE = 4'd6;
  localparam logic [3:0] OP_WRITEBACK = 4'd7;
  localparam logic [3:0] OP_LOOP = 4'd8;
  localparam logic [3:0] OP_NEXT = 4'd9;
  localparam logic [3:0] OP_STORED = 4'd10;
  localparam logic [3:0] OP_JUMP = 4'd11;

  localparam logic [2:0] KIND_GRAM = 3'd0;
  localparam logic [2:0] KIND_TPROD = 3'd1;
  localparam logic [2:0] KIND_UPDATE = 3'd2;
  localparam logic [2:0] KIND_FILTER = 3'd3;
  localparam logic [2:0] KIND_EQ = 3'd4;
  localparam logic [2:0] KIND_NOISE = 3'd5;
  localparam logic [2:0] KIND_QMUL = 3'd6;
  localparam logic [2:0] KIND_GRAM_DIAGONAL = 3'd7;

  localparam logic [2:0] DEST_A = 3'd0;
  localparam logic [2:0] DEST_T = 3'd1;
  localparam logic [2:0] DEST_Q = 3'd2;
  localparam logic [2:0] DEST_F = 3'd3;
  localparam logic [2:0] DEST_STAGE = 3'd4;

  localparam logic [1:0] MODE_MRC = 2'd0;
  localparam logic [1:0] MODE_MMSE = 2'd1;
  localparam logic [1:0] MODE_SIC = 2'd2;

  localparam logic [1:0] STATE_CHANNEL = 2'd1;
  localparam logic [1:0] STATE_FILTER = 2'd2;

  localparam logic [1:0] RECIP_PLAIN = 2'd0;
  localparam logic [1:0] RECIP_GAIN = 2'd1;
  localparam logic [1:0] RECIP_GAIN_UNBIASED = 2'd2;
  localparam logic [1:0] RECIP_SCALE = 2'd3;

  typedef enum logic [3:0] {
    S_IDLE,
    S_READ,
    S_CHECK,
    S_NOISE,
    S_ZERO,
    S_FETCH,
    S_WAIT,
    S_WORD,
    S_EXEC,
    S_SCALES,
    S_START,
    S_STREAM
  } state_t;

  state_t state;

  // block context
  logic [1:0]        mode;
  logic [1:0]        modulation;
  logic [2:0]        slot;
  logic [2:0]        shift_sample;
  logic [31:0]       n0_sample;
  logic signed [7:0] exponent;
  logic              generation;
  logic              stored;
  logic [16:0]       noise_v;
  logic [4:0]        noise_j;

  // program
  logic [6:0]  pc;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] word;
  // verilator lint_on UNUSEDSIGNAL
  logic [63:0] next_word;
  logic        next_ready;
  logic        word_held;
  logic [7:0]  tick;
  logic [1:0]  stage;
  logic [3:0]  loop_count;
  logic [1:0]  order_q [4];
  logic [3:0]  remaining;

  wire [3:0] op = word[3:0];
  wire       flag_a = word[8];
  wire       flag_b = word[9];
  wire       flag_c = word[10];
  wire [1:0] index_source = word[13:12];
  wire [1:0] index_field = word[17:16];
  wire [1:0] pass_field = word[21:20];
  wire [3:0] count_field = word[27:24];
  wire [6:0] target = word[38:32];

  // per-row results of the build
  logic [13:0]       gain_q [4];
  logic [3:0]        scale_have;
  logic [3:0]        gain_have;
  logic signed [7:0] filter_exp [4];
  logic [31:0]       bcoef_q [6];

  // equalize stream counters
  logic [1:0] pass;
  logic [1:0] passes;
  logic [4:0] vector;
  logic [1:0] phase;
  logic       streaming;
  logic [7:0] read_delay;
  logic [7:0] last_delay;
  logic [1:0] pass_delay [8];
  logic [2:0] scale_step;

  // noise operand N0 * 2^(-24 - 2e) as v * 2^(j - 22)
  function automatic logic [5:0] bit_length(input logic [31:0] value);
    bit_length = 6'd0;
    for (int b = 0; b < 32; b++) begin
      if (value[b]) begin
        bit_length = 6'(b + 1);
      end
    end
  endfunction

  logic signed [9:0]  noise_shift;
  logic signed [9:0]  noise_j_raw;
  logic signed [9:0]  noise_total;
  logic        [63:0] noise_rounded;
  logic        [16:0] noise_v_next;
  logic        [4:0]  noise_j_next;

  always_comb begin
    noise_shift = 10'sd2 + 10'(2 * exponent);
    noise_j_raw = 10'($signed({4'b0000, bit_length(n0_sample)})) - noise_shift - 10'sd17;
    if (noise_j_raw < 0) begin
      noise_j_raw = 10'sd0;
    end
    noise_total = noise_shift + noise_j_raw;
    if (noise_total > 10'sd40) begin
      noise_rounded = 64'd0;
    end else if (noise_total > 0) begin
      noise_rounded = (64'(n0_sample) + (64'd1 << (noise_total - 10'sd1))) >> noise_total;
    end else if (noise_total < -10'sd31) begin
      noise_rounded = 64'hffff_ffff_ffff_ffff;
    end else begin
      noise_rounded = 64'(n0_sample) << (-noise_total);
    end
    if (noise_rounded > 64'd131071) begin
      noise_rounded = noise_rounded >> 1;
      noise_j_raw = noise_j_raw + 10'sd1;
    end
    if (noise_j_raw > 10'sd16 || noise_rounded > 64'd131071) begin
      noise_v_next = 17'd131071;
      noise_j_next = 5'd16;
    end else begin
      noise_v_next = noise_rounded[16:0];
      noise_j_next = noise_j_raw[4:0];
    end
  end

  // stage index used by the current word
  wire [1:0] word_index = (index_source == 2'd1) ? order_q[stage] : index_field;

  // smallest remaining diagonal of the inverse
  logic [1:0] select_index;

  always_comb begin
    logic signed [6:0] best_x;
    logic [17:0]       best_m;
    logic              found;
    select_index = 2'd0;
    best_x = 7'sd0;
    best_m = 18'd0;
    found = 1'b0;
    for (int d = 0; d < 4; d++) begin
      if (remaining[d]) begin
        if (!found || $signed(diag_exp[7 * d +: 7]) < best_x ||
            ($signed(diag_exp[7 * d +: 7]) == best_x && $signed(diag_mant[18 * d +: 18]) < $signed(best_m))) begin
          best_x = $signed(diag_exp[7 * d +: 7]);
          best_m = diag_mant[18 * d +: 18];
          select_index = 2'(d);
          found = 1'b1;
        end
      end
    end
  end

  // filter exponent of the word just built
  wire signed [8:0] top_minus_e = 9'($signed(filter_top)) - 9'(exponent);
  wire signed [7:0] top_exp = ($signed(filter_top) == -8'sd128) ? -8'sd128 :
                              (top_minus_e > 9'sd127) ? 8'sd127 :
                              (top_minus_e < -9'sd128) ? -8'sd128 : top_minus_e[7:0];

  // op length in cycles
  logic [7:0] op_length;

  always_comb begin
    unique case (op)
      OP_GRAM: op_length = 8'd22;
      OP_PIVOT: op_length = 8'd16;
      OP_FILTER: op_length = flag_a ? 8'd28 : 8'd26;
      OP_BCOEF: op_length = 8'd22;
      default: op_length = 8'd1;
    endcase
  end

  wire skip_pivot = (op == OP_PIVOT) && (index_source == 2'd1) && (stage == 2'(loop_count - 4'd1));
  wire op_last = (tick == op_length - 8'd1) || skip_pivot;

  // array controls for the cycle after this one
  logic       c_mac;
  logic [2:0] c_kind;
  logic [1:0] c_part;
  logic       c_clear;
  logic       c_load;
  logic       c_norm;
  logic [2:0] c_dest;
  logic       c_align;
  logic       c_restore;
  logic [1:0] c_fload;
  logic [1:0] c_k;
  logic [1:0] c_m;
  logic [1:0] c_row;
  logic [2:0] c_col;
  logic [1:0] c_index;
  logic       c_zero;
  logic       c_recip;
  logic       c_exp;
  logic [3:0] c_columns;
  logic       c_lead;
  logic [3:0] c_rows;
  logic       c_send;
  logic       c_capture;
  logic [7:0] c_extra;

  wire [7:0] tau = tick + 8'd1;
  wire [7:0] gram_step = tau - 8'd1;
  wire [7:0] filter_step = tau - 8'd4;
  wire [3:0] bcoef_step = 4'(tau - 8'd1);
  wire [1:0] bcoef_term = bcoef_step[3:2];

  always_comb begin
    c_mac = 1'b0;
    c_kind = KIND_GRAM;
    c_part = 2'd0;
    c_clear = 1'b0;
    c_load = 1'b0;
    c_norm = 1'b0;
    c_dest = DEST_A;
    c_align = 1'b0;
    c_restore = 1'b0;
    c_fload = 2'd0;
    c_k = word_index;
    c_m = stage;
    c_row = 2'd0;
    c_col = 3'd0;
    c_index = 2'd0;
    c_zero = 1'b0;
    c_recip = 1'b0;
    c_exp = 1'b0;
    c_columns = 4'hf;
    c_lead = 1'b0;
    c_rows = 4'hf;
    c_send = 1'b0;
    c_capture = 1'b0;
    c_extra = 8'd0;
    if (state == S_EXEC && !skip_pivot) begin
      unique case (op)
        OP_GRAM: begin
          if (tau >= 8'd1 && tau <= 8'd16) begin
            c_mac = 1'b1;
            c_kind = flag_b ? KIND_GRAM_DIAGONAL : KIND_GRAM;
            c_part = gram_step[1:0];
            c_clear = (gram_step == 8'd0) || (gram_step == 8'd2);
            c_row = 2'd2;
            c_col = 3'd2;
            c_index = gram_step[3:2];
          end
          if (tau == 8'd17 && flag_a) begin
            c_mac = 1'b1;
            c_kind = KIND_NOISE;
          end
          if (tau == 8'd20) begin
            c_norm = 1'b1;
            c_dest = DEST_A;
          end
        end
        OP_PIVOT: begin
          c_row = 2'd1;
          c_col = 3'd1;
          c_index = word_index;
          if (tau == 8'd1) begin
            c_send = 1'b1;
          end
          if (tau >= 8'd1 && tau <= 8'd4) begin
            c_mac = 1'b1;
            c_kind = KIND_TPROD;
            c_part = 2'(tau - 8'd1);
            c_clear = (tau == 8'd1) || (tau == 8'd3);
          end
          if (tau == 8'd7) begin
            c_norm = 1'b1;
            c_dest = DEST_T;
          end
          if (tau >= 8'd10 && tau <= 8'd12) begin
            c_recip = 1'b1;
            c_kind = KIND_UPDATE;
          end
          if (tau == 8'd10) begin
            c_load = 1'b1;
          end
          if (tau == 8'd11 || tau == 8'd12) begin
            c_mac = 1'b1;
            c_part = (tau == 8'd11) ? 2'd0 : 2'd1;
            c_clear = 1'b1;
          end
          if (tau == 8'd14) begin
            c_norm = 1'b1;
            c_dest = DEST_A;
          end
        end
        OP_FILTER: begin
          c_k = flag_a ? order_q[stage] : 2'd0;
          c_columns = flag_a ? remaining : 4'hf;
          if (tau == 8'd1) begin
            c_mac = 1'b1;
            c_kind = KIND_QMUL;
            c_clear = 1'b1;
            c_exp = 1'b1;
          end
          if (tau == 8'd2) begin
            c_align = 1'b1;
          end
          if (tau == 8'd4) begin
            c_norm = 1'b1;
            c_dest = DEST_Q;
          end
          if (tau >= 8'd4 && tau <= 8'd19) begin
            c_mac = 1'b1;
            c_kind = KIND_FILTER;
            c_part = filter_step[1:0];
            c_clear = (filter_step == 8'd0) || (filter_step == 8'd2);
            c_row = 2'd1;
            c_col = 3'd3;
            c_index = filter_step[3:2];
            c_zero = flag_a && !remaining[filter_step[3:2]];
          end
          if (tau == 8'd23) begin
            c_lead = 1'b1;
            c_rows = flag_a ? 4'(1 << order_q[stage]) : 4'hf;
            c_norm = 1'b1;
            c_dest = flag_a ? DEST_STAGE : DEST_F;
          end
          if (tau == 8'd26 && flag_a) begin
            c_col = 3'd1;
            c_index = order_q[stage];
            c_fload = 2'd2;
          end
          if (tau == 8'd27 && flag_a) begin
            c_restore = 1'b1;
          end
        end
        OP_BCOEF: begin
          if (tau >= 8'd1 && tau <= 8'd12) begin
            c_mac = 1'b1;
            c_kind = KIND_EQ;
            c_part = bcoef_step[1:0];
            c_clear = (bcoef_step[1:0] == 2'd0) || (bcoef_step[1:0] == 2'd2);
            c_col = 3'd3;
            c_index = order_q[bcoef_term];
          end
          if (tau == 8'd7 || tau == 8'd11 || tau == 8'd15) begin
            c_capture = 1'b1;
            c_extra = exponent;
          end
        end
        OP_STORED: begin
          c_fload = stored ? 2'd1 : 2'd0;
        end
        default: begin
        end
      endcase
    end
  end

  // vector stream: one read every four cycles, products two cycles later
  wire stream_issue = read_delay[1] || read_delay[2] || read_delay[3] || read_delay[4];

  wire scales_ready = (op == OP_BCOEF || stored) ? (&scale_have) : (&gain_have);

  // block state machine
  logic [3:0] drain;
  logic       scales_loaded;
  logic       fetch_issue;
  logic       fetch_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      blk_pop <= 1'b0;
      blk_free <= 1'b0;
      blk_start <= 1'b0;
      hm_req <= 1'b0;
      cm_rd <= 1'b0;
      ev_state_err <= 1'b0;
      h_load <= 1'b0;
      next_ready <= 1'b0;
      word_held <= 1'b0;
      fetch_pending <= 1'b0;
      fetch_issue <= 1'b0;
      streaming <= 1'b0;
      scale_load <= 1'b0;
      scale_have <= '0;
      drain <= '0;
      scales_loaded <= 1'b0;
      tick <= '0;
    end else begin
      blk_pop <= 1'b0;
      blk_free <= 1'b0;
      blk_start <= 1'b0;
      hm_req <= 1'b0;
      cm_rd <= 1'b0;
      ev_state_err <= 1'b0;
      h_load <= 1'b0;
      scale_load <= 1'b0;
      drain <= (state != S_IDLE) ? 4'd15 : (drain != 4'd0 ? drain - 4'd1 : 4'd0);

      if (scale_valid) begin
        scale_have[scale_tag] <= 1'b1;
        scale_load <= 1'b1;
        scale_row <= scale_tag;
      end
      if (gain_valid) begin
        gain_have[gain_tag] <= 1'b1;
        gain_q[gain_tag] <= gain_in;
      end

      fetch_issue <= 1'b0;
      fetch_pending <= fetch_issue;
      if (fetch_pending) begin
        next_word <= cm_rdata;
        next_ready <= 1'b1;
      end

      unique case (state)
        S_IDLE: begin
          if (ctrl_run && blk_valid && !cm_hold && !blk_pop) begin
            blk_pop <= 1'b1;
            mode <= blk_mode_in;
            modulation <= blk_mod_in;
            slot <= blk_slot;
            shift_sample <= llr_shift_in;
            n0_sample <= n0;
            hm_req <= 1'b1;
            hm_index <= blk_index;
            hm_we <= 1'b0;
            unique case (blk_mode_in)
              MODE_MRC: pc <= prog_mrc;
              MODE_MMSE: pc <= prog_mmse;
              default: pc <= prog_sic;
            endcase
            stored <= 1'b0;
            scale_have <= '0;
            gain_have <= '0;
            scales_loaded <= 1'b0;
            cm_rd <= 1'b1;
            unique case (blk_mode_in)
              MODE_MRC: cm_addr <= prog_mrc;
              MODE_MMSE: cm_addr <= prog_mmse;
              default: cm_addr <= prog_sic;
            endcase
            if (blk_bad) begin
              state <= S_ZERO;
            end else begin
              state <= S_READ;
            end
          end
        end
        S_READ: begin
          cm_rd <= 1'b1;
          cm_addr <= pc + 7'd1;
          fetch_issue <= 1'b1;
          next_ready <= 1'b0;
          state <= S_CHECK;
        end
        S_CHECK: begin
          word <= cm_rdata;
          tick <= '0;
          generation <= hm_rgen;
          exponent <= $signed(gm_rdata[63:56]);
          h_load <= 1'b1;
          if (hm_rstate == STATE_CHANNEL && mode != 2'd3) begin
            state <= S_NOISE;
          end else if (hm_rstate == STATE_FILTER && mode == MODE_MMSE) begin
            stored <= 1'b1;
            gain_have <= 4'hf;
            for (int s = 0; s < 4; s++) begin
              gain_q[s] <= gm_rdata[14 * s +: 14];
              filter_exp[s] <= $signed(gm_rdata[63:56]);
            end
            state <= S_NOISE;
          end else begin
            ev_state_err <= 1'b1;
            state <= S_ZERO;
          end
        end
        S_NOISE: begin
          noise_v <= noise_v_next;
          noise_j <= noise_j_next;
          state <= S_EXEC;
        end
        S_ZERO: begin
          if (llr_ready && !blk_start) begin
            blk_start <= 1'b1;
            blk_free <= 1'b1;
            state <= S_IDLE;
          end
        end
        S_FETCH: begin
          cm_rd <= 1'b1;
          cm_addr <= pc;
          next_ready <= 1'b0;
          state <= S_WAIT;
        end
        S_WAIT: begin
          cm_rd <= 1'b1;
          cm_addr <= pc + 7'd1;
          fetch_issue <= 1'b1;
          state <= S_WORD;
        end
        S_WORD: begin
          word <= cm_rdata;
          tick <= '0;
          state <= S_EXEC;
          next_ready <= 1'b0;
        end
        S_EXEC: begin
          tick <= tick + 8'd1;
          if ((op == OP_BCOEF || op == OP_EQUALIZE) && !scales_loaded) begin
            tick <= tick;
            scale_step <= '0;
            state <= S_SCALES;
          end else if (op_last) begin
            tick <= '0;
            pc <= pc + 7'd1;
            if (next_ready || fetch_pending) begin
              word <= fetch_pending ? cm_rdata : next_word;
              next_ready <= 1'b0;
              cm_rd <= 1'b1;
              cm_addr <= pc + 7'd2;
              fetch_issue <= 1'b1;
            end else begin
              state <= S_FETCH;
            end
            unique case (op)
              OP_END: begin
                blk_free <= 1'b1;
                state <= S_IDLE;
              end
              OP_LOOP: begin
                loop_count <= count_field;
                stage <= 2'd0;
                remaining <= 4'hf;
              end
              OP_NEXT: begin
                remaining[order_q[stage]] <= 1'b0;
                if (4'(stage) + 4'd1 < loop_count) begin
                  stage <= stage + 2'd1;
                  pc <= target;
                  state <= S_FETCH;
                end
              end
              OP_JUMP: begin
                pc <= target;
                state <= S_FETCH;
              end
              OP_STORED: begin
                if (stored) begin
                  pc <= target;
                  state <= S_FETCH;
                end
              end
              OP_SELECT: begin
                order_q[stage] <= select_index;
              end
              OP_WRITEBACK: begin
                hm_req <= 1'b1;
                hm_we <= 1'b1;
              end
              OP_EQUALIZE: begin
                passes <= pass_field;
                word_held <= next_ready || fetch_pending;
                state <= S_START;
              end
              default: begin
              end
            endcase
          end
          if (op == OP_FILTER && tick == 8'd25) begin
            if (flag_a) begin
              filter_exp[stage] <= top_exp;
            end else begin
              for (int s = 0; s < 4; s++) begin
                filter_exp[s] <= top_exp;
              end
            end
          end
        end
        S_SCALES: begin
          if (mode == MODE_MRC) begin
            scale_load <= 1'b1;
            scale_row <= scale_step[1:0];
            scale_step <= scale_step + 3'd1;
            if (scale_step == 3'd3) begin
              scales_loaded <= 1'b1;
              state <= S_EXEC;
            end
          end else if (scales_ready) begin
            scales_loaded <= 1'b1;
            state <= S_EXEC;
          end
        end
        S_START: begin
          if (llr_ready && !blk_start) begin
            blk_start <= 1'b1;
            state <= S_STREAM;
            streaming <= 1'b1;
            pass <= '0;
            vector <= '0;
            phase <= '0;
          end
        end
        S_STREAM: begin
          if (streaming) begin
            phase <= phase + 2'd1;
            if (phase == 2'd3) begin
              vector <= vector + 5'd1;
              if (vector == 5'd31) begin
                pass <= pass + 2'd1;
                if (pass == passes) begin
                  streaming <= 1'b0;
                end
              end
            end
          end else if (word_held) begin
            // the word after EQUALIZE was taken from the prefetch before streaming
            word_held <= 1'b0;
            tick <= '0;
            state <= S_EXEC;
          end else begin
            state <= S_FETCH;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // equalize read pipeline
  wire read_now = (state == S_STREAM) && streaming && (phase == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_delay <= '0;
      ym_rd <= 1'b0;
      y_load <= 1'b0;
    end else begin
      ym_rd <= read_now;
      y_load <= ym_rd;
      read_delay <= {read_delay[6:0], read_now};
    end
  end

  always_ff @(posedge clk) begin
    ym_addr <= {slot, vector};
    last_delay <= {last_delay[6:0], read_now && vector == 5'd31};
    pass_delay[0] <= pass;
    for (int s = 1; s < 8; s++) begin
      pass_delay[s] <= pass_delay[s - 1];
    end
  end

  // array control registers
  wire stream_mac = stream_issue;
  wire [1:0] stream_part = read_delay[1] ? 2'd0 : read_delay[2] ? 2'd1 : read_delay[3] ? 2'd2 : 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      pe_mac <= 1'b0;
      pe_load <= 1'b0;
      pe_norm <= 1'b0;
      pe_align <= 1'b0;
      pe_restore <= 1'b0;
      pe_fload <= 2'd0;
      exp_capture <= 1'b0;
      lead_capture <= 1'b0;
      pivot_send <= 1'b0;
      ra_capture <= 1'b0;
    end else begin
      pe_mac <= c_mac || stream_mac;
      pe_load <= c_load;
      pe_norm <= c_norm;
      pe_align <= c_align;
      pe_restore <= c_restore;
      pe_fload <= c_fload;
      exp_capture <= c_exp;
      lead_capture <= c_lead;
      pivot_send <= c_send;
      ra_capture <= c_capture || read_delay[7];
    end
  end

  always_ff @(posedge clk) begin
    pe_kind <= stream_mac ? KIND_EQ : c_kind;
    pe_part <= stream_mac ? stream_part : c_part;
    pe_clear <= stream_mac ? (read_delay[1] || read_delay[3]) : c_clear;
    pe_dest <= c_dest;
    pe_k <= c_k;
    pe_m <= c_m;
    row_source <= c_row;
    col_source <= stream_mac ? 3'd4 : c_col;
    bus_index <= c_index;
    col_zero <= c_zero;
    p_from_recip <= c_recip;
    p_mant <= noise_v;
    p_delta <= noise_j;
    exp_columns <= c_columns;
    lead_rows <= c_rows;
    ra_emit <= read_delay[7];
    ra_last <= last_delay[7];
    ra_pass <= pass_delay[7];
    ra_extra <= read_delay[7] ? 8'd0 : c_extra;
  end

  // reciprocal requests: pivots, then gains, then row scales
  logic [2:0] q_feed;
  logic       scale_feed;
  logic [1:0] scale_feed_tag;
  logic [13:0] scale_feed_gain;
  logic       gains_from_q;

  wire [1:0] q_row = (op == OP_FILTER && flag_a) ? order_q[stage] : q_feed[1:0];
  wire [1:0] q_tag = (op == OP_FILTER && flag_a) ? stage : q_feed[1:0];
  wire       q_start = (state == S_EXEC) && (op == OP_FILTER) && (tick == 8'd6);
  wire       stored_start = (state == S_EXEC) && (op == OP_STORED) && stored;

  logic       other_valid;
  logic [17:0] other_mant;
  logic [7:0]  other_exp;
  logic [1:0]  other_mode;
  logic [1:0]  other_tag;
  logic        q_active;
  logic        q_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      q_feed <= '0;
      q_active <= 1'b0;
      other_valid <= 1'b0;
      scale_feed <= 1'b0;
    end else begin
      other_valid <= 1'b0;
      if (q_start) begin
        q_active <= 1'b1;
        q_feed <= '0;
      end else if (stored_start) begin
        q_active <= 1'b1;
        q_feed <= 3'd4;
      end else if (q_active) begin
        other_valid <= 1'b1;
        q_feed <= q_feed + 3'd1;
        if (q_last) begin
          q_active <= 1'b0;
        end
      end else if (scale_feed) begin
        other_valid <= 1'b1;
        scale_feed <= 1'b0;
      end
      if (gain_valid && gains_from_q) begin
        scale_feed <= 1'b1;
      end
    end
  end

  always_comb begin
    q_last = 1'b0;
    if (q_feed[2]) begin
      q_last = (q_feed[1:0] == 2'd3);
    end else begin
      q_last = (op == OP_FILTER && flag_a) || q_feed[1:0] == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (q_active && !q_feed[2]) begin
      other_mant <= q_mant[18 * q_row +: 18];
      other_exp <= 8'($signed(q_exp[7 * q_row +: 7]));
      other_mode <= flag_b ? RECIP_GAIN : RECIP_GAIN_UNBIASED;
      other_tag <= q_tag;
    end else if (q_active) begin
      other_mant <= {8'd0, gain_q[q_feed[1:0]][9:0]};
      other_exp <= 8'($signed({4'b0000, gain_q[q_feed[1:0]][13:10]})) - 8'sd12;
      other_mode <= RECIP_SCALE;
      other_tag <= q_feed[1:0];
    end else begin
      other_mant <= {8'd0, scale_feed_gain[9:0]};
      other_exp <= 8'($signed({4'b0000, scale_feed_gain[13:10]})) - 8'sd12;
      other_mode <= RECIP_SCALE;
      other_tag <= scale_feed_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (q_start) begin
      gains_from_q <= !flag_c;
    end
    if (gain_valid) begin
      scale_feed_tag <= gain_tag;
      scale_feed_gain <= gain_in;
    end
  end

  assign recip_valid = pivot_send || other_valid;
  assign recip_mant = pivot_send ? pivot_mant : other_mant;
  assign recip_exp = pivot_send ? 8'($signed(pivot_exp)) : other_exp;
  assign recip_mode = pivot_send ? RECIP_PLAIN : other_mode;
  assign recip_tag = pivot_send ? 2'd0 : other_tag;

  // row adder scales: loaded as they leave the reciprocal unit, or the unit
  // scale of MRC; a stored filter or a SIC build waits for all four, a fresh
  // linear build only for its gains because the scales then arrive before
  // the first row adder product
  wire [1:0] scale_index = scale_valid ? scale_tag : scale_step[1:0];
  wire signed [4:0] scale_index_delta = scale_valid ? $signed(scale_delta_in) : 5'sd0;
  // verilator lint_off UNUSEDSIGNAL
  wire signed [9:0] row_shift_value = 10'sd18 - 10'(filter_exp[scale_index]) - 10'(2 * scale_index_delta);
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    scale_mant <= scale_valid ? scale_mant_in : 17'd32768;
    scale_shift <= 9'(row_shift_value);
  end

  // pivot saturation and step length
  logic [7:0] step_count;
  logic       step_running;
  logic       pivot_pending [9];

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_pivot_sat <= 1'b0;
      pivot_cycles_valid <= 1'b0;
      step_running <= 1'b0;
      for (int s = 0; s < 9; s++) begin
        pivot_pending[s] <= 1'b0;
      end
    end else begin
      pivot_pending[0] <= pivot_send;
      for (int s = 1; s < 9; s++) begin
        pivot_pending[s] <= pivot_pending[s - 1];
      end
      ev_pivot_sat <= recip_out_valid && recip_out_sat && pivot_pending[8];
      pivot_cycles_valid <= 1'b0;
      if (pivot_done) begin
        pivot_cycles <= step_count + 8'd1;
        pivot_cycles_valid <= 1'b1;
        step_running <= 1'b0;
      end
      if (pivot_leave) begin
        step_running <= 1'b1;
        step_count <= 8'd1;
      end else if (step_running) begin
        step_count <= step_count + 8'd1;
      end
    end
  end

  // write-back and per-block outputs
  always_ff @(posedge clk) begin
    hm_wdata <= filter_word;
    gm_wdata <= {filter_exp[0], gain_q[3], gain_q[2], gain_q[1], gain_q[0]};
    hm_wgen <= generation;
  end

  logic [4:0] emit_history;
  wire        ra_emit_delay = emit_history[4];
  logic [1:0] bcoef_slot;

  always_ff @(posedge clk) begin
    if (ra_valid && !ra_emit_delay) begin
      if (bcoef_slot == 2'd0) begin
        bcoef_q[0] <= sym_data[32 +: 32];
        bcoef_q[1] <= sym_data[64 +: 32];
        bcoef_q[3] <= sym_data[96 +: 32];
      end else if (bcoef_slot == 2'd1) begin
        bcoef_q[2] <= sym_data[64 +: 32];
        bcoef_q[4] <= sym_data[96 +: 32];
      end else begin
        bcoef_q[5] <= sym_data[96 +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_history <= '0;
      bcoef_slot <= '0;
    end else begin
      emit_history <= {emit_history[3:0], ra_emit};
      if (state == S_EXEC && op == OP_BCOEF && tick == 8'd0) begin
        bcoef_slot <= '0;
      end else if (ra_valid && !ra_emit_delay) begin
        bcoef_slot <= bcoef_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_ZERO && llr_ready && !blk_start) begin
      blk_zero <= 1'b1;
      blk_mode <= mode;
      blk_mod <= modulation;
      llr_shift <= shift_sample;
    end
    if (state == S_START && llr_ready && !blk_start) begin
      blk_zero <= 1'b0;
      blk_mode <= mode;
      blk_mod <= modulation;
      llr_shift <= shift_sample;
      gains <= {gain_q[3], gain_q[2], gain_q[1], gain_q[0]};
      order <= (mode == MODE_SIC) ? {order_q[3], order_q[2], order_q[1], order_q[0]} : 8'b11_10_01_00;
      bcoef <= {bcoef_q[5], bcoef_q[4], bcoef_q[3], bcoef_q[2], bcoef_q[1], bcoef_q[0]};
    end
  end

  assign seq_idle = (state == S_IDLE);
  assign st_busy = (state != S_IDLE);
  assign array_enable = (state != S_IDLE) || (drain != 4'd0);

endmodule
