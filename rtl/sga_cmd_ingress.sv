module sga_cmd_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [2:0]  cmd_op,
  input  logic [4:0]  cmd_tag,
  input  logic [9:0]  cmd_cell,
  input  logic [5:0]  cmd_offset,
  input  logic [4:0]  cmd_len,
  input  logic [10:0] cmd_link,

  input  logic        close,

  output logic        head_valid,
  output logic [2:0]  head_op,
  output logic [4:0]  head_tag,
  output logic [9:0]  head_cell,
  output logic [5:0]  head_offset,
  output logic [4:0]  head_len,
  output logic [10:0] head_link,
  input  logic        head_pop,

  output logic        empty
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 40;

  logic             in_valid;
  logic [WIDTH-1:0] in_data;
  logic [WIDTH-1:0] fifo_data [DEPTH];
  logic [2:0]       fifo_count;

  logic             accept;
  logic             fifo_pop;
  logic             in_consumed;
  logic             in_to_fifo;
  logic [2:0]       push_index;
  logic [2:0]       fifo_count_next;
  logic [3:0]       total_next;
  logic [WIDTH-1:0] head_data;
  logic             in_gclk;
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_gclk;

  // input register at the pins
  assign accept = cmd_valid & cmd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept | (in_valid & ~in_consumed & ~in_to_fifo);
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

  // head with bypass of the empty buffer
  assign head_valid = in_valid | (fifo_count != 3'd0);
  assign head_data = (fifo_count != 3'd0) ? fifo_data[0] : in_data;
  assign {head_op, head_tag, head_cell, head_offset, head_len, head_link} = head_data;
  assign empty = ~head_valid;

  // buffer moves
  assign fifo_pop = head_pop & (fifo_count != 3'd0);
  assign in_consumed = head_pop & (fifo_count == 3'd0);
  assign in_to_fifo = in_valid & ~in_consumed & ((fifo_count - {2'b00, fifo_pop}) < 3'(DEPTH));
  assign push_index = fifo_count - {2'b00, fifo_pop};
  assign fifo_count_next = fifo_count - {2'b00, fifo_pop} + {2'b00, in_to_fifo};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= 3'd0;
    end else begin
      fifo_count <= fifo_count_next;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_load[i] = (fifo_pop & (3'(i) < fifo_count)) | (in_to_fifo & (push_index == 3'(i)));

    sga_clock_gate u_gate (
      .clk(clk),
      .en(entry_load[i]),
      .test_en(test_mode),
      .gclk(entry_gclk[i])
    );

    logic [WIDTH-1:0] data_q;

    if (i < DEPTH - 1) begin : g_shift
      always_ff @(posedge entry_gclk[i]) begin
        if (in_to_fifo & (push_index == 3'(i))) begin
          data_q <= in_data;
        end else begin
          data_q <= fifo_data[i+1];
        end
      end
    end else begin : g_last
      always_ff @(posedge entry_gclk[i]) begin
        data_q <= in_data;
      end
    end

    assign fifo_data[i] = data_q;
  end

  // registered ready
  // five commands fit, one in the input register and four in the buffer
  assign total_next = {1'b0, fifo_count_next} + {3'b000, accept | (in_valid & ~in_consumed & ~in_to_fifo)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= ~close & (total_next <= 4'd4);
    end
  end

endmodule
