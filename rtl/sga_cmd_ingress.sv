module sga_cmd_ingress
  import sga_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  input  logic                     cmd_valid,
  output logic                     cmd_ready,
  input  logic [2:0]               cmd_op,
  input  logic [4:0]               cmd_tag,
  input  logic [9:0]               cmd_cell,
  input  logic [5:0]               cmd_offset,
  input  logic [4:0]               cmd_len,
  input  logic [10:0]              cmd_link,

  input  logic                     close,

  output logic                     head_valid,
  output logic [2:0]               head_op,
  output logic [4:0]               head_tag,
  output logic [9:0]               head_cell,
  output logic [5:0]               head_offset,
  output logic [4:0]               head_len,
  output logic [10:0]              head_link,
  output logic [CHANNELS-1:0][1:0] head_need,
  input  logic                     head_pop,

  output logic                     empty
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 40;

  // words of a window in each channel, 0 to 2
  function automatic logic [CHANNELS-1:0][1:0] channel_need(input logic [4:0] offset, input logic [4:0] len);
    logic [2:0] words;
    logic [1:0] distance;
    words = 3'(({3'b000, offset[2:0]} + {1'b0, len}) >> 3) + 3'd1;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      distance = 2'(ch) - offset[4:3];
      channel_need[ch] = {1'b0, {1'b0, distance} < words} + {1'b0, (distance == 2'd0) && (words == 3'd5)};
    end
  endfunction

  logic                 in_valid;
  logic [WIDTH-1:0]     in_data;
  logic [WIDTH-1:0]     fifo_data [DEPTH];
  logic [2:0]           fifo_count;
  logic                 fifo_any;
  logic                 fifo_full;
  logic [DEPTH-1:0]     write_pointer;
  logic [DEPTH-1:0]     read_pointer;

  logic                 accept;
  logic                 fifo_pop;
  logic                 in_consumed;
  logic                 in_to_fifo;
  logic [1:0]           in_valid_if;
  logic [1:0][2:0]      fifo_count_if;
  logic [1:0]           ready_if;
  logic [WIDTH-1:0]     fifo_head;
  logic [WIDTH-1:0]     head_data;
  logic                 in_gclk;

  // input register at the pins
  assign accept = cmd_valid & cmd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= in_valid_if[head_pop];
      assert (!(accept && in_valid && !in_consumed && !in_to_fifo));
    end
  end

  // the data bank loads whenever ready is high, so the pin path ends at the flops and not at the gate enable
  sga_clock_gate u_in_gate (
    .clk(clk),
    .en(cmd_ready),
    .test_en(test_mode),
    .gclk(in_gclk)
  );

  always_ff @(posedge in_gclk) begin
    in_data <= {cmd_op, cmd_tag, cmd_cell, cmd_offset, cmd_len, cmd_link};
  end

  // circular buffer with one-hot pointers
  // entries are written only from the input register, so the splitter's pop reaches just the enables
  assign fifo_pop = head_pop & fifo_any;
  assign in_consumed = head_pop & ~fifo_any;
  assign in_to_fifo = in_valid & ~in_consumed & (~fifo_full | fifo_pop);

  // next state for either answer of the splitter, which comes late in the cycle
  always_comb begin
    logic pop_fifo;
    logic pop_in;
    logic move;
    for (int p = 0; p < 2; p++) begin
      pop_fifo = (p == 1) & fifo_any;
      pop_in = (p == 1) & ~fifo_any;
      move = in_valid & ~pop_in & (~fifo_full | pop_fifo);
      in_valid_if[p] = accept | (in_valid & ~pop_in & ~move);
      fifo_count_if[p] = fifo_count - {2'b00, pop_fifo} + {2'b00, move};
      ready_if[p] = ~close & ({1'b0, fifo_count_if[p]} + {3'b000, in_valid_if[p]} <= 4'd4);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= 3'd0;
      fifo_any <= 1'b0;
      fifo_full <= 1'b0;
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
    end else begin
      fifo_count <= fifo_count_if[head_pop];
      fifo_any <= fifo_count_if[head_pop] != 3'd0;
      fifo_full <= fifo_count_if[head_pop] == 3'(DEPTH);
      if (in_to_fifo) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (fifo_pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_gclk;
    logic [WIDTH-1:0] data_q;

    sga_clock_gate u_gate (
      .clk(clk),
      .en(in_to_fifo & write_pointer[i]),
      .test_en(test_mode),
      .gclk(entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      data_q <= in_data;
    end

    assign fifo_data[i] = data_q;
  end

  always_comb begin
    fifo_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer[i]) begin
        fifo_head = fifo_head | fifo_data[i];
      end
    end
  end

  // head with bypass of the empty buffer
  assign head_valid = in_valid | fifo_any;
  assign head_data = fifo_any ? fifo_head : in_data;
  assign head_need = channel_need(head_offset[4:0], head_len);
  assign {head_op, head_tag, head_cell, head_offset, head_len, head_link} = head_data;
  assign empty = ~head_valid;

  // registered ready
  // five commands fit, one in the input register and four in the buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= ready_if[head_pop];
    end
  end

endmodule
