module cells_clean_stage (
    input  wire clk,
    input  wire d,
    output wire q
);
    wire q_n;

    DFFHQNx1_ASAP7_75t_L u_hold (.CLK(clk), .D(d), .QN(q_n));
    INVx2_ASAP7_75t_SL u_out (.A(q_n), .Y(q));
endmodule

module cells_clean (
    input  wire clk,
    input  wire [5:0] a,
    output wire [1:0] q
);
    wire sum;
    wire both;

    AO222x2_ASAP7_75t_R u_sum (.A1(a[0]), .A2(a[1]), .B1(a[2]), .B2(a[3]), .C1(a[4]), .C2(a[5]), .Y(sum));
    AND2x2_ASAP7_75t_R u_both (.A(a[0]), .B(a[5]), .Y(both));
    cells_clean_stage u_first (.clk(clk), .d(sum), .q(q[0]));
    cells_clean_stage u_second (.clk(clk), .d(both), .q(q[1]));
    fakeram7_128x64 u_macro ();
endmodule
