module fde (clk,
    rst_n,
    clk_reg,
    rst_reg_n,
    data_in,
    data_out,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input clk_reg;
 input rst_reg_n;
 input [2:0] data_in;
 output [2:0] data_out;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire compute_0;
 wire compute_1;
 wire compute_2;
 wire register_0;
 wire register_1;
 wire register_2;
 wire gated_clk;

 ICGx1_ASAP7_75t_R gate_0 (.CLK(clk),
    .ENA(data_in[0]),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R compute_0_reg (.CLK(gated_clk),
    .D(data_in[1]),
    .QN(compute_0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R compute_1_reg (.CLK(gated_clk),
    .D(data_in[2]),
    .QN(compute_1),
    .SE(1'b0),
    .SI(compute_0));
 SDFHx1_ASAP7_75t_R compute_2_reg (.CLK(clk),
    .D(compute_1),
    .QN(compute_2),
    .SE(scan_en),
    .SI(compute_1));
 INVx2_ASAP7_75t_R output_0 (.A(compute_2),
    .Y(data_out[0]));
 BUFx2_ASAP7_75t_R scan_buffer_0 (.A(compute_2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R register_0_reg (.CLK(clk_reg),
    .D(data_in[2]),
    .QN(register_0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R register_1_reg (.CLK(clk_reg),
    .D(register_0),
    .QN(register_1),
    .SE(scan_en),
    .SI(register_0));
 SDFHx1_ASAP7_75t_R register_2_reg (.CLK(clk_reg),
    .D(register_1),
    .QN(register_2),
    .SE(scan_en),
    .SI(register_1));
 INVx2_ASAP7_75t_R output_1 (.A(register_2),
    .Y(data_out[1]));
 INVx2_ASAP7_75t_R output_2 (.A(register_2),
    .Y(data_out[2]));
 assign scan_out[1] = register_2;
endmodule
