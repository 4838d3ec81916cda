// One macro of the design and the same macro of the mutant, as one model. The array is not
// kept: a read returns a free word, the same for both copies, which is sound only while both
// write alike and read one row when they read together, so those are asserted here.
// Otherwise the port follows the kit's behavioural model: the BIST pins replace the
// functional ones while A_BIST_EN is 1, and a read with a write returns the word written.
// The read registers power up as prepare.py makes every register do.
module proof_sram_pair #(
  parameter int WIDTH = 64
) (
  input  logic             A_CLK_0,
  input  logic             A_MEN_0,
  input  logic             A_WEN_0,
  input  logic             A_REN_0,
  input  logic [8:0]       A_ADDR_0,
  input  logic [WIDTH-1:0] A_DIN_0,
  input  logic             A_DLY_0,
  output logic [WIDTH-1:0] A_DOUT_0,
  input  logic [WIDTH-1:0] A_BM_0,
  input  logic             A_BIST_CLK_0,
  input  logic             A_BIST_EN_0,
  input  logic             A_BIST_MEN_0,
  input  logic             A_BIST_WEN_0,
  input  logic             A_BIST_REN_0,
  input  logic [8:0]       A_BIST_ADDR_0,
  input  logic [WIDTH-1:0] A_BIST_DIN_0,
  input  logic [WIDTH-1:0] A_BIST_BM_0,
  input  logic             A_CLK_1,
  input  logic             A_MEN_1,
  input  logic             A_WEN_1,
  input  logic             A_REN_1,
  input  logic [8:0]       A_ADDR_1,
  input  logic [WIDTH-1:0] A_DIN_1,
  input  logic             A_DLY_1,
  output logic [WIDTH-1:0] A_DOUT_1,
  input  logic [WIDTH-1:0] A_BM_1,
  input  logic             A_BIST_CLK_1,
  input  logic             A_BIST_EN_1,
  input  logic             A_BIST_MEN_1,
  input  logic             A_BIST_WEN_1,
  input  logic             A_BIST_REN_1,
  input  logic [8:0]       A_BIST_ADDR_1,
  input  logic [WIDTH-1:0] A_BIST_DIN_1,
  input  logic [WIDTH-1:0] A_BIST_BM_1
);

  (* anyseq *) logic [WIDTH-1:0] stored;

  logic [8:0]       addr_0;
  logic [WIDTH-1:0] din_0;
  logic [WIDTH-1:0] bm_0;
  logic             write_0;
  logic             read_0;
  logic [8:0]       addr_1;
  logic [WIDTH-1:0] din_1;
  logic [WIDTH-1:0] bm_1;
  logic             write_1;
  logic             read_1;

  // pin select
  assign addr_0 = A_BIST_EN_0 ? A_BIST_ADDR_0 : A_ADDR_0;
  assign din_0 = A_BIST_EN_0 ? A_BIST_DIN_0 : A_DIN_0;
  assign bm_0 = A_BIST_EN_0 ? A_BIST_BM_0 : A_BM_0;
  assign write_0 = A_BIST_EN_0 ? A_BIST_MEN_0 & A_BIST_WEN_0 : A_MEN_0 & A_WEN_0;
  assign read_0 = A_BIST_EN_0 ? A_BIST_MEN_0 & A_BIST_REN_0 : A_MEN_0 & A_REN_0;

  assign addr_1 = A_BIST_EN_1 ? A_BIST_ADDR_1 : A_ADDR_1;
  assign din_1 = A_BIST_EN_1 ? A_BIST_DIN_1 : A_DIN_1;
  assign bm_1 = A_BIST_EN_1 ? A_BIST_BM_1 : A_BM_1;
  assign write_1 = A_BIST_EN_1 ? A_BIST_MEN_1 & A_BIST_WEN_1 : A_MEN_1 & A_WEN_1;
  assign read_1 = A_BIST_EN_1 ? A_BIST_MEN_1 & A_BIST_REN_1 : A_MEN_1 & A_REN_1;

  // read registers, zero in the first step and then one free word in both
  (* anyseq *) logic [WIDTH-1:0] power_up;

  initial begin
    A_DOUT_0 = '0;
    A_DOUT_1 = '0;
  end

  always @(posedge A_CLK_0) begin
    if ($initstate) begin
      A_DOUT_0 <= power_up;
    end else if (write_0) begin
      if (read_0) begin
        A_DOUT_0 <= (stored & ~bm_0) | (din_0 & bm_0);
      end
    end else if (read_0) begin
      A_DOUT_0 <= stored;
    end
    if ($initstate) begin
      A_DOUT_1 <= power_up;
    end else if (write_1) begin
      if (read_1) begin
        A_DOUT_1 <= (stored & ~bm_1) | (din_1 & bm_1);
      end
    end else if (read_1) begin
      A_DOUT_1 <= stored;
    end
  end

  // equal contents
  always @* begin
    assert (write_0 == write_1);
    if (write_0) begin
      assert (addr_0 == addr_1);
      assert (bm_0 == bm_1);
      assert ((din_0 & bm_0) == (din_1 & bm_1));
    end
    if (read_0 && read_1) begin
      assert (addr_0 == addr_1);
    end
  end

endmodule
