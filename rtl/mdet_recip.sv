module mdet_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic        in_valid,
  input  logic [17:0] in_mant,
  input  logic [7:0]  in_exp,
  input  logic [1:0]  in_mode,
  input  logic [1:0]  in_tag,

  output logic        out_valid,
  output logic [1:0]  out_tag,
  output logic [16:0] out_mant,
  output logic [4:0]  out_delta,
  output logic        out_sat,

  output logic        gain_valid,
  output logic [1:0]  gain_tag,
  output logic [13:0] gain,

  output logic        scale_valid,
  output logic [1:0]  scale_tag,
  output logic [16:0] scale_mant,
  output logic [4:0]  scale_delta
);

  localparam logic [1:0] MODE_PLAIN = 2'd0;
  localparam logic [1:0] MODE_GAIN = 2'd1;
  localparam logic [1:0] MODE_GAIN_UNBIASED = 2'd2;
  localparam logic [1:0] MODE_SCALE = 2'd3;
  localparam int DEPTH = 11;

  // unit clock gate, open while anything is in flight
  logic [DEPTH-1:0] busy;
  logic             gclk;

  mdet_clock_gate u_gate (
    .clk(clk),
    .en(in_valid || (|busy) || rst),
    .test_en(test_en),
    .gclk(gclk)
  );

  // stage 0: input register
  logic               r0_valid;
  logic signed [17:0] r0_mant;
  logic signed [7:0]  r0_exp;
  logic [1:0]         r0_mode;
  logic [1:0]         r0_tag;

  always_ff @(posedge gclk) begin
    if (rst) begin
      r0_valid <= 1'b0;
    end else begin
      r0_valid <= in_valid;
    end
  end

  always_ff @(posedge gclk) begin
    r0_mant <= in_mant;
    r0_exp <= in_exp;
    r0_mode <= in_mode;
    r0_tag <= in_tag;
  end

  // stage 1: normalize to [2^17, 2^18)
  function automatic logic [4:0] leading_one(input logic [16:0] value);
    leading_one = 5'd0;
    for (int b = 0; b < 17; b++) begin
      if (value[b]) begin
        leading_one = 5'(b);
      end
    end
  endfunction

  wire        r0_sat = r0_mant[17] || (r0_mant == 18'd0);
  wire [4:0]  r0_lead = leading_one(r0_mant[16:0]);
  wire [17:0] r0_norm = 18'(r0_mant[16:0]) << (5'd17 - r0_lead);

  logic               r1_valid;
  logic [17:0]        r1_d;
  logic signed [8:0]  r1_k;
  logic               r1_sat;
  logic [1:0]         r1_mode;
  logic [1:0]         r1_tag;

  always_ff @(posedge gclk) begin
    if (rst) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= r0_valid;
    end
  end

  always_ff @(posedge gclk) begin
    r1_d <= r0_norm;
    r1_k <= -9'($signed({4'b0000, r0_lead})) - 9'(r0_exp) - 9'sd2;
    r1_sat <= r0_sat;
    r1_mode <= r0_mode;
    r1_tag <= r0_tag;
  end

  // stage 2: seed
  logic [16:0] seed;

  mdet_recip_seed u_seed (
    .index(r1_d[16:10]),
    .seed(seed)
  );

  logic               r2_valid;
  logic [17:0]        r2_d;
  logic [16:0]        r2_x0;
  logic signed [8:0]  r2_k;
  logic               r2_sat;
  logic [1:0]         r2_mode;
  logic [1:0]         r2_tag;

  always_ff @(posedge gclk) begin
    if (rst) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    r2_d <= r1_d;
    r2_x0 <= seed;
    r2_k <= r1_k;
    r2_sat <= r1_sat;
    r2_mode <= r1_mode;
    r2_tag <= r1_tag;
  end

  // stages 3 and 4: d * x0, split at bit 9 of x0
  logic               r3_valid;
  logic [26:0]        r3_high;
  logic [26:0]        r3_low;
  logic [16:0]        r3_x0;
  logic signed [8:0]  r3_k;
  logic               r3_sat;
  logic [1:0]         r3_mode;
  logic [1:0]         r3_tag;

  always_ff @(posedge gclk) begin
    if (rst) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
    end
  end

  always_ff @(posedge gclk) begin
    r3_high <= r2_d * r2_x0[16:9];
    r3_low <= r2_d * r2_x0[8:0];
    r3_x0 <= r2_x0;
    r3_k <= r2_k;
    r3_sat <= r2_sat;
    r3_mode <= r2_mode;
    r3_tag <= r2_tag;
  end

  // verilator lint_off UNUSEDSIGNAL
  wire [35:0] r3_product = (36'(r3_high) << 9) + 36'(r3_low);
  // verilator lint_on UNUSEDSIGNAL

  logic               r4_valid;
  logic [18:0]        r4_p1;
  logic [16:0]        r4_x0;
  logic signed [8:0]  r4_k;
  logic               r4_sat;
  logic [1:0]         r4_mode;
  logic [1:0]         r4_tag;

  always_ff @(posedge gclk) begin
    if (rst) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= r3_valid;
    end
  end

  always_ff @(posedge gclk) begin
    r4_p1 <= r3_product[35:17];
    r4_x0 <= r3_x0;
    r4_k <= r3_k;
    r4_sat <= r3_sat;
    r4_mode <= r3_mode;
    r4_tag <= r3_tag;
  end

  // stage 5: e = 2 - d * x0
  logic               r5_valid;
  logic [17:0]        r5_e;
  logic [16:0]        r5_x0;
  logic signed [8:0]  r5_k;
  logic               r5_sat;
  logic [1:0]         r5_mode;
  logic [1:0]         r5_tag;

  always_ff @(posedge gclk) begin
    if (rst) begin
      r5_valid <= 1'b0;
    end else begin
      r5_valid <= r4_valid;
    end
  end

  always_ff @(posedge gclk) begin
    r5_e <= 18'(19'd262144 - r4_p1);
    r5_x0 <= r4_x0;
    r5_k <= r4_k;
    r5_sat <= r4_sat;
    r5_mode <= r4_mode;
    r5_tag <= r4_tag;
  end

  // stages 6 and 7: x1 = x0 * e
  logic               r6_valid;
  logic [25:0]        r6_high;
  logic [25:0]        r6_low;
  logic signed [8:0]  r6_k;
  logic               r6_sat;
  logic [1:0]         r6_mode;
  logic [1:0]         r6_tag;

  always_ff @(posedge gclk) begin
    if (rst) begin
      r6_valid <= 1'b0;
    end else begin
      r6_valid <= r5_valid;
    end
  end

  always_ff @(posedge gclk) begin
    r6_high <= r5_x0 * r5_e[17:9];
    r6_low <= r5_x0 * r5_e[8:0];
    r6_k <= r5_k;
    r6_sat <= r5_sat;
    r6_mode <= r5_mode;
    r6_tag <= r5_tag;
  end

  // verilator lint_off UNUSEDSIGNAL
  wire [34:0] r6_product = (35'(r6_high) << 9) + 35'(r6_low);
  // verilator lint_on UNUSEDSIGNAL
  wire [17:0] r6_x1_raw = r6_product[34:17];
  wire [16:0] r6_x1 = (r6_x1_raw > 18'd131071) ? 17'd131071 : r6_x1_raw[16:0];

  logic               r7_valid;
  logic [16:0]        r7_x1;
  logic signed [8:0]  r7_k;
  logic               r7_sat;
  logic [1:0]         r7_mode;
  logic [1:0]         r7_tag;

  always_ff @(posedge gclk) begin
    if (rst) begin
      r7_valid <= 1'b0;
    end else begin
      r7_valid <= r6_valid;
    end
  end

  always_ff @(posedge gclk) begin
    r7_x1 <= r6_x1;
    r7_k <= r6_k;
    r7_sat <= r6_sat;
    r7_mode <= r6_mode;
    r7_tag <= r6_tag;
  end

  // stage 8: even exponent and saturation
  wire signed [8:0] r7_k_even = r7_k + 9'(r7_k[0]);
  wire signed [8:0] r7_delta = r7_k_even >>> 1;
  wire              r7_over = r7_sat || (r7_delta > 9'sd7);

  always_ff @(posedge gclk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= r7_valid;
    end
  end

  logic [1:0] out_mode;

  // the result stays on the scalar bus until the next one
  always_ff @(posedge gclk) begin
    if (r7_valid) begin
      out_tag <= r7_tag;
      out_mode <= r7_mode;
      out_sat <= r7_over;
      out_mant <= r7_over ? 17'd131071 : (r7_k[0] ? {1'b0, r7_x1[16:1]} : r7_x1);
      out_delta <= r7_over ? 5'sd7 : r7_delta[4:0];
    end
  end

  // stage 9: M * 2^(2 delta + 16) minus or plus one, in units of 2^-31
  wire signed [5:0] out_shift = 6'($signed({out_delta, 1'b0})) + 6'sd16;
  wire [63:0] out_scaled = 64'(out_mant) << out_shift;

  logic        r9_valid;
  logic        r9_sat;
  logic [1:0]  r9_mode;
  logic [1:0]  r9_tag;
  logic [63:0] r9_z;

  always_ff @(posedge gclk) begin
    if (rst) begin
      r9_valid <= 1'b0;
    end else begin
      r9_valid <= out_valid && (out_mode != MODE_PLAIN);
    end
  end

  always_ff @(posedge gclk) begin
    r9_mode <= out_mode;
    r9_sat <= out_sat;
    r9_tag <= out_tag;
    unique case (out_mode)
      MODE_GAIN: r9_z <= out_scaled - (64'd1 << 31);
      MODE_SCALE: r9_z <= out_scaled + (64'd1 << 31);
      default: r9_z <= out_scaled;
    endcase
  end

  // stage 10: gain format, or the 1 + 1/gain scale
  function automatic logic [6:0] bit_length(input logic [63:0] value);
    bit_length = 7'd0;
    for (int b = 0; b < 64; b++) begin
      if (value[b]) begin
        bit_length = 7'(b + 1);
      end
    end
  endfunction

  wire        r9_negative = r9_z[63];
  wire [6:0]  r9_length = bit_length(r9_z);
  wire signed [7:0] r9_x = 8'($signed({1'b0, r9_length})) - 8'sd29;
  // verilator lint_off UNUSEDSIGNAL
  wire [63:0] r9_gain_shifted = r9_z >> (7'd19 + 7'(r9_x));
  wire [63:0] r9_gain_small = r9_z >> 19;
  // verilator lint_on UNUSEDSIGNAL
  logic [13:0] r9_gain;

  always_comb begin
    if (r9_negative || r9_z == 64'd0) begin
      r9_gain = 14'd0;
    end else if (r9_x <= 8'sd0) begin
      r9_gain = {4'd0, r9_gain_small[9:0]};
    end else if (r9_x > 8'sd15) begin
      r9_gain = {4'd15, 10'd1023};
    end else begin
      r9_gain = {r9_x[3:0], r9_gain_shifted[9:0]};
    end
  end

  wire [6:0] r9_scale_delta2 = r9_length - 7'd32;
  wire [4:0] r9_scale_delta = 5'(r9_scale_delta2 >> 1);
  // verilator lint_off UNUSEDSIGNAL
  wire [63:0] r9_scale_shifted = r9_z >> (7'd16 + {1'b0, r9_scale_delta, 1'b0});
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge gclk) begin
    if (rst) begin
      gain_valid <= 1'b0;
      scale_valid <= 1'b0;
    end else begin
      gain_valid <= r9_valid && (r9_mode == MODE_GAIN || r9_mode == MODE_GAIN_UNBIASED);
      scale_valid <= r9_valid && (r9_mode == MODE_SCALE);
    end
  end

  always_ff @(posedge gclk) begin
    gain_tag <= r9_tag;
    gain <= r9_gain;
    scale_tag <= r9_tag;
    scale_mant <= r9_sat ? 17'd131071 : r9_scale_shifted[16:0];
    scale_delta <= r9_sat ? 5'd7 : r9_scale_delta;
  end

  assign busy = {r0_valid, r1_valid, r2_valid, r3_valid, r4_valid, r5_valid, r6_valid, r7_valid,
                 out_valid, r9_valid, gain_valid | scale_valid};

endmodule
