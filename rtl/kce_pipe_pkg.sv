// ------------------------------------------------------------------
// kce_pipe_pkg.sv
// Pipeline partition types and local sizes
// ------------------------------------------------------------------

package kce_pipe_pkg;

  import kce_pkg::*;

  // Index width of a table
  function automatic int index_width(input int count);
    int width;
    width = 1;
    while ((1 << width) < count) begin
      width = width + 1;
    end
    return width;
  endfunction

  // Sizes
  localparam int WAYS              = 4;
  localparam int WAY_WIDTH         = 2;
  localparam int TAG_ROW_WIDTH     = 6;
  localparam int REPLICA_ROW_WIDTH = 7;
  localparam int SWEEP_ROWS        = 128;
  localparam int FETCH_INDEX_WIDTH = index_width(FETCH_LIMIT);
  localparam int CLEAR_INDEX_WIDTH = index_width(CLEAR_DEPTH);
  localparam int INPUT_INDEX_WIDTH = index_width(INPUT_DEPTH);

  // Fill hold: fills wait behind released accesses whose set agrees with theirs in the low HOLD_SET_BITS bits
  localparam int HOLD_SET_BITS     = 3;
  localparam int HOLD_CLASSES      = 1 << HOLD_SET_BITS;

  // Access fields kept through the stages and the replay buffer
  typedef struct packed {
    logic                    port;
    logic [SLOT_WIDTH-1:0]   slot;
    logic [KEY_WIDTH-1:0]    key;
    logic [SET_WIDTH-1:0]    set;
    logic [BUCKET_WIDTH-1:0] bucket;
    logic [7:0]              variant;
    logic [ADDR_WIDTH-1:0]   vaddr;
    logic [15:0]             length;
    logic [7:0]              access;
    logic [23:0]             domain;
    logic                    forced;
  } access_t;

  // Pipeline set of a key
  function automatic logic [SET_WIDTH-1:0] key_set(input logic [KEY_WIDTH-1:0] key);
    return SET_WIDTH'(key_hash(key) >> 2);
  endfunction

endpackage
