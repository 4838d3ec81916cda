module sga_req_queue #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 92
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_entry,
  input  logic             issue,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry,
  output logic             empty
);

  localparam int SLOTS = DEPTH - 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                  held_valid;
  logic [WIDTH-1:0]      held;
  logic [WIDTH-1:0]      slot [SLOTS];
  logic [WIDTH-1:0]      slot_head;
  logic [SLOTS-1:0]      write_select;
  logic [SLOTS-1:0]      read_select;
  logic [COUNT_BITS-1:0] slot_count;
  logic                  slots_empty;
  logic                  push_slot;
  logic                  pop_slot;
  logic                  load_held;
  logic                  held_clk;

  // head, with bypass when empty
  assign head_valid = held_valid | in_valid;
  assign head_entry = held_valid ? held : in_entry;
  assign empty = ~held_valid;

  assign push_slot = in_valid & held_valid & ~(issue & slots_empty);
  assign pop_slot = held_valid & issue & ~slots_empty;
  assign load_held = held_valid ? issue & (in_valid | ~slots_empty) : in_valid & ~issue;

  // the oldest entry waits in its own register so that issue sees a 2:1 mux and not the slot multiplexer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (held_valid) begin
      held_valid <= ~(issue & slots_empty & ~in_valid);
    end else begin
      held_valid <= in_valid & ~issue;
    end
  end

  sga_clock_gate u_held_gate (
    .clk(clk),
    .en(load_held),
    .test_en(test_mode),
    .gclk(held_clk)
  );

  // one-hot read select, so the slot multiplexer is a flat and-or
  always_comb begin
    slot_head = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (read_select[i]) begin
        slot_head = slot_head | slot[i];
      end
    end
  end

  always_ff @(posedge held_clk) begin
    held <= slots_empty ? in_entry : slot_head;
  end

  // slot storage
  for (genvar i = 0; i < SLOTS; i++) begin : gen_slot
    logic             slot_clk;
    logic [WIDTH-1:0] entry;

    sga_clock_gate u_slot_gate (
      .clk(clk),
      .en(push_slot & write_select[i]),
      .test_en(test_mode),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= in_entry;
    end

    assign slot[i] = entry;
  end

  // one-hot pointers and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= SLOTS'(1);
      read_select <= SLOTS'(1);
      slot_count <= '0;
      slots_empty <= 1'b1;
    end else begin
      if (push_slot) begin
        write_select <= {write_select[SLOTS-2:0], write_select[SLOTS-1]};
      end
      if (pop_slot) begin
        read_select <= {read_select[SLOTS-2:0], read_select[SLOTS-1]};
      end
      if (push_slot & ~pop_slot) begin
        slot_count <= slot_count + 1'b1;
        slots_empty <= 1'b0;
      end else if (pop_slot & ~push_slot) begin
        slot_count <= slot_count - 1'b1;
        slots_empty <= slot_count == COUNT_BITS'(1);
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) slots_empty == (slot_count == '0));

  // the top holds one credit per entry, so a request never finds the queue full
  assert property (@(posedge clk) !(in_valid && (COUNT_BITS'(held_valid) + slot_count) == COUNT_BITS'(DEPTH)));

endmodule
