module mdet_pe #(
  parameter int ROW = 0,
  parameter int COL = 0,
  parameter int MULTS_PER_PE = 1
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        ctl_mac,
  input  logic [7:0]  ctl_kind,
  input  logic [1:0]  ctl_part,
  input  logic        ctl_clear,
  input  logic        ctl_load,
  input  logic        ctl_norm,
  input  logic [2:0]  ctl_dest,
  input  logic        ctl_align,
  input  logic        ctl_restore,
  input  logic        ctl_fload,
  input  logic        ctl_fmove,
  input  logic        pivot_row,
  input  logic        pivot_col,

  input  logic [35:0] row_bus_m,
  input  logic [6:0]  row_bus_x,
  input  logic [35:0] col_bus_m,
  input  logic [6:0]  col_bus_x,
  input  logic [16:0] p_mant,
  input  logic [4:0]  p_delta,
  input  logic [23:0] ext_filter,
  input  logic [6:0]  row_exponent,
  input  logic [6:0]  filter_shift,

  output logic [35:0] out_m,
  output logic [6:0]  out_x,
  output logic [6:0]  a_x,
  output logic [17:0] a_real,
  output logic [17:0] q_m,
  output logic [6:0]  q_x,
  output logic [35:0] acc_re,
  output logic [35:0] acc_im,
  output logic [23:0] f,
  output logic        a_updated
);

  localparam int KIND_GRAM = 0;
  localparam int KIND_TPROD = 1;
  localparam int KIND_UPDATE = 2;
  localparam int KIND_FILTER = 3;
  localparam int KIND_EQ = 4;
  localparam int KIND_NOISE = 5;
  localparam int KIND_QMUL = 6;
  localparam int KIND_GRAM_DIAGONAL = 7;

  localparam logic [2:0] DEST_A = 3'd0;
  localparam logic [2:0] DEST_T = 3'd1;
  localparam logic [2:0] DEST_Q = 3'd2;
  localparam logic [2:0] DEST_F = 3'd3;
  localparam logic [2:0] DEST_STAGE = 3'd4;

  localparam logic signed [6:0] EXP_MIN = -7'sd64;
  localparam logic signed [6:0] EXP_MAX = 7'sd63;
  localparam int ACC_BITS = 36;

  localparam bit IS_DIAG = (ROW == COL);

  // local registers
  // t shares OUT in the elements off row and column k, whose OUT no bus reads during the
  // step. Everywhere else OUT equals A from the end of a step until the filter alignment,
  // so the multiplier takes A from OUT.
  logic [35:0] a_m;
  logic [6:0]  a_xr;

  wire others = !pivot_row && !pivot_col;

  wire signed [17:0] rb_re = row_bus_m[17:0];
  wire signed [17:0] rb_im = row_bus_m[35:18];
  wire signed [17:0] cb_re = col_bus_m[17:0];
  wire signed [17:0] cb_im = col_bus_m[35:18];
  wire signed [17:0] a_re = a_m[17:0];
  wire signed [17:0] a_im = a_m[35:18];
  wire signed [17:0] o_re = out_m[17:0];
  wire signed [17:0] o_im = out_m[35:18];
  wire signed [17:0] f_re = {{6{f[11]}}, f[11:0]};
  wire signed [17:0] f_im = {{6{f[23]}}, f[23:12]};
  wire signed [17:0] p_op = {1'b0, p_mant};
  wire signed [6:0]  scale_x = 7'($signed({p_delta, 1'b0})) - 7'sd15;

  // exponent of the product started this cycle
  logic signed [7:0] product_x;

  always_comb begin
    product_x = 8'($signed(row_bus_x)) + 8'($signed(col_bus_x));
    if (ctl_kind[KIND_UPDATE]) begin
      if (pivot_row && pivot_col) begin
        product_x = 8'(scale_x);
      end else begin
        product_x = 8'($signed(out_x)) + 8'(scale_x);
      end
    end else if (ctl_kind[KIND_QMUL]) begin
      product_x = 8'($signed(out_x)) + 8'($signed({3'b000, p_delta})) - 8'sd22;
    end
  end

  // pivot update alignment: only one of the two terms moves
  wire signed [7:0] a_term_x = 8'($signed(a_xr)) - 8'sd16;
  wire signed [8:0] update_gap = 9'(product_x) - 9'(a_term_x);
  wire signed [7:0] update_target = update_gap[8] ? a_term_x : product_x;
  wire [5:0] a_shift = update_gap[8] ? 6'd0 : (update_gap > 9'sd35 ? 6'd35 : update_gap[5:0]);
  wire [8:0] p_gap = 9'(-update_gap);
  wire [5:0] p_shift = !update_gap[8] ? 6'd0 : (p_gap > 9'd35 ? 6'd35 : p_gap[5:0]);
  wire update_add = ctl_kind[KIND_UPDATE] && others;

  // accumulator load: real part now, imaginary part next cycle
  logic load_im;
  wire  load_re = ctl_load && update_add;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_im <= 1'b0;
    end else begin
      load_im <= load_re;
    end
  end

  wire               load_now = load_re || load_im;
  wire signed [33:0] load_part = load_im ? {a_im, 16'd0} : {a_re, 16'd0};

  // multipliers: operand select, two 18x9 halves, then shift and accumulate
  logic signed [35:0] lane_term [MULTS_PER_PE];
  logic               lane_negate [MULTS_PER_PE];
  logic               lane_valid [MULTS_PER_PE];
  logic               lane_imag [MULTS_PER_PE];
  logic               lane_clear [MULTS_PER_PE];

  for (genvar l = 0; l < MULTS_PER_PE; l++) begin : g_lane
    logic [1:0]         part;
    logic               active;
    logic               negate;
    logic               imag;
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic signed [35:0] product_q;
    logic               s1_valid;
    logic               s1_negate;
    logic               s1_imag;
    logic               s1_clear;
    logic [5:0]         s1_shift;
    logic signed [35:0] product;
    logic signed [35:0] shift_in;
    logic [5:0]         shift_amount;

    assign part = ctl_part | 2'(l);

    always_comb begin
      active = ctl_mac;
      negate = 1'b0;
      imag = part[1];
      x = part[0] ? rb_im : rb_re;
      y = (part[0] ^ part[1]) ? cb_im : cb_re;
      case (1'b1)
        ctl_kind[KIND_GRAM]: begin
          negate = (part == 2'd3);
        end
        ctl_kind[KIND_GRAM_DIAGONAL]: begin
          negate = (part == 2'd3);
          if (!IS_DIAG) begin
            x = 18'sd0;
          end
        end
        ctl_kind[KIND_TPROD]: begin
          active = ctl_mac && others;
          negate = (part == 2'd1);
        end
        ctl_kind[KIND_FILTER]: begin
          negate = (part == 2'd2);
        end
        ctl_kind[KIND_EQ]: begin
          x = part[0] ? f_im : f_re;
          negate = (part == 2'd1);
        end
        ctl_kind[KIND_UPDATE]: begin
          imag = part[0];
          y = p_op;
          if (pivot_row && pivot_col) begin
            x = part[0] ? 18'sd0 : p_op;
            y = 18'sd1;
          end else begin
            x = part[0] ? o_im : o_re;
            negate = !pivot_row;
          end
        end
        ctl_kind[KIND_NOISE]: begin
          active = ctl_mac && IS_DIAG && (part == 2'd0);
          x = p_op;
          y = 18'sd1 <<< p_delta;
        end
        ctl_kind[KIND_QMUL]: begin
          active = ctl_mac && IS_DIAG;
          imag = part[0];
          x = part[0] ? 18'sd0 : p_op;
          y = o_re;
        end
        default: begin
          active = 1'b0;
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        s1_valid <= 1'b0;
      end else begin
        s1_valid <= active;
      end
    end

    always_ff @(posedge clk) begin
      product_q <= x * y;
      s1_negate <= negate;
      s1_imag <= imag;
      s1_clear <= ctl_clear && !update_add;
      s1_shift <= update_add ? p_shift : 6'd0;
    end

    assign product = product_q;

    // the pivot update loads the aligned A through the same shifter, in cycles without a product
    if (l == 0) begin : g_load
      assign shift_in = load_now ? 36'(load_part) : product;
      assign shift_amount = load_now ? a_shift : s1_shift;
      assign lane_term[l] = shift_in >>> shift_amount;
      assign lane_negate[l] = !load_now && s1_negate;
      assign lane_valid[l] = load_now || s1_valid;
      assign lane_imag[l] = load_now ? load_im : s1_imag;
      assign lane_clear[l] = load_now || s1_clear;
    end else begin : g_plain
      assign lane_term[l] = product >>> s1_shift;
      assign lane_negate[l] = s1_negate;
      assign lane_valid[l] = s1_valid;
      assign lane_imag[l] = s1_imag;
      assign lane_clear[l] = s1_clear;
    end
  end

  // accumulator
  logic signed [35:0] acc_r;
  logic signed [35:0] acc_i;
  logic signed [7:0]  acc_x;

  if (MULTS_PER_PE == 1) begin : g_single
    // one part is written per cycle, so one adder serves both
    wire signed [35:0] base = lane_clear[0] ? 36'sd0 : (lane_imag[0] ? acc_i : acc_r);
    wire signed [35:0] sum = base + (lane_term[0] ^ {36{lane_negate[0]}}) + 36'(lane_negate[0]);

    always_ff @(posedge clk) begin
      if (lane_valid[0] && !lane_imag[0]) begin
        acc_r <= sum;
      end
      if (lane_valid[0] && lane_imag[0]) begin
        acc_i <= sum;
      end
    end
  end else begin : g_dual
    logic signed [35:0] sum_re;
    logic signed [35:0] sum_im;
    logic               hit_re;
    logic               hit_im;
    logic               clear_re;
    logic               clear_im;

    always_comb begin
      sum_re = '0;
      sum_im = '0;
      hit_re = 1'b0;
      hit_im = 1'b0;
      clear_re = 1'b0;
      clear_im = 1'b0;
      for (int l = 0; l < MULTS_PER_PE; l++) begin
        if (lane_valid[l] && !lane_imag[l]) begin
          sum_re = sum_re + (lane_negate[l] ? -lane_term[l] : lane_term[l]);
          hit_re = 1'b1;
          clear_re = clear_re || lane_clear[l];
        end
        if (lane_valid[l] && lane_imag[l]) begin
          sum_im = sum_im + (lane_negate[l] ? -lane_term[l] : lane_term[l]);
          hit_im = 1'b1;
          clear_im = clear_im || lane_clear[l];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (hit_re) begin
        acc_r <= (clear_re ? 36'sd0 : acc_r) + sum_re;
      end
      if (hit_im) begin
        acc_i <= (clear_im ? 36'sd0 : acc_i) + sum_im;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_re) begin
      acc_x <= update_target;
    end else if (ctl_mac && ctl_clear && ctl_part == 2'd0 && !update_add) begin
      acc_x <= product_x;
    end
  end

  // normalization, stage 1: leading bit of both parts at once
  function automatic logic [5:0] bit_length(input logic [35:0] bits);
    bit_length = 6'd0;
    for (int b = 0; b < ACC_BITS; b++) begin
      if (bits[b]) begin
        bit_length = 6'(b + 1);
      end
    end
  endfunction

  wire        real_only = (ctl_dest == DEST_Q);
  wire [35:0] lead_bits = (acc_r ^ {36{acc_r[35]}}) | (real_only ? 36'd0 : (acc_i ^ {36{acc_i[35]}}));
  wire [5:0]  lead = bit_length(lead_bits);
  wire signed [8:0] norm_exponent = 9'(acc_x) + 9'($signed({3'b000, lead})) - 9'sd17;

  logic              n1_valid;
  logic [2:0]        n1_dest;
  logic signed [6:0] n1_shift;
  logic signed [6:0] n1_x;
  logic              n1_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      n1_valid <= 1'b0;
    end else begin
      n1_valid <= ctl_norm;
    end
  end

  always_ff @(posedge clk) begin
    n1_dest <= ctl_dest;
    n1_shift <= 7'($signed({1'b0, lead})) - 7'sd17;
    n1_zero <= (lead == 6'd0) || (norm_exponent < 9'(EXP_MIN));
    n1_x <= (norm_exponent > 9'(EXP_MAX)) ? EXP_MAX : norm_exponent[6:0];
  end

  // normalization, stage 2, shared with the row alignment of A
  // every shift leaves at most 18 magnitude bits before rounding (normalization by
  // construction, the filter because the row exponent bounds it, alignment because it
  // only shifts right), so a 20-bit window of the shifted value is exact.
  function automatic logic signed [17:0] round_shift(input logic signed [35:0] value,
                                                     input logic signed [6:0] shift,
                                                     input logic narrow);
    logic signed [52:0] wide;
    logic signed [19:0] window;
    logic signed [18:0] rounded;
    wide = $signed({value, 17'd0}) >>> 6'(shift + 7'sd16);
    window = wide[19:0];
    rounded = 19'((window + 20'sd1) >>> 1);
    if (narrow) begin
      if (rounded > 19'sd2047) begin
        return 18'sd2047;
      end
      if (rounded < -19'sd2048) begin
        return -18'sd2048;
      end
    end else begin
      if (rounded > 19'sd131071) begin
        return 18'sd131071;
      end
      if (rounded < -19'sd131072) begin
        return -18'sd131072;
      end
    end
    return 18'(rounded);
  endfunction

  wire [7:0] align_raw = 8'($signed(row_exponent)) - 8'($signed(a_xr));
  wire signed [6:0] align_shift = align_raw[7] ? 7'sd0 : (align_raw > 8'd31 ? 7'sd31 : 7'(align_raw));

  wire is_f_dest = (n1_dest == DEST_F) || (n1_dest == DEST_STAGE);
  wire signed [35:0] shape_re = ctl_align ? 36'(a_re) : acc_r;
  wire signed [35:0] shape_im = ctl_align ? 36'(a_im) : acc_i;
  wire signed [6:0]  shape_shift = ctl_align ? align_shift : (is_f_dest ? filter_shift : n1_shift);
  wire               shape_narrow = !ctl_align && is_f_dest;
  wire               shape_zero = !ctl_align && !is_f_dest && n1_zero;
  wire signed [17:0] norm_re = shape_zero ? 18'sd0 : round_shift(shape_re, shape_shift, shape_narrow);
  wire signed [17:0] norm_im = shape_zero ? 18'sd0 : round_shift(shape_im, shape_shift, shape_narrow);
  wire signed [6:0]  norm_x = n1_zero ? EXP_MIN : n1_x;

  wire write_a = n1_valid && (n1_dest == DEST_A);
  wire write_t = n1_valid && (n1_dest == DEST_T) && others;

  always_ff @(posedge clk) begin
    if (write_a) begin
      a_m <= {norm_im, norm_re};
      a_xr <= norm_x;
    end
  end

  always_ff @(posedge clk) begin
    if (write_a || write_t) begin
      out_m <= {norm_im, norm_re};
      out_x <= norm_x;
    end else if (n1_valid && is_f_dest) begin
      out_m <= {norm_im, norm_re};
      out_x <= 7'd0;
    end else if (ctl_restore) begin
      out_m <= a_m;
      out_x <= a_xr;
    end else if (ctl_align) begin
      out_m <= {norm_im, norm_re};
      out_x <= row_exponent;
    end
  end

  if (IS_DIAG) begin : g_q
    always_ff @(posedge clk) begin
      if (n1_valid && n1_dest == DEST_Q) begin
        q_m <= norm_re;
        q_x <= norm_x;
      end
    end
  end else begin : g_no_q
    assign q_m = '0;
    assign q_x = '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_updated <= 1'b0;
    end else begin
      a_updated <= write_a;
    end
  end

  // filter register
  always_ff @(posedge clk) begin
    if (n1_valid && n1_dest == DEST_F) begin
      f <= {norm_im[11:0], norm_re[11:0]};
    end else if (ctl_fload) begin
      f <= ext_filter;
    end else if (ctl_fmove) begin
      f <= {col_bus_m[29:18], col_bus_m[11:0]};
    end
  end

  assign a_x = a_xr;
  assign a_real = a_re;
  assign acc_re = acc_r;
  assign acc_im = acc_i;

endmodule
