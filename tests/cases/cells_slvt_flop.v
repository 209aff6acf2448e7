module cells_slvt_flop (
    input  wire clk,
    input  wire [1:0] a,
    output wire q
);
    wire both;
    wire q_n;

    AND2x2_ASAP7_75t_R u_both (.A(a[0]), .B(a[1]), .Y(both));
    DFFHQNx1_ASAP7_75t_SL u_hold (.CLK(clk), .D(both), .QN(q_n));
    INVx2_ASAP7_75t_R u_out (.A(q_n), .Y(q));
endmodule
