module clock_tree(clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire leaf;
  wire n0;
  sg13g2_buf_1 buffer (
    .A(clk),
    .X(leaf)
  );
  sg13g2_dfrbpq_1 f0 (
    .CLK(leaf),
    .D(d),
    .Q(n0),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 f1 (
    .CLK(leaf),
    .D(n0),
    .Q(q),
    .RESET_B(rst_n)
  );
endmodule
