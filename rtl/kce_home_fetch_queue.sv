// ------------------------------------------------------------------
// kce_home_fetch_queue.sv
// Fetch queue of one pipeline
// ------------------------------------------------------------------

module kce_home_fetch_queue
  import kce_pkg::*;
#(
  parameter int DEPTH = FETCH_LIMIT
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  push,
  input  logic [KEY_WIDTH-1:0]  push_key,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [KEY_WIDTH-1:0]  head_key
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [KEY_WIDTH-1:0]         entry_key [DEPTH];
  logic [POINTER_WIDTH:0]       write_pointer;
  logic [POINTER_WIDTH:0]       read_pointer;

  // Pointers
  // A pipeline keeps at most DEPTH fetches outstanding, so a push never
  // finds the queue full and no full flag is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry_key[write_pointer[POINTER_WIDTH-1:0]] <= push_key;
    end
  end

  assign head_valid = write_pointer != read_pointer;
  assign head_key   = entry_key[read_pointer[POINTER_WIDTH-1:0]];

endmodule
