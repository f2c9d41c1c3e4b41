module fde (clk,
    a,
    b,
    y);
 input clk;
 input a;
 input b;
 output y;

 wire a_fast;
 wire b_fast;
 wire sum;
 wire sum_q;

 BUFx2_ASAP7_75t_SL input_a (.A(a),
    .Y(a_fast));
 BUFx2_ASAP7_75t_SL input_b (.A(b),
    .Y(b_fast));
 XOR2xp5_ASAP7_75t_SL adder (.A(a_fast),
    .B(b_fast),
    .Y(sum));
 DFFHQNx1_ASAP7_75t_L result_reg (.CLK(clk),
    .D(sum),
    .QN(sum_q));
 INVx2_ASAP7_75t_R output_0 (.A(sum_q),
    .Y(y));
 TAPCELL_ASAP7_75t_R tap_0 ();
 TAPCELL_ASAP7_75t_R tap_1 ();
endmodule
