// ------------------------------------------------------------------
// kce_pipe_replay.sv
// Replay buffer of parked accesses, ordered per bucket
// ------------------------------------------------------------------

module kce_pipe_replay
  import kce_pkg::*;
  import kce_pipe_pkg::*;
#(
  parameter int REPLAY_DEPTH = 8,
  parameter int ENTRY_WIDTH  = 3,
  parameter int COUNT_WIDTH  = 4
) (
  input  logic                                  core_clk,
  input  logic                                  rst_n,

  // Replay candidate to P0
  output logic                                  pick_valid,
  output logic [ENTRY_WIDTH-1:0]                pick_entry,
  output access_t                               pick_access,
  input  logic                                  pick_issue,
  output logic [COUNT_WIDTH-1:0]                free_next,
  output logic                                  occupied_any,

  // Bucket match of the access in P1, against parked entries and replays parking in P2 to P5
  input  logic [BUCKET_WIDTH-1:0]               p1_bucket,
  input  logic                                  p1_replay,
  input  logic [ENTRY_WIDTH-1:0]                p1_entry,
  input  logic [3:0]                            stage_park,
  input  logic [3:0]                            stage_replay,
  input  logic [4*ENTRY_WIDTH-1:0]              stage_entry,
  output logic                                  buffer_match,

  // P5 outcome
  input  logic                                  p5_complete,
  input  logic                                  p5_park,
  input  logic                                  p5_replay,
  input  logic [ENTRY_WIDTH-1:0]                p5_entry,
  input  access_t                               p5_access,
  input  logic                                  p5_wait,
  input  logic [FETCH_INDEX_WIDTH-1:0]          p5_wait_index,
  // Used only with a replay buffer deeper than the fetch table
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                  p5_hold,
  /* verilator lint_on UNUSEDSIGNAL */

  // Fill written: its waiting entries are released
  input  logic                                  release_valid,
  input  logic [FETCH_INDEX_WIDTH-1:0]          release_index,
  input  logic                                  release_stale,
  input  logic                                  fetch_space,

  // Broadcast of the key of an outstanding fetch
  input  logic                                  mark_valid,
  input  logic [FETCH_INDEX_WIDTH-1:0]          mark_index,

  // Set classes of released entries that have not read the tags again
  output logic [HOLD_CLASSES-1:0]               reread_class
);

  // Entry state
  logic [REPLAY_DEPTH-1:0]                      occupied;
  logic [REPLAY_DEPTH-1:0]                      in_flight;
  logic [REPLAY_DEPTH-1:0]                      waiting;
  logic [FETCH_INDEX_WIDTH-1:0]                 wait_index [REPLAY_DEPTH];
  logic [REPLAY_DEPTH-1:0]                      held;
  logic [REPLAY_DEPTH-1:0]                      early;
  logic [REPLAY_DEPTH-1:0]                      forced;
  logic [REPLAY_DEPTH-1:0]                      reread;
  access_t [REPLAY_DEPTH-1:0]                     entry_access;

  // Older entries of the same bucket, fixed when the entry is written
  logic [REPLAY_DEPTH-1:0]                      ahead [REPLAY_DEPTH];

  logic [REPLAY_DEPTH-1:0]                      parked;
  logic [REPLAY_DEPTH-1:0]                      waiting_in_order;
  logic [REPLAY_DEPTH-1:0]                      candidate;
  logic [REPLAY_DEPTH-1:0]                      parking;
  logic [REPLAY_DEPTH-1:0]                      same_bucket_p1;
  logic [REPLAY_DEPTH-1:0]                      same_bucket_p5;
  logic [REPLAY_DEPTH-1:0]                      ready;
  logic [ENTRY_WIDTH-1:0]                       ready_entry;
  logic                                         load;
  logic [ENTRY_WIDTH-1:0]                       allocate_entry;
  logic                                         allocate;
  logic                                         repark;
  logic                                         retire;
  logic [COUNT_WIDTH-1:0]                       free_count;

  // Parked entries, not in the pipeline
  // The candidate counts as in flight for the next choice, and as parked for accesses in P1, since it has not
  // entered P0 yet.
  assign parked           = occupied & ~in_flight;
  assign candidate        = pick_valid ? (REPLAY_DEPTH'(1) << pick_entry) : '0;
  assign waiting_in_order = parked | candidate;

  for (genvar entry = 0; entry < REPLAY_DEPTH; entry++) begin : g_match
    assign same_bucket_p1[entry] = (entry_access[entry].bucket == p1_bucket);
    assign same_bucket_p5[entry] = (entry_access[entry].bucket == p5_access.bucket);

    // Ready: not waiting for a fill, and no older entry of its bucket is parked
    assign ready[entry] = parked[entry] && !waiting[entry] && !(held[entry] && !fetch_space)
                       && !(|(ahead[entry] & parked));
  end

  // Replayed entries that park in P2 to P5
  always_comb begin
    parking = '0;
    for (int stage = 0; stage < 4; stage++) begin
      if (stage_park[stage] && stage_replay[stage]) begin
        parking[stage_entry[stage*ENTRY_WIDTH +: ENTRY_WIDTH]] = 1'b1;
      end
    end
  end

  // A new access waits behind every parked entry of its bucket.
  // A replayed one waits only behind older entries of its bucket, parked or parking, because younger replays may
  // run ahead of it and would otherwise send it back for ever.
  assign buffer_match = p1_replay ? (|(ahead[p1_entry] & (waiting_in_order | parking))) : (|(same_bucket_p1 & waiting_in_order));

  // Lowest ready entry becomes the candidate
  // The candidate register keeps the choice out of the P0 address path.
  always_comb begin
    ready_entry = '0;
    for (int entry = REPLAY_DEPTH - 1; entry >= 0; entry--) begin
      if (ready[entry]) begin
        ready_entry = ENTRY_WIDTH'(entry);
      end
    end
  end

  assign load = (!pick_valid || pick_issue) && (|ready);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (!pick_valid || pick_issue) begin
      pick_valid <= |ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      pick_entry <= ready_entry;
    end
  end

  always_comb begin
    pick_access        = entry_access[pick_entry];
    pick_access.forced = forced[pick_entry];
  end

  // Lowest free entry takes a new parked access
  always_comb begin
    allocate_entry = '0;
    for (int entry = REPLAY_DEPTH - 1; entry >= 0; entry--) begin
      if (!occupied[entry]) begin
        allocate_entry = ENTRY_WIDTH'(entry);
      end
    end
  end

  always_comb begin
    free_count = COUNT_WIDTH'(REPLAY_DEPTH);
    for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
      free_count = free_count - COUNT_WIDTH'(occupied[entry]);
    end
  end

  assign occupied_any = |occupied;

  // Free entries after this cycle's P5 outcome
  assign free_next = free_count - COUNT_WIDTH'(allocate) + COUNT_WIDTH'(retire);

  assign allocate = p5_park && !p5_replay;
  assign repark   = p5_park && p5_replay;
  assign retire   = p5_complete && p5_replay;

  // ================================================================
  // Entry state
  // ================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      occupied  <= '0;
      in_flight <= '0;
      waiting   <= '0;
    end else begin
      for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
        if (release_valid && (wait_index[entry] == release_index)) begin
          waiting[entry] <= 1'b0;
        end
      end
      if (load) begin
        in_flight[ready_entry] <= 1'b1;
      end
      if (allocate) begin
        occupied[allocate_entry]  <= 1'b1;
        in_flight[allocate_entry] <= 1'b0;
        waiting[allocate_entry]   <= p5_wait;
      end
      if (repark) begin
        in_flight[p5_entry] <= 1'b0;
        waiting[p5_entry]   <= p5_wait;
      end
      if (retire) begin
        occupied[p5_entry]  <= 1'b0;
        in_flight[p5_entry] <= 1'b0;
      end
    end
  end

  // Entry data, fetch link and bucket order
  always_ff @(posedge core_clk) begin
    if (allocate) begin
      entry_access[allocate_entry] <= p5_access;
      ahead[allocate_entry]        <= occupied & same_bucket_p5;
      for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
        ahead[entry][allocate_entry] <= 1'b0;
      end
    end
    if (p5_park) begin
      wait_index[allocate ? allocate_entry : p5_entry] <= p5_wait_index;
    end
  end

  // Forced replays
  // An entry that waits on a fetch when the broadcast that makes the fetch stale arrives was accepted before
  // that invalidate, so it may take the stale fill (early). Later broadcasts of the key mark nothing, since an
  // entry that joined a stale fetch may have been accepted after the first invalidate completed. A released
  // entry replays forced when its fill is current or it is early, and keeps the mark from then on. A forced
  // entry that misses again waits on a fetch made after the fill that released it, so after its acceptance.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      early  <= '0;
      forced <= '0;
    end else begin
      for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
        if (mark_valid && waiting[entry] && (wait_index[entry] == mark_index)) begin
          early[entry] <= 1'b1;
        end
        if (release_valid && waiting[entry] && (wait_index[entry] == release_index)) begin
          forced[entry] <= forced[entry] || !release_stale || early[entry];
        end
      end
      if (allocate) begin
        early[allocate_entry]  <= 1'b0;
        forced[allocate_entry] <= 1'b0;
      end
      if (repark && p5_wait) begin
        early[p5_entry] <= 1'b0;
      end
    end
  end

  // Released entries
  // An entry released by a fill keeps its mark until a replay has read the tags and either completed or gone
  // to fetch again. A retry or an order park keeps it. While the entry is ready or in flight, later fills of
  // its set wait, so that they cannot evict the way that released it. The hold is kept per class of the low
  // HOLD_SET_BITS set bits, so fills of a set that shares them wait too. Each entry decodes its class, and the
  // OR of the decodes goes to the fetch table.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reread <= '0;
    end else begin
      for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
        if (release_valid && waiting[entry] && (wait_index[entry] == release_index)) begin
          reread[entry] <= 1'b1;
        end
      end
      if (allocate) begin
        reread[allocate_entry] <= 1'b0;
      end
      if ((repark && p5_wait) || retire) begin
        reread[p5_entry] <= 1'b0;
      end
    end
  end

  always_comb begin
    reread_class = '0;
    for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
      if (reread[entry] && (ready[entry] || in_flight[entry])) begin
        reread_class[entry_access[entry].set[HOLD_SET_BITS-1:0]] = 1'b1;
      end
    end
  end

  // An access that found the fetch table full parks held, and replays when an entry is free to fetch again.
  // With a replay buffer no deeper than the fetch table this cannot happen, since every fetch entry has a waiter.
  if (REPLAY_DEPTH > FETCH_LIMIT) begin : g_hold
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        held <= '0;
      end else if (p5_park) begin
        held[allocate ? allocate_entry : p5_entry] <= p5_hold;
      end
    end
  end else begin : g_no_hold
    assign held = '0;
  end

endmodule
