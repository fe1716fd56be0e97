// ------------------------------------------------------------------
// kce_pipe_fetch.sv
// Outstanding fetches and the fill queue
// ------------------------------------------------------------------

module kce_pipe_fetch
  import kce_pkg::*;
  import kce_pipe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  core_clk,
  input  logic                                  rst_n,

  // Fetches to the home
  output logic                                  fetch_valid,
  output logic [KEY_WIDTH-1:0]                  fetch_key,

  // Fills from the home
  input  logic                                  fill_valid,
  input  logic [KEY_WIDTH-1:0]                  fill_key,
  input  logic [CONTEXT_WIDTH-1:0]              fill_context,
  input  logic [VERSION_WIDTH-1:0]              fill_version,
  input  logic                                  fill_absent,

  // Broadcast of a key that this pipeline owns
  input  logic                                  stale_valid,
  input  logic [KEY_WIDTH-1:0]                  stale_key,
  output logic                                  mark_valid,
  output logic [FETCH_INDEX_WIDTH-1:0]          mark_index,

  // Fetch request of the access parking in P5
  input  logic                                  request_valid,
  input  logic [KEY_WIDTH-1:0]                  request_key,
  input  logic [SET_WIDTH-1:0]                  request_set,
  output logic                                  request_wait,
  output logic [FETCH_INDEX_WIDTH-1:0]          request_index,
  output logic                                  request_hold,
  output logic                                  space,

  // Received fill to P0
  output logic                                  pick_valid,
  output logic [FETCH_INDEX_WIDTH-1:0]          pick_index,
  output logic [KEY_WIDTH-1:0]                  pick_key,
  output logic [SET_WIDTH-1:0]                  pick_set,
  input  logic                                  pick_issue,

  // Set classes of released replay entries that have not read the tags again
  input  logic [HOLD_CLASSES-1:0]               reread_class,

  // Fill written in P2
  input  logic                                  write_valid,
  input  logic [FETCH_INDEX_WIDTH-1:0]          write_index,
  output logic [CONTEXT_WIDTH-1:0]              write_context,
  output logic [VERSION_WIDTH-1:0]              write_version,
  output logic                                  write_absent,
  output logic                                  write_stale
);

  typedef enum logic [2:0] {
    FREE,
    SEND,
    OUTSTANDING,
    FILLED,
    ISSUED
  } fetch_state_t;

  // Table
  fetch_state_t [FETCH_LIMIT-1:0]                 state;
  logic [FETCH_LIMIT-1:0]                       stale;
  logic [KEY_WIDTH-1:0]                         entry_key [FETCH_LIMIT];
  logic [SET_WIDTH-1:0]                         entry_set [FETCH_LIMIT];
  logic [CONTEXT_WIDTH-1:0]                     entry_context [FETCH_LIMIT];
  logic [VERSION_WIDTH-1:0]                     entry_version [FETCH_LIMIT];
  logic [FETCH_LIMIT-1:0]                       entry_absent;

  // Fill receive register
  logic                                         receive_valid;
  logic [KEY_WIDTH-1:0]                         receive_key;
  logic [CONTEXT_WIDTH-1:0]                     receive_context;
  logic [VERSION_WIDTH-1:0]                     receive_version;
  logic                                         receive_absent;

  logic [FETCH_LIMIT-1:0]                       in_use;
  logic [FETCH_LIMIT-1:0]                       key_match;
  logic [FETCH_LIMIT-1:0]                       to_send;
  logic [FETCH_LIMIT-1:0]                       filled;
  logic [FETCH_LIMIT-1:0]                       held;
  logic [FETCH_LIMIT-1:0]                       arrive;
  logic [FETCH_LIMIT-1:0]                       stale_match;
  logic [FETCH_LIMIT-1:0]                       stale_mark;
  logic [FETCH_INDEX_WIDTH-1:0]                 match_index;
  logic [FETCH_INDEX_WIDTH-1:0]                 free_index;
  logic [FETCH_INDEX_WIDTH-1:0]                 send_index;
  logic                                         send;
  logic                                         allocate;

  // ================================================================
  // Lookups
  // ================================================================

  for (genvar entry = 0; entry < FETCH_LIMIT; entry++) begin : g_lookup
    assign in_use[entry]      = (state[entry] != FREE);
    assign key_match[entry]   = in_use[entry] && (entry_key[entry] == request_key);
    assign to_send[entry]     = (state[entry] == SEND);
    assign filled[entry]      = (state[entry] == FILLED) && !held[entry];
    assign arrive[entry]      = receive_valid && (state[entry] == OUTSTANDING) && (entry_key[entry] == receive_key);
    assign stale_match[entry] = stale_valid && (entry_key[entry] == stale_key);
    assign stale_mark[entry]  = stale_match[entry] && !stale[entry] && ((state[entry] == OUTSTANDING) || (state[entry] == FILLED));
  end

  // Fills held behind released accesses of their set class
  // The register lets a fill through at the edge after a release. That fill cannot take the released way,
  // since the victim has moved on from it. A filled entry always has a waiter in the replay buffer, so the gated
  // clock runs while the hold matters.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      for (int entry = 0; entry < FETCH_LIMIT; entry++) begin
        held[entry] <= reread_class[entry_set[entry][HOLD_SET_BITS-1:0]];
      end
    end
  end

  // Lowest entry of each kind
  always_comb begin
    match_index = '0;
    free_index  = '0;
    send_index  = '0;
    pick_index  = '0;
    mark_index  = '0;
    for (int entry = FETCH_LIMIT - 1; entry >= 0; entry--) begin
      if (key_match[entry]) begin
        match_index = FETCH_INDEX_WIDTH'(entry);
      end
      if (!in_use[entry]) begin
        free_index = FETCH_INDEX_WIDTH'(entry);
      end
      if (to_send[entry]) begin
        send_index = FETCH_INDEX_WIDTH'(entry);
      end
      if (filled[entry]) begin
        pick_index = FETCH_INDEX_WIDTH'(entry);
      end
      if (stale_mark[entry]) begin
        mark_index = FETCH_INDEX_WIDTH'(entry);
      end
    end
  end

  // One fetch per key: a second access to the key waits on the first one's entry
  assign space         = !(&in_use);
  assign allocate      = request_valid && !(|key_match) && space;
  assign request_wait  = request_valid && ((|key_match) || space);
  assign request_index = (|key_match) ? match_index : free_index;
  assign request_hold  = request_valid && !request_wait;

  assign send = |to_send;

  assign pick_valid = |filled;
  assign pick_key   = entry_key[pick_index];
  assign pick_set   = entry_set[pick_index];

  assign write_context = entry_context[write_index];
  assign write_version = entry_version[write_index];
  assign write_absent  = entry_absent[write_index];
  assign write_stale   = stale[write_index];

  assign mark_valid = |stale_mark;

  // ================================================================
  // Fill receive register and fetch output
  // ================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_valid <= 1'b0;
      fetch_valid   <= 1'b0;
    end else begin
      receive_valid <= fill_valid;
      fetch_valid   <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      receive_key     <= fill_key;
      receive_context <= fill_context;
      receive_version <= fill_version;
      receive_absent  <= fill_absent;
    end
    if (send) begin
      fetch_key <= entry_key[send_index];
    end
  end

  // ================================================================
  // Entry state
  // ================================================================

  // A fill whose key was broadcast after the fetch left is written stale, so it serves only the accesses that
  // waited on it before the broadcast, and the others fetch again. A fill already issued to P0 is written as it
  // is, and the queued tag clear marks it stale afterwards.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < FETCH_LIMIT; entry++) begin
        state[entry] <= FREE;
      end
      stale <= '0;
    end else begin
      for (int entry = 0; entry < FETCH_LIMIT; entry++) begin
        unique case (state[entry])
          FREE: begin
            if (allocate && (free_index == FETCH_INDEX_WIDTH'(entry))) begin
              state[entry] <= SEND;
              stale[entry] <= 1'b0;
            end
          end
          SEND: begin
            if (send_index == FETCH_INDEX_WIDTH'(entry)) begin
              state[entry] <= OUTSTANDING;
            end
          end
          OUTSTANDING: begin
            if (arrive[entry]) begin
              state[entry] <= FILLED;
            end
            if (stale_match[entry]) begin
              stale[entry] <= 1'b1;
            end
          end
          FILLED: begin
            if (pick_issue && (pick_index == FETCH_INDEX_WIDTH'(entry))) begin
              state[entry] <= ISSUED;
            end
            if (stale_match[entry]) begin
              stale[entry] <= 1'b1;
            end
          end
          ISSUED: begin
            if (write_valid && (write_index == FETCH_INDEX_WIDTH'(entry))) begin
              state[entry] <= FREE;
            end
          end
        endcase
      end
    end
  end

  // Entry data
  always_ff @(posedge core_clk) begin
    for (int entry = 0; entry < FETCH_LIMIT; entry++) begin
      if (allocate && (free_index == FETCH_INDEX_WIDTH'(entry))) begin
        entry_key[entry] <= request_key;
        entry_set[entry] <= request_set;
      end
      if (arrive[entry]) begin
        entry_context[entry] <= receive_context;
        entry_version[entry] <= receive_version;
        entry_absent[entry]  <= receive_absent;
      end
    end
  end

endmodule
