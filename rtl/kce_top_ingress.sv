// ------------------------------------------------------------------
// kce_top_ingress.sv
// Request skid buffers and hash of one port
// ------------------------------------------------------------------

module kce_top_ingress
  import kce_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  open_next,

  // Request lanes
  input  logic [LANES-1:0]                      in_valid,
  output logic [LANES-1:0]                      in_ready,
  input  logic [LANES-1:0][REQ_WIDTH-1:0]       in_data,
  output logic [LANES-1:0]                      accepted,

  // Lane heads (T1)
  output logic [LANES-1:0][PIPES-1:0]           head_target,
  input  logic [LANES-1:0]                      head_taken,
  output logic [LANES-1:0][KEY_WIDTH-1:0]       head_key,
  output logic [LANES-1:0][SET_WIDTH-1:0]       head_set,
  output logic [LANES-1:0][BUCKET_WIDTH-1:0]    head_bucket,
  output logic [LANES-1:0][7:0]                 head_variant,
  output logic [LANES-1:0][ADDR_WIDTH-1:0]      head_vaddr,
  output logic [LANES-1:0]                      head_addr_error,
  output logic [LANES-1:0][15:0]                head_length,
  output logic [LANES-1:0][7:0]                 head_access,
  output logic [LANES-1:0][23:0]                head_domain,

  // Order queue entries
  output logic [LANES-1:0]                      order_valid,
  output logic [LANES-1:0][1:0]                 order_pipe,
  output logic [LANES-1:0][23:0]                order_tag,

  // Responses transferred
  input  logic [LANES-1:0]                      responded,
  output logic                                  busy_next
);

  localparam int SERIAL_WIDTH = 6;
  localparam int COUNT_WIDTH  = 6;

  typedef struct packed {
    logic [SERIAL_WIDTH-1:0]                    serial;
    logic [1:0]                                 pipe;
    logic [KEY_WIDTH-1:0]                       key;
    logic [SET_WIDTH-1:0]                       set;
    logic [BUCKET_WIDTH-1:0]                    bucket;
    logic [7:0]                                 variant;
    logic [ADDR_WIDTH-1:0]                      vaddr;
    logic                                       addr_error;
    logic [15:0]                                length;
    logic [7:0]                                 access;
    logic [23:0]                                domain;
  } entry_t;

  // Serial numbers order the lanes of the port. At most 32 requests of the
  // port are outstanding, so a 6-bit distance tells which of two is older.
  function automatic logic older(input logic [SERIAL_WIDTH-1:0] first,
                                 input logic [SERIAL_WIDTH-1:0] second);
    logic [SERIAL_WIDTH-1:0] distance;
    distance = second - first;
    return !distance[SERIAL_WIDTH-1];
  endfunction

  entry_t [LANES-1:0]                           incoming;
  entry_t [LANES-1:0]                           head_entry;
  entry_t [LANES-1:0]                           skid_entry;
  entry_t [LANES-1:0]                           head_next;
  entry_t [LANES-1:0]                           skid_next;
  logic   [LANES-1:0]                           head_valid;
  logic   [LANES-1:0]                           skid_valid;
  logic   [LANES-1:0]                           head_valid_next;
  logic   [LANES-1:0]                           skid_valid_next;
  logic   [LANES-1:0]                           head_free;
  logic   [LANES-1:0]                           blocked;
  logic   [LANES-1:0][PIPES-1:0]                target_next;
  logic   [SERIAL_WIDTH-1:0]                    serial;
  logic   [COUNT_WIDTH-1:0]                     outstanding;
  logic   [COUNT_WIDTH-1:0]                     outstanding_next;

  assign accepted = in_valid & in_ready;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    localparam int OTHER = LANES - 1 - lane;

    logic [7:0]                                 hash;

    // Hash ahead of the register
    assign hash                       = key_hash(in_data[lane][REQ_KEY_LSB +: KEY_WIDTH]);
    assign incoming[lane].serial      = serial + SERIAL_WIDTH'(lane == 1 && accepted[0]);
    assign incoming[lane].pipe        = hash[1:0];
    assign incoming[lane].key         = in_data[lane][REQ_KEY_LSB +: KEY_WIDTH];
    assign incoming[lane].set         = hash[7:2];
    assign incoming[lane].bucket      = key_bucket(in_data[lane][REQ_KEY_LSB +: KEY_WIDTH]);
    assign incoming[lane].variant     = in_data[lane][REQ_VARIANT_LSB +: 8];
    assign incoming[lane].vaddr       = in_data[lane][REQ_VADDR_LSB +: ADDR_WIDTH];
    assign incoming[lane].addr_error  = |in_data[lane][REQ_VADDR_LSB + ADDR_WIDTH +: 16];
    assign incoming[lane].length      = in_data[lane][REQ_LENGTH_LSB +: 16];
    assign incoming[lane].access      = in_data[lane][REQ_ACCESS_LSB +: 8];
    assign incoming[lane].domain      = in_data[lane][REQ_DOMAIN_LSB +: 24];

    // Skid buffer next state
    assign head_free[lane]       = !head_valid[lane] || head_taken[lane];
    assign head_valid_next[lane] = head_free[lane] ? (skid_valid[lane] || accepted[lane]) : 1'b1;
    assign skid_valid_next[lane] = !head_free[lane] && (skid_valid[lane] || accepted[lane]);

    always_comb begin
      if (head_free[lane] && skid_valid[lane]) begin
        head_next[lane] = skid_entry[lane];
      end else if (head_free[lane] && accepted[lane]) begin
        head_next[lane] = incoming[lane];
      end else begin
        head_next[lane] = head_entry[lane];
      end
    end

    assign skid_next[lane] = (!head_free[lane] && accepted[lane]) ? incoming[lane] : skid_entry[lane];

    // Dispatch order within the port
    // A head waits while the other lane holds an older request to the same pipeline.
    assign blocked[lane] = (head_valid_next[OTHER]
                            && head_next[OTHER].pipe == head_next[lane].pipe
                            && older(head_next[OTHER].serial, head_next[lane].serial))
                        || (skid_valid_next[OTHER]
                            && skid_next[OTHER].pipe == head_next[lane].pipe
                            && older(skid_next[OTHER].serial, head_next[lane].serial));

    for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
      assign target_next[lane][pipe] = head_valid_next[lane] && !blocked[lane] && head_next[lane].pipe == 2'(pipe);
    end

    // Order queue entry
    always_ff @(posedge clk) begin
      if (accepted[lane]) begin
        order_pipe[lane] <= hash[1:0];
        order_tag[lane]  <= in_data[lane][REQ_TAG_LSB +: 24];
      end
    end

    // Head fields
    assign head_key[lane]        = head_entry[lane].key;
    assign head_set[lane]        = head_entry[lane].set;
    assign head_bucket[lane]     = head_entry[lane].bucket;
    assign head_variant[lane]    = head_entry[lane].variant;
    assign head_vaddr[lane]      = head_entry[lane].vaddr;
    assign head_addr_error[lane] = head_entry[lane].addr_error;
    assign head_length[lane]     = head_entry[lane].length;
    assign head_access[lane]     = head_entry[lane].access;
    assign head_domain[lane]     = head_entry[lane].domain;

  end

  // Outstanding requests of the port, up to ORDER_DEPTH
  assign outstanding_next = outstanding
                          + COUNT_WIDTH'(accepted[0]) + COUNT_WIDTH'(accepted[1])
                          - COUNT_WIDTH'(responded[0]) - COUNT_WIDTH'(responded[1]);
  assign busy_next        = outstanding_next != '0;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= '0;
      skid_valid  <= '0;
      head_target <= '0;
      serial      <= '0;
      outstanding <= '0;
      order_valid <= '0;
    end else begin
      head_valid  <= head_valid_next;
      skid_valid  <= skid_valid_next;
      head_target <= target_next;
      serial      <= serial + SERIAL_WIDTH'(accepted[0]) + SERIAL_WIDTH'(accepted[1]);
      outstanding <= outstanding_next;
      order_valid <= accepted;
    end
  end

  // Ready is registered and leaves room for two requests
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      in_ready[lane] <= open_next && !skid_valid_next[lane] && outstanding_next <= COUNT_WIDTH'(ORDER_DEPTH - LANES);
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    head_entry <= head_next;
    skid_entry <= skid_next;
  end

endmodule
