// ------------------------------------------------------------------
// kce_pipe.sv
// Pipeline partition: key cache, version check, replay
// ------------------------------------------------------------------

module kce_pipe
  import kce_pkg::*;
#(
  parameter int REPLAY_DEPTH = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [PIPE_SCAN_CHAINS-1:0]           scan_in,
  output logic [PIPE_SCAN_CHAINS-1:0]           scan_out,
  output logic                                  pipe_ready,

  // Requests from the top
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

endmodule
