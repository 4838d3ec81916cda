module tiny_block(clk, rst_n, in, out);
  input clk;
  input rst_n;
  input in;
  output out;
  wire n0;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  wire late0;
  wire late1;
  sg13g2_dfrbpq_1 f_in (
    .CLK(clk),
    .D(in),
    .Q(n0),
    .RESET_B(rst_n)
  );
  sg13g2_buf_1 b0 (
    .A(n0),
    .X(n1)
  );
  sg13g2_buf_1 b1 (
    .A(n1),
    .X(n2)
  );
  sg13g2_buf_1 b2 (
    .A(n2),
    .X(n3)
  );
  sg13g2_buf_1 b3 (
    .A(n3),
    .X(n4)
  );
  sg13g2_buf_1 b4 (
    .A(n4),
    .X(n5)
  );
  sg13g2_buf_1 b5 (
    .A(n5),
    .X(n6)
  );
  sg13g2_buf_1 b6 (
    .A(n6),
    .X(n7)
  );
  sg13g2_buf_1 b7 (
    .A(n7),
    .X(n8)
  );
  sg13g2_dlygate4sd3_1 d0 (
    .A(clk),
    .X(late0)
  );
  sg13g2_dlygate4sd3_1 d1 (
    .A(late0),
    .X(late1)
  );
  sg13g2_dfrbpq_1 f_out (
    .CLK(late1),
    .D(n8),
    .Q(out),
    .RESET_B(rst_n)
  );
endmodule
