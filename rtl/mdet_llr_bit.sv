module mdet_llr_bit #(
  parameter int N_WIDTH = 4
) (
  input  logic               clk,
  input  logic [13:0]        s6_eta_down,
  input  logic [13:0]        s6_eta_up,
  input  logic [12:0]        s6_gain,
  input  logic [N_WIDTH-1:0] s6_n,
  input  logic [4:0]         s6_pairs,
  input  logic               s6_down,
  input  logic               s6_hard,
  output logic [7:0]         s8_llr
);

  // n times the distance term, n (n - 1) times the grid step
  logic [16:0] s7_near;
  logic [18:0] s7_far;
  logic        s7_hard;

  always_ff @(posedge clk) begin
    s7_near <= {3'd0, s6_down ? s6_eta_down : s6_eta_up} * 17'(s6_n);
    s7_far <= {{5'd0, s6_gain} * {13'd0, s6_pairs}, 1'b0};
    s7_hard <= s6_hard;
  end

  // times 4, round to the output unit, saturate, sign
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  magnitude;

  assign rounded = {3'd0, s7_near} + {1'b0, s7_far} + 20'd32;
  assign magnitude = (rounded[19:13] != 7'd0) ? 7'd127 : rounded[12:6];

  always_ff @(posedge clk) begin
    s8_llr <= s7_hard ? -{1'b0, magnitude} : {1'b0, magnitude};
  end

endmodule
