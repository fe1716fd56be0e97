// ------------------------------------------------------------------
// kce_top_dispatch.sv
// Lane arbitration, credits and slots of one pipeline
// ------------------------------------------------------------------

module kce_top_dispatch
  import kce_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Lane heads
  input  logic [PORTS*LANES-1:0]                lane_request,
  output logic [PORTS*LANES-1:0]                lane_grant,
  input  logic [PORTS*LANES-1:0][KEY_WIDTH-1:0] lane_key,
  input  logic [PORTS*LANES-1:0][SET_WIDTH-1:0] lane_set,
  input  logic [PORTS*LANES-1:0][BUCKET_WIDTH-1:0] lane_bucket,
  input  logic [PORTS*LANES-1:0][7:0]           lane_variant,
  input  logic [PORTS*LANES-1:0][ADDR_WIDTH-1:0] lane_vaddr,
  input  logic [PORTS*LANES-1:0]                lane_addr_error,
  input  logic [PORTS*LANES-1:0][15:0]          lane_length,
  input  logic [PORTS*LANES-1:0][7:0]           lane_access,
  input  logic [PORTS*LANES-1:0][23:0]          lane_domain,

  // Request to the pipeline
  output logic                                  req_valid,
  output logic                                  req_port,
  output logic [SLOT_WIDTH-1:0]                 req_slot,
  output logic [KEY_WIDTH-1:0]                  req_key,
  output logic [SET_WIDTH-1:0]                  req_set,
  output logic [BUCKET_WIDTH-1:0]               req_bucket,
  output logic [7:0]                            req_variant,
  output logic [ADDR_WIDTH-1:0]                 req_vaddr,
  output logic                                  req_addr_error,
  output logic [15:0]                           req_length,
  output logic [7:0]                            req_access,
  output logic [23:0]                           req_domain,
  input  logic                                  req_credit,

  // Completion slots retired, per port
  input  logic [PORTS-1:0][1:0]                 retired,
  output logic                                  credit_pending_next
);

  localparam int LANE_COUNT   = PORTS * LANES;
  localparam int LANE_WIDTH   = 2;
  localparam int CREDIT_WIDTH = 3;
  localparam int COUNT_WIDTH  = 4;
  localparam int PAYLOAD      = KEY_WIDTH + SET_WIDTH + BUCKET_WIDTH + 8 + ADDR_WIDTH + 1 + 16 + 8 + 24;

  logic [LANE_COUNT-1:0]                        eligible;
  logic [LANE_WIDTH-1:0]                        priority_lane;
  logic [LANE_WIDTH-1:0]                        priority_next;
  logic [LANE_WIDTH-1:0]                        candidate;
  logic                                         found;
  logic [LANE_COUNT-1:0][PAYLOAD-1:0]           payload;
  logic [PAYLOAD-1:0]                           selected;
  logic                                         credit_taken;
  logic [CREDIT_WIDTH-1:0]                      credit;
  logic [CREDIT_WIDTH-1:0]                      credit_next;
  logic                                         credit_ok;
  logic [PORTS-1:0]                             dispatched;
  logic [PORTS-1:0][SLOT_WIDTH-1:0]             slot;
  logic [PORTS-1:0][COUNT_WIDTH-1:0]            slot_count;
  logic [PORTS-1:0][COUNT_WIDTH-1:0]            slot_count_next;
  logic [PORTS-1:0]                             slot_ok;
  logic [PORTS-1:0]                             slot_ok_next;

  // Round-robin grant over the lanes
  always_comb begin
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      eligible[lane] = lane_request[lane] && slot_ok[lane / LANES] && credit_ok;
    end
    lane_grant    = '0;
    found         = 1'b0;
    priority_next = priority_lane;
    for (int offset = 0; offset < LANE_COUNT; offset++) begin
      candidate = priority_lane + LANE_WIDTH'(offset);
      if (eligible[candidate] && !found) begin
        lane_grant[candidate] = 1'b1;
        priority_next         = candidate + 1'b1;
      end
      found = found || eligible[candidate];
    end
  end

  // Request select
  always_comb begin
    selected = '0;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      payload[lane] = {lane_key[lane], lane_set[lane], lane_bucket[lane], lane_variant[lane], lane_vaddr[lane],
                       lane_addr_error[lane], lane_length[lane], lane_access[lane], lane_domain[lane]};
      selected      = selected | ({PAYLOAD{lane_grant[lane]}} & payload[lane]);
    end
  end

  assign req_valid = |lane_grant;
  assign req_port  = |lane_grant[LANES +: LANES];
  assign req_slot  = slot[req_port];
  assign {req_key, req_set, req_bucket, req_variant, req_vaddr,
          req_addr_error, req_length, req_access, req_domain} = selected;

  // Input queue credits
  assign credit_next         = credit + CREDIT_WIDTH'(credit_taken) - CREDIT_WIDTH'(req_valid);
  assign credit_pending_next = credit_next != CREDIT_WIDTH'(INPUT_DEPTH);

  // Completion slots per port
  for (genvar port = 0; port < PORTS; port++) begin : g_port

    logic [COUNT_WIDTH-1:0]                     count_none;
    logic [COUNT_WIDTH-1:0]                     count_one;
    logic [COUNT_WIDTH-1:0]                     count_two;

    assign dispatched[port] = |lane_grant[port*LANES +: LANES];

    // Slot count and its limit after the retires
    // The retires come from the completion valids of all four pipelines late
    // in the cycle, so the sums for none, one and two retires are formed
    // first and the retires only select among them.
    assign count_none = slot_count[port] + COUNT_WIDTH'(dispatched[port]);
    assign count_one  = count_none - COUNT_WIDTH'(1);
    assign count_two  = count_none - COUNT_WIDTH'(2);

    kce_top_slot_select #(
      .WIDTH (COUNT_WIDTH + 1)
    ) u_slot_select (
      .retired    (retired[port]),
      .count_none ({count_none < COUNT_WIDTH'(SLOTS), count_none}),
      .count_one  ({count_one < COUNT_WIDTH'(SLOTS), count_one}),
      .count_two  ({count_two < COUNT_WIDTH'(SLOTS), count_two}),
      .count_next ({slot_ok_next[port], slot_count_next[port]})
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot[port]       <= '0;
        slot_count[port] <= '0;
        slot_ok[port]    <= 1'b1;
      end else begin
        slot[port]       <= slot[port] + SLOT_WIDTH'(dispatched[port]);
        slot_count[port] <= slot_count_next[port];
        slot_ok[port]    <= slot_ok_next[port];
      end
    end

  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_lane <= '0;
      credit_taken  <= 1'b0;
      credit        <= CREDIT_WIDTH'(INPUT_DEPTH);
      credit_ok     <= 1'b1;
    end else begin
      priority_lane <= priority_next;
      credit_taken  <= req_credit;
      credit        <= credit_next;
      credit_ok     <= credit_next != '0;
    end
  end

endmodule
