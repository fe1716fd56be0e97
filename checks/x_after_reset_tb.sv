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
  localparam int RESPONSE_LIMIT = 300;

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
  logic [3:0]                  req_valid = '0;
  logic [REQ_WIDTH-1:0]        req_data[4];
  logic                        host_rsp_valid = 1'b0;
  logic [HOST_DATA_WIDTH-1:0]  host_rsp_data = 'x;
  logic [HOST_ID_WIDTH-1:0]    host_rsp_id = 'x;

  initial for (int lane = 0; lane < 4; lane++) req_data[lane] = 'x;

  always #0.476 clk = ~clk;

  // Stimulus
  // Ready inputs are high, and every data input is unknown while its valid
  // is low, because no control output may depend on data without a valid.
  kce_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        ({SCAN_CHAINS{1'bx}}),
    .scan_out       (scan_out),
    .tx_req0_valid  (req_valid[0]),
    .tx_req0_ready  (tx_req0_ready),
    .tx_req0_data   (req_data[0]),
    .tx_req1_valid  (req_valid[1]),
    .tx_req1_ready  (tx_req1_ready),
    .tx_req1_data   (req_data[1]),
    .rx_req0_valid  (req_valid[2]),
    .rx_req0_ready  (rx_req0_ready),
    .rx_req0_data   (req_data[2]),
    .rx_req1_valid  (req_valid[3]),
    .rx_req1_ready  (rx_req1_ready),
    .rx_req1_data   (req_data[3]),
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
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_id    (host_rsp_id),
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
  int reads = 0;
  int answers = 0;
  int responses = 0;
  bit answer_taken = 0;
  logic [HOST_ID_WIDTH-1:0] read_ids[$];

  // Host memory
  // Every read is answered in the next cycle with one present entry
  // (rights 0xFF, host page 1, one page), which the request below passes.
  // Outputs are sampled at the falling edge, so a valid seen there with
  // its ready transfers at the next rising edge.
  always @(negedge clk) begin
    if (answer_taken) begin
      host_rsp_valid = 1'b0;
      host_rsp_id    = 'x;
      host_rsp_data  = 'x;
      answers++;
    end
    if (host_req_valid === 1'b1) begin
      read_ids.push_back(host_req_id);
      reads++;
    end
    if (!host_rsp_valid && read_ids.size() > 0) begin
      host_rsp_valid = 1'b1;
      host_rsp_id    = read_ids.pop_front();
      host_rsp_data  = '0;
      host_rsp_data[39:32]  = 8'hFF;
      host_rsp_data[76]     = 1'b1;
      host_rsp_data[112]    = 1'b1;
      host_rsp_data[HOST_PRESENT_BIT] = 1'b1;
    end
    answer_taken = host_rsp_valid && host_rsp_ready === 1'b1;
    responses += int'(tx_rsp0_valid === 1'b1) + int'(tx_rsp1_valid === 1'b1)
               + int'(rx_rsp0_valid === 1'b1) + int'(rx_rsp1_valid === 1'b1);
  end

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

    // One request to each pipeline
    // Keys 0 to 3 hash to pipelines 0 to 3. Each misses, issues through P1,
    // fetches from the home, reads the host and replays after the fill.
    if (open_cycle >= 0) begin
      @(negedge clk);
      for (int lane = 0; lane < 4; lane++) begin
        req_data[lane]                    = '0;
        req_data[lane][REQ_KEY_LSB +: 24] = 24'(lane);
        req_data[lane][REQ_TAG_LSB +: 24] = 24'(lane + 1);
      end
      req_valid = 4'hF;
      if ({tx_req0_ready, tx_req1_ready, rx_req0_ready, rx_req1_ready} !== 4'hF)
        $display("FAIL: a request lane was not ready when the requests were sent");
      @(negedge clk);
      req_valid = '0;
      for (int lane = 0; lane < 4; lane++) req_data[lane] = 'x;
      for (int wait_cycles = 0; wait_cycles < RESPONSE_LIMIT && responses < 4; wait_cycles++) @(posedge clk);
    end
    repeat (IDLE_CYCLES) @(posedge clk);

    if (open_cycle < 0) $display("FAIL: the ready outputs were not all high %0d cycles after reset", OPEN_LIMIT);
    if (ack_cycle < 0) $display("FAIL: no reg_ack to a STATUS read");
    if (reads != 4 || answers != 4) $display("FAIL: %0d host reads and %0d answers for four missing keys", reads, answers);
    if (responses != 4) $display("FAIL: %0d responses to four requests", responses);
    $display("FIGURE checked_cycles %0d", cycle - SETTLE_CYCLES);
    $display("FIGURE unknown_samples %0d", unknown_samples);
    $display("FIGURE open_cycle %0d", open_cycle);
    $display("FIGURE host_reads %0d", reads);
    $display("FIGURE responses %0d", responses);
    if (unknown_samples == 0 && open_cycle >= 0 && ack_cycle >= 0 && reads == 4 && answers == 4 && responses == 4)
      $display("X AFTER RESET PASS");
    else $display("X AFTER RESET FAIL");
    $finish;
  end

endmodule
