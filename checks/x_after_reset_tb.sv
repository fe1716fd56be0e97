// ------------------------------------------------------------------
// x_after_reset_tb.sv
// Four-state reset of kce_top from an unknown start
// ------------------------------------------------------------------

module x_after_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import kce_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int OPEN_LIMIT = 300;
  localparam int IDLE_CYCLES = 200;

  logic                        clk = 1'b0;
  logic                        rst_n;
  logic [SCAN_CHAINS-1:0]      scan_out;
  logic                        tx_req0_ready, tx_req1_ready, rx_req0_ready, rx_req1_ready;
  logic                        tx_rsp0_valid, tx_rsp1_valid, rx_rsp0_valid, rx_rsp1_valid;
  logic [RSP_WIDTH-1:0]        tx_rsp0_data, tx_rsp1_data, rx_rsp0_data, rx_rsp1_data;
  logic                        host_req_valid, host_rsp_ready, cmd_ready, reg_ack;
  logic [63:0]                 host_req_addr;
  logic [HOST_ID_WIDTH-1:0]    host_req_id;
  logic [31:0]                 reg_rdata;
  logic                        reg_req;
  logic [15:0]                 reg_addr;

  always #0.476 clk = ~clk;

  // Stimulus
  // Valid inputs are low and ready inputs high; every data input stays
  // unknown, because no control output may depend on data without a valid.
  kce_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        ({SCAN_CHAINS{1'bx}}),
    .scan_out       (scan_out),
    .tx_req0_valid  (1'b0),
    .tx_req0_ready  (tx_req0_ready),
    .tx_req0_data   ({REQ_WIDTH{1'bx}}),
    .tx_req1_valid  (1'b0),
    .tx_req1_ready  (tx_req1_ready),
    .tx_req1_data   ({REQ_WIDTH{1'bx}}),
    .rx_req0_valid  (1'b0),
    .rx_req0_ready  (rx_req0_ready),
    .rx_req0_data   ({REQ_WIDTH{1'bx}}),
    .rx_req1_valid  (1'b0),
    .rx_req1_ready  (rx_req1_ready),
    .rx_req1_data   ({REQ_WIDTH{1'bx}}),
    .tx_rsp0_valid  (tx_rsp0_valid),
    .tx_rsp0_ready  (1'b1),
    .tx_rsp0_data   (tx_rsp0_data),
    .tx_rsp1_valid  (tx_rsp1_valid),
    .tx_rsp1_ready  (1'b1),
    .tx_rsp1_data   (tx_rsp1_data),
    .rx_rsp0_valid  (rx_rsp0_valid),
    .rx_rsp0_ready  (1'b1),
    .rx_rsp0_data   (rx_rsp0_data),
    .rx_rsp1_valid  (rx_rsp1_valid),
    .rx_rsp1_ready  (1'b1),
    .rx_rsp1_data   (rx_rsp1_data),
    .host_req_valid (host_req_valid),
    .host_req_ready (1'b1),
    .host_req_addr  (host_req_addr),
    .host_req_id    (host_req_id),
    .host_rsp_valid (1'b0),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  ({HOST_DATA_WIDTH{1'bx}}),
    .host_rsp_id    ({HOST_ID_WIDTH{1'bx}}),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .cmd_data       ({CMD_WIDTH{1'bx}}),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (1'b0),
    .reg_addr       (reg_addr),
    .reg_wdata      (32'bx),
    .reg_rdata      (reg_rdata)
  );

  // Reset generation
  // It has no reset by design and may start at any value, so a zero is
  // deposited at time zero. Every other register starts unknown.
  initial begin
    force dut.u_home.generation = '0;
    #0.1;
    release dut.u_home.generation;
  end

  logic [11:0] controls;
  assign controls = {tx_req0_ready, tx_req1_ready, rx_req0_ready, rx_req1_ready,
                     tx_rsp0_valid, tx_rsp1_valid, rx_rsp0_valid, rx_rsp1_valid,
                     host_req_valid, host_rsp_ready, cmd_ready, reg_ack};
  string names [12] = '{"tx_req0_ready", "tx_req1_ready", "rx_req0_ready", "rx_req1_ready",
                        "tx_rsp0_valid", "tx_rsp1_valid", "rx_rsp0_valid", "rx_rsp1_valid",
                        "host_req_valid", "host_rsp_ready", "cmd_ready", "reg_ack"};

  int cycle = 0;
  int unknown_samples = 0;
  int open_cycle = -1;
  int ack_cycle = -1;
  bit checking = 0;

  // Every control output known, each cycle from the settle point on
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      for (int i = 0; i < 12; i++) begin
        if (controls[11 - i] !== 1'b0 && controls[11 - i] !== 1'b1) begin
          if (unknown_samples < 20) $display("FAIL: cycle %0d: %s is %b", cycle, names[i], controls[11 - i]);
          unknown_samples++;
        end
      end
    end
  end

  initial begin
    rst_n    = 1'b0;
    reg_req  = 1'b0;
    reg_addr = 16'h0004;
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    rst_n = 1'b1;

    // Ports open after the sweep
    for (int wait_cycles = 0; wait_cycles < OPEN_LIMIT && open_cycle < 0; wait_cycles++) begin
      @(posedge clk);
      if (tx_req0_ready === 1'b1 && tx_req1_ready === 1'b1 && rx_req0_ready === 1'b1 && rx_req1_ready === 1'b1
          && host_rsp_ready === 1'b1 && cmd_ready === 1'b1) open_cycle = wait_cycles + 1;
    end

    // STATUS read, so reg_ack is seen through an access
    reg_req = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 8 && ack_cycle < 0; wait_cycles++) begin
      @(posedge clk);
      if (reg_ack === 1'b1) ack_cycle = wait_cycles + 1;
    end
    reg_req = 1'b0;
    repeat (IDLE_CYCLES) @(posedge clk);

    if (open_cycle < 0) $display("FAIL: the ready outputs were not all high %0d cycles after reset", OPEN_LIMIT);
    if (ack_cycle < 0) $display("FAIL: no reg_ack to a STATUS read");
    $display("FIGURE checked_cycles %0d", cycle - SETTLE_CYCLES);
    $display("FIGURE unknown_samples %0d", unknown_samples);
    $display("FIGURE open_cycle %0d", open_cycle);
    if (unknown_samples == 0 && open_cycle >= 0 && ack_cycle >= 0) $display("X AFTER RESET PASS");
    else $display("X AFTER RESET FAIL");
    $finish;
  end

endmodule
