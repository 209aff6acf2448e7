module mdet_llr_gain (
  input  logic        clk,
  input  logic [13:0] gain,
  input  logic [1:0]  mod,
  input  logic [2:0]  llr_shift,
  output logic [12:0] s3_k_mant,
  output logic [4:0]  s5_shift,
  output logic [12:0] s6_grid
);

  localparam logic [12:0] GRID_MAX = 13'd4096;

  // round(d 2^(12 + mod)) and round(d^2 2^(13 + 2 mod))
  logic [11:0] d_scaled;
  logic [12:0] d_squared;

  always_comb begin
    case (mod)
      2'd0: begin
        d_scaled = 12'd2896;
        d_squared = 13'd4096;
      end
      2'd1: begin
        d_scaled = 12'd2591;
        d_squared = 13'd3277;
      end
      2'd2: begin
        d_scaled = 12'd2528;
        d_squared = 13'd3121;
      end
      default: begin
        d_scaled = 12'd2513;
        d_squared = 13'd3084;
      end
    endcase
  end

  // stage 0 holds the mantissa, the constants and the shift counts
  logic [9:0]  s0_mantissa;
  logic [11:0] s0_d_scaled;
  logic [12:0] s0_d_squared;
  logic [4:0]  s0_shift;
  logic [4:0]  s0_g_shift;

  always_ff @(posedge clk) begin
    s0_mantissa <= gain[9:0];
    s0_d_scaled <= d_scaled;
    s0_d_squared <= d_squared;
    s0_shift <= 5'd24 + {3'd0, mod} - {1'b0, gain[13:10]} - {2'd0, llr_shift};
    s0_g_shift <= 5'd22 + {2'd0, mod, 1'b0} - {1'b0, gain[13:10]} - {2'd0, llr_shift};
  end

  // mantissa products in two stages, split on the constants
  logic [15:0] s1_k_low;
  logic [15:0] s1_k_high;
  logic [16:0] s1_g_low;
  logic [15:0] s1_g_high;
  logic [4:0]  s1_shift;
  logic [4:0]  s1_g_shift;

  always_ff @(posedge clk) begin
    s1_k_low <= {6'd0, s0_mantissa} * {10'd0, s0_d_scaled[5:0]};
    s1_k_high <= {6'd0, s0_mantissa} * {10'd0, s0_d_scaled[11:6]};
    s1_g_low <= {7'd0, s0_mantissa} * {10'd0, s0_d_squared[6:0]};
    s1_g_high <= {6'd0, s0_mantissa} * {10'd0, s0_d_squared[12:7]};
    s1_shift <= s0_shift;
    s1_g_shift <= s0_g_shift;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] k_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0] s2_k_mant;
  logic [22:0] s2_g_full;
  logic [4:0]  s2_shift;
  logic [4:0]  s2_g_shift;

  assign k_full = {6'd0, s1_k_low} + {s1_k_high, 6'd0};

  always_ff @(posedge clk) begin
    s2_k_mant <= k_full[21:9];
    s2_g_full <= {6'd0, s1_g_low} + {s1_g_high, 7'd0};
    s2_shift <= s1_shift;
    s2_g_shift <= s1_g_shift;
  end

  // grid step in 2^-8 output units, clamped
  logic [24:0] g_shifted;
  logic [4:0]  s3_shift;
  logic [12:0] s3_grid;

  assign g_shifted = {s2_g_full, 2'b00} >> s2_g_shift;

  always_ff @(posedge clk) begin
    s3_k_mant <= s2_k_mant;
    s3_shift <= s2_shift;
    s3_grid <= (g_shifted[24:12] != 13'd0) ? GRID_MAX : g_shifted[12:0];
  end

  // align with the dimension pipelines
  logic [4:0]  s4_shift;
  logic [12:0] s4_grid;
  logic [12:0] s5_grid;

  always_ff @(posedge clk) begin
    s4_shift <= s3_shift;
    s5_shift <= s4_shift;
    s4_grid <= s3_grid;
    s5_grid <= s4_grid;
    s6_grid <= s5_grid;
  end

endmodule
