module cells_ao322 (
    input  wire clk,
    input  wire [6:0] a,
    output wire q
);
    wire sum;
    wire q_n;

    AO322x2_ASAP7_75t_R u_sum (.A1(a[0]), .A2(a[1]), .A3(a[2]), .B1(a[3]), .B2(a[4]), .C1(a[5]), .C2(a[6]), .Y(sum));
    DFFHQNx1_ASAP7_75t_R u_hold (.CLK(clk), .D(sum), .QN(q_n));
    INVx2_ASAP7_75t_R u_out (.A(q_n), .Y(q));
endmodule
