module sga_voq #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 23,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic [1:0]            push_count,
  input  logic [WIDTH-1:0]      push_entry [2],
  input  logic                  pop,

  input  logic                  fill_valid,
  input  logic [9:0]            fill_cell,
  input  logic                  fill_void,

  output logic                  head_valid,
  output logic [WIDTH-1:0]      head,
  output logic [COUNT_BITS-1:0] count
);

  // entry: source, write, waiting, void, cell, word bit 2, slot, word
  localparam int WAITING = 19;
  localparam int CELL_LOW = 8;

  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] write_next;
  logic [DEPTH-1:0] read_pointer;
  logic [WIDTH-1:0] entry [DEPTH];
  logic             write_odd;
  logic [WIDTH-1:0] bank_entry [2];

  // one-hot pointers, so the head is a flat and-or of the entries
  assign write_next = {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push_count == 2'd1) begin
        write_pointer <= write_next;
      end else if (push_count == 2'd2) begin
        write_pointer <= {write_next[DEPTH-2:0], write_next[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count <= count - COUNT_BITS'(pop) + COUNT_BITS'(push_count);
      assert ({1'b0, count} - (COUNT_BITS + 1)'(pop) + (COUNT_BITS + 1)'(push_count) <= (COUNT_BITS + 1)'(DEPTH));
      assert (!(pop && count == '0));
      assert (push_count != 2'd3);
    end
  end

  // even entries are written only from bank 0 and odd ones from bank 1
  // the two headers of a push land in entries of opposite parity (DEPTH is even), so one swap here
  // replaces a select in every entry
  always_comb begin
    write_odd = 1'b0;
    for (int i = 1; i < DEPTH; i += 2) begin
      write_odd = write_odd | write_pointer[i];
    end
  end

  assign bank_entry[0] = write_odd ? push_entry[1] : push_entry[0];
  assign bank_entry[1] = write_odd ? push_entry[0] : push_entry[1];

  // Entries from the read pointer on, count of them: those that the queue holds. Only the
  // fill assertion below reads it. The fill field has no reset, so an entry outside the
  // queue may hold a waiting flag from power-up or from an earlier use; it takes whatever
  // its group's bus carries, and a push rewrites all its fields before the head reads it.
  logic [DEPTH-1:0] occupied;

  always_comb begin
    occupied = '0;
    for (int i = 0; i < DEPTH; i++) begin
      for (int k = 0; k < DEPTH; k++) begin
        if (read_pointer[i] && COUNT_BITS'(k) < count) begin
          occupied[(i + k) % DEPTH] = 1'b1;
        end
      end
    end
  end

  // fill field, one bus for every fourth entry
  // A fill reaches only the entries pushed at the previous edge, at most two in a row, and
  // this cycle's push lands in the next one or two, so the two never meet in one group of
  // entries taken modulo 4. Each group's bus carries either the push or the fill.
  logic [3:0]                    group_write;
  logic [3:0]                    group_push;
  logic [3:0][WAITING:CELL_LOW]  group_fill;

  always_comb begin
    group_write = '0;
    for (int i = 0; i < DEPTH; i++) begin
      group_write[i % 4] = group_write[i % 4] | write_pointer[i];
    end
    for (int g = 0; g < 4; g++) begin
      group_push[g] = (group_write[g] & (push_count != 2'd0)) | (group_write[(g + 3) % 4] & push_count[1]);
      group_fill[g] = group_push[g] ? bank_entry[g % 2][WAITING:CELL_LOW] : {1'b0, fill_void, fill_cell};
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                    first_here;
    logic                    second_here;
    logic                    fill_here;
    logic                    fill_gclk;
    logic                    push_gclk;
    logic [WIDTH-1:0]        entry_q;
    logic [WAITING:CELL_LOW] fill_q;
    logic [WIDTH-1:WAITING+1] upper_q;
    logic [CELL_LOW-1:0]     lower_q;

    assign first_here = write_pointer[i] & (push_count != 2'd0);
    assign second_here = write_next[i] & push_count[1];
    assign fill_here = fill_valid & entry_q[WAITING];

    sga_clock_gate u_fill_gate (
      .clk(clk),
      .en(first_here | second_here | fill_here),
      .test_en(test_mode),
      .gclk(fill_gclk)
    );

    sga_clock_gate u_push_gate (
      .clk(clk),
      .en(first_here | second_here),
      .test_en(test_mode),
      .gclk(push_gclk)
    );

    // a waiting header takes the next cell, or turns void at a chain end
    always_ff @(posedge fill_gclk) begin
      fill_q <= group_fill[i % 4];
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(occupied[i] && fill_here && group_push[i % 4] && !(first_here || second_here)));
      end
    end

    always_ff @(posedge push_gclk) begin
      upper_q <= bank_entry[i % 2][WIDTH-1:WAITING+1];
      lower_q <= bank_entry[i % 2][CELL_LOW-1:0];
    end

    assign entry_q = {upper_q, fill_q, lower_q};

    assign entry[i] = entry_q;
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer[i]) begin
        head = head | entry[i];
      end
    end
  end

  assign head_valid = count != '0;

endmodule
