// ------------------------------------------------------------------
// kce_pipe_lookup.sv
// Tag and replica lookup, version check, tag writes
// ------------------------------------------------------------------

module kce_pipe_lookup
  import kce_pkg::*;
  import kce_pipe_pkg::*;
#(
  parameter int ENTRY_WIDTH = 3
) (
  input  logic                                  clk,
  input  logic                                  core_clk,
  input  logic                                  rst_n,

  // Sweep after reset
  input  logic                                  sweeping,
  input  logic [REPLICA_ROW_WIDTH-1:0]          sweep_row,

  // P0 read addresses
  input  logic                                  read_valid,
  input  logic [SET_WIDTH-1:0]                  read_set,
  input  logic [REPLICA_ROW_WIDTH-1:0]          read_row,
  input  logic                                  req_valid,
  input  logic [REPLICA_ROW_WIDTH:0]            req_row,
  input  logic                                  request_select,
  input  logic                                  other_read,
  input  logic                                  other_collide,

  // P1 stage
  input  logic                                  p1_valid,
  input  logic                                  p1_fill,
  input  logic                                  p1_clear,
  input  logic                                  p1_replay,
  input  logic [ENTRY_WIDTH-1:0]                p1_entry,
  input  logic [FETCH_INDEX_WIDTH-1:0]          p1_fetch_index,
  input  logic                                  p1_addr_error,
  input  access_t                               p1_access,
  input  logic                                  p1_new,

  // Parked accesses ahead of P1: the buffer's match, and new accesses' bucket match in P3 to P5
  input  logic                                  buffer_match,
  input  logic [2:0]                            later_park,
  input  logic                                  later_convert,
  input  logic [3*BUCKET_WIDTH-1:0]             later_bucket,

  // Replica write from the broadcast, this cycle and the one before
  input  logic                                  bcast_valid,
  input  logic [BUCKET_WIDTH-1:0]               bcast_bucket,
  input  logic [VERSION_WIDTH-1:0]              bcast_version,
  input  logic                                  clear_pending,
  input  logic                                  previous_valid,
  input  logic [BUCKET_WIDTH-1:0]               previous_bucket,

  // Fill data of the fill in P2
  input  logic [CONTEXT_WIDTH-1:0]              fill_context,
  input  logic [VERSION_WIDTH-1:0]              fill_version,
  input  logic                                  fill_absent,
  input  logic                                  fill_stale,

  // Tag write in P2
  output logic                                  p2_valid,
  output logic                                  p2_tag_op,
  output logic                                  p2_fill_write,
  output logic                                  p2_clear_write,
  output logic [SET_WIDTH-1:0]                  p2_set,
  output logic [FETCH_INDEX_WIDTH-1:0]          p2_fetch_index,

  // Access leaving P2
  output logic                                  p2_access_valid,
  output access_t                               p2_access,
  output logic                                  p2_addr_error,
  output logic                                  p2_replay,
  output logic [ENTRY_WIDTH-1:0]                p2_entry,
  output logic                                  p2_new,
  output logic                                  p2_park,
  output logic                                  p2_need_fetch,
  output logic                                  p2_retry,
  output logic                                  p2_absent,

  // Context read data in P3
  output logic [CONTEXT_WIDTH-1:0]              context_data
);

  logic [TAG_WORD_WIDTH-1:0]                    tag_read_data [WAYS];
  logic [63:0]                                  replica_read_data [2];
  logic [63:0]                                  replica_word;
  logic [VERSION_WIDTH-1:0]                     replica_version;
  logic                                         p1_access_op;
  logic                                         p1_convert;
  logic                                         p1_order;
  logic                                         p1_force;
  logic                                         forward_match;
  logic                                         write_held;
  logic                                         read_held;
  logic [VERSION_WIDTH-1:0]                     held_version;
  logic                                         held_byte;
  logic [1:0]                                   held_macro;
  logic                                         read_collide;
  logic [1:0]                                   write_now;
  logic [1:0]                                   write_later;
  logic [1:0]                                   write_en;
  logic [1:0]                                   read_en;

  logic                                         p2_fill;
  logic                                         p2_clear;
  logic                                         p2_order_match;
  logic                                         p2_convert;
  logic [TAG_WORD_WIDTH-1:0]                    p2_tags [WAYS];
  logic [VERSION_WIDTH-1:0]                     p2_replica;

  logic [WAYS-1:0]                              key_match;
  logic                                         key_stale;
  logic [WAYS-1:0]                              way_invalid;
  logic                                         hit;
  logic [WAY_WIDTH-1:0]                         hit_way;
  logic [TAG_WORD_WIDTH-1:0]                    hit_tag;
  logic                                         version_ok;
  logic [WAY_WIDTH-1:0]                         free_way;
  logic [WAY_WIDTH-1:0]                         victim;
  logic [WAY_WIDTH-1:0]                         fill_way;
  logic [WAYS-1:0]                              tag_write;
  logic [TAG_WORD_WIDTH-1:0]                    fill_word;
  logic                                         port_busy;

  // ================================================================
  // Tag and replica SRAMs
  // ================================================================

  // A tag operation in P2 owns the tag port, so P0 issues no read in that cycle.
  assign port_busy = sweeping || p2_tag_op;

  // A clear writes the same word with the stale bit set. Its version is then unused, and each way keeps its
  // own absent bit for the forced replays that may still hit it.
  assign fill_word = {1'b0, fill_stale || p2_clear, fill_version, p2_access.key[KEY_WIDTH-1:8], fill_absent, 1'b1};

  for (genvar way = 0; way < WAYS; way++) begin : g_tag
    logic                                       ce;
    logic                                       we;
    logic [TAG_ROW_WIDTH-1:0]                   addr;
    logic [TAG_WORD_WIDTH-1:0]                  wdata;

    assign we    = sweeping || tag_write[way];
    assign ce    = port_busy ? we : read_valid;
    assign addr  = port_busy ? (sweeping ? sweep_row[TAG_ROW_WIDTH-1:0] : p2_set) : read_set;
    assign wdata = sweeping ? '0 : {fill_word[TAG_WORD_WIDTH-1:TAG_ABSENT_BIT+1],
                                     p2_clear ? p2_tags[way][TAG_ABSENT_BIT] : fill_word[TAG_ABSENT_BIT],
                                     fill_word[TAG_VALID_BIT]};

    kce_sram_tag u_tag (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (tag_read_data[way])
    );
  end

  // Held replica write
  // A broadcast write to the row that P0 reads at the same edge is held one cycle, so the read returns the row
  // intact. At the held write's edge a read of that row is not issued to the macro, which keeps the row of the
  // first read, and P1 puts the held version in place of the written byte. Broadcasts are at least two cycles
  // apart at the pins, so the receive register still holds the held write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_held <= 1'b0;
      read_held  <= 1'b0;
    end else begin
      write_held <= bcast_valid && read_collide;
      read_held  <= write_held && read_collide;
    end
  end

  assign held_macro = {2{write_held}} & {bcast_bucket[10], !bcast_bucket[10]};

  always_ff @(posedge clk) begin
    if (write_held) begin
      held_version <= bcast_version;
    end
  end

  // Replica enables
  // The request pins reach the enables through a row compare. Synthesis maps the collision block on its own,
  // so the compare is built as a balanced tree ahead of the enables' last gates.
  assign write_now   = {bcast_valid && bcast_bucket[10], bcast_valid && !bcast_bucket[10]};
  assign write_later = {2{sweeping}} | held_macro;

  kce_pipe_collide u_collide (
    .req_valid      (req_valid),
    .req_row        (req_row),
    .request_select (request_select),
    .other_read     (other_read),
    .other_collide  (other_collide),
    .write_row      (bcast_bucket[10:3]),
    .write_now      (write_now),
    .write_later    (write_later),
    .held_macro     (held_macro),
    .read_collide   (read_collide),
    .write_en       (write_en),
    .read_en        (read_en)
  );

  // Replica: macro bucket[10], row bucket[9:3], byte bucket[2:0]
  for (genvar half = 0; half < 2; half++) begin : g_replica
    logic [REPLICA_ROW_WIDTH-1:0]               write_addr;
    logic [63:0]                                write_data;
    logic [63:0]                                write_mask;

    assign write_addr  = sweeping ? sweep_row : bcast_bucket[9:3];
    assign write_data  = sweeping ? '0 : {8{bcast_version}};
    assign write_mask  = sweeping ? '1 : (64'hFF << {bcast_bucket[2:0], 3'b000});

    kce_sram_replica u_replica (
      .clk        (clk),
      .read_en    (read_en[half]),
      .read_addr  (read_row),
      .read_data  (replica_read_data[half]),
      .write_en   (write_en[half]),
      .write_addr (write_addr),
      .write_data (write_data),
      .write_mask (write_mask)
    );
  end

  // ================================================================
  // P1: replica byte, bucket order, invalidate edge
  // ================================================================

  // previous_bucket still names the held write, since the next broadcast is written one cycle later at the earliest.
  assign held_byte       = read_held && (p1_access.bucket[2:0] == previous_bucket[2:0]);
  assign replica_word    = replica_read_data[p1_access.bucket[10]];
  assign replica_version = held_byte ? held_version : replica_word[{p1_access.bucket[2:0], 3'b000} +: VERSION_WIDTH];

  // Parked accesses of the bucket ahead of a new access in P1, the P2 decision forwarded
  // Every operation ahead of a new access is older than it. The buffer matches a replayed one by age.
  assign forward_match = (p2_park && (p2_access.bucket == p1_access.bucket))
                      || (later_park[0] && (later_bucket[0*BUCKET_WIDTH +: BUCKET_WIDTH] == p1_access.bucket))
                      || (later_park[1] && (later_bucket[1*BUCKET_WIDTH +: BUCKET_WIDTH] == p1_access.bucket))
                      || (later_park[2] && (later_bucket[2*BUCKET_WIDTH +: BUCKET_WIDTH] == p1_access.bucket));

  // A replica write at this edge or the one that captured the P1 read makes a mismatch, and so does a tag
  // clear of the key still in the clear queue (the tag may hold the key's old version again after a wrap).
  // A forced replay is exempt, since its entry was filled after it was accepted.
  assign p1_access_op = !p1_fill && !p1_clear && !p1_addr_error && !p1_access.forced;
  // A forced replay parks in order behind an access ahead of it that the edge rule converts at this edge.
  assign p1_order     = !p1_fill && !p1_clear && !p1_addr_error && p1_access.forced
                     && bcast_valid && (bcast_bucket == p1_access.bucket) && later_convert;
  assign p1_convert   = p1_access_op
                     && ((bcast_valid && (bcast_bucket == p1_access.bucket))
                      || (previous_valid && (previous_bucket == p1_access.bucket))
                      || clear_pending);

  // A tag write at this edge may change the way that P1 read, so the access retries.
  assign p1_force = p2_tag_op && (p2_set == p1_access.set);

  // P2 control
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p2_fill  <= 1'b0;
      p2_clear <= 1'b0;
      p2_new   <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p2_fill  <= p1_fill;
      p2_clear <= p1_clear;
      p2_new   <= p1_new;
    end
  end

  // P2 data
  always_ff @(posedge core_clk) begin
    if (p1_valid) begin
      p2_replay      <= p1_replay;
      p2_entry       <= p1_entry;
      p2_fetch_index <= p1_fetch_index;
      p2_addr_error  <= p1_addr_error;
      p2_access      <= p1_access;
      p2_order_match <= buffer_match || (forward_match && !p1_replay) || p1_order;
      p2_convert     <= p1_convert;
      p2_retry       <= p1_force;
      p2_replica     <= replica_version;
    end
  end

  always_ff @(posedge core_clk) begin
    if (p1_valid) begin
      for (int way = 0; way < WAYS; way++) begin
        p2_tags[way] <= tag_read_data[way];
      end
    end
  end

  assign p2_set = p2_access.set;

  // ================================================================
  // P2: tag compare, version check, way choice
  // ================================================================

  // A stale tag (cleared, or filled from a read that an invalidate overtook) keeps its key for the forced
  // replays of its fill and hits nothing else. Fills reuse its way, so a key never holds two ways.
  always_comb begin
    hit_tag = '0;
    hit_way = '0;
    for (int way = 0; way < WAYS; way++) begin
      key_match[way] = p2_tags[way][TAG_VALID_BIT]
                    && (p2_tags[way][TAG_KEY_LSB +: 16] == p2_access.key[KEY_WIDTH-1:8]);
      way_invalid[way] = !p2_tags[way][TAG_VALID_BIT];
      if (key_match[way]) begin
        hit_tag = hit_tag | p2_tags[way];
        hit_way = hit_way | WAY_WIDTH'(way);
      end
    end
  end

  // A forced replay takes its entry whatever the version, because every version change that it could miss
  // came after its acceptance.
  assign key_stale  = hit_tag[TAG_STALE_BIT];
  assign hit        = (|key_match) && (!key_stale || p2_access.forced);
  assign version_ok = (hit_tag[TAG_VERSION_LSB +: VERSION_WIDTH] == p2_replica) || p2_access.forced;
  assign p2_absent  = hit_tag[TAG_ABSENT_BIT];

  // Park decision
  assign p2_access_valid = p2_valid && !p2_fill && !p2_clear;
  assign p2_need_fetch   = !hit || !version_ok || p2_convert;
  assign p2_park         = p2_access_valid && !p2_addr_error && (p2_order_match || p2_need_fetch || p2_retry);

  // Fill way: the way that holds the key, else an invalid way, else the victim
  // A stale way is not preferred to the victim, since the forced replays of its key may not have reached it
  // yet. The victim moves on from every way that a fill writes, so a way just written is never the next
  // victim of its set.
  always_comb begin
    free_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_invalid[way]) begin
        free_way = WAY_WIDTH'(way);
      end
    end
  end

  assign fill_way = (|key_match) ? hit_way : ((|way_invalid) ? free_way : victim);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      victim <= '0;
    end else if (p2_fill_write && (fill_way == victim)) begin
      victim <= victim + 1'b1;
    end
  end

  // Tag writes
  // P2 fill and clear flags are only set with P2 valid.
  assign p2_tag_op      = p2_fill || p2_clear;
  assign p2_fill_write  = p2_fill;
  assign p2_clear_write = p2_clear;

  for (genvar way = 0; way < WAYS; way++) begin : g_write
    assign tag_write[way] = (p2_fill_write && (fill_way == way[WAY_WIDTH-1:0]))
                         || (p2_clear_write && key_match[way]);
  end

  // ================================================================
  // Context SRAM: read for a hit, written by a fill
  // ================================================================

  kce_sram_context u_context (
    .clk   (core_clk),
    .ce    ((p2_access_valid && hit) || p2_fill_write),
    .we    (p2_fill_write),
    .addr  ({p2_access.set, (p2_fill_write ? fill_way : hit_way)}),
    .wdata (fill_context),
    .rdata (context_data)
  );

endmodule
