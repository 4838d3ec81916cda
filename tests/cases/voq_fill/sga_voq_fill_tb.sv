// Directed cases for the request queue's fill assertion (sga_voq).
// +case=legal: from an all-ones start every entry outside the queue holds a waiting flag;
//   a header that waits is pushed, and the fill that follows meets a push into entries of
//   other groups. The queue's own rule holds, so the run must end without an assertion.
// +case=collide: the fill comes two edges after its header, once two more pushes have
//   reached the header's group of four; the assertion must fire.
// Run by scripts/own/voq_fill.sh.
`timescale 1ns/1ps
module sga_voq_fill_tb;
  localparam int DEPTH = 16;
  localparam int WIDTH = 23;
  localparam int WAITING = 19;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [1:0]       push_count = '0;
  logic [WIDTH-1:0] push_entry [2];
  logic             pop = 1'b0;
  logic             fill_valid = 1'b0;
  logic [9:0]       fill_cell = '0;
  logic             fill_void = 1'b0;
  logic             head_valid;
  logic [WIDTH-1:0] head;
  logic [4:0]       count;
  string            name;

  sga_voq #(.DEPTH(DEPTH), .WIDTH(WIDTH)) dut (
    .clk, .rst_n, .test_mode(1'b0), .push_count, .push_entry, .pop,
    .fill_valid, .fill_cell, .fill_void, .head_valid, .head, .count
  );

  always #5 clk = ~clk;

  function automatic logic [WIDTH-1:0] header(input logic waiting, input int tag);
    logic [WIDTH-1:0] value;
    value = WIDTH'(tag);
    value[WAITING] = waiting;
    return value;
  endfunction

  // one cycle of inputs, applied after the falling edge
  task automatic cycle(input logic [1:0] pushes, input logic waiting, input logic fill, input int tag);
    @(negedge clk);
    push_count = pushes;
    push_entry[0] = header(1'b0, tag);
    push_entry[1] = header(waiting, tag + 1);
    if (pushes == 2'd1) begin
      push_entry[0] = header(waiting, tag);
    end
    fill_valid = fill;
    fill_cell = 10'(tag + 7);
  endtask

  initial begin
    push_entry[0] = '0;
    push_entry[1] = '0;
    if (!$value$plusargs("case=%s", name)) begin
      $fatal(1, "voq_fill: no +case given");
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    if (name == "legal") begin
      cycle(2'd1, 1'b1, 1'b0, 10);  // a waiting header into entry 0
      cycle(2'd2, 1'b1, 1'b1, 20);  // fill for entry 0; entries 1 and 2, the second waiting
      cycle(2'd1, 1'b0, 1'b1, 30);  // fill for entry 2; entry 3
      cycle(2'd0, 1'b0, 1'b0, 40);
      if (count != 5'd4 || dut.entry[0][WAITING] || dut.entry[2][WAITING]) begin
        $display("VOQ CASE FAIL legal: count %0d, waiting flags %b %b", count,
                 dut.entry[0][WAITING], dut.entry[2][WAITING]);
        $fatal(1, "voq_fill: legal case");
      end
    end else if (name == "collide") begin
      cycle(2'd1, 1'b1, 1'b0, 10);  // a waiting header into entry 0
      cycle(2'd2, 1'b0, 1'b0, 20);  // entries 1 and 2, no fill
      cycle(2'd2, 1'b0, 1'b1, 30);  // entries 3 and 4 (group 0) with entry 0's fill
      cycle(2'd0, 1'b0, 1'b0, 40);
    end else begin
      $fatal(1, "voq_fill: unknown case %s", name);
    end
    repeat (2) @(negedge clk);
    $display("VOQ CASE END %s", name);
    $finish;
  end
endmodule
