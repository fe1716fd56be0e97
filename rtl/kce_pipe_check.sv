// ------------------------------------------------------------------
// kce_pipe_check.sv
// Context checks and address translation, P3 to P5
// ------------------------------------------------------------------

module kce_pipe_check
  import kce_pkg::*;
  import kce_pipe_pkg::*;
#(
  parameter int ENTRY_WIDTH = 3
) (
  input  logic                                  core_clk,
  input  logic                                  rst_n,

  // Access leaving P2
  input  logic                                  p2_access_valid,
  input  access_t                               p2_access,
  input  logic                                  p2_addr_error,
  input  logic                                  p2_replay,
  input  logic [ENTRY_WIDTH-1:0]                p2_entry,
  input  logic                                  p2_new,
  input  logic                                  p2_park,
  input  logic                                  p2_need_fetch,
  input  logic                                  p2_retry,
  input  logic                                  p2_absent,
  input  logic [CONTEXT_WIDTH-1:0]              context_data,

  // Replica write and tag write at the end of this cycle
  input  logic                                  bcast_valid,
  input  logic [BUCKET_WIDTH-1:0]               bcast_bucket,
  input  logic                                  tag_write,
  input  logic [SET_WIDTH-1:0]                  tag_write_set,
  output logic                                  later_convert,

  // Occupancy and parked accesses in P3 to P5, new accesses in P3 and P4
  output logic [2:0]                            later_valid,
  output logic [2:0]                            later_park,
  output logic [3*BUCKET_WIDTH-1:0]             later_bucket,
  output logic [2:0]                            later_replay,
  output logic [3*ENTRY_WIDTH-1:0]              later_entry,
  output logic [1:0]                            later_new,

  // P5 outcome
  output logic                                  p5_complete,
  output logic                                  p5_park,
  output logic                                  p5_fetch,
  output logic                                  p5_replay,
  output logic [ENTRY_WIDTH-1:0]                p5_entry,
  output access_t                               p5_access,
  output logic [7:0]                            p5_status,
  output logic [ADDR_WIDTH-1:0]                 p5_haddr
);

  localparam int PAGE_OFFSET_WIDTH = ADDR_WIDTH - 12;

  // Stage registers, index 0 = P3, 1 = P4, 2 = P5
  logic [2:0]                                   stage_valid;
  logic [2:0]                                   stage_new;
  access_t [2:0]                                  stage_access;
  logic [2:0]                                   stage_addr_error;
  logic [2:0]                                   stage_replay;
  logic [ENTRY_WIDTH-1:0]                       stage_entry [3];
  logic [2:0]                                   stage_park;
  logic [2:0]                                   stage_need_fetch;
  logic [2:0]                                   stage_retry;
  logic [2:0]                                   stage_absent;
  logic [2:0]                                   convert_now;
  logic [2:0]                                   order_now;
  logic                                         p2_order_now;
  logic [2:0]                                   written_now;
  logic                                         p2_convert_now;

  // P4 context and P5 partial results
  logic [CONTEXT_WIDTH-1:0]                     p4_context;
  logic [7:0]                                   p4_status;
  logic [PAGE_OFFSET_WIDTH:0]                   p4_page_difference;
  logic [7:0]                                   p5_early_status;
  logic [PAGE_OFFSET_WIDTH-1:0]                 p5_page_offset;
  logic                                         p5_below_base;
  logic [15:0]                                  p5_pages;
  logic [PAGE_OFFSET_WIDTH-1:0]                 p5_host_page;
  logic [ADDR_WIDTH-1:0]                        p5_offset;
  logic [28:0]                                  p5_end;
  logic                                         p5_inside;
  logic [PAGE_OFFSET_WIDTH-1:0]                 p5_host_page_sum;

  // ================================================================
  // Invalidate edge and tag write edge
  // ================================================================

  // A replica write of the bucket turns the access into a mismatch, unless it is a forced replay.
  // A tag write of the set makes a parking access retry without a fetch, because it read the tags before the write.
  for (genvar stage = 0; stage < 3; stage++) begin : g_edge
    assign convert_now[stage] = stage_valid[stage] && !stage_addr_error[stage] && !stage_access[stage].forced
                             && bcast_valid && (stage_access[stage].bucket == bcast_bucket);
    assign written_now[stage] = tag_write && (stage_access[stage].set == tag_write_set);
    assign later_park[stage]  = stage_valid[stage] && stage_park[stage];
    assign later_bucket[stage*BUCKET_WIDTH +: BUCKET_WIDTH] = stage_access[stage].bucket;
    assign later_replay[stage] = stage_replay[stage];
    assign later_entry[stage*ENTRY_WIDTH +: ENTRY_WIDTH] = stage_entry[stage];
  end

  assign later_valid = stage_valid;
  assign later_new   = stage_valid[1:0] & stage_new[1:0];

  assign p2_convert_now = p2_access_valid && !p2_addr_error && !p2_access.forced
                       && bcast_valid && (p2_access.bucket == bcast_bucket);

  // A forced replay behind an access that the edge rule converts parks too, without a fetch and keeping its
  // mark, so that it cannot complete from the entry that the invalidate made old while the access ahead of it
  // is fetched again.
  for (genvar stage = 0; stage < 2; stage++) begin : g_order
    assign order_now[stage] = stage_valid[stage] && !stage_addr_error[stage] && stage_access[stage].forced
                           && bcast_valid && (stage_access[stage].bucket == bcast_bucket)
                           && (|convert_now[2:stage+1]);
  end

  assign order_now[2]   = 1'b0;
  assign p2_order_now   = p2_access_valid && !p2_addr_error && p2_access.forced
                       && bcast_valid && (p2_access.bucket == bcast_bucket) && (|convert_now);
  assign later_convert  = p2_convert_now || (|convert_now);

  // ================================================================
  // Stage registers
  // ================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], p2_access_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    if (p2_access_valid) begin
      stage_access[0]     <= p2_access;
      stage_addr_error[0] <= p2_addr_error;
      stage_replay[0]     <= p2_replay;
      stage_entry[0]      <= p2_entry;
      stage_new[0]        <= p2_new;
      stage_park[0]       <= p2_park || p2_convert_now || p2_order_now;
      stage_need_fetch[0] <= p2_need_fetch || p2_convert_now;
      stage_retry[0]      <= p2_retry;
      stage_absent[0]     <= p2_absent;
    end
    for (int stage = 1; stage < 3; stage++) begin
      if (stage_valid[stage-1]) begin
        stage_access[stage]     <= stage_access[stage-1];
        stage_addr_error[stage] <= stage_addr_error[stage-1];
        stage_replay[stage]     <= stage_replay[stage-1];
        stage_entry[stage]      <= stage_entry[stage-1];
        stage_new[stage]        <= stage_new[stage-1];
        stage_park[stage]       <= stage_park[stage-1] || convert_now[stage-1] || order_now[stage-1];
        stage_need_fetch[stage] <= stage_need_fetch[stage-1] || convert_now[stage-1];
        stage_retry[stage]      <= stage_retry[stage-1] || written_now[stage-1];
        stage_absent[stage]     <= stage_absent[stage-1];
      end
    end
  end

  // ================================================================
  // P3: context data
  // ================================================================

  always_ff @(posedge core_clk) begin
    if (stage_valid[0]) begin
      p4_context <= context_data;
    end
  end

  // ================================================================
  // P4: variant, domain and access checks, page offset
  // ================================================================

  always_comb begin
    if (stage_addr_error[1]) begin
      p4_status = ST_ADDRESS;
    end else if (stage_absent[1]) begin
      p4_status = ST_KEY_INVALID;
    end else if (stage_access[1].variant != p4_context[CTX_VARIANT_LSB +: 8]) begin
      p4_status = ST_VARIANT;
    end else if (stage_access[1].domain != p4_context[CTX_DOMAIN_LSB +: 24]) begin
      p4_status = ST_DOMAIN;
    end else if ((stage_access[1].access & ~p4_context[CTX_RIGHTS_LSB +: 8]) != '0) begin
      p4_status = ST_ACCESS;
    end else begin
      p4_status = ST_OK;
    end
  end

  // Address page minus the region's first page, with the borrow on top
  assign p4_page_difference = {1'b0, stage_access[1].vaddr[ADDR_WIDTH-1:12]} - {1'b0, p4_context[CTX_VPAGE_LSB +: PAGE_WIDTH]};

  always_ff @(posedge core_clk) begin
    if (stage_valid[1]) begin
      p5_early_status <= p4_status;
      p5_page_offset  <= p4_page_difference[PAGE_OFFSET_WIDTH-1:0];
      p5_below_base   <= p4_page_difference[PAGE_OFFSET_WIDTH];
      p5_pages        <= p4_context[CTX_PAGES_LSB +: 16];
      p5_host_page    <= p4_context[CTX_HPAGE_LSB +: PAGE_WIDTH];
    end
  end

  // ================================================================
  // P5: bounds, translation, outcome
  // ================================================================

  // Inside when the offset from the region start plus the length reaches at most the region end
  assign p5_offset        = {p5_page_offset, stage_access[2].vaddr[11:0]};
  assign p5_end           = {1'b0, p5_offset[27:0]} + {13'd0, stage_access[2].length};
  assign p5_inside        = !p5_below_base && (p5_offset[ADDR_WIDTH-1:28] == '0) && (p5_end <= {1'b0, p5_pages, 12'd0});
  assign p5_host_page_sum = p5_host_page + p5_page_offset;

  assign p5_status = ((p5_early_status == ST_OK) && !p5_inside) ? ST_BOUNDS : p5_early_status;
  assign p5_haddr  = (p5_status == ST_OK) ? {p5_host_page_sum, stage_access[2].vaddr[11:0]} : '0;

  // A replica write at this edge still parks the access.
  // A tag write at this edge frees the fetch entry of its key, so the access parks without waiting on it.
  assign p5_park     = stage_valid[2] && (stage_park[2] || convert_now[2]);
  assign p5_fetch    = p5_park && (stage_need_fetch[2] || convert_now[2]) && !(stage_retry[2] || written_now[2]);
  assign p5_complete = stage_valid[2] && !p5_park;
  assign p5_replay   = stage_replay[2];
  assign p5_entry    = stage_entry[2];
  assign p5_access   = stage_access[2];

endmodule
