// ------------------------------------------------------------------
// kce_pipe.sv
// Pipeline partition: key cache, version check, replay
// ------------------------------------------------------------------

module kce_pipe
  import kce_pkg::*;
  import kce_pipe_pkg::*;
#(
  parameter int REPLAY_DEPTH = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PIPE_SCAN_CHAINS-1:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PIPE_SCAN_CHAINS-1:0]           scan_out,
  output logic                                  pipe_ready,

  // Requests from the top
  input  logic                                  req_wake,
  input  logic                                  req_valid,
  input  logic                                  req_port,
  input  logic [SLOT_WIDTH-1:0]                 req_slot,
  input  logic [KEY_WIDTH-1:0]                  req_key,
  input  logic [SET_WIDTH-1:0]                  req_set,
  input  logic [BUCKET_WIDTH-1:0]               req_bucket,
  input  logic [7:0]                            req_variant,
  input  logic [ADDR_WIDTH-1:0]                 req_vaddr,
  input  logic                                  req_addr_error,
  input  logic [15:0]                           req_length,
  input  logic [7:0]                            req_access,
  input  logic [23:0]                           req_domain,
  output logic                                  req_credit,

  // Completions, two oldest per port
  output logic [PORTS*2-1:0]                    cpl_valid,
  output logic [PORTS*2*8-1:0]                  cpl_status,
  output logic [PORTS*2*ADDR_WIDTH-1:0]         cpl_haddr,
  input  logic [PORTS*2-1:0]                    cpl_retire,

  // Fetches to the home
  output logic                                  fetch_valid,
  output logic [KEY_WIDTH-1:0]                  fetch_key,

  // Fills from the home
  input  logic                                  fill_valid,
  input  logic [KEY_WIDTH-1:0]                  fill_key,
  input  logic [CONTEXT_WIDTH-1:0]              fill_context,
  input  logic [VERSION_WIDTH-1:0]              fill_version,
  input  logic                                  fill_absent,

  // Version broadcast and tag clear
  input  logic                                  bcast_valid,
  input  logic                                  bcast_clear,
  input  logic [KEY_WIDTH-1:0]                  bcast_key,
  input  logic [BUCKET_WIDTH-1:0]               bcast_bucket,
  input  logic [VERSION_WIDTH-1:0]              bcast_version,
  output logic                                  clear_done
);

  localparam int ENTRY_WIDTH = index_width(REPLAY_DEPTH);
  localparam int COUNT_WIDTH = index_width(REPLAY_DEPTH + 1);

  // ================================================================
  // Signals
  // ================================================================

  logic                                         core_clk;
  logic                                         gate_enable;
  logic                                         sweeping;
  logic [REPLICA_ROW_WIDTH-1:0]                 sweep_row;

  access_t                                      request;
  logic                                         head_valid;
  access_t                                      head_access;
  logic                                         head_addr_error;
  logic                                         take;
  logic                                         p0_open;

  logic                                         replay_pick_valid;
  logic [ENTRY_WIDTH-1:0]                       replay_pick_entry;
  access_t                                      replay_pick_access;
  logic                                         replay_issue;
  logic [COUNT_WIDTH-1:0]                       replay_free_next;
  logic                                         replay_occupied;
  logic                                         buffer_match;

  logic                                         fill_pick_valid;
  logic [FETCH_INDEX_WIDTH-1:0]                 fill_pick_index;
  logic [KEY_WIDTH-1:0]                         fill_pick_key;
  logic [SET_WIDTH-1:0]                         fill_pick_set;
  logic [HOLD_CLASSES-1:0]                      reread_class;
  logic                                         fill_issue;
  logic                                         fetch_space;
  logic                                         fetch_wait;
  logic [FETCH_INDEX_WIDTH-1:0]                 fetch_wait_index;
  logic                                         fetch_hold;
  logic [CONTEXT_WIDTH-1:0]                     write_context;
  logic [VERSION_WIDTH-1:0]                     write_version;
  logic                                         write_absent;
  logic                                         write_stale;
  logic                                         stale_mark_valid;
  logic [FETCH_INDEX_WIDTH-1:0]                 stale_mark_index;

  logic                                         clear_pick_valid;
  logic [KEY_WIDTH-1:0]                         clear_pick_key;
  logic [SET_WIDTH-1:0]                         clear_pick_set;
  logic                                         clear_issue;
  logic                                         clear_pending;

  logic                                         replica_write_valid;
  logic                                         replica_write_clear;
  logic [KEY_WIDTH-1:0]                         replica_write_key;
  logic [BUCKET_WIDTH-1:0]                      replica_write_bucket;
  logic [VERSION_WIDTH-1:0]                     replica_write_version;
  logic                                         previous_valid;
  logic [BUCKET_WIDTH-1:0]                      previous_bucket;

  logic                                         read_valid;
  logic [SET_WIDTH-1:0]                         read_set;
  logic [REPLICA_ROW_WIDTH-1:0]                 read_row;
  logic                                         request_select;
  logic                                         other_read;
  logic                                         other_collide;

  logic                                         p1_valid;
  logic                                         p1_fill;
  logic                                         p1_clear;
  logic                                         p1_replay;
  logic [ENTRY_WIDTH-1:0]                       p1_entry;
  logic [FETCH_INDEX_WIDTH-1:0]                 p1_fetch_index;
  logic                                         p1_addr_error;
  access_t                                      p1_access;
  logic                                         p1_new;

  logic                                         p2_valid;
  logic                                         p2_tag_op;
  logic                                         p2_fill_write;
  logic                                         p2_clear_write;
  logic [SET_WIDTH-1:0]                         p2_set;
  logic [FETCH_INDEX_WIDTH-1:0]                 p2_fetch_index;
  logic                                         p2_access_valid;
  access_t                                      p2_access;
  logic                                         p2_addr_error;
  logic                                         p2_replay;
  logic [ENTRY_WIDTH-1:0]                       p2_entry;
  logic                                         p2_new;
  logic                                         p2_park;
  logic                                         p2_need_fetch;
  logic                                         p2_retry;
  logic                                         p2_absent;
  logic [CONTEXT_WIDTH-1:0]                     context_data;

  logic [2:0]                                   later_valid;
  logic [2:0]                                   later_park;
  logic                                         later_convert;
  logic [3*BUCKET_WIDTH-1:0]                    later_bucket;
  logic [2:0]                                   later_replay;
  logic [3*ENTRY_WIDTH-1:0]                     later_entry;
  logic [1:0]                                   later_new;

  logic                                         p5_complete;
  logic                                         p5_park;
  logic                                         p5_fetch;
  logic                                         p5_replay;
  logic [ENTRY_WIDTH-1:0]                       p5_entry;
  access_t                                      p5_access;
  logic [7:0]                                   p5_status;
  logic [ADDR_WIDTH-1:0]                        p5_haddr;

  // Scan chains are stitched by the flow after synthesis.
  assign scan_out = '0;

  // ================================================================
  // Root clock gate and sweep
  // ================================================================

  // The enable comes from registers only, so it is known a cycle ahead of the first gated capture.
  // The input queue, P1 and the receive registers are on the free-running branch. Fills and tag clears need no
  // term of their own, because every fetch entry has a parked waiter and a clear enters through P1.
  assign gate_enable = !rst_n || sweeping || p1_valid || p2_valid || (|later_valid) || replay_occupied;

  kce_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  kce_pipe_sweep u_sweep (
    .clk        (clk),
    .rst_n      (rst_n),
    .sweeping   (sweeping),
    .sweep_row  (sweep_row),
    .pipe_ready (pipe_ready)
  );

  // ================================================================
  // P0: input queue and arbitration
  // ================================================================

  assign request.port    = req_port;
  assign request.slot    = req_slot;
  assign request.key     = req_key;
  assign request.set     = req_set;
  assign request.bucket  = req_bucket;
  assign request.variant = req_variant;
  assign request.vaddr   = req_vaddr;
  assign request.length  = req_length;
  assign request.access  = req_access;
  assign request.domain  = req_domain;
  assign request.forced  = 1'b0;

  kce_pipe_input u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .req_valid       (req_valid),
    .req_access      (request),
    .req_addr_error  (req_addr_error),
    .req_credit      (req_credit),
    .head_valid      (head_valid),
    .head_access     (head_access),
    .head_addr_error (head_addr_error),
    .take            (take),
    .p0_open         (p0_open)
  );

  kce_pipe_issue #(
    .ENTRY_WIDTH  (ENTRY_WIDTH),
    .COUNT_WIDTH  (COUNT_WIDTH)
  ) u_issue (
    .clk             (clk),
    .rst_n           (rst_n),
    .req_wake        (req_wake),
    .req_valid       (req_valid),
    .req_access      (request),
    .req_addr_error  (req_addr_error),
    .head_valid      (head_valid),
    .head_access     (head_access),
    .head_addr_error (head_addr_error),
    .take            (take),
    .p0_open         (p0_open),
    .replay_valid    (replay_pick_valid),
    .replay_entry    (replay_pick_entry),
    .replay_access   (replay_pick_access),
    .replay_free_next (replay_free_next),
    .later_new       ({later_new, p2_new}),
    .replay_issue    (replay_issue),
    .fill_valid      (fill_pick_valid),
    .fill_index      (fill_pick_index),
    .fill_key        (fill_pick_key),
    .fill_set        (fill_pick_set),
    .fill_issue      (fill_issue),
    .clear_valid     (clear_pick_valid),
    .clear_key       (clear_pick_key),
    .clear_set       (clear_pick_set),
    .clear_issue     (clear_issue),
    .p2_tag_op       (p2_tag_op),
    .write_row       (replica_write_bucket[10:3]),
    .read_valid      (read_valid),
    .read_set        (read_set),
    .read_row        (read_row),
    .request_select  (request_select),
    .other_read      (other_read),
    .other_collide   (other_collide),
    .p1_valid        (p1_valid),
    .p1_fill         (p1_fill),
    .p1_clear        (p1_clear),
    .p1_replay       (p1_replay),
    .p1_entry        (p1_entry),
    .p1_fetch_index  (p1_fetch_index),
    .p1_addr_error   (p1_addr_error),
    .p1_access       (p1_access),
    .p1_new          (p1_new)
  );

  // ================================================================
  // P1 and P2: lookup and version check
  // ================================================================

  kce_pipe_lookup #(
    .ENTRY_WIDTH (ENTRY_WIDTH)
  ) u_lookup (
    .clk             (clk),
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .sweeping        (sweeping),
    .sweep_row       (sweep_row),
    .read_valid      (read_valid),
    .read_set        (read_set),
    .read_row        (read_row),
    .req_valid       (req_valid),
    .req_row         (req_bucket[10:3]),
    .request_select  (request_select),
    .other_read      (other_read),
    .other_collide   (other_collide),
    .p1_valid        (p1_valid),
    .p1_fill         (p1_fill),
    .p1_clear        (p1_clear),
    .p1_replay       (p1_replay),
    .p1_entry        (p1_entry),
    .p1_fetch_index  (p1_fetch_index),
    .p1_addr_error   (p1_addr_error),
    .p1_access       (p1_access),
    .p1_new          (p1_new),
    .buffer_match    (buffer_match),
    .later_park      (later_park),
    .later_convert   (later_convert),
    .later_bucket    (later_bucket),
    .bcast_valid     (replica_write_valid),
    .bcast_bucket    (replica_write_bucket),
    .bcast_version   (replica_write_version),
    .clear_pending   (clear_pending),
    .previous_valid  (previous_valid),
    .previous_bucket (previous_bucket),
    .fill_context    (write_context),
    .fill_version    (write_version),
    .fill_absent     (write_absent),
    .fill_stale      (write_stale),
    .p2_valid        (p2_valid),
    .p2_tag_op       (p2_tag_op),
    .p2_fill_write   (p2_fill_write),
    .p2_clear_write  (p2_clear_write),
    .p2_set          (p2_set),
    .p2_fetch_index  (p2_fetch_index),
    .p2_access_valid (p2_access_valid),
    .p2_access       (p2_access),
    .p2_addr_error   (p2_addr_error),
    .p2_replay       (p2_replay),
    .p2_entry        (p2_entry),
    .p2_new          (p2_new),
    .p2_park         (p2_park),
    .p2_need_fetch   (p2_need_fetch),
    .p2_retry        (p2_retry),
    .p2_absent       (p2_absent),
    .context_data    (context_data)
  );

  // ================================================================
  // P3 to P5: checks, translation, outcome
  // ================================================================

  kce_pipe_check #(
    .ENTRY_WIDTH (ENTRY_WIDTH)
  ) u_check (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .p2_access_valid (p2_access_valid),
    .p2_access       (p2_access),
    .p2_addr_error   (p2_addr_error),
    .p2_replay       (p2_replay),
    .p2_entry        (p2_entry),
    .p2_new          (p2_new),
    .p2_park         (p2_park),
    .p2_need_fetch   (p2_need_fetch),
    .p2_retry        (p2_retry),
    .p2_absent       (p2_absent),
    .context_data    (context_data),
    .bcast_valid     (replica_write_valid),
    .bcast_bucket    (replica_write_bucket),
    .tag_write       (p2_tag_op),
    .tag_write_set   (p2_set),
    .later_convert   (later_convert),
    .later_valid     (later_valid),
    .later_park      (later_park),
    .later_bucket    (later_bucket),
    .later_replay    (later_replay),
    .later_entry     (later_entry),
    .later_new       (later_new),
    .p5_complete     (p5_complete),
    .p5_park         (p5_park),
    .p5_fetch        (p5_fetch),
    .p5_replay       (p5_replay),
    .p5_entry        (p5_entry),
    .p5_access       (p5_access),
    .p5_status       (p5_status),
    .p5_haddr        (p5_haddr)
  );

  // ================================================================
  // Replay buffer and fetches
  // ================================================================

  kce_pipe_replay #(
    .REPLAY_DEPTH (REPLAY_DEPTH),
    .ENTRY_WIDTH  (ENTRY_WIDTH),
    .COUNT_WIDTH  (COUNT_WIDTH)
  ) u_replay (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .pick_valid    (replay_pick_valid),
    .pick_entry    (replay_pick_entry),
    .pick_access   (replay_pick_access),
    .pick_issue    (replay_issue),
    .free_next     (replay_free_next),
    .occupied_any  (replay_occupied),
    .p1_bucket     (p1_access.bucket),
    .p1_replay     (p1_replay),
    .p1_entry      (p1_entry),
    .stage_park    ({later_park, p2_park}),
    .stage_replay  ({later_replay, p2_replay}),
    .stage_entry   ({later_entry, p2_entry}),
    .buffer_match  (buffer_match),
    .p5_complete   (p5_complete),
    .p5_park       (p5_park),
    .p5_replay     (p5_replay),
    .p5_entry      (p5_entry),
    .p5_access     (p5_access),
    .p5_wait       (fetch_wait),
    .p5_wait_index (fetch_wait_index),
    .p5_hold       (fetch_hold),
    .release_valid (p2_fill_write),
    .release_index (p2_fetch_index),
    .release_stale (write_stale),
    .fetch_space   (fetch_space),
    .mark_valid    (stale_mark_valid),
    .mark_index    (stale_mark_index),
    .reread_class  (reread_class)
  );

  kce_pipe_fetch u_fetch (
    .clk           (clk),
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .fetch_valid   (fetch_valid),
    .fetch_key     (fetch_key),
    .fill_valid    (fill_valid),
    .fill_key      (fill_key),
    .fill_context  (fill_context),
    .fill_version  (fill_version),
    .fill_absent   (fill_absent),
    .stale_valid   (replica_write_valid && replica_write_clear),
    .stale_key     (replica_write_key),
    .mark_valid    (stale_mark_valid),
    .mark_index    (stale_mark_index),
    .request_valid (p5_fetch),
    .request_key   (p5_access.key),
    .request_set   (p5_access.set),
    .request_wait  (fetch_wait),
    .request_index (fetch_wait_index),
    .request_hold  (fetch_hold),
    .space         (fetch_space),
    .pick_valid    (fill_pick_valid),
    .pick_index    (fill_pick_index),
    .pick_key      (fill_pick_key),
    .pick_set      (fill_pick_set),
    .pick_issue    (fill_issue),
    .reread_class  (reread_class),
    .write_valid   (p2_fill_write),
    .write_index   (p2_fetch_index),
    .write_context (write_context),
    .write_version (write_version),
    .write_absent  (write_absent),
    .write_stale   (write_stale)
  );

  // ================================================================
  // Broadcast, tag clears and completions
  // ================================================================

  kce_pipe_broadcast u_broadcast (
    .clk             (clk),
    .rst_n           (rst_n),
    .bcast_valid     (bcast_valid),
    .bcast_clear     (bcast_clear),
    .bcast_key       (bcast_key),
    .bcast_bucket    (bcast_bucket),
    .bcast_version   (bcast_version),
    .write_valid     (replica_write_valid),
    .write_clear     (replica_write_clear),
    .write_key       (replica_write_key),
    .write_bucket    (replica_write_bucket),
    .write_version   (replica_write_version),
    .previous_valid  (previous_valid),
    .previous_bucket (previous_bucket),
    .clear_valid     (clear_pick_valid),
    .clear_key       (clear_pick_key),
    .clear_set       (clear_pick_set),
    .clear_issue     (clear_issue),
    .clear_write     (p2_clear_write),
    .clear_done      (clear_done),
    .match_key       (p1_access.key),
    .match_pending   (clear_pending)
  );

  kce_pipe_completion u_completion (
    .clk          (clk),
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .write_valid  (p5_complete),
    .write_port   (p5_access.port),
    .write_slot   (p5_access.slot),
    .write_status (p5_status),
    .write_haddr  (p5_haddr),
    .cpl_valid    (cpl_valid),
    .cpl_status   (cpl_status),
    .cpl_haddr    (cpl_haddr),
    .cpl_retire   (cpl_retire)
  );

endmodule
