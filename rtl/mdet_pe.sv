module mdet_pe #(
  parameter int ROW = 0,
  parameter int COL = 0,
  parameter int MULTS_PER_PE = 1
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        ctl_mac,
  input  logic [2:0]  ctl_kind,
  input  logic [1:0]  ctl_part,
  input  logic        ctl_clear,
  input  logic        ctl_load,
  input  logic        ctl_norm,
  input  logic [2:0]  ctl_dest,
  input  logic        ctl_align,
  input  logic        ctl_restore,
  input  logic [1:0]  ctl_fload,
  input  logic [1:0]  ctl_k,
  input  logic [1:0]  ctl_m,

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
  output logic [39:0] acc_re,
  output logic [39:0] acc_im,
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

  localparam int DEST_A = 0;
  localparam int DEST_T = 1;
  localparam int DEST_Q = 2;
  localparam int DEST_F = 3;
  localparam int DEST_STAGE = 4;

  localparam logic signed [6:0] EXP_MIN = -7'sd64;
  localparam logic signed [6:0] EXP_MAX = 7'sd63;

  // element input registers
  logic        mac_q;
  logic [2:0]  kind_q;
  logic [1:0]  part_q;
  logic        clear_q;
  logic        load_q;
  logic        norm_q;
  logic [2:0]  dest_q;
  logic        align_q;
  logic        restore_q;
  logic [1:0]  fload_q;
  logic [1:0]  k_q;
  logic [1:0]  m_q;
  logic [35:0] rb_m;
  logic [6:0]  rb_x;
  logic [35:0] cb_m;
  logic [6:0]  cb_x;
  logic [16:0] pb_m;
  logic [4:0]  pb_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      mac_q <= 1'b0;
      load_q <= 1'b0;
      norm_q <= 1'b0;
      align_q <= 1'b0;
      restore_q <= 1'b0;
      fload_q <= 2'd0;
    end else begin
      mac_q <= ctl_mac;
      load_q <= ctl_load;
      norm_q <= ctl_norm;
      align_q <= ctl_align;
      restore_q <= ctl_restore;
      fload_q <= ctl_fload;
    end
  end

  always_ff @(posedge clk) begin
    kind_q <= ctl_kind;
    part_q <= ctl_part;
    clear_q <= ctl_clear;
    dest_q <= ctl_dest;
    k_q <= ctl_k;
    m_q <= ctl_m;
    rb_m <= row_bus_m;
    rb_x <= row_bus_x;
    cb_m <= col_bus_m;
    cb_x <= col_bus_x;
    pb_m <= p_mant;
    pb_d <= p_delta;
  end

  // local registers
  logic [35:0] a_m;
  logic [6:0]  a_xr;
  logic [35:0] t_m;
  logic [6:0]  t_x;

  wire is_row = (k_q == 2'(ROW));
  wire is_col = (k_q == 2'(COL));
  wire is_diag = (ROW == COL);

  wire signed [17:0] rb_re = rb_m[17:0];
  wire signed [17:0] rb_im = rb_m[35:18];
  wire signed [17:0] cb_re = cb_m[17:0];
  wire signed [17:0] cb_im = cb_m[35:18];
  wire signed [17:0] a_re = a_m[17:0];
  wire signed [17:0] a_im = a_m[35:18];
  wire signed [17:0] t_re = t_m[17:0];
  wire signed [17:0] t_im = t_m[35:18];
  wire signed [17:0] f_re = {{6{f[11]}}, f[11:0]};
  wire signed [17:0] f_im = {{6{f[23]}}, f[23:12]};
  wire signed [17:0] p_op = {1'b0, pb_m};
  wire signed [6:0]  scale_x = 7'($signed({pb_d, 1'b0})) - 7'sd15;

  // operand selection for one multiplier working on one part of a product
  typedef struct packed {
    logic               active;
    logic               negate;
    logic               imag;
    logic signed [17:0] x;
    logic signed [17:0] y;
  } lane_t;

  function automatic lane_t select_lane(input logic [1:0] part);
    lane_t lane;
    lane.active = mac_q;
    lane.negate = 1'b0;
    lane.imag = part[1];
    lane.x = part[0] ? rb_im : rb_re;
    lane.y = (part[0] ^ part[1]) ? cb_im : cb_re;
    unique case (kind_q)
      3'(KIND_GRAM): begin
        lane.negate = (part == 2'd3);
      end
      3'(KIND_GRAM_DIAGONAL): begin
        lane.negate = (part == 2'd3);
        if (!is_diag) begin
          lane.x = 18'sd0;
        end
      end
      3'(KIND_TPROD): begin
        lane.active = mac_q && !is_row && !is_col;
        lane.negate = (part == 2'd1);
      end
      3'(KIND_FILTER): begin
        lane.negate = (part == 2'd2);
      end
      3'(KIND_EQ): begin
        lane.x = part[0] ? f_im : f_re;
        lane.negate = (part == 2'd1);
      end
      3'(KIND_UPDATE): begin
        lane.imag = part[0];
        lane.y = p_op;
        if (is_row && is_col) begin
          lane.x = part[0] ? 18'sd0 : p_op;
          lane.y = 18'sd1;
        end else if (is_row || is_col) begin
          lane.x = part[0] ? a_im : a_re;
          lane.negate = is_col;
        end else begin
          lane.x = part[0] ? t_im : t_re;
          lane.negate = 1'b1;
        end
      end
      3'(KIND_NOISE): begin
        lane.active = mac_q && is_diag && (part == 2'd0);
        lane.x = p_op;
        lane.y = 18'sd1 <<< pb_d;
      end
      3'(KIND_QMUL): begin
        lane.active = mac_q && is_diag;
        lane.imag = part[0];
        lane.x = part[0] ? 18'sd0 : p_op;
        lane.y = a_re;
      end
      default: begin
        lane.active = 1'b0;
      end
    endcase
    return lane;
  endfunction

  // exponent of the product started this cycle
  logic signed [7:0] product_x;

  always_comb begin
    product_x = 8'($signed(rb_x)) + 8'($signed(cb_x));
    if (kind_q == 3'(KIND_UPDATE)) begin
      if (is_row && is_col) begin
        product_x = 8'(scale_x);
      end else if (is_row || is_col) begin
        product_x = 8'($signed(a_xr)) + 8'(scale_x);
      end else begin
        product_x = 8'($signed(t_x)) + 8'(scale_x);
      end
    end else if (kind_q == 3'(KIND_QMUL)) begin
      product_x = 8'($signed(a_xr)) + 8'($signed({3'b000, pb_d})) - 8'sd22;
    end
  end

  // pivot update alignment: the larger of the two terms keeps its place
  wire signed [7:0] a_term_x = 8'($signed(a_xr)) - 8'sd16;
  wire signed [7:0] update_target = (a_term_x > product_x) ? a_term_x : product_x;
  wire [7:0] a_shift_raw = 8'(update_target - a_term_x);
  wire [7:0] p_shift_raw = 8'(update_target - product_x);
  wire [5:0] a_shift = (a_shift_raw > 8'd39) ? 6'd39 : a_shift_raw[5:0];
  wire [5:0] p_shift = (p_shift_raw > 8'd39) ? 6'd39 : p_shift_raw[5:0];
  wire update_add = (kind_q == 3'(KIND_UPDATE)) && !is_row && !is_col;

  // multipliers, two stages each; a second one takes the odd part alongside
  logic               s1_clear;
  logic [5:0]         s1_shift;
  logic               s2_clear;
  logic [5:0]         s2_shift;
  logic signed [39:0] term_re;
  logic signed [39:0] term_im;
  logic               hit_re;
  logic               hit_im;

  always_ff @(posedge clk) begin
    s1_clear <= clear_q && !update_add;
    s1_shift <= update_add ? p_shift : 6'd0;
    s2_clear <= s1_clear;
    s2_shift <= s1_shift;
  end

  logic signed [39:0] lane_term [MULTS_PER_PE];
  logic               lane_valid [MULTS_PER_PE];
  logic               lane_imag [MULTS_PER_PE];

  for (genvar l = 0; l < MULTS_PER_PE; l++) begin : g_lane
    lane_t              lane;
    logic signed [26:0] part_high;
    logic signed [26:0] part_low;
    logic               s1_valid;
    logic               s1_negate;
    logic               s1_imag;
    logic signed [35:0] product;
    logic               s2_valid;
    logic               s2_negate;
    logic               s2_imag;
    logic signed [39:0] wide;

    always_comb begin
      lane = select_lane(part_q | 2'(l));
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        s1_valid <= 1'b0;
        s2_valid <= 1'b0;
      end else begin
        s1_valid <= lane.active;
        s2_valid <= s1_valid;
      end
    end

    always_ff @(posedge clk) begin
      part_high <= lane.x * $signed(lane.y[17:9]);
      part_low <= 27'(lane.x * $signed({1'b0, lane.y[8:0]}));
      s1_negate <= lane.negate;
      s1_imag <= lane.imag;
      product <= (36'(part_high) <<< 9) + 36'(part_low);
      s2_negate <= s1_negate;
      s2_imag <= s1_imag;
    end

    assign wide = 40'(product) >>> s2_shift;
    assign lane_term[l] = s2_negate ? -wide : wide;
    assign lane_valid[l] = s2_valid;
    assign lane_imag[l] = s2_imag;
  end

  always_comb begin
    term_re = '0;
    term_im = '0;
    hit_re = 1'b0;
    hit_im = 1'b0;
    for (int l = 0; l < MULTS_PER_PE; l++) begin
      if (lane_valid[l] && !lane_imag[l]) begin
        term_re = term_re + lane_term[l];
        hit_re = 1'b1;
      end
      if (lane_valid[l] && lane_imag[l]) begin
        term_im = term_im + lane_term[l];
        hit_im = 1'b1;
      end
    end
  end

  // accumulator
  logic signed [39:0] acc_r;
  logic signed [39:0] acc_i;
  logic signed [7:0]  acc_x;

  wire signed [39:0] a_re_wide = (40'(a_re) <<< 16) >>> a_shift;
  wire signed [39:0] a_im_wide = (40'(a_im) <<< 16) >>> a_shift;

  always_ff @(posedge clk) begin
    if (load_q && update_add) begin
      acc_r <= a_re_wide;
      acc_i <= a_im_wide;
      acc_x <= update_target;
    end else begin
      if (hit_re) begin
        acc_r <= (s2_clear ? 40'sd0 : acc_r) + term_re;
      end
      if (hit_im) begin
        acc_i <= (s2_clear ? 40'sd0 : acc_i) + term_im;
      end
    end
    if (mac_q && clear_q && part_q == 2'd0 && !update_add) begin
      acc_x <= product_x;
    end
  end

  // normalization, stage 1: leading bit
  function automatic logic [5:0] magnitude(input logic signed [39:0] value);
    logic [39:0] bits;
    bits = value[39] ? ~value : value;
    magnitude = 6'd0;
    for (int b = 0; b < 40; b++) begin
      if (bits[b]) begin
        magnitude = 6'(b + 1);
      end
    end
  endfunction

  wire [5:0] lead_re = magnitude(acc_r);
  wire [5:0] lead_im = magnitude(acc_i);
  wire real_only = (dest_q == 3'(DEST_Q));
  wire [5:0] lead = (lead_re > lead_im || real_only) ? lead_re : lead_im;
  wire signed [8:0] norm_exponent = 9'(acc_x) + 9'($signed({3'b000, lead})) - 9'sd17;

  logic        n1_valid;
  logic [2:0]  n1_dest;
  logic signed [6:0] n1_shift;
  logic signed [6:0] n1_x;
  logic        n1_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      n1_valid <= 1'b0;
    end else begin
      n1_valid <= norm_q;
    end
  end

  always_ff @(posedge clk) begin
    n1_dest <= dest_q;
    n1_shift <= 7'($signed({1'b0, lead})) - 7'sd17;
    n1_zero <= (lead == 6'd0) || (norm_exponent < 9'(EXP_MIN));
    n1_x <= (norm_exponent > 9'(EXP_MAX)) ? EXP_MAX : norm_exponent[6:0];
  end

  // normalization, stage 2: rounding shift
  function automatic logic signed [17:0] round_shift(input logic signed [39:0] value,
                                                     input logic signed [6:0] shift,
                                                     input int width);
    logic signed [47:0] wide;
    logic signed [47:0] top;
    wide = 48'(value);
    if (shift > 0) begin
      wide = (wide + (48'sd1 <<< (shift - 7'sd1))) >>> shift;
    end else if (shift < 0) begin
      wide = wide <<< (-shift);
    end
    top = (48'sd1 <<< (width - 1)) - 48'sd1;
    if (wide > top) begin
      return 18'(top);
    end
    if (wide < -top - 48'sd1) begin
      return 18'(-top - 48'sd1);
    end
    return 18'(wide);
  endfunction

  wire is_f_dest = (n1_dest == 3'(DEST_F)) || (n1_dest == 3'(DEST_STAGE));
  wire signed [6:0] final_shift = is_f_dest ? filter_shift : n1_shift;
  wire [4:0] final_width = is_f_dest ? 5'd12 : 5'd18;
  wire signed [17:0] norm_re = n1_zero && !is_f_dest ? 18'sd0 : round_shift(acc_r, final_shift, int'(final_width));
  wire signed [17:0] norm_im = n1_zero && !is_f_dest ? 18'sd0 : round_shift(acc_i, final_shift, int'(final_width));
  wire signed [6:0] norm_x = n1_zero ? EXP_MIN : n1_x;

  // row alignment for the filter product
  wire [7:0] align_raw = 8'($signed(row_exponent)) - 8'($signed(a_xr));
  wire signed [6:0] align_shift = align_raw[7] ? 7'sd0 : (align_raw > 8'd31 ? 7'sd31 : 7'(align_raw));

  always_ff @(posedge clk) begin
    if (n1_valid && n1_dest == 3'(DEST_A)) begin
      a_m <= {norm_im, norm_re};
      a_xr <= norm_x;
    end
    if (n1_valid && n1_dest == 3'(DEST_T)) begin
      t_m <= {norm_im, norm_re};
      t_x <= norm_x;
    end
    if (n1_valid && n1_dest == 3'(DEST_Q)) begin
      q_m <= norm_re;
      q_x <= norm_x;
    end
  end

  always_ff @(posedge clk) begin
    if (n1_valid && n1_dest == 3'(DEST_A)) begin
      out_m <= {norm_im, norm_re};
      out_x <= norm_x;
    end else if (n1_valid && is_f_dest) begin
      out_m <= {norm_im, norm_re};
      out_x <= 7'd0;
    end else if (restore_q) begin
      out_m <= a_m;
      out_x <= a_xr;
    end else if (align_q) begin
      out_m <= {round_shift(40'(a_im), align_shift, 18), round_shift(40'(a_re), align_shift, 18)};
      out_x <= row_exponent;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_updated <= 1'b0;
    end else begin
      a_updated <= n1_valid && n1_dest == 3'(DEST_A);
    end
  end

  // filter register
  wire move_here = (fload_q == 2'd2) && (m_q == 2'(ROW));

  always_ff @(posedge clk) begin
    if (n1_valid && n1_dest == 3'(DEST_F)) begin
      f <= {norm_im[11:0], norm_re[11:0]};
    end else if (fload_q == 2'd1) begin
      f <= ext_filter;
    end else if (move_here) begin
      f <= {cb_m[29:18], cb_m[11:0]};
    end
  end

  assign a_x = a_xr;
  assign a_real = a_re;
  assign acc_re = acc_r;
  assign acc_im = acc_i;

endmodule
