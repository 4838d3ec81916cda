module sga_top(clk, rst_n);
  input clk;
  input rst_n;
  wire clk;
  wire rst_n;
  RM_IHPSG13_1P_512x16_c2_bm_bist \u_link_mem.g_half[0].u_sram.u_macro  (
    .A_CLK(clk)
  );
  RM_IHPSG13_1P_512x16_c2_bm_bist \u_link_mem.g_half[1].u_sram.u_macro  (
    .A_CLK(clk)
  );
  sga_channel u_channel0 (.clk(clk), .rst_n(rst_n));
  sga_channel u_channel1 (.clk(clk), .rst_n(rst_n));
  sga_channel u_channel2 (.clk(clk), .rst_n(rst_n));
  sga_channel u_channel3 (.clk(clk), .rst_n(rst_n));
  sg13g2_inv_1 _2_ (.A(rst_n), .Y());
endmodule
