module mdet_array #(
  parameter int MULTS_PER_PE = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         enable,

  input  logic         pe_mac,
  input  logic [2:0]   pe_kind,
  input  logic [1:0]   pe_part,
  input  logic         pe_clear,
  input  logic         pe_load,
  input  logic         pe_norm,
  input  logic [2:0]   pe_dest,
  input  logic         pe_align,
  input  logic         pe_restore,
  input  logic [1:0]   pe_fload,
  input  logic [1:0]   pe_k,
  input  logic [1:0]   pe_m,

  input  logic [1:0]   row_source,      // 0 zero, 1 element, 2 channel
  input  logic [2:0]   col_source,      // 0 zero, 1 element, 2 channel row, 3 channel column, 4 vector
  input  logic [1:0]   bus_index,
  input  logic         col_zero,

  input  logic         p_from_recip,
  input  logic [16:0]  p_mant,
  input  logic [4:0]   p_delta,
  input  logic [16:0]  recip_mant,
  input  logic [4:0]   recip_delta,

  input  logic         h_load,
  input  logic [383:0] h_word,
  input  logic         y_load,
  input  logic [95:0]  y_word,

  input  logic         exp_capture,
  input  logic [3:0]   exp_columns,
  input  logic         lead_capture,
  input  logic [3:0]   lead_rows,
  output logic [7:0]   filter_top,

  input  logic         pivot_send,
  output logic [17:0]  pivot_mant,
  output logic [6:0]   pivot_exp,
  output logic         pivot_leave,
  output logic         pivot_done,
  output logic [71:0]  diag_mant,
  output logic [27:0]  diag_exp,
  output logic [71:0]  q_mant,
  output logic [27:0]  q_exp,

  input  logic         ra_capture,
  input  logic         ra_emit,
  input  logic         ra_last,
  input  logic [1:0]   ra_pass,
  input  logic [7:0]   ra_extra,
  input  logic         scale_load,
  input  logic [1:0]   scale_row,
  input  logic [16:0]  scale_mant,
  input  logic [8:0]   scale_shift,
  output logic         ra_valid,
  output logic         sym_valid,
  output logic [127:0] sym_data,
  output logic         sym_last,
  output logic [1:0]   sym_pass,

  output logic [383:0] filter_word
);

  localparam logic [1:0] ROW_ELEMENT = 2'd1;
  localparam logic [1:0] ROW_H = 2'd2;
  localparam logic [2:0] COL_ELEMENT = 3'd1;
  localparam logic [2:0] COL_H_ROW = 3'd2;
  localparam logic [2:0] COL_H_COLUMN = 3'd3;
  localparam logic [2:0] COL_Y = 3'd4;
  localparam logic [6:0] H_EXP = -7'sd11;

  // channel or stored filter word, received vector
  logic [383:0] h_q;
  logic [95:0]  y_q;

  always_ff @(posedge clk) begin
    if (h_load) begin
      h_q <= h_word;
    end
    if (y_load) begin
      y_q <= y_word;
    end
  end

  function automatic logic [35:0] widen(input logic [23:0] entry);
    return {{6{entry[23]}}, entry[23:12], {6{entry[11]}}, entry[11:0]};
  endfunction

  function automatic logic [23:0] h_entry(input logic [383:0] word, input logic [1:0] r, input logic [1:0] c);
    return word[24 * (4 * int'(r) + int'(c)) +: 24];
  endfunction

  // element outputs
  logic [35:0] out_m [4][4];
  logic [6:0]  out_x [4][4];
  logic [6:0]  a_x [4][4];
  logic [17:0] a_real [4][4];
  logic [17:0] pe_q_m [4][4];
  logic [6:0]  pe_q_x [4][4];
  logic [35:0] acc_re [4][4];
  logic [35:0] acc_im [4][4];
  logic [23:0] f [4][4];
  logic [15:0] written;

  // row and column broadcast buses
  logic [35:0] row_bus_m [4];
  logic [6:0]  row_bus_x [4];
  logic [35:0] col_bus_m [4];
  logic [6:0]  col_bus_x [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      unique case (row_source)
        ROW_ELEMENT: begin
          row_bus_m[i] = out_m[i][bus_index];
          row_bus_x[i] = out_x[i][bus_index];
        end
        ROW_H: begin
          row_bus_m[i] = widen(h_entry(h_q, bus_index, 2'(i)));
          row_bus_x[i] = H_EXP;
        end
        default: begin
          row_bus_m[i] = '0;
          row_bus_x[i] = H_EXP;
        end
      endcase
    end
    for (int j = 0; j < 4; j++) begin
      col_bus_x[j] = H_EXP;
      unique case (col_source)
        COL_ELEMENT: begin
          col_bus_m[j] = out_m[bus_index][j];
          col_bus_x[j] = out_x[bus_index][j];
        end
        COL_H_ROW: begin
          col_bus_m[j] = widen(h_entry(h_q, bus_index, 2'(j)));
        end
        COL_H_COLUMN: begin
          col_bus_m[j] = col_zero ? 36'd0 : widen(h_entry(h_q, 2'(j), bus_index));
        end
        COL_Y: begin
          col_bus_m[j] = widen(y_q[24 * j +: 24]);
        end
        default: begin
          col_bus_m[j] = '0;
        end
      endcase
    end
  end

  // scalar bus: noise operand from the sequencer or the reciprocal
  wire [16:0] scalar_mant = p_from_recip ? recip_mant : p_mant;
  wire [4:0]  scalar_delta = p_from_recip ? recip_delta : p_delta;

  // bus and control registers, one set for all elements
  logic        bus_clk;
  logic        ctl_mac;
  logic [7:0]  ctl_kind;
  logic [1:0]  ctl_part;
  logic        ctl_clear;
  logic        ctl_load;
  logic        ctl_norm;
  logic [2:0]  ctl_dest;
  logic        ctl_align;
  logic        ctl_restore;
  logic        ctl_fload;
  logic [3:0]  ctl_fmove;
  logic [3:0]  ctl_pivot;
  logic [35:0] row_m_q [4];
  logic [6:0]  row_x_q [4];
  logic [35:0] col_m_q [4];
  logic [6:0]  col_x_q [4];
  logic [16:0] scalar_mant_q;
  logic [4:0]  scalar_delta_q;

  mdet_clock_gate u_bus_gate (
    .clk(clk),
    .en(enable || rst),
    .test_en(test_en),
    .gclk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (rst) begin
      ctl_mac <= 1'b0;
      ctl_load <= 1'b0;
      ctl_norm <= 1'b0;
      ctl_align <= 1'b0;
      ctl_restore <= 1'b0;
      ctl_fload <= 1'b0;
      ctl_fmove <= '0;
    end else begin
      ctl_mac <= pe_mac;
      ctl_load <= pe_load;
      ctl_norm <= pe_norm;
      ctl_align <= pe_align;
      ctl_restore <= pe_restore;
      ctl_fload <= (pe_fload == 2'd1);
      ctl_fmove <= (pe_fload == 2'd2) ? 4'(1 << pe_m) : 4'd0;
    end
  end

  always_ff @(posedge bus_clk) begin
    ctl_kind <= 8'(1 << pe_kind);
    ctl_part <= pe_part;
    ctl_clear <= pe_clear;
    ctl_dest <= pe_dest;
    ctl_pivot <= 4'(1 << pe_k);
    for (int i = 0; i < 4; i++) begin
      row_m_q[i] <= row_bus_m[i];
      row_x_q[i] <= row_bus_x[i];
      col_m_q[i] <= col_bus_m[i];
      col_x_q[i] <= col_bus_x[i];
    end
    scalar_mant_q <= scalar_mant;
    scalar_delta_q <= scalar_delta;
  end

  // largest exponent of each row over the selected columns
  logic [6:0] row_exponent [4];
  logic signed [6:0] row_max [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      row_max[i] = -7'sd64;
      for (int j = 0; j < 4; j++) begin
        if (exp_columns[j] && $signed(a_x[i][j]) > row_max[i]) begin
          row_max[i] = $signed(a_x[i][j]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (exp_capture) begin
      for (int i = 0; i < 4; i++) begin
        row_exponent[i] <= row_max[i];
      end
    end
  end

  // leading bit of each row's accumulators, then the filter exponent
  function automatic logic [5:0] bit_length(input logic [35:0] bits);
    bit_length = 6'd0;
    for (int b = 0; b < 36; b++) begin
      if (bits[b]) begin
        bit_length = 6'(b + 1);
      end
    end
  endfunction

  logic [5:0] row_lead [4];
  logic [5:0] lead_q [4];
  logic [3:0] lead_rows_q;
  logic       lead_valid;

  logic [35:0] row_bits [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      row_bits[i] = '0;
      for (int j = 0; j < 4; j++) begin
        row_bits[i] = row_bits[i] | (acc_re[i][j] ^ {36{acc_re[i][j][35]}});
        row_bits[i] = row_bits[i] | (acc_im[i][j] ^ {36{acc_im[i][j][35]}});
      end
      row_lead[i] = bit_length(row_bits[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lead_valid <= 1'b0;
    end else begin
      lead_valid <= lead_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (lead_capture) begin
      for (int i = 0; i < 4; i++) begin
        lead_q[i] <= row_lead[i];
      end
      lead_rows_q <= lead_rows;
    end
  end

  logic signed [7:0] top;
  logic              top_found;
  logic signed [7:0] row_top [4];

  always_comb begin
    top = -8'sd128;
    top_found = 1'b0;
    for (int i = 0; i < 4; i++) begin
      row_top[i] = 8'($signed({2'b00, lead_q[i]})) + 8'($signed(row_exponent[i])) - 8'sd11;
      if (lead_rows_q[i] && lead_q[i] != 6'd0) begin
        if (!top_found || row_top[i] > top) begin
          top = row_top[i];
        end
        top_found = 1'b1;
      end
    end
  end

  // a shift past 36 rounds every entry to zero, and a row in use never needs a left shift
  // beyond 11, so the shift is clamped to the range of the element's shifter
  logic [6:0] filter_shift [4];
  logic signed [8:0] row_gap [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      row_gap[i] = 9'(top) - 9'($signed(row_exponent[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (lead_valid) begin
      filter_top <= top;
      for (int i = 0; i < 4; i++) begin
        if (!top_found || row_gap[i] > 9'sd37) begin
          filter_shift[i] <= 7'sd37;
        end else if (row_gap[i] < -9'sd16) begin
          filter_shift[i] <= -7'sd16;
        end else begin
          filter_shift[i] <= 7'(row_gap[i]);
        end
      end
    end
  end

  // elements, each behind its own clock gate
  for (genvar r = 0; r < 4; r++) begin : g_row
    for (genvar c = 0; c < 4; c++) begin : g_col
      logic gclk;

      mdet_clock_gate u_gate (
        .clk(clk),
        .en(enable || rst),
        .test_en(test_en),
        .gclk(gclk)
      );

      mdet_pe #(
        .ROW(r),
        .COL(c),
        .MULTS_PER_PE(MULTS_PER_PE)
      ) u_pe (
        .clk(gclk),
        .rst(rst),
        .ctl_mac(ctl_mac),
        .ctl_kind(ctl_kind),
        .ctl_part(ctl_part),
        .ctl_clear(ctl_clear),
        .ctl_load(ctl_load),
        .ctl_norm(ctl_norm),
        .ctl_dest(ctl_dest),
        .ctl_align(ctl_align),
        .ctl_restore(ctl_restore),
        .ctl_fload(ctl_fload),
        .ctl_fmove(ctl_fmove[r]),
        .pivot_row(ctl_pivot[r]),
        .pivot_col(ctl_pivot[c]),
        .row_bus_m(row_m_q[r]),
        .row_bus_x(row_x_q[r]),
        .col_bus_m(col_m_q[c]),
        .col_bus_x(col_x_q[c]),
        .p_mant(scalar_mant_q),
        .p_delta(scalar_delta_q),
        .ext_filter(h_q[24 * (4 * r + c) +: 24]),
        .row_exponent(row_exponent[r]),
        .filter_shift(filter_shift[r]),
        .out_m(out_m[r][c]),
        .out_x(out_x[r][c]),
        .a_x(a_x[r][c]),
        .a_real(a_real[r][c]),
        .q_m(pe_q_m[r][c]),
        .q_x(pe_q_x[r][c]),
        .acc_re(acc_re[r][c]),
        .acc_im(acc_im[r][c]),
        .f(f[r][c]),
        .a_updated(written[4 * r + c])
      );

      assign filter_word[24 * (4 * r + c) +: 24] = f[r][c];
    end
  end

  // pivot path to the reciprocal unit and step markers
  logic step_open;

  assign pivot_mant = out_m[pe_k][pe_k][17:0];
  assign pivot_exp = out_x[pe_k][pe_k];
  assign pivot_leave = pivot_send;

  for (genvar d = 0; d < 4; d++) begin : g_diag
    assign diag_mant[18 * d +: 18] = a_real[d][d];
    assign diag_exp[7 * d +: 7] = a_x[d][d];
    assign q_mant[18 * d +: 18] = pe_q_m[d][d];
    assign q_exp[7 * d +: 7] = pe_q_x[d][d];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_open <= 1'b0;
    end else if (pivot_send) begin
      step_open <= 1'b1;
    end else if (pivot_done) begin
      step_open <= 1'b0;
    end
  end

  assign pivot_done = step_open && (&written);

  // row adders
  // products of the 12-bit filter and 12-bit vectors or channel entries fit 25 bits, so
  // the row sums take the low 28 bits of each accumulator.
  function automatic logic signed [15:0] round_symbol(input logic signed [35:0] value,
                                                      input logic [5:0] lead,
                                                      input logic signed [6:0] shift);
    logic signed [52:0] wide;
    logic signed [17:0] window;
    logic signed [16:0] rounded;
    wide = $signed({value, 17'd0}) >>> 6'(shift + 7'sd16);
    window = wide[17:0];
    rounded = 17'((window + 18'sd1) >>> 1);
    if (9'($signed({3'b000, lead})) - 9'(shift) > 9'sd15 || rounded > 17'sd32767) begin
      return value[35] ? -16'sd32768 : 16'sd32767;
    end
    if (rounded < -17'sd32768) begin
      return -16'sd32768;
    end
    return 16'(rounded);
  endfunction

  // one multiplier and one output rounding per row take the real part, then the imaginary part
  for (genvar r = 0; r < 4; r++) begin : g_adder
    logic               gclk;
    logic [4:0]         stage_valid;
    logic signed [27:0] sum_re;
    logic signed [27:0] sum_im;
    logic signed [27:0] z_re;
    logic signed [27:0] z_im;
    logic signed [19:0] z_round_re;
    logic signed [19:0] z_round_im;
    logic signed [17:0] z18_re;
    logic signed [17:0] z18_im;
    logic signed [35:0] product;
    logic [16:0]        row_scale;
    logic signed [8:0]  row_shift;
    logic signed [7:0]  extra;
    logic signed [9:0]  shift_total;
    logic signed [6:0]  shift_clamped;
    logic [15:0]        out_re;
    logic [15:0]        out_im;

    mdet_clock_gate u_gate (
      .clk(clk),
      .en(ra_capture || (|stage_valid) || scale_load || rst),
      .test_en(test_en),
      .gclk(gclk)
    );

    always_comb begin
      sum_re = '0;
      sum_im = '0;
      for (int c = 0; c < 4; c++) begin
        sum_re = sum_re + 28'($signed(acc_re[r][c][27:0]));
        sum_im = sum_im + 28'($signed(acc_im[r][c][27:0]));
      end
    end

    always_ff @(posedge gclk) begin
      if (rst) begin
        stage_valid <= '0;
      end else begin
        stage_valid <= {stage_valid[3:0], ra_capture};
      end
    end

    always_ff @(posedge gclk) begin
      if (scale_load && scale_row == 2'(r)) begin
        row_scale <= scale_mant;
        row_shift <= scale_shift;
      end
    end

    assign z_round_re = 20'((z_re + 28'sd128) >>> 8);
    assign z_round_im = 20'((z_im + 28'sd128) >>> 8);

    always_ff @(posedge gclk) begin
      if (ra_capture) begin
        z_re <= sum_re;
        z_im <= sum_im;
        extra <= ra_extra;
      end
      if (stage_valid[0]) begin
        z18_re <= (z_round_re > 20'sd131071) ? 18'sd131071 : (z_round_re < -20'sd131072) ? -18'sd131072 : 18'(z_round_re);
        z18_im <= (z_round_im > 20'sd131071) ? 18'sd131071 : (z_round_im < -20'sd131072) ? -18'sd131072 : 18'(z_round_im);
      end
      product <= (stage_valid[1] ? z18_re : z18_im) * $signed({1'b0, row_scale});
      if (stage_valid[2]) begin
        out_re <= round_symbol(product, bit_length(product ^ {36{product[35]}}), shift_clamped);
      end
      if (stage_valid[3]) begin
        out_im <= round_symbol(product, bit_length(product ^ {36{product[35]}}), shift_clamped);
      end
    end

    always_comb begin
      shift_total = 10'(row_shift) - 10'(extra);
      if (shift_total < -10'sd16) begin
        shift_clamped = -7'sd16;
      end else if (shift_total > 10'sd47) begin
        shift_clamped = 7'sd47;
      end else begin
        shift_clamped = 7'(shift_total);
      end
    end

    assign sym_data[32 * r +: 32] = {out_im, out_re};
  end

  // output markers follow the row adder pipeline
  logic [4:0] emit_delay;
  logic [4:0] last_delay;
  logic [1:0] pass_delay [5];

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_delay <= '0;
      ra_valid <= 1'b0;
    end else begin
      emit_delay <= {emit_delay[3:0], ra_capture && ra_emit};
      ra_valid <= g_adder[0].stage_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    last_delay <= {last_delay[3:0], ra_last};
    pass_delay[0] <= ra_pass;
    for (int s = 1; s < 5; s++) begin
      pass_delay[s] <= pass_delay[s - 1];
    end
  end

  assign sym_valid = emit_delay[4];
  assign sym_last = last_delay[4] && emit_delay[4];
  assign sym_pass = pass_delay[4];

endmodule
