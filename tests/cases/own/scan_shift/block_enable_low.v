module scan_part(clk, rst_n, test_mode, scan_en, scan_in, scan_out, d);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input scan_in;
  output scan_out;
  input d;
  wire gclk;
  wire n1;
  sg13g2_slgcp_1 u_gate (
    .CLK(clk),
    .GATE(1'b0),
    .SCE(test_mode),
    .GCLK(gclk)
  );
  sg13g2_sdfrbpq_1 f0 (
    .CLK(gclk),
    .D(d),
    .Q(n1),
    .RESET_B(rst_n),
    .SCD(scan_in),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 f1 (
    .CLK(gclk),
    .D(n1),
    .Q(scan_out),
    .RESET_B(rst_n),
    .SCD(n1),
    .SCE(scan_en)
  );
endmodule

module scan_tiny(clk, rst_n, test_mode, scan_en, scan_in, scan_out, d, q);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input d;
  output q;
  wire c0;
  wire c1;
  wire n0;
  wire n0_buf;
  wire n1;
  wire n3;
  wire n4;
  wire in_nand;
  wire in_gated;
  sg13g2_nand2_1 in_gate (
    .A(scan_in[1]),
    .B(scan_en),
    .Y(in_nand)
  );
  sg13g2_inv_1 in_inv (
    .A(in_nand),
    .Y(in_gated)
  );
  sg13g2_sdfrbpq_1 f0 (
    .CLK(clk),
    .D(d),
    .Q(n0),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .SCE(scan_en)
  );
  sg13g2_buf_1 b0 (
    .A(n0),
    .X(n0_buf)
  );
  sg13g2_sdfrbpq_1 f1 (
    .CLK(clk),
    .D(n0),
    .Q(n1),
    .RESET_B(rst_n),
    .SCD(n0_buf),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 f2 (
    .CLK(clk),
    .D(n1),
    .Q(q),
    .RESET_B(rst_n),
    .SCD(n1),
    .SCE(scan_en)
  );
  sg13g2_and2_1 out_gate (
    .A(q),
    .B(scan_en),
    .X(scan_out[0])
  );
  sg13g2_sdfrbpq_1 f3 (
    .CLK(clk),
    .D(d),
    .Q(n3),
    .RESET_B(rst_n),
    .SCD(in_gated),
    .SCE(scan_en)
  );
  scan_part u_part (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(n3),
    .scan_out(n4),
    .d(d)
  );
  sg13g2_buf_2 clock_buffer0 (
    .A(clk),
    .X(c0)
  );
  sg13g2_buf_2 clock_buffer1 (
    .A(c0),
    .X(c1)
  );
  sg13g2_sdfrbpq_1 f4 (
    .CLK(c1),
    .D(d),
    .Q(scan_out[1]),
    .RESET_B(rst_n),
    .SCD(n4),
    .SCE(scan_en)
  );
endmodule
