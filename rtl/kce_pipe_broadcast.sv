// ------------------------------------------------------------------
// kce_pipe_broadcast.sv
// Broadcast receive register and the tag clear queue
// ------------------------------------------------------------------

module kce_pipe_broadcast
  import kce_pkg::*;
  import kce_pipe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Broadcast from the home
  input  logic                                  bcast_valid,
  input  logic                                  bcast_clear,
  input  logic [KEY_WIDTH-1:0]                  bcast_key,
  input  logic [BUCKET_WIDTH-1:0]               bcast_bucket,
  input  logic [VERSION_WIDTH-1:0]              bcast_version,

  // Replica write in this cycle, and the one of the cycle before
  output logic                                  write_valid,
  output logic                                  write_clear,
  output logic [KEY_WIDTH-1:0]                  write_key,
  output logic [BUCKET_WIDTH-1:0]               write_bucket,
  output logic [VERSION_WIDTH-1:0]              write_version,
  output logic                                  previous_valid,
  output logic [BUCKET_WIDTH-1:0]               previous_bucket,

  // Tag clear to P0
  output logic                                  clear_valid,
  output logic [KEY_WIDTH-1:0]                  clear_key,
  output logic [SET_WIDTH-1:0]                  clear_set,
  input  logic                                  clear_issue,

  // Clear written in P2
  input  logic                                  clear_write,
  output logic                                  clear_done,

  // Key of the access in P1, and whether a tag clear of it is queued or entering the queue
  input  logic [KEY_WIDTH-1:0]                  match_key,
  output logic                                  match_pending
);

  logic [CLEAR_INDEX_WIDTH-1:0]                 read_pointer;
  logic [CLEAR_INDEX_WIDTH-1:0]                 write_pointer;
  logic [CLEAR_INDEX_WIDTH:0]                   count;
  logic [KEY_WIDTH-1:0]                         queue_key [CLEAR_DEPTH];
  logic [SET_WIDTH-1:0]                         queue_set [CLEAR_DEPTH];
  logic                                         push;
  logic [CLEAR_DEPTH-1:0]                       queue_valid;
  logic [CLEAR_DEPTH-1:0]                       entry_match;

  // Receive register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid    <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      write_valid    <= bcast_valid;
      previous_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bcast_valid) begin
      write_clear   <= bcast_clear;
      write_key     <= bcast_key;
      write_bucket  <= bcast_bucket;
      write_version <= bcast_version;
    end
    if (write_valid) begin
      previous_bucket <= write_bucket;
    end
  end

  // Clear queue
  // The home sends a clear only against a credit, so the queue never overflows.
  assign push        = write_valid && write_clear;
  assign clear_valid = (count != '0);
  assign clear_key   = queue_key[read_pointer];
  assign clear_set   = queue_set[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (clear_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      count <= count + push - clear_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_key[write_pointer] <= write_key;
      queue_set[write_pointer] <= key_set(write_key);
    end
  end

  // Entries waiting for P0. An entry leaves at its issue. From there it reaches the tag write in P2 with no
  // access between that read the tag before it: the access behind it in P1 retries, and nothing issues while P2
  // writes the tags (KCE Protocol Models, section Tag Clear Queued at the Version Wrap).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      for (int i = 0; i < CLEAR_DEPTH; i++) begin
        if (push && (write_pointer == CLEAR_INDEX_WIDTH'(i))) begin
          queue_valid[i] <= 1'b1;
        end else if (clear_issue && (read_pointer == CLEAR_INDEX_WIDTH'(i))) begin
          queue_valid[i] <= 1'b0;
        end
      end
    end
  end

  // An access whose key has a tag clear queued is a mismatch, so it parks and fetches.
  always_comb begin
    for (int i = 0; i < CLEAR_DEPTH; i++) begin
      entry_match[i] = queue_valid[i] && (queue_key[i] == match_key);
    end
  end

  assign match_pending = (|entry_match) || (push && (write_key == match_key));

  // Credit back to the home after the tag write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
    end else begin
      clear_done <= clear_write;
    end
  end

endmodule
