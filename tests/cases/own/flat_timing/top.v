module tiny_top(clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire a;
  wire b;
  wire c;
  sg13g2_dfrbpq_1 t0 (
    .CLK(clk),
    .D(d),
    .Q(a),
    .RESET_B(rst_n)
  );
  tiny_block u_block0 (
    .clk(clk),
    .rst_n(rst_n),
    .in(a),
    .out(b)
  );
  tiny_block u_block1 (
    .clk(clk),
    .rst_n(rst_n),
    .in(b),
    .out(c)
  );
  sg13g2_dfrbpq_1 t1 (
    .CLK(clk),
    .D(c),
    .Q(q),
    .RESET_B(rst_n)
  );
endmodule
