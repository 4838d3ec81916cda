module sga_voq #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 29,
  parameter int STAMP_BITS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic [1:0]       push_count,
  input  logic [WIDTH-1:0] push_entry [2],
  input  logic             pop,

  input  logic             fill_valid,
  input  logic [9:0]       fill_cell,
  input  logic             fill_void,

  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  output logic [STAMP_BITS-1:0] second_stamp,
  output logic [2:0]       used
);

  // entry: stamp, write, waiting, void, cell, word bit 2, slot, word
  localparam int WAITING = 19;
  localparam int CELL_LOW = 8;

  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] write_next;
  logic [DEPTH-1:0] read_pointer;
  logic [WIDTH-1:0] entry [DEPTH];

  // one-hot pointers, so the head is a flat and-or of the entries
  assign write_next = {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      used <= '0;
    end else begin
      if (push_count == 2'd1) begin
        write_pointer <= write_next;
      end else if (push_count == 2'd2) begin
        write_pointer <= {write_next[DEPTH-2:0], write_next[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      used <= used - {2'b00, pop} + {1'b0, push_count};
      assert ({1'b0, used} - {3'b000, pop} + {2'b00, push_count} <= 4'(DEPTH));
      assert (!(pop && used == 3'd0));
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             first_here;
    logic             second_here;
    logic             fill_here;
    logic             fill_gclk;
    logic             push_gclk;
    logic [WIDTH-1:0] entry_q;
    logic [WAITING:CELL_LOW] fill_q;
    logic [WIDTH-1:WAITING+1] upper_q;
    logic [CELL_LOW-1:0] lower_q;
    logic [WAITING:CELL_LOW] filled;

    assign first_here = write_pointer[i] & (push_count != 2'd0);
    assign second_here = write_next[i] & (push_count == 2'd2);
    assign fill_here = fill_valid & entry_q[WAITING];

    // a waiting header takes the next cell, or turns void at a chain end
    always_comb begin
      filled = {1'b0, fill_void, fill_cell};
    end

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

    always_ff @(posedge fill_gclk) begin
      if (first_here) begin
        fill_q <= push_entry[0][WAITING:CELL_LOW];
      end else if (second_here) begin
        fill_q <= push_entry[1][WAITING:CELL_LOW];
      end else begin
        fill_q <= filled;
      end
    end

    // the two headers of one push differ only in the fields above, word bit 2 and the word
    always_ff @(posedge push_gclk) begin
      upper_q <= push_entry[0][WIDTH-1:WAITING+1];
      lower_q[CELL_LOW-1] <= first_here ? push_entry[0][CELL_LOW-1] : push_entry[1][CELL_LOW-1];
      lower_q[CELL_LOW-2:3] <= push_entry[0][CELL_LOW-2:3];
      lower_q[2:0] <= first_here ? push_entry[0][2:0] : push_entry[1][2:0];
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

  // stamp of the entry behind the head, for the crossbar's age matrix
  logic [DEPTH-1:0] second_pointer;

  assign second_pointer = {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};

  always_comb begin
    second_stamp = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (second_pointer[i]) begin
        second_stamp = second_stamp | entry[i][WIDTH-1 -: STAMP_BITS];
      end
    end
  end

  assign head_valid = used != 3'd0;

endmodule
