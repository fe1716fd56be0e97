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


  localparam int LANE_COUNT      = PORTS * LANES;
  localparam int RESPONSE_STORED = RSP_HADDR_LSB + ADDR_WIDTH;
  localparam int HOME_SCAN_LSB   = PIPES * PIPE_SCAN_CHAINS;
  localparam int TOP_SCAN_LSB    = HOME_SCAN_LSB + HOME_SCAN_CHAINS;

  // ----------------------------------------------------------------
  // Signals
  // ----------------------------------------------------------------

  // Reset and clocks
  logic                                         sync_rst_n;
  logic [PIPES-1:0]                             pipe_rst_n;
  logic                                         home_rst_n;
  logic                                         top_rst_n;
  logic [PIPES-1:0]                             pipe_ready;
  logic                                         home_ready;
  logic                                         home_host_read;
  logic                                         open_next;
  logic                                         open;
  logic                                         lane_enable;
  logic                                         lane_clk;
  logic [PORTS-1:0]                             port_busy_next;
  logic [PIPES-1:0]                             credit_pending_next;

  // Request lanes, transmit lanes first
  logic [LANE_COUNT-1:0]                        lane_in_valid;
  logic [LANE_COUNT-1:0]                        lane_in_ready;
  logic [LANE_COUNT-1:0][REQ_WIDTH-1:0]         lane_in_data;
  logic [LANE_COUNT-1:0]                        lane_accepted;
  logic [LANE_COUNT-1:0][PIPES-1:0]             head_target;
  logic [LANE_COUNT-1:0]                        head_taken;
  logic [LANE_COUNT-1:0][KEY_WIDTH-1:0]         head_key;
  logic [LANE_COUNT-1:0][SET_WIDTH-1:0]         head_set;
  logic [LANE_COUNT-1:0][BUCKET_WIDTH-1:0]      head_bucket;
  logic [LANE_COUNT-1:0][7:0]                   head_variant;
  logic [LANE_COUNT-1:0][ADDR_WIDTH-1:0]        head_vaddr;
  logic [LANE_COUNT-1:0]                        head_addr_error;
  logic [LANE_COUNT-1:0][15:0]                  head_length;
  logic [LANE_COUNT-1:0][7:0]                   head_access;
  logic [LANE_COUNT-1:0][23:0]                  head_domain;
  logic [LANE_COUNT-1:0]                        order_valid;
  logic [LANE_COUNT-1:0][1:0]                   order_pipe;
  logic [LANE_COUNT-1:0][23:0]                  order_tag;

  // Response lanes
  logic [LANE_COUNT-1:0]                        lane_out_valid;
  logic [LANE_COUNT-1:0]                        lane_out_ready;
  logic [LANE_COUNT-1:0][RSP_WIDTH-1:0]         lane_out_data;
  logic [LANE_COUNT-1:0]                        responded;
  logic [LANE_COUNT-1:0]                        responded_error;

  // Dispatch
  logic [PIPES-1:0][LANE_COUNT-1:0]             pipe_request;
  logic [PIPES-1:0]                             pipe_wake;
  logic [PIPES-1:0][LANE_COUNT-1:0]             pipe_grant;
  logic [LANE_COUNT-1:0][PIPES-1:0]             lane_grant;
  logic [PIPES-1:0]                             dispatch_valid;
  logic [PIPES-1:0]                             dispatch_port;
  logic [PIPES-1:0][SLOT_WIDTH-1:0]             dispatch_slot;
  logic [PIPES-1:0][KEY_WIDTH-1:0]              dispatch_key;
  logic [PIPES-1:0][SET_WIDTH-1:0]              dispatch_set;
  logic [PIPES-1:0][BUCKET_WIDTH-1:0]           dispatch_bucket;
  logic [PIPES-1:0][7:0]                        dispatch_variant;
  logic [PIPES-1:0][ADDR_WIDTH-1:0]             dispatch_vaddr;
  logic [PIPES-1:0]                             dispatch_addr_error;
  logic [PIPES-1:0][15:0]                       dispatch_length;
  logic [PIPES-1:0][7:0]                        dispatch_access;
  logic [PIPES-1:0][23:0]                       dispatch_domain;
  logic [PIPES-1:0]                             pipe_req_credit;

  // Completions
  logic [PIPES-1:0][PORTS*2-1:0]                pipe_cpl_valid;
  logic [PIPES-1:0][PORTS*2*8-1:0]              pipe_cpl_status;
  logic [PIPES-1:0][PORTS*2*ADDR_WIDTH-1:0]     pipe_cpl_haddr;
  logic [PIPES-1:0][PORTS*2-1:0]                pipe_cpl_retire;
  logic [PORTS-1:0][PIPES-1:0][1:0]             port_cpl_valid;
  logic [PORTS-1:0][PIPES-1:0][1:0][7:0]        port_cpl_status;
  logic [PORTS-1:0][PIPES-1:0][1:0][ADDR_WIDTH-1:0] port_cpl_haddr;
  logic [PORTS-1:0][PIPES-1:0][1:0]             port_cpl_retire;
  logic [PORTS-1:0]                             egress_room;
  logic [PORTS-1:0][1:0]                        retire_valid;
  logic [PORTS-1:0][1:0][RESPONSE_STORED-1:0]   retire_data;

  // Home channel
  logic [PIPES-1:0]                             pipe_fetch_valid;
  logic [PIPES-1:0][KEY_WIDTH-1:0]              pipe_fetch_key;
  logic [PIPES-1:0]                             home_fetch_valid;
  logic [PIPES*KEY_WIDTH-1:0]                   home_fetch_key;
  logic [PIPES-1:0]                             home_fill_valid;
  logic [KEY_WIDTH-1:0]                         home_fill_key;
  logic [CONTEXT_WIDTH-1:0]                     home_fill_context;
  logic [VERSION_WIDTH-1:0]                     home_fill_version;
  logic                                         home_fill_absent;
  logic [PIPES-1:0]                             pipe_fill_valid;
  logic [KEY_WIDTH-1:0]                         pipe_fill_key;
  logic [CONTEXT_WIDTH-1:0]                     pipe_fill_context;
  logic [VERSION_WIDTH-1:0]                     pipe_fill_version;
  logic                                         pipe_fill_absent;
  logic                                         home_bcast_valid;
  logic [PIPES-1:0]                             home_bcast_clear;
  logic [KEY_WIDTH-1:0]                         home_bcast_key;
  logic [BUCKET_WIDTH-1:0]                      home_bcast_bucket;
  logic [VERSION_WIDTH-1:0]                     home_bcast_version;
  logic                                         pipe_bcast_valid;
  logic [PIPES-1:0]                             pipe_bcast_clear;
  logic [KEY_WIDTH-1:0]                         pipe_bcast_key;
  logic [BUCKET_WIDTH-1:0]                      pipe_bcast_bucket;
  logic [VERSION_WIDTH-1:0]                     pipe_bcast_version;
  logic [PIPES-1:0]                             pipe_clear_done;
  logic [PIPES-1:0]                             home_clear_done;

  // Commands and registers
  logic                                         home_cmd_valid;
  logic                                         home_cmd_ready;
  logic [KEY_WIDTH-1:0]                         home_cmd_key;
  logic                                         invalidate_accepted;
  logic                                         bad_accepted;
  logic [63:0]                                  table_base;
  logic [TOP_SCAN_CHAINS-1:0]                   unused_scan_in;

  // ----------------------------------------------------------------
  // Reset and clock gate
  // ----------------------------------------------------------------

  kce_top_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .pipe_ready (pipe_ready),
    .home_ready (home_ready),
    .sync_rst_n (sync_rst_n),
    .pipe_rst_n (pipe_rst_n),
    .home_rst_n (home_rst_n),
    .top_rst_n  (top_rst_n),
    .open_next  (open_next),
    .open       (open)
  );

  // The lane clock runs while a request of either port is outstanding, while a
  // pipeline owes input credits, and through reset.
  always_ff @(posedge clk) begin
    lane_enable <= !sync_rst_n || (|port_busy_next) || (|credit_pending_next);
  end

  kce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // ----------------------------------------------------------------
  // Request and response lanes
  // ----------------------------------------------------------------

  assign lane_in_valid  = {rx_req1_valid, rx_req0_valid, tx_req1_valid, tx_req0_valid};
  assign lane_in_data   = {rx_req1_data, rx_req0_data, tx_req1_data, tx_req0_data};
  assign tx_req0_ready  = lane_in_ready[0];
  assign tx_req1_ready  = lane_in_ready[1];
  assign rx_req0_ready  = lane_in_ready[2];
  assign rx_req1_ready  = lane_in_ready[3];

  assign lane_out_ready = {rx_rsp1_ready, rx_rsp0_ready, tx_rsp1_ready, tx_rsp0_ready};
  assign tx_rsp0_valid  = lane_out_valid[0];
  assign tx_rsp1_valid  = lane_out_valid[1];
  assign rx_rsp0_valid  = lane_out_valid[2];
  assign rx_rsp1_valid  = lane_out_valid[3];
  assign tx_rsp0_data   = lane_out_data[0];
  assign tx_rsp1_data   = lane_out_data[1];
  assign rx_rsp0_data   = lane_out_data[2];
  assign rx_rsp1_data   = lane_out_data[3];

  // Completions of each port from every pipeline
  for (genvar port = 0; port < PORTS; port++) begin : g_completion
    for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
      assign port_cpl_valid[port][pipe]         = pipe_cpl_valid[pipe][port*2 +: 2];
      assign port_cpl_status[port][pipe]        = pipe_cpl_status[pipe][port*2*8 +: 2*8];
      assign port_cpl_haddr[port][pipe]         = pipe_cpl_haddr[pipe][port*2*ADDR_WIDTH +: 2*ADDR_WIDTH];
      assign pipe_cpl_retire[pipe][port*2 +: 2] = port_cpl_retire[port][pipe];
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port

    kce_top_ingress u_ingress (
      .clk             (clk),
      .rst_n           (top_rst_n),
      .open_next       (open_next),
      .in_valid        (lane_in_valid[port*LANES +: LANES]),
      .in_ready        (lane_in_ready[port*LANES +: LANES]),
      .in_data         (lane_in_data[port*LANES +: LANES]),
      .accepted        (lane_accepted[port*LANES +: LANES]),
      .head_target     (head_target[port*LANES +: LANES]),
      .head_taken      (head_taken[port*LANES +: LANES]),
      .head_key        (head_key[port*LANES +: LANES]),
      .head_set        (head_set[port*LANES +: LANES]),
      .head_bucket     (head_bucket[port*LANES +: LANES]),
      .head_variant    (head_variant[port*LANES +: LANES]),
      .head_vaddr      (head_vaddr[port*LANES +: LANES]),
      .head_addr_error (head_addr_error[port*LANES +: LANES]),
      .head_length     (head_length[port*LANES +: LANES]),
      .head_access     (head_access[port*LANES +: LANES]),
      .head_domain     (head_domain[port*LANES +: LANES]),
      .order_valid     (order_valid[port*LANES +: LANES]),
      .order_pipe      (order_pipe[port*LANES +: LANES]),
      .order_tag       (order_tag[port*LANES +: LANES]),
      .responded       (responded[port*LANES +: LANES]),
      .busy_next       (port_busy_next[port])
    );

    kce_top_order u_order (
      .clk          (lane_clk),
      .rst_n        (top_rst_n),
      .entry_valid  (order_valid[port*LANES +: LANES]),
      .entry_pipe   (order_pipe[port*LANES +: LANES]),
      .entry_tag    (order_tag[port*LANES +: LANES]),
      .cpl_valid    (port_cpl_valid[port]),
      .cpl_status   (port_cpl_status[port]),
      .cpl_haddr    (port_cpl_haddr[port]),
      .cpl_retire   (port_cpl_retire[port]),
      .room         (egress_room[port]),
      .retire_valid (retire_valid[port]),
      .retire_data  (retire_data[port])
    );

    kce_top_egress u_egress (
      .clk             (lane_clk),
      .rst_n           (top_rst_n),
      .open            (open),
      .retire_valid    (retire_valid[port]),
      .retire_data     (retire_data[port]),
      .room            (egress_room[port]),
      .out_valid       (lane_out_valid[port*LANES +: LANES]),
      .out_ready       (lane_out_ready[port*LANES +: LANES]),
      .out_data        (lane_out_data[port*LANES +: LANES]),
      .responded       (responded[port*LANES +: LANES]),
      .responded_error (responded_error[port*LANES +: LANES])
    );

  end

  // ----------------------------------------------------------------
  // Dispatch
  // ----------------------------------------------------------------

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
    for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
      assign pipe_request[pipe][lane] = head_target[lane][pipe];
      assign lane_grant[lane][pipe]   = pipe_grant[pipe][lane];
    end
    assign head_taken[lane] = |lane_grant[lane];
  end

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe

    // A grant needs a lane head aimed at the pipeline, so the OR of those
    // head registers is high in every cycle in which req_valid can be.
    assign pipe_wake[pipe] = |pipe_request[pipe];

    kce_top_dispatch u_dispatch (
      .clk                 (lane_clk),
      .rst_n               (top_rst_n),
      .lane_request        (pipe_request[pipe]),
      .lane_grant          (pipe_grant[pipe]),
      .lane_key            (head_key),
      .lane_set            (head_set),
      .lane_bucket         (head_bucket),
      .lane_variant        (head_variant),
      .lane_vaddr          (head_vaddr),
      .lane_addr_error     (head_addr_error),
      .lane_length         (head_length),
      .lane_access         (head_access),
      .lane_domain         (head_domain),
      .req_valid           (dispatch_valid[pipe]),
      .req_port            (dispatch_port[pipe]),
      .req_slot            (dispatch_slot[pipe]),
      .req_key             (dispatch_key[pipe]),
      .req_set             (dispatch_set[pipe]),
      .req_bucket          (dispatch_bucket[pipe]),
      .req_variant         (dispatch_variant[pipe]),
      .req_vaddr           (dispatch_vaddr[pipe]),
      .req_addr_error      (dispatch_addr_error[pipe]),
      .req_length          (dispatch_length[pipe]),
      .req_access          (dispatch_access[pipe]),
      .req_domain          (dispatch_domain[pipe]),
      .req_credit          (pipe_req_credit[pipe]),
      .retired             ({port_cpl_retire[1][pipe], port_cpl_retire[0][pipe]}),
      .credit_pending_next (credit_pending_next[pipe])
    );

  end

  // ----------------------------------------------------------------
  // Pipelines
  // ----------------------------------------------------------------

  kce_pipe u_pipe0 (
    .clk            (clk),
    .rst_n          (pipe_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0*PIPE_SCAN_CHAINS +: PIPE_SCAN_CHAINS]),
    .scan_out       (scan_out[0*PIPE_SCAN_CHAINS +: PIPE_SCAN_CHAINS]),
    .pipe_ready     (pipe_ready[0]),
    .req_wake       (pipe_wake[0]),
    .req_valid      (dispatch_valid[0]),
    .req_port       (dispatch_port[0]),
    .req_slot       (dispatch_slot[0]),
    .req_key        (dispatch_key[0]),
    .req_set        (dispatch_set[0]),
    .req_bucket     (dispatch_bucket[0]),
    .req_variant    (dispatch_variant[0]),
    .req_vaddr      (dispatch_vaddr[0]),
    .req_addr_error (dispatch_addr_error[0]),
    .req_length     (dispatch_length[0]),
    .req_access     (dispatch_access[0]),
    .req_domain     (dispatch_domain[0]),
    .req_credit     (pipe_req_credit[0]),
    .cpl_valid      (pipe_cpl_valid[0]),
    .cpl_status     (pipe_cpl_status[0]),
    .cpl_haddr      (pipe_cpl_haddr[0]),
    .cpl_retire     (pipe_cpl_retire[0]),
    .fetch_valid    (pipe_fetch_valid[0]),
    .fetch_key      (pipe_fetch_key[0]),
    .fill_valid     (pipe_fill_valid[0]),
    .fill_key       (pipe_fill_key),
    .fill_context   (pipe_fill_context),
    .fill_version   (pipe_fill_version),
    .fill_absent    (pipe_fill_absent),
    .bcast_valid    (pipe_bcast_valid),
    .bcast_clear    (pipe_bcast_clear[0]),
    .bcast_key      (pipe_bcast_key),
    .bcast_bucket   (pipe_bcast_bucket),
    .bcast_version  (pipe_bcast_version),
    .clear_done     (pipe_clear_done[0])
  );

  kce_pipe u_pipe1 (
    .clk            (clk),
    .rst_n          (pipe_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1*PIPE_SCAN_CHAINS +: PIPE_SCAN_CHAINS]),
    .scan_out       (scan_out[1*PIPE_SCAN_CHAINS +: PIPE_SCAN_CHAINS]),
    .pipe_ready     (pipe_ready[1]),
    .req_wake       (pipe_wake[1]),
    .req_valid      (dispatch_valid[1]),
    .req_port       (dispatch_port[1]),
    .req_slot       (dispatch_slot[1]),
    .req_key        (dispatch_key[1]),
    .req_set        (dispatch_set[1]),
    .req_bucket     (dispatch_bucket[1]),
    .req_variant    (dispatch_variant[1]),
    .req_vaddr      (dispatch_vaddr[1]),
    .req_addr_error (dispatch_addr_error[1]),
    .req_length     (dispatch_length[1]),
    .req_access     (dispatch_access[1]),
    .req_domain     (dispatch_domain[1]),
    .req_credit     (pipe_req_credit[1]),
    .cpl_valid      (pipe_cpl_valid[1]),
    .cpl_status     (pipe_cpl_status[1]),
    .cpl_haddr      (pipe_cpl_haddr[1]),
    .cpl_retire     (pipe_cpl_retire[1]),
    .fetch_valid    (pipe_fetch_valid[1]),
    .fetch_key      (pipe_fetch_key[1]),
    .fill_valid     (pipe_fill_valid[1]),
    .fill_key       (pipe_fill_key),
    .fill_context   (pipe_fill_context),
    .fill_version   (pipe_fill_version),
    .fill_absent    (pipe_fill_absent),
    .bcast_valid    (pipe_bcast_valid),
    .bcast_clear    (pipe_bcast_clear[1]),
    .bcast_key      (pipe_bcast_key),
    .bcast_bucket   (pipe_bcast_bucket),
    .bcast_version  (pipe_bcast_version),
    .clear_done     (pipe_clear_done[1])
  );

  kce_pipe u_pipe2 (
    .clk            (clk),
    .rst_n          (pipe_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*PIPE_SCAN_CHAINS +: PIPE_SCAN_CHAINS]),
    .scan_out       (scan_out[2*PIPE_SCAN_CHAINS +: PIPE_SCAN_CHAINS]),
    .pipe_ready     (pipe_ready[2]),
    .req_wake       (pipe_wake[2]),
    .req_valid      (dispatch_valid[2]),
    .req_port       (dispatch_port[2]),
    .req_slot       (dispatch_slot[2]),
    .req_key        (dispatch_key[2]),
    .req_set        (dispatch_set[2]),
    .req_bucket     (dispatch_bucket[2]),
    .req_variant    (dispatch_variant[2]),
    .req_vaddr      (dispatch_vaddr[2]),
    .req_addr_error (dispatch_addr_error[2]),
    .req_length     (dispatch_length[2]),
    .req_access     (dispatch_access[2]),
    .req_domain     (dispatch_domain[2]),
    .req_credit     (pipe_req_credit[2]),
    .cpl_valid      (pipe_cpl_valid[2]),
    .cpl_status     (pipe_cpl_status[2]),
    .cpl_haddr      (pipe_cpl_haddr[2]),
    .cpl_retire     (pipe_cpl_retire[2]),
    .fetch_valid    (pipe_fetch_valid[2]),
    .fetch_key      (pipe_fetch_key[2]),
    .fill_valid     (pipe_fill_valid[2]),
    .fill_key       (pipe_fill_key),
    .fill_context   (pipe_fill_context),
    .fill_version   (pipe_fill_version),
    .fill_absent    (pipe_fill_absent),
    .bcast_valid    (pipe_bcast_valid),
    .bcast_clear    (pipe_bcast_clear[2]),
    .bcast_key      (pipe_bcast_key),
    .bcast_bucket   (pipe_bcast_bucket),
    .bcast_version  (pipe_bcast_version),
    .clear_done     (pipe_clear_done[2])
  );

  kce_pipe u_pipe3 (
    .clk            (clk),
    .rst_n          (pipe_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*PIPE_SCAN_CHAINS +: PIPE_SCAN_CHAINS]),
    .scan_out       (scan_out[3*PIPE_SCAN_CHAINS +: PIPE_SCAN_CHAINS]),
    .pipe_ready     (pipe_ready[3]),
    .req_wake       (pipe_wake[3]),
    .req_valid      (dispatch_valid[3]),
    .req_port       (dispatch_port[3]),
    .req_slot       (dispatch_slot[3]),
    .req_key        (dispatch_key[3]),
    .req_set        (dispatch_set[3]),
    .req_bucket     (dispatch_bucket[3]),
    .req_variant    (dispatch_variant[3]),
    .req_vaddr      (dispatch_vaddr[3]),
    .req_addr_error (dispatch_addr_error[3]),
    .req_length     (dispatch_length[3]),
    .req_access     (dispatch_access[3]),
    .req_domain     (dispatch_domain[3]),
    .req_credit     (pipe_req_credit[3]),
    .cpl_valid      (pipe_cpl_valid[3]),
    .cpl_status     (pipe_cpl_status[3]),
    .cpl_haddr      (pipe_cpl_haddr[3]),
    .cpl_retire     (pipe_cpl_retire[3]),
    .fetch_valid    (pipe_fetch_valid[3]),
    .fetch_key      (pipe_fetch_key[3]),
    .fill_valid     (pipe_fill_valid[3]),
    .fill_key       (pipe_fill_key),
    .fill_context   (pipe_fill_context),
    .fill_version   (pipe_fill_version),
    .fill_absent    (pipe_fill_absent),
    .bcast_valid    (pipe_bcast_valid),
    .bcast_clear    (pipe_bcast_clear[3]),
    .bcast_key      (pipe_bcast_key),
    .bcast_bucket   (pipe_bcast_bucket),
    .bcast_version  (pipe_bcast_version),
    .clear_done     (pipe_clear_done[3])
  );

  // ----------------------------------------------------------------
  // Home channel
  // ----------------------------------------------------------------

  kce_top_channel u_channel (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .pipe_fetch_valid   (pipe_fetch_valid),
    .pipe_fetch_key     (pipe_fetch_key),
    .home_fetch_valid   (home_fetch_valid),
    .home_fetch_key     (home_fetch_key),
    .home_fill_valid    (home_fill_valid),
    .home_fill_key      (home_fill_key),
    .home_fill_context  (home_fill_context),
    .home_fill_version  (home_fill_version),
    .home_fill_absent   (home_fill_absent),
    .pipe_fill_valid    (pipe_fill_valid),
    .pipe_fill_key      (pipe_fill_key),
    .pipe_fill_context  (pipe_fill_context),
    .pipe_fill_version  (pipe_fill_version),
    .pipe_fill_absent   (pipe_fill_absent),
    .home_bcast_valid   (home_bcast_valid),
    .home_bcast_clear   (home_bcast_clear),
    .home_bcast_key     (home_bcast_key),
    .home_bcast_bucket  (home_bcast_bucket),
    .home_bcast_version (home_bcast_version),
    .pipe_bcast_valid   (pipe_bcast_valid),
    .pipe_bcast_clear   (pipe_bcast_clear),
    .pipe_bcast_key     (pipe_bcast_key),
    .pipe_bcast_bucket  (pipe_bcast_bucket),
    .pipe_bcast_version (pipe_bcast_version),
    .pipe_clear_done    (pipe_clear_done),
    .home_clear_done    (home_clear_done)
  );

  // ----------------------------------------------------------------
  // Home
  // ----------------------------------------------------------------

  kce_home u_home (
    .clk            (clk),
    .rst_n          (home_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[HOME_SCAN_LSB +: HOME_SCAN_CHAINS]),
    .scan_out       (scan_out[HOME_SCAN_LSB +: HOME_SCAN_CHAINS]),
    .home_ready     (home_ready),
    .table_base     (table_base),
    .fetch_valid    (home_fetch_valid),
    .fetch_key      (home_fetch_key),
    .fill_valid     (home_fill_valid),
    .fill_key       (home_fill_key),
    .fill_context   (home_fill_context),
    .fill_version   (home_fill_version),
    .fill_absent    (home_fill_absent),
    .cmd_valid      (home_cmd_valid),
    .cmd_ready      (home_cmd_ready),
    .cmd_key        (home_cmd_key),
    .bcast_valid    (home_bcast_valid),
    .bcast_clear    (home_bcast_clear),
    .bcast_key      (home_bcast_key),
    .bcast_bucket   (home_bcast_bucket),
    .bcast_version  (home_bcast_version),
    .clear_done     (home_clear_done),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_addr  (host_req_addr),
    .host_req_id    (host_req_id),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_id    (host_rsp_id),
    .host_read      (home_host_read)
  );

  // ----------------------------------------------------------------
  // Commands and registers
  // ----------------------------------------------------------------

  kce_top_command u_command (
    .clk                 (clk),
    .rst_n               (top_rst_n),
    .open_next           (open_next),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_data            (cmd_data),
    .home_valid          (home_cmd_valid),
    .home_ready          (home_cmd_ready),
    .home_key            (home_cmd_key),
    .invalidate_accepted (invalidate_accepted),
    .bad_accepted        (bad_accepted)
  );

  kce_top_registers u_registers (
    .clk                 (clk),
    .rst_n               (top_rst_n),
    .open                (open),
    .reg_req             (reg_req),
    .reg_ack             (reg_ack),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .tx_accepted         (lane_accepted[0 +: LANES]),
    .rx_accepted         (lane_accepted[LANES +: LANES]),
    .invalidate_accepted (invalidate_accepted),
    .bad_accepted        (bad_accepted),
    .host_read           (home_host_read),
    .error_responses     (responded_error),
    .table_base          (table_base)
  );

  // ----------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------

  // The top's own chains are stitched by the flow after synthesis.
  assign unused_scan_in                                  = scan_in[TOP_SCAN_LSB +: TOP_SCAN_CHAINS];
  assign scan_out[TOP_SCAN_LSB +: TOP_SCAN_CHAINS]       = '0;

endmodule
