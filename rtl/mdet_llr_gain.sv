module mdet_llr_gain (
  input  logic        clk,
  input  logic [55:0] gains,
  input  logic [1:0]  mod,
  input  logic [2:0]  llr_shift,
  input  logic [1:0]  s1_row,
  input  logic [1:0]  s2_row,
  input  logic [1:0]  s3_row,
  output logic [12:0] s2_k_mant,
  output logic [4:0]  s3_shift,
  output logic [12:0] s4_grid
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

  // distance scale for the row in stage 1
  logic [9:0]  k_mantissa;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] k_full;
  /* verilator lint_on UNUSEDSIGNAL */

  assign k_mantissa = gains[14*s1_row +: 10];
  assign k_full = {12'd0, k_mantissa} * {10'd0, d_scaled};

  always_ff @(posedge clk) begin
    s2_k_mant <= k_full[21:9];
  end

  // grid product for the row in stage 2
  logic [9:0]  g_mantissa;
  logic [22:0] s3_g_full;

  assign g_mantissa = gains[14*s2_row +: 10];

  always_ff @(posedge clk) begin
    s3_g_full <= {13'd0, g_mantissa} * {10'd0, d_squared};
  end

  // shift counts for the row in stage 3
  logic [3:0]  exponent;
  logic [4:0]  g_shift;
  logic [24:0] g_shifted;

  assign exponent = gains[14*s3_row+10 +: 4];
  assign s3_shift = 5'd24 + {3'd0, mod} - {1'b0, exponent} - {2'd0, llr_shift};
  assign g_shift = 5'd22 + {2'd0, mod, 1'b0} - {1'b0, exponent} - {2'd0, llr_shift};
  assign g_shifted = {s3_g_full, 2'b00} >> g_shift;

  always_ff @(posedge clk) begin
    s4_grid <= (g_shifted[24:12] != 13'd0) ? GRID_MAX : g_shifted[12:0];
  end

endmodule
