// ------------------------------------------------------------------
// kce_top.sv
// Key-cache engine top level
// ------------------------------------------------------------------

module kce_top
  import kce_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [SCAN_CHAINS-1:0]                scan_in,
  output logic [SCAN_CHAINS-1:0]                scan_out,

  // Transmit requests
  input  logic                                  tx_req0_valid,
  output logic                                  tx_req0_ready,
  input  logic [REQ_WIDTH-1:0]                  tx_req0_data,
  input  logic                                  tx_req1_valid,
  output logic                                  tx_req1_ready,
  input  logic [REQ_WIDTH-1:0]                  tx_req1_data,

  // Receive requests
  input  logic                                  rx_req0_valid,
  output logic                                  rx_req0_ready,
  input  logic [REQ_WIDTH-1:0]                  rx_req0_data,
  input  logic                                  rx_req1_valid,
  output logic                                  rx_req1_ready,
  input  logic [REQ_WIDTH-1:0]                  rx_req1_data,

  // Transmit responses
  output logic                                  tx_rsp0_valid,
  input  logic                                  tx_rsp0_ready,
  output logic [RSP_WIDTH-1:0]                  tx_rsp0_data,
  output logic                                  tx_rsp1_valid,
  input  logic                                  tx_rsp1_ready,
  output logic [RSP_WIDTH-1:0]                  tx_rsp1_data,

  // Receive responses
  output logic                                  rx_rsp0_valid,
  input  logic                                  rx_rsp0_ready,
  output logic [RSP_WIDTH-1:0]                  rx_rsp0_data,
  output logic                                  rx_rsp1_valid,
  input  logic                                  rx_rsp1_ready,
  output logic [RSP_WIDTH-1:0]                  rx_rsp1_data,

  // Host reads
  output logic                                  host_req_valid,
  input  logic                                  host_req_ready,
  output logic [63:0]                           host_req_addr,
  output logic [HOST_ID_WIDTH-1:0]              host_req_id,
  input  logic                                  host_rsp_valid,
  output logic                                  host_rsp_ready,
  input  logic [HOST_DATA_WIDTH-1:0]            host_rsp_data,
  input  logic [HOST_ID_WIDTH-1:0]              host_rsp_id,

  // Invalidate commands
  input  logic                                  cmd_valid,
  output logic                                  cmd_ready,
  input  logic [CMD_WIDTH-1:0]                  cmd_data,

  // Register port
  input  logic                                  reg_req,
  output logic                                  reg_ack,
  input  logic                                  reg_write,
  input  logic [15:0]                           reg_addr,
  input  logic [31:0]                           reg_wdata,
  output logic [31:0]                           reg_rdata
);

endmodule
