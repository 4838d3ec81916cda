module sga_sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm
);

  // functional writes are whole words; partial writes are merged ahead of the macro
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm)
  );

  // no access in the cycle before, of or after a change of A_BIST_EN, out of reset;
  // rst_n serves this check alone
  logic bist_en_last;
  logic access_last;
  logic changed_last;

  always @(posedge clk) begin
    bist_en_last <= bist_en;
    access_last <= men | bist_men;
    changed_last <= rst_n && bist_en != bist_en_last;
    if (rst_n && bist_en != bist_en_last) begin
      assert (!men && !bist_men && !access_last);
    end
    if (rst_n && changed_last) begin
      assert (!men && !bist_men);
    end
  end

endmodule
