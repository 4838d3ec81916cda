module sga_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_icg (
    .GCLK(gclk),
    .GATE(en),
    .CLK(clk),
    .SCE(test_en)
  );

endmodule
