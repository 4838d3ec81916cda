// The channel's request queue twice, the second taking other data and byte enables with every
// entry that is not a write, or with every entry with OTHER_ALWAYS. Entries hold
// {write, address, byte enables, tag, data}, as the channel packs them.
module queue_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        in_valid,
  input logic [91:0] in_entry,
  input logic        issue,
  input logic [63:0] other_data,
  input logic [7:0]  other_be
);

  logic        design_head_valid;
  logic [91:0] design_head_entry;
  logic        design_empty;
  logic        mutant_head_valid;
  logic [91:0] mutant_head_entry;
  logic        mutant_empty;
  logic [91:0] mutant_in_entry;

`ifdef OTHER_ALWAYS
  assign mutant_in_entry = {in_entry[91:80], other_be, in_entry[71:64], other_data};
`else
  assign mutant_in_entry = in_entry[91] ? in_entry : {in_entry[91:80], other_be, in_entry[71:64], other_data};
`endif

  channel_queue design (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(in_valid),
    .in_entry(in_entry),
    .issue(issue),
    .head_valid(design_head_valid),
    .head_entry(design_head_entry),
    .empty(design_empty)
  );

  channel_queue mutant (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(in_valid),
    .in_entry(mutant_in_entry),
    .issue(issue),
    .head_valid(mutant_head_valid),
    .head_entry(mutant_head_entry),
    .empty(mutant_empty)
  );

  // functional mode, from a reset
  always @* begin
    assume (!test_mode);
    if ($initstate) begin
      assume (!rst_n);
    end
  end

  // queue outputs, data and byte enables of a write head
  always @* begin
    assert (design_head_valid == mutant_head_valid);
    assert (design_empty == mutant_empty);
    assert (design_head_entry[91:80] == mutant_head_entry[91:80]);
    assert (design_head_entry[71:64] == mutant_head_entry[71:64]);
    if (design_head_entry[91]) begin
      assert (design_head_entry[79:72] == mutant_head_entry[79:72]);
      assert (design_head_entry[63:0] == mutant_head_entry[63:0]);
    end
  end

endmodule
