module sga_channel(clk, rst_n);
  input clk;
  input rst_n;
  wire clk;
  wire rst_n;
  RM_IHPSG13_1P_512x64_c2_bm_bist \g_bank[0].u_bank.u_macro  (
    .A_CLK(clk)
  );
  RM_IHPSG13_1P_512x64_c2_bm_bist \g_bank[1].u_bank.u_macro  (
    .A_CLK(clk)
  );
  RM_IHPSG13_1P_512x64_c2_bm_bist \g_bank[2].u_bank.u_macro  (
    .A_CLK(clk)
  );
  RM_IHPSG13_1P_512x64_c2_bm_bist \g_bank[3].u_bank.u_macro  (
    .A_CLK(clk)
  );
  sg13g2_buf_1 _1_ (
    .A(rst_n),
    .X()
  );
endmodule
