// the request queue as the channel instantiates it
module channel_queue
  import sga_pkg::*;
#(
  localparam int ENTRY_BITS = 1 + ADDR_BITS + 8 + TAG_BITS + 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  in_valid,
  input  logic [ENTRY_BITS-1:0] in_entry,
  input  logic                  issue,
  output logic                  head_valid,
  output logic [ENTRY_BITS-1:0] head_entry,
  output logic                  empty
);

  sga_req_queue #(
    .DEPTH(REQ_QUEUE_DEPTH),
    .WIDTH(ENTRY_BITS)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(in_valid),
    .in_entry(in_entry),
    .issue(issue),
    .head_valid(head_valid),
    .head_entry(head_entry),
    .empty(empty)
  );

endmodule
