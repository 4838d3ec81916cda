// A register behind the kit's clock gate, in the model that the proofs use: it loads at an edge
// exactly when GATE or SCE was 1 in the cycle before. ALWAYS_LOADS asks it to load at every edge.
module gate_check (
  input logic       clk,
  input logic       en,
  input logic       test_mode,
  input logic [3:0] data
);

  logic       gclk;
  logic [3:0] held;
  logic [3:0] expected;
  logic       started = 1'b0;

  sga_clock_gate design (
    .clk(clk),
    .en(en),
    .test_en(test_mode),
    .gclk(gclk)
  );

  always @(posedge gclk) begin
    held <= data;
  end

  always @(posedge clk) begin
    started <= 1'b1;
`ifdef ALWAYS_LOADS
    expected <= data;
`else
    expected <= (en || test_mode) ? data : held;
`endif
  end

  always @* begin
    if (started) begin
      assert (held == expected);
    end
  end

endmodule
