module mdet_llr_bit #(
  parameter int N_WIDTH = 4
) (
  input  logic               clk,
  input  logic [13:0]        eta_down,
  input  logic [13:0]        eta_up,
  input  logic [12:0]        grid,
  input  logic [N_WIDTH-1:0] n,
  input  logic               down,
  input  logic               hard,
  output logic [7:0]         llr
);

  // n eta + n (n - 1) G, rounded to the output step and saturated
  logic [13:0] eta;
  logic [5:0]  n_pairs;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  magnitude;

  assign eta = down ? eta_down : eta_up;
  assign n_pairs = 6'(n) * (6'(n) - 6'd1);
  assign sum = 20'(eta) * 20'(n) + 20'(grid) * 20'(n_pairs) + 20'd32;
  assign magnitude = (sum[19:13] != 7'd0) ? 7'd127 : sum[12:6];

  always_ff @(posedge clk) begin
    llr <= hard ? -{1'b0, magnitude} : {1'b0, magnitude};
  end

endmodule
