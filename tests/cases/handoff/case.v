module handoff_case (clk,
    rst_n,
    d,
    q);
 input clk;
 input rst_n;
 input [1:0] d;
 output [1:0] q;

 wire q_0;
 wire q_1;

 sg13g2_dfrbpq_1 q_reg_0 (.CLK(clk),
    .D(d[0]),
    .RESET_B(rst_n),
    .Q(q_0));
 sg13g2_dfrbpq_1 q_reg_1 (.CLK(clk),
    .D(d[1]),
    .RESET_B(rst_n),
    .Q(q_1));
 sg13g2_buf_2 q_buf_0 (.A(q_0),
    .X(q[0]));
 sg13g2_buf_2 q_buf_1 (.A(q_1),
    .X(q[1]));
endmodule
