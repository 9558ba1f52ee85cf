// Histogram bank queue: takes up to two entries a cycle (slot 0 first) and issues one
//
// The queue is a ring of DEPTH entries with a valid bit each. Entries are
// written in order, so the queue is full exactly when the entry at the write
// pointer is valid, and an entry popped in the same cycle can be refilled at
// once. When only one place is free, slot 0 takes it and slot 1 is lost.
module sd_bank_queue #(
  parameter int WIDTH = 12,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       push,
  input  logic [WIDTH-1:0] push_entry [2],
  output logic [1:0]       accepted,
  output logic [1:0]       lost,
  input  logic             ready,
  output logic [WIDTH-1:0] head_entry,
  output logic             pop,
  output logic             any_valid,
  output logic [DEPTH-1:0] entry_valid,
  output logic [WIDTH-1:0] entries [DEPTH]
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] next_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic                     first_free;
  logic                     second_free;
  logic                     write_first;
  logic                     write_second;
  logic [WIDTH-1:0]         first_entry;
  logic                     head_valid;

  // places free after this cycle's pop
  always_comb begin
    next_pointer = write_pointer + 1'b1;
    head_valid   = entry_valid[read_pointer];
    head_entry   = entries[read_pointer];
    pop          = head_valid && ready;
    first_free   = !entry_valid[write_pointer] || (pop && (read_pointer == write_pointer));
    second_free  = !entry_valid[next_pointer] || (pop && (read_pointer == next_pointer));
    any_valid    = |entry_valid;
  end

  // slot 0 before slot 1
  always_comb begin
    accepted[0]  = push[0] && first_free;
    accepted[1]  = push[1] && (push[0] ? first_free && second_free : first_free);
    lost         = push & ~accepted;
    write_first  = accepted[0] || accepted[1];
    write_second = accepted[0] && accepted[1];
    first_entry  = accepted[0] ? push_entry[0] : push_entry[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      entry_valid   <= '0;
    end else begin
      if (pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer              <= read_pointer + 1'b1;
      end
      if (write_first) begin
        entry_valid[write_pointer] <= 1'b1;
      end
      if (write_second) begin
        entry_valid[next_pointer] <= 1'b1;
      end
      write_pointer <= write_pointer + POINTER_WIDTH'(write_first) + POINTER_WIDTH'(write_second);
    end
  end

  always_ff @(posedge clk) begin
    if (write_first) begin
      entries[write_pointer] <= first_entry;
    end
    if (write_second) begin
      entries[next_pointer] <= push_entry[1];
    end
  end

endmodule
