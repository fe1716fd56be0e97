// ------------------------------------------------------------------
// kce_home_miss.sv
// Miss entries of the host reads
// ------------------------------------------------------------------

module kce_home_miss
  import kce_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // Allocation at lookup issue
  input  logic                                    reserve,
  input  logic [KEY_WIDTH-1:0]                    reserve_key,
  output logic                                    free_valid,

  // Lookup result, one cycle after issue
  input  logic                                    lookup_hit,

  // Invalidate issue
  input  logic                                    invalidate,
  input  logic [KEY_WIDTH-1:0]                    invalidate_key,

  // Host read requests
  output logic                                    request_valid,
  output logic [HOST_ID_WIDTH-HOST_GEN_WIDTH-1:0] request_entry,
  output logic [KEY_WIDTH-1:0]                    request_key,
  input  logic                                    request_take,

  // Host data
  input  logic [HOST_ID_WIDTH-HOST_GEN_WIDTH-1:0] response_entry,
  output logic                                    response_waiting,
  output logic                                    response_sticky,
  output logic [KEY_WIDTH-1:0]                    response_key,
  input  logic                                    response_done,
  input  logic                                    response_retry,

  output logic                                    busy
);

  localparam int ENTRY_WIDTH = HOST_ID_WIDTH - HOST_GEN_WIDTH;

  typedef enum logic [1:0] {
    ENTRY_FREE,
    ENTRY_LOOKUP,
    ENTRY_SEND,
    ENTRY_WAIT
  } entry_state_t;

  entry_state_t                 state [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0]      sticky;
  logic [KEY_WIDTH-1:0]         key [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0]      entry_free;
  logic [MISS_ENTRIES-1:0]      entry_send;
  logic [MISS_ENTRIES-1:0]      entry_lookup;
  logic [MISS_ENTRIES-1:0]      entry_match;
  logic [ENTRY_WIDTH-1:0]       free_entry;

  // State decode
  always_comb begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      entry_free[i]   = state[i] == ENTRY_FREE;
      entry_lookup[i] = state[i] == ENTRY_LOOKUP;
      entry_send[i]   = state[i] == ENTRY_SEND;
      entry_match[i]  = state[i] != ENTRY_FREE && key[i] == invalidate_key;
    end
  end

  // Lowest free and lowest sending entry
  always_comb begin
    free_entry    = '0;
    request_entry = '0;
    for (int i = MISS_ENTRIES - 1; i >= 0; i--) begin
      if (entry_free[i]) begin
        free_entry = ENTRY_WIDTH'(i);
      end
      if (entry_send[i]) begin
        request_entry = ENTRY_WIDTH'(i);
      end
    end
  end

  assign free_valid    = |entry_free;
  assign request_valid = |entry_send;
  assign request_key   = key[request_entry];

  // Entry states
  // An entry stays in ENTRY_LOOKUP for exactly one cycle, the data cycle of
  // its lookup, and at most one entry is there at a time.
  always_ff @(posedge clk) begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (!rst_n) begin
        state[i] <= ENTRY_FREE;
      end else begin
        case (state[i])
          ENTRY_FREE: begin
            if (reserve && free_entry == ENTRY_WIDTH'(i)) begin
              state[i] <= ENTRY_LOOKUP;
            end
          end
          ENTRY_LOOKUP: begin
            if (lookup_hit) begin
              state[i] <= ENTRY_FREE;
            end else begin
              state[i] <= ENTRY_SEND;
            end
          end
          ENTRY_SEND: begin
            if (request_take && request_entry == ENTRY_WIDTH'(i)) begin
              state[i] <= ENTRY_WAIT;
            end
          end
          ENTRY_WAIT: begin
            if (response_entry == ENTRY_WIDTH'(i)) begin
              if (response_done) begin
                state[i] <= ENTRY_FREE;
              end else if (response_retry) begin
                state[i] <= ENTRY_SEND;
              end
            end
          end
        endcase
      end
    end
  end

  // Invalidated bits
  // An invalidate that meets a retry of the same entry wins, so the read
  // issued again is dropped once more and read a third time.
  always_ff @(posedge clk) begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (invalidate && entry_match[i]) begin
        sticky[i] <= 1'b1;
      end else if (reserve && free_entry == ENTRY_WIDTH'(i)) begin
        sticky[i] <= 1'b0;
      end else if (response_retry && response_entry == ENTRY_WIDTH'(i)) begin
        sticky[i] <= 1'b0;
      end
    end
  end

  // Keys
  always_ff @(posedge clk) begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (reserve && free_entry == ENTRY_WIDTH'(i)) begin
        key[i] <= reserve_key;
      end
    end
  end

  // Entry of the host data
  assign response_waiting = state[response_entry] == ENTRY_WAIT;
  assign response_sticky  = sticky[response_entry];
  assign response_key     = key[response_entry];

  assign busy = |(entry_lookup | entry_send);

endmodule
