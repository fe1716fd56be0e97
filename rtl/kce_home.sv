// ------------------------------------------------------------------
// kce_home.sv
// Home partition: backing cache, master versions, host reads
// ------------------------------------------------------------------

module kce_home
  import kce_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [HOME_SCAN_CHAINS-1:0]           scan_in,
  output logic [HOME_SCAN_CHAINS-1:0]           scan_out,
  output logic                                  home_ready,
  input  logic [63:0]                           table_base,

  // Fetches from the pipelines
  input  logic [PIPES-1:0]                      fetch_valid,
  input  logic [PIPES*KEY_WIDTH-1:0]            fetch_key,

  // Fill bus to the pipelines
  output logic [PIPES-1:0]                      fill_valid,
  output logic [KEY_WIDTH-1:0]                  fill_key,
  output logic [CONTEXT_WIDTH-1:0]              fill_context,
  output logic [VERSION_WIDTH-1:0]              fill_version,
  output logic                                  fill_absent,

  // Invalidate commands
  input  logic                                  cmd_valid,
  output logic                                  cmd_ready,
  input  logic [KEY_WIDTH-1:0]                  cmd_key,

  // Version broadcast and tag clear credits
  output logic                                  bcast_valid,
  output logic [PIPES-1:0]                      bcast_clear,
  output logic [KEY_WIDTH-1:0]                  bcast_key,
  output logic [BUCKET_WIDTH-1:0]               bcast_bucket,
  output logic [VERSION_WIDTH-1:0]              bcast_version,
  input  logic [PIPES-1:0]                      clear_done,

  // Host interface
  output logic                                  host_req_valid,
  input  logic                                  host_req_ready,
  output logic [63:0]                           host_req_addr,
  output logic [HOST_ID_WIDTH-1:0]              host_req_id,
  input  logic                                  host_rsp_valid,
  output logic                                  host_rsp_ready,
  input  logic [HOST_DATA_WIDTH-1:0]            host_rsp_data,
  input  logic [HOST_ID_WIDTH-1:0]              host_rsp_id
);

endmodule
