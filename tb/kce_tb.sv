// ------------------------------------------------------------------
// kce_tb.sv
// Self-checking top-level testbench of kce_top
// ------------------------------------------------------------------

module kce_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import kce_tb_pkg::*;
  import kce_host_table_pkg::*;
  import kce_ref_model_pkg::*;

  typedef struct packed {
    request_t req;
    int       at_cycle;
    int       serial;
  } lane_item_t;

  typedef struct packed {
    request_t req;
    int       accepted;
    int       serial;
    int       lane;
  } outstanding_t;

  typedef struct packed {
    command_t cmd;
    int       at_cycle;
  } command_item_t;

  localparam int INTENT_OK      = 0;
  localparam int INTENT_VARIANT = 1;
  localparam int INTENT_DOMAIN  = 2;
  localparam int INTENT_ACCESS  = 3;
  localparam int INTENT_BOUNDS  = 4;
  localparam int INTENT_ADDRESS = 5;
  localparam int INTENT_RANDOM  = 6;

  // ================================================================
  // Ports of the engine
  // ================================================================

  logic                    clk;
  logic                    rst_n;
  logic [LANES-1:0]        req_valid;
  wire  [LANES-1:0]        req_ready;
  logic [LANES-1:0][167:0] req_data;
  wire  [LANES-1:0]        rsp_valid;
  logic [LANES-1:0]        rsp_ready;
  wire  [LANES-1:0][95:0]  rsp_data;
  wire                     host_req_valid;
  wire                     host_req_ready;
  wire  [63:0]             host_req_addr;
  wire  [7:0]              host_req_id;
  wire                     host_rsp_valid;
  wire                     host_rsp_ready;
  wire  [255:0]            host_rsp_data;
  wire  [7:0]              host_rsp_id;
  logic                    cmd_valid;
  wire                     cmd_ready;
  logic [63:0]             cmd_data;
  logic                    reg_req;
  wire                     reg_ack;
  logic                    reg_write;
  logic [15:0]             reg_addr;
  logic [31:0]             reg_wdata;
  wire  [31:0]             reg_rdata;
  logic                    scan_en;
  logic [123:0]            scan_in;
  wire  [123:0]            scan_out;

  kce_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tx_req0_valid  (req_valid[0]),
    .tx_req0_ready  (req_ready[0]),
    .tx_req0_data   (req_data[0]),
    .tx_req1_valid  (req_valid[1]),
    .tx_req1_ready  (req_ready[1]),
    .tx_req1_data   (req_data[1]),
    .rx_req0_valid  (req_valid[2]),
    .rx_req0_ready  (req_ready[2]),
    .rx_req0_data   (req_data[2]),
    .rx_req1_valid  (req_valid[3]),
    .rx_req1_ready  (req_ready[3]),
    .rx_req1_data   (req_data[3]),
    .tx_rsp0_valid  (rsp_valid[0]),
    .tx_rsp0_ready  (rsp_ready[0]),
    .tx_rsp0_data   (rsp_data[0]),
    .tx_rsp1_valid  (rsp_valid[1]),
    .tx_rsp1_ready  (rsp_ready[1]),
    .tx_rsp1_data   (rsp_data[1]),
    .rx_rsp0_valid  (rsp_valid[2]),
    .rx_rsp0_ready  (rsp_ready[2]),
    .rx_rsp0_data   (rsp_data[2]),
    .rx_rsp1_valid  (rsp_valid[3]),
    .rx_rsp1_ready  (rsp_ready[3]),
    .rx_rsp1_data   (rsp_data[3]),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_addr  (host_req_addr),
    .host_req_id    (host_req_id),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_id    (host_rsp_id),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  kce_host_model u_host (
    .clk            (clk),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_addr  (host_req_addr),
    .host_req_id    (host_req_id),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_id    (host_rsp_id)
  );

  // ================================================================
  // Bench state
  // ================================================================

  real           period_ns;
  string         test_name;
  int            seed;
  int            cycle;
  int            cycle_limit;
  int            errors;
  bit            ending;
  logic [63:0]   random_state;
  kce_host_table table_h;
  kce_ref_model  ref_model;

  // Request lanes
  lane_item_t    lane_queue[LANES][$];
  lane_item_t    lane_current[LANES];
  bit            lane_presenting[LANES];
  int            lane_gap_percent;
  bit            lane_keep_valid;
  int            lane_first_ready[LANES];
  int            next_serial;
  outstanding_t  scoreboard[2][$];

  // Response lanes
  int               rsp_ready_percent[LANES];
  bit [LANES-1:0]   rsp_waiting;
  logic [95:0]      rsp_waiting_data[LANES];

  // Commands
  command_item_t command_queue[$];
  command_item_t command_current;
  bit            command_presenting;
  int            command_gap_percent;
  int            last_command_cycle;

  // Reset tracking
  bit            in_reset;
  bit            ports_open;
  int            resets_seen;
  int            reset_fall;
  int            reset_rise;
  int            open_cycle;
  bit [5:0]      ready_seen;
  bit            open_reported;

  // Register port
  bit            reg_busy;
  bit            reg_done;
  bit            reg_ack_last;
  int            reg_start;
  logic [31:0]   reg_result;

  // Counts since the last reset, as the engine's counters keep them
  int            count_tx;
  int            count_rx;
  int            count_invalidates;
  int            count_bad;
  int            count_errors;

  // Run statistics
  int            accepted_total;
  int            transfers_total;
  int            responses_checked;
  int            stale_answers;
  int            status_seen[8];
  int            request_stalls[LANES];
  int            command_stalls;
  int            host_rsp_stalls;
  int            max_outstanding[2];

  // Per-request results, by serial
  int            result_accepted[int];
  int            result_latency[int];
  logic [7:0]    result_status[int];
  request_t      result_request[int];
  response_t     result_response[int];

  bit            key_used[int];
  bit            started;

  // Oldest entry that fits the latest response to each key on each port
  int            pair_written[int];
  int            pair_accepted[int];

  // Progress bound of the oldest request of each port, 0 when off
  int            response_bound;
  bit            bound_missed[int];

  // ================================================================
  // Utilities
  // ================================================================

  function automatic void end_run();
    int total;
    if (ending)
      return;
    ending = 1'b1;
    total  = errors + u_host.errors;
    $display("SUMMARY test %s seed %0d: %0d requests, %0d responses checked (%0d from a stale window), %0d host reads, %0d cycles",
             test_name, seed, accepted_total, responses_checked, stale_answers, u_host.reads_total, cycle);
    $display("SUMMARY stalls: request lanes %0d %0d %0d %0d, commands %0d, host data %0d; most waiting per port %0d %0d; most host reads in flight %0d",
             request_stalls[0], request_stalls[1], request_stalls[2], request_stalls[3],
             command_stalls, host_rsp_stalls, max_outstanding[0], max_outstanding[1], u_host.max_in_flight);
    $display("SUMMARY statuses OK %0d, KEY_INVALID %0d, VARIANT %0d, DOMAIN %0d, ACCESS %0d, BOUNDS %0d, ADDRESS %0d, other %0d",
             status_seen[0], status_seen[1], status_seen[2], status_seen[3], status_seen[4], status_seen[5],
             status_seen[6], status_seen[7]);
    $display("FIGURE cycles %0d", cycle);
    if (total == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", total);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic logic [63:0] random64();
    random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
    return mix64(random_state);
  endfunction

  function automatic int random_below(int limit);
    logic [63:0] value;
    value = random64();
    return (limit <= 1) ? 0 : int'(value % 64'(limit));
  endfunction

  function automatic real edge_ns(int at_cycle);
    return (real'(at_cycle) - 0.5) * period_ns;
  endfunction

  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  // ================================================================
  // Port process: every handshake is sampled here, at the rising edge
  // ================================================================

  function automatic void reset_flush();
    scoreboard[0].delete();
    scoreboard[1].delete();
    rsp_waiting       = '0;
    count_tx          = 0;
    count_rx          = 0;
    count_invalidates = 0;
    count_bad         = 0;
    count_errors      = 0;
    pair_written.delete();
    pair_accepted.delete();
  endfunction

  function automatic void step_reset();
    bit any_ready;
    bit any_valid;
    bit quiet;
    any_ready = (|req_ready) || cmd_ready || host_rsp_ready;
    any_valid = (|rsp_valid) || host_req_valid || reg_ack;
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset      = 1'b1;
        reset_fall    = cycle;
        resets_seen++;
        ports_open    = 1'b0;
        open_reported = 1'b0;
        ready_seen    = '0;
        table_h.note_reset(cycle);
        reset_flush();
      end
    end else if (in_reset) begin
      in_reset   = 1'b0;
      reset_rise = cycle;
    end
    if (resets_seen == 0)
      return;
    if (ports_open) begin
      if (cycle <= reset_rise + OPEN_CYCLES_MAX) begin
        ready_seen |= {cmd_ready, host_rsp_ready, req_ready};
        if (cycle == reset_rise + OPEN_CYCLES_MAX && ready_seen != 6'h3F)
          error($sformatf("ready outputs %b (cmd, host data, lanes) not all high within %0d cycles of reset",
                          ready_seen, OPEN_CYCLES_MAX));
      end
      return;
    end
    quiet = cycle >= reset_fall + RESET_QUIET_CYCLES;
    if (quiet && any_valid)
      error($sformatf("valid output or reg_ack high during reset or sweep (responses %b, host read %b, reg_ack %b)",
                      rsp_valid, host_req_valid, reg_ack));
    if (!in_reset && any_ready) begin
      ports_open = 1'b1;
      open_cycle = cycle;
      ready_seen = {cmd_ready, host_rsp_ready, req_ready};
    end else if (quiet && any_ready)
      error($sformatf("ready output high during reset (lanes %b, cmd %b, host data %b)",
                      req_ready, cmd_ready, host_rsp_ready));
    if (!in_reset && !ports_open && !open_reported && cycle > reset_rise + OPEN_CYCLES_MAX) begin
      open_reported = 1'b1;
      error($sformatf("ports still closed %0d cycles after reset", OPEN_CYCLES_MAX));
    end
  endfunction

  function automatic bit discarding();
    return resets_seen == 0 || in_reset || !ports_open || cycle < reset_fall + RESET_QUIET_CYCLES;
  endfunction

  function automatic void accept_request(int lane);
    outstanding_t o;
    int           port;
    int           waiting;
    port       = lane / 2;
    o.req      = lane_current[lane].req;
    o.accepted = cycle;
    o.serial   = lane_current[lane].serial;
    o.lane     = lane;
    scoreboard[port].push_back(o);
    result_accepted[o.serial] = cycle;
    accepted_total++;
    if (port == 0)
      count_tx++;
    else
      count_rx++;
    if (o.req.address[63:48] == 16'd0) begin
      table_h.requested[int'(o.req.key)]    = 1'b1;
      table_h.requested_at[int'(o.req.key)] = cycle;
    end
    waiting = scoreboard[port].size();
    if (waiting > max_outstanding[port])
      max_outstanding[port] = waiting;
  endfunction

  task step_requests();
    bit drop;
    bit may_present;
    drop = discarding();
    for (int lane = 0; lane < LANES; lane++) begin
      if (req_ready[lane] && ports_open && !in_reset && lane_first_ready[lane] < reset_rise)
        lane_first_ready[lane] = cycle;
      if (req_valid[lane] && req_ready[lane]) begin
        if (!drop)
          accept_request(lane);
        lane_presenting[lane] = 1'b0;
      end else if (req_valid[lane] && ports_open && !in_reset)
        request_stalls[lane]++;
      if (lane_presenting[lane] && in_reset && !lane_keep_valid)
        lane_presenting[lane] = 1'b0;
      may_present = !in_reset || (lane_keep_valid && cycle >= reset_fall + RESET_QUIET_CYCLES);
      if (!lane_presenting[lane] && may_present && lane_queue[lane].size() > 0 &&
          lane_queue[lane][0].at_cycle <= cycle + 1 && random_below(100) >= lane_gap_percent) begin
        lane_current[lane]    = lane_queue[lane].pop_front();
        lane_presenting[lane] = 1'b1;
      end
      req_valid[lane] <= lane_presenting[lane];
      req_data[lane]  <= lane_current[lane].req;
    end
  endtask

  function automatic void match_response(int port, int lane);
    outstanding_t o;
    response_t    got;
    string        reason;
    int           which;
    got = rsp_data[lane];
    if (scoreboard[port].size() == 0) begin
      error($sformatf("response on lane %0d (tag %06h, %s) without a request", lane, got.tag,
                      status_name(got.status)));
      return;
    end
    o = scoreboard[port].pop_front();
    result_latency[o.serial]  = cycle - o.accepted;
    result_status[o.serial]   = got.status;
    result_request[o.serial]  = o.req;
    result_response[o.serial] = got;
    responses_checked++;
    status_seen[got.status < 8 ? got.status : 7]++;
    if (got.status != STATUS_OK)
      count_errors++;
    if (got.tag != o.req.tag) begin
      error($sformatf("port %0d order: lane %0d returned tag %06h, the oldest request has tag %06h (key %06h, accepted cycle %0d)",
                      port, lane, got.tag, o.req.tag, o.req.key, o.accepted));
      return;
    end
    if (!ref_model.check(o.req, o.accepted, cycle, got, reason, which))
      error($sformatf("key %06h tag %06h accepted cycle %0d on lane %0d: %s",
                      o.req.key, o.req.tag, o.accepted, o.lane, reason));
    else begin
      if (ref_model.may_be_stale(int'(o.req.key), o.accepted, cycle))
        stale_answers++;
      match_pair(port, o, got);
    end
  endfunction

  // Of two requests to one key on one port, the later one is not answered
  // from an older entry, unless an invalidate of the key is accepted between them
  function automatic void match_pair(int port, outstanding_t o, response_t got);
    entry_list_t allowed;
    int          written;
    int          oldest;
    int          oldest_after;
    int          id;
    int          key;
    key          = int'(o.req.key);
    id           = port * (1 << 24) + key;
    oldest       = -1;
    oldest_after = -1;
    allowed      = ref_model.allowed_entries(key, o.accepted, cycle);
    foreach (allowed[i])
      if (kce_ref_model::respond(allowed[i], o.req) == got) begin
        written = table_h.written_at(key, allowed[i], cycle);
        if (oldest < 0 || written < oldest)
          oldest = written;
        if (pair_written.exists(id) && written >= pair_written[id] && (oldest_after < 0 || written < oldest_after))
          oldest_after = written;
      end
    if (pair_accepted.exists(id) && !table_h.invalidated_between(key, pair_accepted[id], o.accepted)) begin
      if (oldest_after < 0)
        error($sformatf("port %0d key %06h: request accepted at cycle %0d answered from an older entry than the one accepted at %0d",
                        port, o.req.key, o.accepted, pair_accepted[id]));
      else
        oldest = oldest_after;
    end
    pair_written[id]  = oldest;
    pair_accepted[id] = o.accepted;
  endfunction

  task step_responses();
    bit fresh0;
    bit fresh1;
    int l0;
    int l1;
    if (discarding()) begin
      rsp_waiting = '0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        l0 = 2 * port;
        l1 = 2 * port + 1;
        for (int lane = l0; lane <= l1; lane++)
          if (rsp_waiting[lane] && (!rsp_valid[lane] || rsp_data[lane] != rsp_waiting_data[lane]))
            error($sformatf("response lane %0d dropped or changed before it was transferred", lane));
        fresh0 = rsp_valid[l0] && !rsp_waiting[l0];
        fresh1 = rsp_valid[l1] && !rsp_waiting[l1];
        if (fresh0 || fresh1) begin
          if (rsp_waiting[l0] || rsp_waiting[l1])
            error($sformatf("port %0d presented a new response while an older one waits", port));
          else if (fresh1 && !rsp_valid[l0])
            error($sformatf("port %0d presented a single response on lane 1", port));
          if (fresh0)
            match_response(port, l0);
          if (fresh1)
            match_response(port, l1);
        end
        for (int lane = l0; lane <= l1; lane++) begin
          if (rsp_valid[lane] && rsp_ready[lane])
            transfers_total++;
          rsp_waiting[lane]      = rsp_valid[lane] && !rsp_ready[lane];
          rsp_waiting_data[lane] = rsp_data[lane];
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++)
      rsp_ready[lane] <= random_below(100) < rsp_ready_percent[lane];
  endtask

  function automatic void accept_command(command_t c);
    last_command_cycle = cycle;
    if (c.opcode == OPCODE_INVALIDATE) begin
      table_h.note_invalidate(int'(c.key), cycle);
      count_invalidates++;
    end else
      count_bad++;
  endfunction

  task step_commands();
    bit may_present;
    if (cmd_valid && cmd_ready) begin
      if (!discarding())
        accept_command(command_current.cmd);
      command_presenting = 1'b0;
    end else if (cmd_valid && ports_open && !in_reset)
      command_stalls++;
    if (command_presenting && in_reset && !lane_keep_valid)
      command_presenting = 1'b0;
    may_present = !in_reset || (lane_keep_valid && cycle >= reset_fall + RESET_QUIET_CYCLES);
    if (!command_presenting && may_present && command_queue.size() > 0 &&
        command_queue[0].at_cycle <= cycle + 1 && random_below(100) >= command_gap_percent) begin
      command_current    = command_queue.pop_front();
      command_presenting = 1'b1;
    end
    cmd_valid <= command_presenting;
    cmd_data  <= command_current.cmd;
  endtask

  function automatic void step_register();
    int delay;
    if (reg_req && !reg_busy) begin
      reg_busy  = 1'b1;
      reg_start = cycle;
    end
    if (reg_ack && resets_seen > 0 && ports_open) begin
      if (reg_ack_last)
        error("reg_ack high for more than one cycle");
      else if (!reg_busy || !reg_req)
        error("reg_ack without a register access");
      else begin
        delay = cycle - reg_start;
        if (delay < REG_ACK_MIN || delay > REG_ACK_MAX)
          error($sformatf("reg_ack %0d cycles after reg_req rose, address %04h", delay, reg_addr));
        reg_result = reg_rdata;
        reg_done   = 1'b1;
      end
    end
    reg_ack_last = reg_ack;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    step_reset();
    step_requests();
    step_responses();
    step_commands();
    step_register();
    if (host_rsp_valid && !host_rsp_ready && ports_open)
      host_rsp_stalls++;
  end

  always @(negedge clk) begin
    if (errors + u_host.errors >= 10) begin
      $display("stopping after %0d errors", errors + u_host.errors);
      end_run();
    end
    if (cycle > cycle_limit) begin
      error($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      end_run();
    end
    if (response_bound > 0 && !ending)
      check_response_bound();
  end

  // ================================================================
  // Test helpers
  // ================================================================

  function automatic int send(int lane, request_t r, int at_cycle = 0);
    lane_item_t item;
    next_serial++;
    r.tag         = next_serial[23:0];
    item.req      = r;
    item.at_cycle = at_cycle;
    item.serial   = next_serial;
    lane_queue[lane].push_back(item);
    return next_serial;
  endfunction

  function automatic void send_command(logic [7:0] opcode, logic [23:0] key, int at_cycle = 0,
                             logic [31:0] reserved = 32'd0);
    command_item_t item;
    item.cmd.opcode   = opcode;
    item.cmd.key      = key;
    item.cmd.reserved = reserved;
    item.at_cycle     = at_cycle;
    command_queue.push_back(item);
  endfunction

  // Host memory changes take effect from the next rising edge
  function automatic void change_entry(logic [23:0] key, entry_t e);
    table_h.write(int'(key), e, cycle + 1);
  endfunction

  function automatic entry_t fresh_entry(logic [23:0] key, bit present);
    entry_t e;
    e = seeded_entry(random64(), key);
    e.present = present;
    return e;
  endfunction

  // Unused key of a pipe, with its table entry present or absent
  function automatic logic [23:0] new_key(int pipe, int present = 1);
    logic [23:0] key;
    entry_t      e;
    for (int tries = 0; tries < 10000; tries++) begin
      key      = 24'(random_below(1 << 24));
      key[1:0] = key[1:0] ^ 2'(key_pipe(key) ^ pipe);
      e        = table_h.current(int'(key));
      if (!key_used.exists(int'(key)) && (present < 0 || e.present == present[0])) begin
        key_used[int'(key)] = 1'b1;
        return key;
      end
    end
    error("no unused key found");
    return 24'd0;
  endfunction

  // Table contents of a key that no request has used yet
  function automatic void claim_key(logic [23:0] key, entry_t e);
    if (table_h.writes.exists(int'(key)) || table_h.requested.exists(int'(key)))
      error($sformatf("key %06h claimed after use", key));
    key_used[int'(key)] = 1'b1;
    table_h.set_initial(int'(key), e);
  endfunction

  // Unused keys of the first key's bucket and pipeline, with present entries
  function automatic void bucket_group(logic [23:0] first, int size, ref logic [23:0] group[$]);
    logic [10:0] step;
    logic [23:0] key;
    group.push_back(first);
    for (int tries = 0; tries < 100000 && group.size() < size; tries++) begin
      step = 11'(1 + random_below(2047));
      key  = first ^ {2'b00, step, step};
      if (key_pipe(key) == key_pipe(first) && key_bucket(key) == key_bucket(first) &&
          !key_used.exists(int'(key))) begin
        claim_key(key, fresh_entry(key, 1'b1));
        group.push_back(key);
      end
    end
    if (group.size() < size)
      error($sformatf("only %0d keys found in the bucket of key %06h", group.size(), first));
  endfunction

  function automatic logic [15:0] random_length();
    return (random_below(4) == 0) ? 16'(random_below(65536)) : 16'(random_below(256));
  endfunction

  // Request to a key, built from its current table entry
  function automatic request_t make_request(logic [23:0] key, int intent);
    request_t    r;
    entry_t      e;
    logic [65:0] base;
    logic [65:0] limit;
    logic [65:0] top;
    logic [65:0] room;
    logic [65:0] address;
    logic [7:0]  missing;
    int          bit_index;
    e         = table_h.current(int'(key));
    r         = '0;
    r.key     = key;
    r.variant = e.variant;
    r.domain  = e.domain;
    r.access  = e.rights & 8'(random_below(256));
    base      = {18'd0, e.vpage, 12'd0};
    limit     = base + {38'd0, e.pages, 12'd0};
    top       = (limit > 66'h1_0000_0000_0000) ? 66'h1_0000_0000_0000 : limit;
    if (top > base) begin
      address   = base + ({2'd0, random64()} % (top - base));
      room      = limit - address;
      r.address = address[63:0];
      r.length  = random_length();
      if ({50'd0, r.length} > room)
        r.length = room[15:0];
    end else begin
      r.address = base[63:0];
      r.length  = 16'd0;
    end
    case (intent)
      INTENT_VARIANT: r.variant = r.variant ^ 8'(1 + random_below(255));
      INTENT_DOMAIN:  r.domain  = r.domain ^ 24'(1 + random_below((1 << 24) - 1));
      INTENT_ACCESS: begin
        missing = ~e.rights;
        if (missing != 8'd0) begin
          bit_index = random_below(8);
          while (!missing[bit_index])
            bit_index = (bit_index + 1) % 8;
          r.access[bit_index] = 1'b1;
        end
      end
      INTENT_BOUNDS: begin
        r.length = 16'(1 + random_below(4096));
        if (random_below(2) == 0 && base > 0)
          r.address = base[63:0] - 64'(1 + random_below(4096));
        else
          r.address = limit[63:0] - 64'(r.length) + 64'(1 + random_below(64));
      end
      INTENT_ADDRESS: r.address[63:48] = 16'(1 + random_below(65535));
      INTENT_RANDOM: begin
        r.variant = 8'(random_below(256));
        r.domain  = 24'(random_below(1 << 24));
        r.access  = 8'(random_below(256));
        r.address = random64() >> 16;
        r.length  = 16'(random_below(65536));
      end
      default: ;
    endcase
    return r;
  endfunction

  function automatic int random_intent();
    int pick;
    pick = random_below(100);
    if (pick < 60) return INTENT_OK;
    if (pick < 68) return INTENT_VARIANT;
    if (pick < 76) return INTENT_DOMAIN;
    if (pick < 84) return INTENT_ACCESS;
    if (pick < 92) return INTENT_BOUNDS;
    if (pick < 96) return INTENT_ADDRESS;
    return INTENT_RANDOM;
  endfunction

  function automatic bit engine_idle();
    for (int lane = 0; lane < LANES; lane++)
      if (lane_queue[lane].size() > 0 || lane_presenting[lane])
        return 1'b0;
    return scoreboard[0].size() == 0 && scoreboard[1].size() == 0 && rsp_waiting == '0 &&
           command_queue.size() == 0 && !command_presenting;
  endfunction

  function automatic int queued_requests();
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++)
      count += lane_queue[lane].size();
    return count;
  endfunction

  task automatic wait_idle(int limit = 3000);
    int waited;
    waited = 0;
    while (!engine_idle() && waited < limit) begin
      tick(1);
      waited++;
    end
    if (engine_idle())
      table_h.base_changing = 1'b0;
    else begin
      error($sformatf("requests still without a response %0d cycles later: port waits %0d %0d, queued %0d, commands %0d",
                      limit, scoreboard[0].size(), scoreboard[1].size(), queued_requests(),
                      command_queue.size() + int'(command_presenting)));
      end_run();
    end
  endtask

  task automatic wait_commands(int limit = 2000);
    int waited;
    waited = 0;
    while ((command_queue.size() > 0 || command_presenting) && waited < limit) begin
      tick(1);
      waited++;
    end
    if (command_queue.size() > 0 || command_presenting) begin
      error($sformatf("%0d commands not accepted after %0d cycles", command_queue.size() + 1, limit));
      end_run();
    end
  endtask

  function automatic int host_reads_of(logic [23:0] key);
    return u_host.reads_of_key.exists(int'(key)) ? u_host.reads_of_key[int'(key)] : 0;
  endfunction

  function automatic void set_host(int latency_min, int latency_max, int ready_percent, int answer_percent);
    u_host.latency_min    = latency_min;
    u_host.latency_max    = latency_max;
    u_host.ready_percent  = ready_percent;
    u_host.answer_percent = answer_percent;
  endfunction

  function automatic void set_pressure(int response_percent, int gap_percent);
    for (int lane = 0; lane < LANES; lane++)
      rsp_ready_percent[lane] = response_percent;
    lane_gap_percent    = gap_percent;
    command_gap_percent = gap_percent;
  endfunction

  // Register port
  task automatic reg_access(bit write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    reg_done  = 1'b0;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    waited    = 0;
    while (!reg_done && waited < 20) begin
      tick(1);
      waited++;
    end
    if (!reg_done)
      error($sformatf("no reg_ack for %s of %04h", write ? "write" : "read", addr));
    rdata     = reg_result;
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_busy  = 1'b0;
    tick(1);
  endtask

  task automatic reg_write_word(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_access(1'b0, addr, 32'd0, data);
    if ((data & mask) != (expected & mask))
      error($sformatf("register %04h reads %08h, expected %08h", addr, data, expected & mask));
  endtask

  task automatic set_table_base(logic [63:0] base);
    table_h.previous_base = table_h.base;
    table_h.base_changing = !engine_idle();
    reg_write_word(REG_TABLE_BASE_LO, base[31:0]);
    reg_write_word(REG_TABLE_BASE_HI, base[63:32]);
    table_h.base = {base[63:5], 5'd0};
  endtask

  task automatic check_counters();
    wait_idle();
    tick(4);
    reg_expect(REG_TX_REQUESTS, 32'(count_tx));
    reg_expect(REG_RX_REQUESTS, 32'(count_rx));
    reg_expect(REG_INVALIDATES, 32'(count_invalidates));
    reg_expect(REG_BAD_COMMANDS, 32'(count_bad));
    reg_expect(REG_HOST_READS, 32'(u_host.reads));
    reg_expect(REG_ERRORS, 32'(count_errors));
  endtask

  task automatic apply_reset(int length, bit keep_valid = 1'b0);
    int waited;
    while (resets_seen > 0 && cycle + 1 < reset_fall + RESET_SPACING)
      tick(1);
    u_host.checking = 1'b0;
    lane_keep_valid = keep_valid;
    if (!keep_valid) begin
      for (int lane = 0; lane < LANES; lane++)
        lane_queue[lane].delete();
      command_queue.delete();
    end
    rst_n = 1'b0;
    tick(length);
    rst_n = 1'b1;
    waited = 0;
    while (!ports_open && waited < OPEN_CYCLES_MAX + 20) begin
      tick(1);
      waited++;
    end
    if (!ports_open) begin
      error("ports did not open after reset");
      end_run();
    end
    table_h.base    = 64'd0;
    u_host.epoch    = u_host.epoch + 1;
    u_host.reads    = 0;
    u_host.checking = 1'b1;
    lane_keep_valid = 1'b0;
  endtask

  // Start of every run: ID and status, then a table base above 4 GiB
  task automatic open_checks();
    logic [63:0] base;
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h1, 32'h1);
    base = {24'h0, 8'(1 + random_below(255)), 32'(random64()) & 32'hFFF0_0000};
    set_table_base(base);
  endtask

  // Keys of one pipe each, warmed into the caches
  task automatic warm_keys(ref logic [23:0] keys[4][$], input int per_pipe);
    for (int pipe = 0; pipe < 4; pipe++)
      for (int i = 0; i < per_pipe; i++)
        keys[pipe].push_back(new_key(pipe, 1));
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < per_pipe; i++)
        for (int pipe = 0; pipe < 4; pipe++)
          void'(send(pipe, make_request(keys[pipe][i], INTENT_OK)));
      wait_idle();
    end
  endtask

  task automatic access_all(logic [23:0] keys[$], int rounds = 1);
    for (int round = 0; round < rounds; round++) begin
      foreach (keys[i])
        void'(send(random_below(LANES), make_request(keys[i], INTENT_OK)));
      wait_idle();
    end
  endtask

  // ================================================================
  // Sustained workload and random keys
  // ================================================================

  task automatic measure_load(string figure, int load_cycles, ref logic [23:0] keys[4][$], input bit spread);
    int    order[4];
    int    swap;
    int    first_cycle;
    int    last_cycle;
    int    first_count;
    int    last_count;
    int    start_accepted;
    real   rate;
    for (int i = 0; i < load_cycles; i++) begin
      for (int lane = 0; lane < LANES; lane++)
        order[lane] = spread ? lane : random_below(4);
      if (spread)
        for (int lane = LANES - 1; lane > 0; lane--) begin
          swap               = random_below(lane + 1);
          {order[lane], order[swap]} = {order[swap], order[lane]};
        end
      for (int lane = 0; lane < LANES; lane++)
        void'(send(lane, make_request(keys[order[lane]][random_below(keys[order[lane]].size())], INTENT_OK)));
    end
    start_accepted = accepted_total;
    while (accepted_total < start_accepted + 200)
      tick(1);
    first_cycle = cycle;
    first_count = transfers_total;
    while (queued_requests() > 0)
      tick(1);
    last_cycle = cycle;
    last_count = transfers_total;
    rate = real'(last_count - first_count) / (real'(last_cycle - first_cycle) * period_ns);
    $display("%s: %0d responses in %0d cycles (%0.3f a cycle)", figure, last_count - first_count,
             last_cycle - first_cycle, real'(last_count - first_count) / real'(last_cycle - first_cycle));
    $display("FIGURE %s %0.4f", figure, rate);
    if (spread) begin
      $display("FIGURE load_start_ns %0.3f", edge_ns(first_cycle));
      $display("FIGURE load_end_ns %0.3f", edge_ns(last_cycle));
      if (real'(last_count - first_count) < 0.99 * real'(4 * (last_cycle - first_cycle)))
        error($sformatf("%0d responses in %0d cycles on cached keys of four pipelines, below four a cycle",
                        last_count - first_count, last_cycle - first_cycle));
    end
    wait_idle();
  endtask

  task automatic test_workload();
    logic [23:0] keys[4][$];
    int          start;
    warm_keys(keys, 16);
    measure_load("checks_per_ns", 1200, keys, 1'b1);
    start = cycle;
    $display("FIGURE idle_start_ns %0.3f", edge_ns(start));
    tick(1100);
    $display("FIGURE idle_end_ns %0.3f", edge_ns(cycle));
    check_counters();
  endtask

  // Mixed traffic with misses, changes, invalidates and back-pressure
  task automatic stress(int count, bit heavy);
    logic [23:0] pool[$];
    logic [23:0] key;
    logic [4:0]  generation;
    int          sent;
    int          pick;
    for (int i = 0; i < 24; i++)
      pool.push_back(new_key(i % 4, (i % 8 == 7) ? 0 : 1));
    for (int i = 0; i < 6; i++) begin
      key = pool[i] ^ bucket_step(1 + i % 3);
      if (!key_used.exists(int'(key))) begin
        key_used[int'(key)] = 1'b1;
        pool.push_back(key);
      end
      key = pool[i] ^ 24'h010100;
      if (!key_used.exists(int'(key))) begin
        key_used[int'(key)] = 1'b1;
        pool.push_back(key);
      end
    end
    for (int i = 0; i < 12; i++)
      pool.push_back(new_key(random_below(4), -1));
    if (heavy) begin
      set_host(2, 120, 50, 50);
      set_pressure(55, 25);
    end else begin
      set_host(3, 60, 80, 80);
      set_pressure(85, 10);
    end
    sent = 0;
    while (sent < count) begin
      while (queued_requests() < 8 && sent < count) begin
        pick = (random_below(10) < 7) ? random_below(12) : random_below(pool.size());
        void'(send(random_below(LANES), make_request(pool[pick], random_intent())));
        sent++;
      end
      if (random_below(30) == 0) begin
        key = pool[random_below(pool.size())];
        case (random_below(10))
          0, 1, 2, 3: begin
            change_entry(key, fresh_entry(key, random_below(8) != 0));
            send_command(OPCODE_INVALIDATE, key, cycle + 1 + random_below(3), 32'(random64()));
          end
          4, 5: send_command(OPCODE_INVALIDATE, key);
          6:    send_command(8'(2 + random_below(254)), key);
          7:    send_command(OPCODE_INVALIDATE, 24'(random_below(1 << 24)));
          8:    if (u_host.generation_known(generation))
                  u_host.answer_unknown({generation ^ 5'h10, 3'(random_below(8))});
          default: send_command(OPCODE_INVALIDATE, key ^ bucket_step(random_below(4)));
        endcase
      end
      tick(1);
    end
    wait_idle(6000);
    set_host(4, 4, 100, 100);
    set_pressure(100, 0);
  endtask

  task automatic test_random();
    logic [23:0] keys[4][$];
    warm_keys(keys, 16);
    measure_load("random_checks_per_ns", 900, keys, 1'b0);
    stress(1200, 1'b0);
    check_counters();
  endtask

  task automatic test_stress();
    stress(1600, 1'b1);
    check_counters();
  endtask

  // ================================================================
  // Latency: hit, invalidate (offset sweep), miss to an idle pipeline,
  // wake from idle
  // ================================================================

  task automatic test_latency();
    logic [23:0] keys[4];
    int          serial[4];
    bit          refetch[4][16];
    bit          seen[4][16];
    int          first[4];
    int          hit_counts[16];
    int          hit_latency;
    int          invalidate_latency;
    int          command_at;
    int          offset;
    int          latency;
    string       row;
    logic [23:0] key;
    logic [23:0] changed;

    hit_latency        = 0;
    invalidate_latency = 0;
    for (int i = 0; i < 16; i++)
      hit_counts[i] = 0;

    // Two sweeps, the second on the complement of the first key's bucket
    for (int round = 0; round < 2; round++) begin
      // Four keys of one bucket, one on each pipeline, and the key that is
      // invalidated. Each measured key is the oldest request of its port, so
      // a refetch elsewhere cannot delay it.
      if (round == 0)
        changed = new_key(0, 1);
      else begin
        changed = changed ^ 24'h0007FF;
        claim_key(changed, fresh_entry(changed, 1'b1));
      end
      for (int j = 0; j < 4; j++) begin
        keys[j] = changed ^ bucket_step(j);
        claim_key(keys[j], fresh_entry(keys[j], 1'b1));
      end
      for (int j = 0; j < 4; j++)
        for (int d = 0; d < 16; d++) begin
          refetch[j][d] = 1'b0;
          seen[j][d]    = 1'b0;
        end

      // Offsets -6 to 9: a request accepted at a is checked at the end of a + 6
      for (int d = -VERSION_CHECK_AT; d < 10; d++)
        for (int half = 0; half < 2; half++) begin
          for (int pass = 0; pass < 2; pass++) begin
            serial[0] = send(0, make_request(keys[2 * half], INTENT_OK));
            serial[1] = send(2, make_request(keys[2 * half + 1], INTENT_OK));
            serial[2] = send(1, make_request(changed, INTENT_OK));
            wait_idle();
          end
          for (int j = 0; j < 2; j++) begin
            latency = result_latency[serial[j]];
            hit_counts[latency < 15 ? latency : 15]++;
            if (latency > hit_latency)
              hit_latency = latency;
          end
          tick((d % 2 == 0) ? 40 : 4);
          change_entry(changed, fresh_entry(changed, 1'b1));
          command_at = cycle + 2 + VERSION_CHECK_AT;
          send_command(OPCODE_INVALIDATE, changed, command_at);
          serial[0] = send(0, make_request(keys[2 * half], INTENT_OK), command_at + d);
          serial[1] = send(2, make_request(keys[2 * half + 1], INTENT_OK), command_at + d);
          serial[2] = send(1, make_request(changed, INTENT_OK), command_at + d);
          wait_idle();
          for (int i = 0; i < 2; i++) begin
            offset  = result_accepted[serial[i]] - last_command_cycle;
            latency = result_latency[serial[i]];
            if (offset != d)
              $display("note: pipeline %0d request at offset %0d, planned %0d", 2 * half + i, offset, d);
            if (offset >= -VERSION_CHECK_AT && offset < 10) begin
              seen[2 * half + i][offset + VERSION_CHECK_AT]    = 1'b1;
              refetch[2 * half + i][offset + VERSION_CHECK_AT] = latency > HIT_LATENCY + 2;
            end
          end
        end

      // Offset from which every request of a pipeline was refetched; the
      // replica of that pipeline was written at the end of command + offset + 6
      for (int j = 0; j < 4; j++) begin
        row = "";
        for (int d = 0; d < 16; d++)
          row = {row, !seen[j][d] ? " ?" : refetch[j][d] ? " R" : " H"};
        $display("invalidate sweep, pipeline %0d (offsets -6..9, R refetch, H hit):%s", key_pipe(keys[j]), row);
        first[j] = 16;
        for (int d = 15; d >= 0; d--) begin
          if (!seen[j][d] || !refetch[j][d])
            break;
          first[j] = d;
        end
        if (first[j] == 16)
          error($sformatf("pipeline %0d: a request 9 cycles after the invalidate still hit the old version",
                          key_pipe(keys[j])));
        else if (first[j] == 0)
          error($sformatf("pipeline %0d: refetched even 6 cycles before the invalidate", key_pipe(keys[j])));
        for (int d = 0; d + 1 < first[j]; d++)
          if (seen[j][d] && refetch[j][d])
            error($sformatf("pipeline %0d: hit at offset %0d after the version change was seen at offset %0d",
                            key_pipe(keys[j]), first[j] - 1 - VERSION_CHECK_AT, d - VERSION_CHECK_AT));
        if (first[j] > invalidate_latency)
          invalidate_latency = first[j];

        // The replica is written at the end of command + 6 and a request is
        // checked at the end of its acceptance + 6, so offset 0 is the first
        // that sees the new version.
        if (first[j] > 0 && first[j] < 16 && first[j] != VERSION_CHECK_AT)
          error($sformatf("pipeline %0d: first request that sees the version change accepted at offset %0d, expected 0",
                          key_pipe(keys[j]), first[j] - VERSION_CHECK_AT));
      end

      // One version change of the engine reaches every pipeline at one offset
      for (int j = 1; j < 4; j++)
        if (first[j] != first[0])
          error($sformatf("bucket %03h: pipeline %0d refetches from offset %0d, pipeline %0d from offset %0d",
                          key_bucket(changed), key_pipe(keys[j]), first[j] - VERSION_CHECK_AT,
                          key_pipe(keys[0]), first[0] - VERSION_CHECK_AT));
    end

    row = "";
    for (int i = HIT_LATENCY - 1; i < 16; i++)
      row = {row, $sformatf(" %0d:%0d", i, hit_counts[i])};
    $display("hit latencies (cycles:count):%s", row);
    $display("FIGURE hit_latency_cycles %0d", hit_latency);
    $display("FIGURE invalidate_latency_cycles %0d", invalidate_latency);

    neighbour_buckets();

    // Invalidate broadcast to idle replicas
    tick(200);
    change_entry(keys[1], fresh_entry(keys[1], 1'b1));
    send_command(OPCODE_INVALIDATE, keys[1], 0);
    wait_commands();
    tick(INVALIDATE_CYCLES);
    for (int j = 0; j < 4; j++)
      void'(send(j, make_request(keys[j], INTENT_OK)));
    wait_idle();

    // Miss to an otherwise idle pipeline, answered after a long wait
    tick(200);
    set_host(150, 150, 100, 100);
    key = new_key(2, 1);
    serial[0] = send(2, make_request(key, INTENT_OK));
    wait_idle(1000);
    if (result_latency[serial[0]] < 150)
      error($sformatf("miss answered after %0d cycles, before the host read returned", result_latency[serial[0]]));
    set_host(4, 4, 100, 100);
    key = new_key(3, 1);
    tick(100);
    void'(send(1, make_request(key, INTENT_OK)));
    wait_idle();
    check_counters();

    // Each bank gate shut, then woken by its own event
    idle_wake();

    row_burst(1'b0, 0);
    row_burst(1'b1, 0);
    row_burst(1'b0, 1);
    row_burst(1'b1, 1);
  endtask

  // ================================================================
  // Invalidate next to a bucket: hits of the buckets one bit away
  // ================================================================

  // Unused key of a pipeline in a given bucket, claimed with a present entry
  function automatic logic [23:0] bucket_key(int pipe, logic [10:0] bucket);
    logic [23:0] key;
    for (int tries = 0; tries < 10000; tries++) begin
      key       = 24'(random_below(1 << 24));
      key[10:0] = bucket ^ key[21:11] ^ {9'd0, key[23:22]};
      if (key_pipe(key) == pipe && !key_used.exists(int'(key))) begin
        claim_key(key, fresh_entry(key, 1'b1));
        return key;
      end
    end
    error($sformatf("no unused key of pipeline %0d in bucket %03h", pipe, bucket));
    return 24'd0;
  endfunction

  // A key of pipeline 0 is invalidated while pipelines 1 to 3 hit keys of
  // the buckets that differ from its bucket in one bit, from 2 cycles before
  // the command to 9 after it. Those keys share no version with the
  // invalidated one and meet no tag clear, so each is a plain hit.
  task automatic neighbour_buckets();
    logic [23:0] changed;
    logic [23:0] keys[$];
    string       marks[int];
    int          serial[3];
    int          command_at;
    int          offset;
    bit          exact;

    changed = new_key(0, 1);
    for (int round = 0; round < 4; round++) begin
      keys.delete();
      for (int j = 0; j < 3; j++)
        keys.push_back(bucket_key(j + 1, key_bucket(changed) ^ 11'(1 << ((3 * round + j) % 11))));
      access_all(keys, 2);

      for (int d = -2; d < 10; d++) begin
        tick(4);
        command_at = cycle + 2 + VERSION_CHECK_AT;
        send_command(OPCODE_INVALIDATE, changed, command_at);
        for (int j = 0; j < 3; j++)
          serial[j] = send(j, make_request(keys[j], INTENT_OK), command_at + d);
        wait_idle();

        offset = result_accepted[serial[0]] - last_command_cycle;
        exact  = 1'b1;
        for (int j = 0; j < 3; j++) begin
          expect_hit(serial[j], keys[j], $sformatf("bucket %03h next to the invalidated bucket %03h, offset %0d",
                                                   key_bucket(keys[j]), key_bucket(changed),
                                                   result_accepted[serial[j]] - last_command_cycle));
          exact &= result_latency[serial[j]] == HIT_LATENCY;
        end
        if (offset == d)
          marks[d] = {marks.exists(d) ? marks[d] : "", exact ? "H" : "R"};
        else
          $display("note: neighbour buckets: requests at offset %0d, planned %0d", offset, d);
      end
    end
    sweep_done("buckets next to an invalidated one, offsets from the command (H hit, R re-checked, one mark a round)",
               marks, -2, 9);
  endtask

  // ================================================================
  // Replica row: hits of a row while one of its buckets is written
  // ================================================================

  function automatic int last_invalidate(logic [23:0] key);
    int list[$];
    list = table_h.invalidates[int'(key)];
    return list[list.size() - 1];
  endfunction

  // A key of bucket B on pipeline 2 is rewritten and invalidated. Lane 0
  // sends 8 back-to-back hits of pipeline 1 to buckets B ^ 1 and B ^ 6,
  // interleaved with B ^ 0x400 (same row, other macro), lane 1 hits of
  // pipeline 3 to B ^ 0x400 and B ^ 5, and lane 2 requests of the rewritten
  // key. Bursts start at offsets -2 to 7 from the command, so reads of the
  // row meet the replica write at its edge and in the cycle after it. With
  // second set, a key of B ^ 3 on pipeline 0 is rewritten and invalidated
  // two cycles after the first and requested on lane 3. Rotation adds to
  // every pipeline number, so rotation 1 puts the hits on pipelines 2 and 0.
  task automatic row_burst(bit second, int rotation);
    logic [23:0] changed;
    logic [23:0] mate;
    logic [23:0] lane0_keys[3];
    logic [23:0] lane1_keys[2];
    logic [23:0] key;
    logic [10:0] bucket;
    entry_t      rewritten;
    entry_t      mate_entry;
    string       marks[int];
    string       what;
    int          hits[2][8];
    int          own[8];
    int          mates[8];
    int          command_at;
    int          first_at;
    int          second_at;
    int          offset;
    bit          exact;

    what    = second ? "second write to the row" : "row burst";
    what    = $sformatf("%s, pipelines rotated by %0d", what, rotation);
    changed = new_key((2 + rotation) % 4, 1);
    bucket  = key_bucket(changed);
    lane0_keys[0] = bucket_key((1 + rotation) % 4, bucket ^ 11'h001);
    lane0_keys[1] = bucket_key((1 + rotation) % 4, bucket ^ 11'h006);
    lane0_keys[2] = bucket_key((1 + rotation) % 4, bucket ^ 11'h400);
    lane1_keys[0] = bucket_key((3 + rotation) % 4, bucket ^ 11'h400);
    lane1_keys[1] = bucket_key((3 + rotation) % 4, bucket ^ 11'h005);
    mate    = bucket_key(rotation % 4, bucket ^ 11'h003);
    access_all('{changed, mate, lane0_keys[0], lane0_keys[1], lane0_keys[2], lane1_keys[0], lane1_keys[1]}, 2);

    for (int start = -2; start < 8; start++) begin
      tick(4);
      rewritten = fresh_entry(changed, 1'b1);
      change_entry(changed, rewritten);
      mate_entry = table_h.current(mate);
      if (second) begin
        mate_entry = fresh_entry(mate, 1'b1);
        change_entry(mate, mate_entry);
      end
      command_at = cycle + 2 + VERSION_CHECK_AT;
      send_command(OPCODE_INVALIDATE, changed, command_at);
      if (second)
        send_command(OPCODE_INVALIDATE, mate, command_at + 2);
      for (int i = 0; i < 8; i++) begin
        key        = (i % 2 == 1) ? lane0_keys[2] : lane0_keys[i % 4 / 2];
        hits[0][i] = send(0, make_request(key, INTENT_OK), command_at + start + i);
        hits[1][i] = send(1, make_request(lane1_keys[i % 2], INTENT_OK), command_at + start + i);
        own[i]     = send(2, make_request(changed, INTENT_OK), command_at + start + i);
        if (second)
          mates[i] = send(3, make_request(mate, INTENT_OK), command_at + start + i);
      end
      wait_idle();

      first_at  = last_invalidate(changed);
      second_at = second ? last_invalidate(mate) : first_at;
      if (second && second_at != first_at + 2)
        $display("note: %s: second invalidate %0d cycles after the first", what, second_at - first_at);
      exact = 1'b1;
      for (int i = 0; i < 8; i++) begin
        for (int lane = 0; lane < 2; lane++) begin
          key = result_request[hits[lane][i]].key;
          expect_hit(hits[lane][i], key, $sformatf("%s, bucket %03h in the row of the written bucket %03h, offset %0d",
                                                   what, key_bucket(key), bucket,
                                                   result_accepted[hits[lane][i]] - first_at));
          exact &= result_latency[hits[lane][i]] == HIT_LATENCY;
        end
        if (result_accepted[own[i]] >= first_at)
          expect_entry(own[i], rewritten, $sformatf("%s, written key at offset %0d", what,
                                                    result_accepted[own[i]] - first_at));
        if (second && result_accepted[mates[i]] >= second_at)
          expect_entry(mates[i], mate_entry, $sformatf("%s, second written key at offset %0d", what,
                                                       result_accepted[mates[i]] - second_at));
      end
      offset = result_accepted[hits[0][0]] - first_at;
      if (offset == start)
        marks[start] = exact ? "H" : "R";
      else
        $display("note: %s: burst at offset %0d, planned %0d", what, offset, start);
    end
    sweep_done($sformatf("%s, burst start offsets from the command (H every hit in %0d cycles, R re-checked)",
                         what, HIT_LATENCY), marks, -2, 7);
  endtask

  // ================================================================
  // Wake from idle: burst, clear, fill and host data
  // ================================================================

  localparam int IDLE_GAP = 24;

  // No response, command or host read outstanding, then a quiet stretch
  task automatic quiet_gap();
    int waited;
    wait_idle();
    waited = 0;
    while (u_host.in_flight(u_host.epoch) > 0 && waited < 1000) begin
      tick(1);
      waited++;
    end
    if (u_host.in_flight(u_host.epoch) > 0) begin
      error("host reads still in flight before an idle gap");
      end_run();
    end
    tick(IDLE_GAP);
  endtask

  task automatic wait_response(int serial, int limit = 400);
    int waited;
    waited = 0;
    while (!result_response.exists(serial) && waited < limit) begin
      tick(1);
      waited++;
    end
    if (!result_response.exists(serial)) begin
      error($sformatf("request %0d without a response after %0d cycles", serial, limit));
      end_run();
    end
  endtask

  // Unused key of a pipeline, in a set and a bucket that no listed key uses
  function automatic logic [23:0] apart_key(int pipe, logic [23:0] avoid[$]);
    logic [23:0] key;
    bit          clash;
    for (int tries = 0; tries < 1000; tries++) begin
      key   = new_key(pipe, 1);
      clash = 1'b0;
      foreach (avoid[i])
        clash |= (key_hash(key) == key_hash(avoid[i])) || (key_bucket(key) == key_bucket(avoid[i]));
      if (!clash)
        return key;
    end
    error($sformatf("no key of pipeline %0d apart from %0d others", pipe, avoid.size()));
    return key;
  endfunction

  // Unused key of the same pipeline and set in another bucket, claimed
  function automatic logic [23:0] set_partner(logic [23:0] key);
    logic [23:0] partner;
    for (int step = 1; step < 256; step++) begin
      partner = key ^ {8'(step), 8'(step), 8'd0};
      if (key_bucket(partner) != key_bucket(key) && !key_used.exists(int'(partner))) begin
        claim_key(partner, fresh_entry(partner, 1'b1));
        return partner;
      end
    end
    error($sformatf("no free key in the set of key %06h", key));
    return key;
  endfunction

  function automatic void expect_hit(int serial, logic [23:0] key, string what);
    expect_entry(serial, table_h.current(key), what);
    if (result_latency[serial] != HIT_LATENCY)
      error($sformatf("%s: key %06h answered after %0d cycles, a hit takes %0d",
                      what, key, result_latency[serial], HIT_LATENCY));
  endfunction

  // Burst after idle: four hits in one cycle, one to each pipeline, then
  // 16 back-to-back hits on lane 0 to one pipeline
  task automatic idle_burst();
    logic [23:0] heads[4];
    logic [23:0] group[4];
    logic [23:0] used[$];
    int          first[4];
    int          burst[16];
    int          pipe;
    int          start;
    int          leave;
    int          left;

    for (int j = 0; j < 4; j++) begin
      heads[j] = apart_key(j, used);
      used.push_back(heads[j]);
    end
    pipe = random_below(4);
    for (int i = 0; i < 4; i++) begin
      group[i] = apart_key(pipe, used);
      used.push_back(group[i]);
    end
    access_all(used, 2);
    quiet_gap();

    start = cycle + 2;
    for (int j = 0; j < 4; j++)
      first[j] = send(j, make_request(heads[j], INTENT_OK), start);
    for (int i = 0; i < 16; i++)
      burst[i] = send(0, make_request(group[i % 4], INTENT_OK), start + 1 + i);
    wait_idle();

    for (int j = 0; j < 4; j++) begin
      if (result_accepted[first[j]] != result_accepted[first[0]])
        error($sformatf("burst after idle: lane %0d accepted at cycle %0d, lane 0 at %0d",
                        j, result_accepted[first[j]], result_accepted[first[0]]));
      expect_hit(first[j], heads[j], $sformatf("burst after idle, first request of pipeline %0d", j));
    end
    leave = result_accepted[first[0]] + result_latency[first[0]];
    for (int i = 0; i < 16; i++) begin
      left = result_accepted[burst[i]] + result_latency[burst[i]];
      if (left != leave + 1 + i)
        error($sformatf("burst after idle: response %0d of pipeline %0d left at cycle %0d, expected %0d (one a cycle)",
                        i, pipe, left, leave + 1 + i));
    end
  endtask

  // Broadcast and clear to an idle pipeline: K and L share a set in two
  // buckets, and each other pipeline caches a key of K's bucket. After a
  // gap that ends with an access to L, K is rewritten and invalidated, and a
  // key of another set and bucket of K's pipeline is requested d cycles
  // after the command.
  task automatic idle_clear();
    logic [23:0] key;
    logic [23:0] partner;
    logic [23:0] others[3];
    logic [23:0] swept;
    entry_t      rewritten;
    string       marks[int];
    bit          free;
    int          serial;
    int          check[3];
    int          command_at;
    int          offset;
    int          reads;

    for (int tries = 0; tries < 100; tries++) begin
      key  = new_key(random_below(4), 1);
      free = 1'b1;
      for (int j = 0; j < 3; j++)
        free &= !key_used.exists(int'(key ^ bucket_step(j + 1)));
      if (free)
        break;
    end
    for (int j = 0; j < 3; j++) begin
      others[j] = key ^ bucket_step(j + 1);
      claim_key(others[j], fresh_entry(others[j], 1'b1));
    end
    partner = set_partner(key);
    swept   = apart_key(key_pipe(key), '{key, partner});
    access_all('{key, partner, others[0], others[1], others[2], swept}, 2);
    access_all('{partner});

    for (int d = 0; d <= 12; d++) begin
      quiet_gap();
      rewritten = fresh_entry(key, 1'b1);
      change_entry(key, rewritten);
      reads      = host_reads_of(key);
      command_at = cycle + 3;
      send_command(OPCODE_INVALIDATE, key, command_at);
      serial = send(random_below(LANES), make_request(swept, INTENT_OK), command_at + d);
      wait_idle();
      offset = result_accepted[serial] - last_command_cycle;
      expect_entry(serial, table_h.current(swept),
                   $sformatf("clear to an idle pipeline, request of another set at offset %0d", offset));
      if (offset == d)
        marks[d] = $sformatf("%0d", result_latency[serial]);
      else
        $display("note: clear to an idle pipeline: request at offset %0d, planned %0d", offset, d);
      tick(INVALIDATE_CYCLES);

      // K, then the other pipelines' keys of its bucket, then L
      serial = send(0, make_request(key, INTENT_OK));
      wait_idle();
      expect_entry(serial, rewritten, "clear to an idle pipeline, invalidated key");
      expect_reads(key, reads + 1, "clear to an idle pipeline, invalidated key");
      for (int j = 0; j < 3; j++)
        check[j] = send(j + 1, make_request(others[j], INTENT_OK));
      wait_idle();
      for (int j = 0; j < 3; j++)
        if (result_latency[check[j]] <= HIT_LATENCY + 2)
          error($sformatf("clear to an idle pipeline: key %06h of the invalidated bucket on pipeline %0d answered after %0d cycles, as a hit",
                          others[j], key_pipe(others[j]), result_latency[check[j]]));
      serial = send(0, make_request(partner, INTENT_OK));
      wait_idle();
      expect_hit(serial, partner, "clear to an idle pipeline, key of the same set");
    end
    sweep_done("clear to an idle pipeline, latency of a request of another set by offset from the command",
               marks, 0, 12);
  endtask

  // Fill into an idle pipeline: a miss of M held at the host, a hit of N in
  // M's set, a gap, then M's host data and a hit of another set and bucket
  // k cycles after the data
  task automatic idle_fill();
    logic [23:0] holders[$];
    logic [23:0] swept;
    logic [23:0] missing;
    logic [23:0] partner;
    string       marks[int];
    int          pipe;
    int          miss_serial;
    int          serial;
    int          data_release;
    int          data_at;
    int          offset;

    pipe  = random_below(4);
    swept = new_key(pipe, 1);
    holders.push_back(swept);
    for (int k = -2; k <= 10; k++)
      holders.push_back(apart_key(pipe, holders));
    access_all(holders, 2);

    for (int k = -2; k <= 10; k++) begin
      partner = holders[k + 3];
      missing = set_partner(partner);
      quiet_gap();
      u_host.hold = 1'b1;
      miss_serial = send(0, make_request(missing, INTENT_OK));
      wait_reads(missing, 1);
      serial = send(2, make_request(partner, INTENT_OK));
      wait_response(serial);
      expect_hit(serial, partner, "fill into an idle pipeline, key of the same set before the gap");
      tick(IDLE_GAP);

      data_release = cycle + 4;
      u_host.release_at[int'(missing)] = data_release;
      serial = send(2, make_request(swept, INTENT_OK), data_release + 1 + k);
      wait_cycle(data_release + 4);
      u_host.hold = 1'b0;
      u_host.release_at.delete();
      wait_idle();

      data_at = u_host.answered_at[int'(missing)];
      offset  = result_accepted[serial] - data_at;
      expect_entry(miss_serial, table_h.current(missing), "fill into an idle pipeline, missing key");
      if (result_accepted[miss_serial] + result_latency[miss_serial] <= data_at)
        error($sformatf("fill into an idle pipeline: miss answered at cycle %0d, its host data arrived at %0d",
                        result_accepted[miss_serial] + result_latency[miss_serial], data_at));
      expect_reads(missing, 1, "fill into an idle pipeline, missing key");
      expect_entry(serial, table_h.current(swept),
                   $sformatf("fill into an idle pipeline, request of another set at offset %0d", offset));
      if (result_latency[serial] > HIT_LATENCY + 3)
        error($sformatf("fill into an idle pipeline: request of another set at offset %0d answered after %0d cycles, at most %0d",
                        offset, result_latency[serial], HIT_LATENCY + 3));
      if (offset == k)
        marks[k] = $sformatf("%0d", result_latency[serial]);
      else
        $display("note: fill into an idle pipeline: request at offset %0d, planned %0d", offset, k);

      // M, then N, each after the pipeline has gone idle again
      quiet_gap();
      serial = send(0, make_request(missing, INTENT_OK));
      wait_idle();
      expect_hit(serial, missing, "fill into an idle pipeline, filled key after a gap");
      serial = send(0, make_request(partner, INTENT_OK));
      wait_idle();
      expect_hit(serial, partner, "fill into an idle pipeline, key of the same set after the fill");
    end
    sweep_done("fill into an idle pipeline, latency of a request of another set by offset from the host data",
               marks, -2, 10);
  endtask

  // Host data into an idle home: one miss answered after 100 cycles, then
  // three misses whose data the host offers in consecutive cycles
  task automatic idle_host();
    logic [23:0] keys[4];
    int          serials[4];
    int          answered[$];
    int          reads;
    int          stalls;
    int          data_release;
    int          waited;
    bit          done;

    quiet_gap();
    reads = u_host.reads;
    set_host(100, 100, 100, 100);
    keys[0]    = new_key(random_below(4), 1);
    serials[0] = send(random_below(LANES), make_request(keys[0], INTENT_OK));
    wait_idle(1000);
    set_host(4, 4, 100, 100);
    expect_entry(serials[0], table_h.current(keys[0]), "host data into an idle home, single miss");
    if (result_latency[serials[0]] < 100)
      error($sformatf("host data into an idle home: miss answered after %0d cycles, before its host data",
                      result_latency[serials[0]]));

    quiet_gap();
    u_host.hold = 1'b1;
    for (int i = 1; i < 4; i++) begin
      keys[i]    = new_key(i, 1);
      serials[i] = send(i, make_request(keys[i], INTENT_OK));
    end
    for (int i = 1; i < 4; i++)
      wait_reads(keys[i], 1);
    tick(IDLE_GAP);
    stalls       = host_rsp_stalls;
    data_release = cycle + 2;
    for (int i = 1; i < 4; i++)
      u_host.release_at[int'(keys[i])] = data_release;
    done = 1'b0;
    for (waited = 0; waited < 100 && !done; waited++) begin
      tick(1);
      done = 1'b1;
      for (int i = 1; i < 4; i++)
        done &= u_host.answered_at.exists(int'(keys[i]));
    end
    u_host.hold = 1'b0;
    u_host.release_at.delete();
    wait_idle();

    for (int i = 1; i < 4; i++)
      answered.push_back(u_host.answered_at.exists(int'(keys[i])) ? u_host.answered_at[int'(keys[i])] : -1);
    answered.sort();
    if (answered[0] != data_release + 1)
      error($sformatf("host data into an idle home: first transfer at cycle %0d, offered at %0d",
                      answered[0], data_release + 1));
    for (int i = 1; i < 3; i++)
      if (answered[i] <= answered[i - 1] + 1)
        error($sformatf("host data into an idle home: transfer %0d at cycle %0d, right after the one at %0d",
                        i + 1, answered[i], answered[i - 1]));
    if (host_rsp_stalls - stalls < 2)
      error($sformatf("host data into an idle home: %0d cycles of host data waiting for host_rsp_ready, expected 2 or more",
                      host_rsp_stalls - stalls));
    for (int i = 0; i < 4; i++) begin
      expect_entry(serials[i], table_h.current(keys[i]), "host data into an idle home");
      expect_reads(keys[i], 1, "host data into an idle home");
    end
    if (u_host.reads != reads + 4)
      error($sformatf("host data into an idle home: %0d host reads, expected 4", u_host.reads - reads));
    check_counters();
  endtask

  task automatic idle_wake();
    idle_burst();
    idle_clear();
    idle_fill();
    idle_host();
  endtask

  // ================================================================
  // Invalidates
  // ================================================================

  // Nearly full replay buffer, a hot key in flight, then its bucket is invalidated
  task automatic replay_overflow(int misses, bit same_key);
    logic [23:0] hot;
    logic [23:0] key;
    hot = new_key(2, 1);
    access_all('{hot}, 2);
    u_host.hold = 1'b1;
    for (int i = 0; i < misses; i++) begin
      key = new_key(2, 1);
      void'(send(i % LANES, make_request(key, INTENT_OK)));
    end
    tick(10);
    for (int t = 0; t < 24; t++)
      for (int lane = 0; lane < LANES; lane++)
        void'(send(lane, make_request(hot, INTENT_OK)));
    tick(8);
    if (same_key) begin
      change_entry(hot, fresh_entry(hot, 1'b1));
      send_command(OPCODE_INVALIDATE, hot, cycle + 2);
    end else
      send_command(OPCODE_INVALIDATE, hot ^ bucket_step(1), cycle + 2);
    tick(40);
    u_host.hold = 1'b0;
    wait_idle();
    access_all('{hot});
  endtask

  // Three parked misses answered from the backing cache, a tag clear among their fills
  task automatic fills_with_clear(int clear_offset);
    logic [23:0] keys[$];
    logic [23:0] victim;
    int          start;
    for (int i = 0; i < 3; i++)
      keys.push_back(new_key(1, 1));
    victim = new_key(1, 1);
    access_all({keys, victim}, 2);
    for (int i = 0; i < 3; i++)
      send_command(OPCODE_INVALIDATE, keys[i] ^ bucket_step(1 + i));
    wait_commands();
    tick(INVALIDATE_CYCLES + 2);
    change_entry(victim, fresh_entry(victim, 1'b1));
    start = cycle + 3;
    void'(send(0, make_request(keys[0], INTENT_OK), start));
    void'(send(2, make_request(keys[1], INTENT_OK), start + 1));
    void'(send(1, make_request(keys[2], INTENT_OK), start + 2));
    send_command(OPCODE_INVALIDATE, victim, start + clear_offset);
    wait_idle();
    tick(INVALIDATE_CYCLES);
    access_all({keys, victim});
  endtask

  // Bucket mates invalidated while fetches and host data keep the engine busy.
  // The first request to each key afterwards re-checks its entry, so it is
  // slower than a hit, and the engine still holds the entry, so no host read.
  task automatic recheck_under_load(logic [23:0] keys[$]);
    logic [23:0] mate;
    int          serial;
    int          reads[$];
    bit          listed;
    foreach (keys[i])
      reads.push_back(host_reads_of(keys[i]));
    for (int i = 0; i < 32; i++)
      void'(send(i % LANES, make_request(new_key(i % 4, 1), INTENT_OK)));
    tick(6);
    foreach (keys[i]) begin
      mate   = keys[i] ^ bucket_step(1 + i % 3);
      listed = 1'b0;
      foreach (keys[j])
        listed |= (keys[j] == mate);
      if (!listed) begin
        key_used[int'(mate)] = 1'b1;
        send_command(OPCODE_INVALIDATE, mate);
      end
    end
    wait_idle();
    tick(INVALIDATE_CYCLES);
    foreach (keys[i]) begin
      serial = send(random_below(LANES), make_request(keys[i], INTENT_OK));
      wait_idle();
      if (result_latency[serial] <= HIT_LATENCY)
        error($sformatf("key %06h answered in %0d cycles after an invalidate of its bucket, without a re-check",
                        keys[i], result_latency[serial]));
      if (host_reads_of(keys[i]) != reads[i])
        error($sformatf("key %06h read from the host again after an invalidate of another key of its bucket",
                        keys[i]));
    end
  endtask

  // 256 invalidates of one bucket on one pipeline, the first 32 of them to
  // changed keys. The bucket's version comes back to its value at the fills,
  // so only each key's own invalidate keeps its old entry from being used.
  task automatic revoked_burst(int pipe);
    logic [23:0] group[$];
    bucket_group(new_key(pipe, 1), 34, group);
    access_all(group[0:31], 2);
    for (int i = 0; i < 32; i++)
      change_entry(group[i], fresh_entry(group[i], 1'b1));
    for (int i = 0; i < 256; i++)
      if (i < 32)
        send_command(OPCODE_INVALIDATE, group[i], 0, 32'(random64()));
      else
        send_command(OPCODE_INVALIDATE, group[32 + i % 2], 0, 32'(i));
    wait_commands(4000);
    tick(INVALIDATE_CYCLES + 1);
    access_all(group[0:31]);
    access_all(group);
  endtask

  task automatic test_invalidate();
    logic [23:0] keys[$];
    logic [23:0] key;
    logic [23:0] mate;
    logic [23:0] revoked;
    logic [23:0] others[4];
    int          command_at;
    int          reads;

    for (int i = 0; i < 8; i++)
      keys.push_back(new_key(i % 4, 1));
    access_all(keys, 2);
    recheck_under_load(keys);

    // Changed entries, requests around and after completion
    for (int it = 0; it < 16; it++) begin
      key = keys[it % 8];
      change_entry(key, fresh_entry(key, random_below(6) != 0));
      command_at = cycle + 2;
      send_command(OPCODE_INVALIDATE, key, command_at, (it % 2 == 1) ? 32'(random64()) : 32'd0);
      for (int m = 0; m < 4; m++)
        void'(send(random_below(LANES), make_request(key, INTENT_OK), command_at + random_below(16)));
      void'(send(random_below(LANES), make_request(keys[(it + 1) % 8], INTENT_OK), command_at + random_below(12)));
      wait_idle();
    end

    // Two invalidates of one key, then of one bucket, back to back
    key = keys[2];
    change_entry(key, fresh_entry(key, 1'b1));
    send_command(OPCODE_INVALIDATE, key, cycle + 2);
    tick(2);
    change_entry(key, fresh_entry(key, 1'b1));
    send_command(OPCODE_INVALIDATE, key, cycle + 2);
    void'(send(0, make_request(key, INTENT_OK), cycle + 3));
    void'(send(2, make_request(key, INTENT_OK), cycle + 14));
    wait_idle();
    mate = keys[3] ^ bucket_step(2);
    claim_key(mate, fresh_entry(mate, 1'b1));
    access_all('{keys[3], mate}, 2);
    change_entry(keys[3], fresh_entry(keys[3], 1'b1));
    change_entry(mate, fresh_entry(mate, 1'b1));
    command_at = cycle + 2;
    send_command(OPCODE_INVALIDATE, keys[3], command_at);
    send_command(OPCODE_INVALIDATE, mate, command_at + 1);
    void'(send(1, make_request(keys[3], INTENT_OK), command_at + 14));
    void'(send(3, make_request(mate, INTENT_OK), command_at + 14));
    wait_idle();

    // 256 invalidates to one bucket, then the revoked key
    revoked = new_key(1, 1);
    for (int j = 0; j < 4; j++) begin
      others[j] = revoked ^ bucket_step(j);
      claim_key(others[j], fresh_entry(others[j], 1'b1));
    end
    access_all('{revoked, others[0], others[1], others[2], others[3]}, 2);
    change_entry(revoked, fresh_entry(revoked, 1'b1));
    send_command(OPCODE_INVALIDATE, revoked);
    for (int i = 1; i < 256; i++)
      send_command(OPCODE_INVALIDATE, others[i % 4], 0, 32'(i));
    wait_commands(3000);
    tick(INVALIDATE_CYCLES + 1);
    void'(send(0, make_request(revoked, INTENT_OK)));
    void'(send(2, make_request(revoked, INTENT_OK)));
    wait_idle();
    access_all('{revoked, others[0], others[1], others[2], others[3]});
    for (int pipe = 0; pipe < 4; pipe++)
      revoked_burst(pipe);

    // Invalidate with the key's host read in flight: two reads of one address
    u_host.hold = 1'b1;
    key = new_key(3, 1);
    void'(send(0, make_request(key, INTENT_OK)));
    tick(20);
    change_entry(key, fresh_entry(key, 1'b1));
    send_command(OPCODE_INVALIDATE, key, cycle + 2);
    tick(INVALIDATE_CYCLES + 4);
    void'(send(2, make_request(key, INTENT_OK)));
    void'(send(1, make_request(key, INTENT_OK), cycle + 3));
    tick(10);
    u_host.in_order = 1'b1;
    u_host.hold     = 1'b0;
    wait_idle();
    u_host.in_order = 1'b0;
    reads = host_reads_of(key);
    if (reads != 2)
      error($sformatf("key %06h invalidated with its host read in flight was read %0d times, expected 2", key, reads));

    // Dropped commands, and an invalidate of a key that no cache holds
    foreach (keys[i])
      send_command(8'(i * 37 + 2), keys[i], 0, 32'(random64()));
    send_command(8'h00, keys[0]);
    send_command(8'hFF, keys[1]);
    send_command(8'h81, keys[2]);
    send_command(OPCODE_INVALIDATE, new_key(0, -1));
    wait_commands();
    access_all(keys);

    // Second review cases 1 and 2
    replay_overflow(3, 1'b1);
    replay_overflow(6, 1'b0);
    replay_overflow(7, 1'b1);
    for (int offset = 0; offset < 4; offset++)
      fills_with_clear(offset);
    check_counters();
  endtask

  // ================================================================
  // Ordering, lanes, back-pressure and host behaviour
  // ================================================================

  // Seven misses of one pipeline held at the host, then the same keys changed,
  // invalidated and missed again
  task automatic held_misses(int pipe);
    logic [23:0] keys[$];
    u_host.hold = 1'b1;
    for (int i = 0; i < 7; i++) begin
      keys.push_back(new_key(pipe, 1));
      void'(send(i % LANES, make_request(keys[i], INTENT_OK)));
    end
    tick(40);
    u_host.hold = 1'b0;
    wait_idle();
    foreach (keys[i]) begin
      change_entry(keys[i], fresh_entry(keys[i], 1'b1));
      send_command(OPCODE_INVALIDATE, keys[i]);
    end
    wait_commands();
    tick(INVALIDATE_CYCLES);
    access_all(keys, 2);
  endtask

  // Eight misses of one pipeline in a row with the host data held: the
  // pipeline fetches all eight, so the host sees eight reads at once
  task automatic full_fetch_table();
    logic [23:0] keys[$];
    int          start;
    int          waited;
    int          reads;
    for (int pipe = 0; pipe < 4; pipe++) begin
      quiet_gap();
      keys.delete();
      u_host.hold = 1'b1;
      start = cycle + 2;
      for (int i = 0; i < PIPE_FETCHES_MAX; i++) begin
        keys.push_back(new_key(pipe, 1));
        void'(send(i % LANES, make_request(keys[i], INTENT_OK), start));
      end

      waited = 0;
      while (u_host.in_flight(u_host.epoch) < PIPE_FETCHES_MAX && waited < 100) begin
        tick(1);
        waited++;
      end
      reads = u_host.in_flight(u_host.epoch);
      if (reads != PIPE_FETCHES_MAX)
        error($sformatf("pipeline %0d: %0d host reads in flight for %0d parked misses of distinct keys, expected %0d",
                        pipe, reads, PIPE_FETCHES_MAX, PIPE_FETCHES_MAX));

      u_host.hold = 1'b0;
      wait_idle();
      foreach (keys[i])
        expect_reads(keys[i], 1, $sformatf("full fetch table of pipeline %0d", pipe));
    end
  endtask

  // Round-robin victims: each pipeline fills one set with four new keys,
  // then misses four more, with hits of the newest keys between the misses.
  // Four fills into a full set replace its four ways once each, so the last
  // four keys all stay cached and none is read twice. The 36 keys are in
  // buckets of their own, so no invalidate below re-checks another of them.
  task automatic round_robin_victims();
    logic [23:0] set_keys[4][9];
    logic [23:0] base;
    logic [23:0] key;
    bit          free;
    bit          taken[int];
    int          serial;
    for (int pipe = 0; pipe < 4; pipe++) begin
      for (int tries = 0; tries < 1000; tries++) begin
        base      = 24'(random_below(1 << 24));
        base[1:0] = base[1:0] ^ 2'(key_pipe(base) ^ pipe);
        free      = 1'b1;
        for (int i = 0; i < 9; i++) begin
          key   = base ^ (24'(i) * 24'h010100);
          free &= !key_used.exists(int'(key)) && !taken.exists(int'(key_bucket(key)));
        end
        if (free)
          break;
      end
      for (int i = 0; i < 9; i++)
        taken[int'(key_bucket(base ^ (24'(i) * 24'h010100)))] = 1'b1;
      for (int i = 0; i < 9; i++) begin
        set_keys[pipe][i] = base ^ (24'(i) * 24'h010100);
        claim_key(set_keys[pipe][i], fresh_entry(set_keys[pipe][i], 1'b1));
      end
    end

    // Set filled, whatever it held before
    for (int i = 0; i < 4; i++) begin
      for (int pipe = 0; pipe < 4; pipe++)
        void'(send(pipe, make_request(set_keys[pipe][i], INTENT_OK)));
      wait_idle();
    end

    // Four victims
    for (int i = 4; i < 8; i++) begin
      for (int pipe = 0; pipe < 4; pipe++)
        void'(send(pipe, make_request(set_keys[pipe][i], INTENT_OK)));
      wait_idle();
      for (int newer = 4; newer <= i; newer++)
        for (int pipe = 0; pipe < 4; pipe++)
          void'(send(pipe, make_request(set_keys[pipe][newer], INTENT_OK)));
      wait_idle();
    end

    for (int i = 4; i < 8; i++)
      for (int pipe = 0; pipe < 4; pipe++)
        void'(send(pipe, make_request(set_keys[pipe][i], INTENT_OK)));
    wait_idle();
    for (int pipe = 0; pipe < 4; pipe++)
      for (int i = 4; i < 8; i++)
        expect_reads(set_keys[pipe][i], 1, $sformatf("round-robin victims of pipeline %0d, fill %0d of a full set", pipe, i - 3));

    // Refill of a key into its own way
    // Keys 4 to 7 hold the set's ways in fill order and the victim points at
    // key 4's way. Key 5 is invalidated and fetched again into its own way,
    // which is not the victim, so the victim stays, key 8 replaces key 4 and
    // keys 5 to 7 still hit.
    for (int pipe = 0; pipe < 4; pipe++) begin
      change_entry(set_keys[pipe][5], fresh_entry(set_keys[pipe][5], 1'b1));
      send_command(OPCODE_INVALIDATE, set_keys[pipe][5]);
    end
    wait_commands();
    tick(INVALIDATE_CYCLES + 2);
    for (int pipe = 0; pipe < 4; pipe++)
      void'(send(pipe, make_request(set_keys[pipe][5], INTENT_OK)));
    wait_idle();
    for (int pipe = 0; pipe < 4; pipe++)
      void'(send(pipe, make_request(set_keys[pipe][8], INTENT_OK)));
    wait_idle();
    for (int i = 5; i < 8; i++)
      for (int pipe = 0; pipe < 4; pipe++) begin
        serial = send(0, make_request(set_keys[pipe][i], INTENT_OK));
        wait_idle();
        expect_hit(serial, set_keys[pipe][i],
                   $sformatf("pipeline %0d, key %0d of a full set after a refill into its own way and a new fill", pipe, i - 4));
      end
  endtask

  task automatic test_order();
    logic [23:0] hot[$];
    logic [23:0] key;
    logic [23:0] home[$];
    logic [23:0] twice[3];
    logic [4:0]  generation;
    int          answered;
    int          reads;

    // Misses and hits mixed on one pipeline, both ports
    for (int i = 0; i < 3; i++)
      hot.push_back(new_key(0, 1));
    hot.push_back(new_key(1, 1));
    access_all(hot, 2);
    set_host(10, 60, 100, 100);
    for (int i = 0; i < 90; i++) begin
      if (i % 3 == 0)
        key = new_key(0, (i % 9 == 6) ? 0 : 1);
      else if (i % 7 == 0)
        key = hot[3];
      else
        key = hot[random_below(3)];
      void'(send(random_below(LANES), make_request(key, (i % 4 == 0) ? random_intent() : INTENT_OK)));
    end
    wait_idle();

    // Lane rule: one response lane of a port held off
    set_host(4, 4, 100, 100);
    for (int stage = 0; stage < 4; stage++) begin
      for (int lane = 0; lane < LANES; lane++)
        rsp_ready_percent[lane] = (lane == stage) ? 0 : 100;
      for (int i = 0; i < 40; i++)
        void'(send(i % LANES, make_request(hot[i % 4], INTENT_OK)));
      tick(80);
      rsp_ready_percent[stage] = 100;
      wait_idle();
    end
    for (int lane = 0; lane < LANES; lane++)
      rsp_ready_percent[lane] = 30 + 20 * lane;
    for (int i = 0; i < 60; i++)
      void'(send(i % LANES, make_request(hot[random_below(4)], INTENT_OK)));
    wait_idle();

    // Back-pressure on every port, out-of-order host answers, command credits
    set_host(2, 40, 40, 50);
    set_pressure(40, 30);
    for (int i = 0; i < 24; i++)
      hot.push_back(new_key(3, -1));
    for (int i = 0; i < 300; i++) begin
      key = hot[random_below(hot.size())];
      void'(send(random_below(LANES), make_request(key, random_intent())));
      if (i % 12 == 0) begin
        key = hot[4 + (i / 12) % 24];
        change_entry(key, fresh_entry(key, 1'b1));
        send_command(OPCODE_INVALIDATE, key, 0);
      end
    end
    for (int i = 0; i < 24; i++)
      send_command(OPCODE_INVALIDATE, hot[4 + i]);
    wait_idle(8000);
    set_host(4, 4, 100, 100);
    set_pressure(100, 0);

    // Stalled response port: requests are held back, nothing is lost
    rsp_ready_percent[0] = 0;
    rsp_ready_percent[1] = 0;
    for (int i = 0; i < 120; i++)
      void'(send(i % 2, make_request(hot[random_below(4)], INTENT_OK)));
    tick(150);
    rsp_ready_percent[0] = 100;
    rsp_ready_percent[1] = 100;
    wait_idle();

    // Two misses to one home set, with its four ways already taken
    key = new_key(1, 1);
    for (int i = 0; i < 6; i++) begin
      home.push_back(key ^ (24'(i) * 24'h010100));
      if (i > 0)
        claim_key(home[i], fresh_entry(home[i], 1'b1));
    end
    for (int round = 0; round < 2; round++) begin
      access_all(home[0:3]);
      u_host.hold = 1'b1;
      void'(send(0, make_request(home[4], INTENT_OK)));
      void'(send(2, make_request(home[5], INTENT_OK)));
      tick(20);
      u_host.in_order = (round == 0);
      u_host.hold     = 1'b0;
      wait_idle();
      u_host.in_order = 1'b0;
      foreach (home[i])
        send_command(OPCODE_INVALIDATE, home[i] ^ bucket_step(2));
      wait_commands();
      tick(INVALIDATE_CYCLES + 2);
      access_all(home, 2);
    end

    for (int pipe = 0; pipe < 4; pipe++)
      held_misses(pipe);
    full_fetch_table();
    round_robin_victims();

    // Full replay buffer, then two accesses to a missing key one cycle apart
    u_host.hold = 1'b1;
    for (int i = 0; i < 7; i++)
      void'(send(i % LANES, make_request(new_key(2, 1), INTENT_OK)));
    tick(6);
    for (int i = 0; i < 3; i++)
      twice[i] = new_key(2, 1);
    void'(send(0, make_request(twice[0], INTENT_OK), cycle + 2));
    void'(send(2, make_request(twice[0], INTENT_OK), cycle + 3));
    void'(send(1, make_request(twice[1], INTENT_OK), cycle + 4));
    void'(send(0, make_request(twice[1], INTENT_OK), cycle + 5));
    tick(40);
    u_host.hold = 1'b0;
    wait_idle();
    void'(send(1, make_request(twice[2], INTENT_OK), cycle + 2));
    void'(send(3, make_request(twice[2], INTENT_OK), cycle + 3));
    wait_idle();
    for (int i = 0; i < 3; i++) begin
      reads = host_reads_of(twice[i]);
      if (reads != 1)
        error($sformatf("key %06h missed twice one cycle apart and was read %0d times", twice[i], reads));
    end

    // Host data with identifiers that match no read in flight
    u_host.ready_percent = 0;
    tick(40);
    answered = u_host.unknown_answers;
    if (u_host.in_flight(u_host.epoch) != 0)
      error("host reads still in flight before the unknown-identifier check");
    if (u_host.generation_known(generation)) begin
      for (int entry = 0; entry < HOST_READS_MAX; entry++)
        u_host.answer_unknown({generation, 3'(entry)});
      u_host.answer_unknown({generation ^ 5'h10, 3'd1});
      u_host.answer_unknown({generation + 5'd1, 3'd0});
      tick(60);
      if (u_host.unknown_answers != answered + HOST_READS_MAX + 2)
        error("host data with an unknown identifier was not accepted");
    end else
      error("no host read seen before the unknown-identifier check");
    u_host.ready_percent = 100;
    for (int i = 0; i < 8; i++)
      void'(send(i % LANES, make_request(new_key(i % 4, 1), INTENT_OK)));
    foreach (twice[i])
      void'(send(i % LANES, make_request(twice[i], INTENT_OK)));
    for (int i = 0; i < 2; i++) begin
      key = i ? 24'hFFFFFF : 24'h000000;
      if (!key_used.exists(int'(key)))
        claim_key(key, fresh_entry(key, 1'b1));
      void'(send(i, make_request(key, INTENT_OK)));
    end
    wait_idle();
    check_counters();
  endtask

  // ================================================================
  // Status codes, precedence, region edges and translation
  // ================================================================

  function automatic void edge_requests(logic [23:0] key, ref request_t list[$]);
    request_t    r;
    entry_t      e;
    logic [63:0] base;
    logic [63:0] limit;
    logic [63:0] size;
    e     = table_h.current(int'(key));
    base  = {16'd0, e.vpage, 12'd0};
    size  = {36'd0, e.pages, 12'd0};
    limit = base + size;
    r         = make_request(key, INTENT_OK);
    r.access  = e.rights;
    r.address = base;
    r.length  = 16'd0;
    list.push_back(r);
    r.length  = 16'd1;
    list.push_back(r);
    r.length  = (size > 64'hFFFF) ? 16'hFFFF : size[15:0];
    list.push_back(r);
    r.address = limit - 64'(r.length);
    list.push_back(r);
    r.address = limit - 64'(r.length) + 64'd1;
    list.push_back(r);
    r.address = limit - 64'd1;
    r.length  = 16'd1;
    list.push_back(r);
    r.address = limit;
    r.length  = 16'd0;
    list.push_back(r);
    r.length  = 16'd1;
    list.push_back(r);
    r.address = base - 64'd1;
    r.length  = 16'd0;
    list.push_back(r);
    r.length  = 16'd2;
    list.push_back(r);
    r.address = 64'h0000_FFFF_FFFF_FFFF;
    r.length  = 16'd1;
    list.push_back(r);
    r.address = 64'h0000_FFFF_FFFF_F000;
    r.length  = 16'hFFFF;
    list.push_back(r);
    r.address = base | 64'h0001_0000_0000_0000;
    r.length  = 16'd0;
    list.push_back(r);
    r.address = base | 64'h8000_0000_0000_0000;
    list.push_back(r);

    // Precedence: each pair reports the earlier check
    r          = make_request(key, INTENT_OK);
    r.variant  = ~e.variant;
    r.domain   = ~e.domain;
    list.push_back(r);
    r.address[63:48] = 16'h0002;
    list.push_back(r);
    r          = make_request(key, INTENT_OK);
    r.domain   = ~e.domain;
    r.access   = 8'hFF;
    list.push_back(r);
    r          = make_request(key, INTENT_OK);
    r.access   = 8'hFF;
    r.address  = limit;
    r.length   = 16'd16;
    list.push_back(r);
    r          = make_request(key, INTENT_OK);
    r.access   = 8'd0;
    list.push_back(r);
    for (int intent = INTENT_OK; intent <= INTENT_RANDOM; intent++)
      list.push_back(make_request(key, intent));
  endfunction

  task automatic run_edges(logic [23:0] key);
    request_t list[$];
    edge_requests(key, list);
    for (int pass = 0; pass < 2; pass++) begin
      foreach (list[i])
        void'(send(random_below(LANES), list[i]));
      wait_idle();
    end
  endtask

  // Keys that differ in one bit of 23:8 and in the same bit of 7:0 share
  // their hash, so each pair lands on one pipeline and in one hashed set
  task automatic hash_pairs();
    logic [23:0] first[$];
    logic [23:0] second[$];
    logic [23:0] key;
    logic [23:0] mate;
    for (int b = 8; b < 24; b++)
      for (int value = 0; value < 2; value++) begin
        for (int tries = 0; tries < 1000; tries++) begin
          key    = 24'(random_below(1 << 24));
          key[b] = value[0];
          mate   = key ^ (24'd1 << b) ^ (24'd1 << (b % 8));
          if (!key_used.exists(int'(key)) && !key_used.exists(int'(mate)))
            break;
        end
        claim_key(key, fresh_entry(key, 1'b1));
        claim_key(mate, fresh_entry(mate, 1'b1));
        first.push_back(key);
        second.push_back(mate);
      end
    access_all(first);
    access_all(second);
    access_all({first, second});
  endtask

  // Four keys on each of the hash values h to h ^ 3, re-checked with the
  // backing cache after invalidates of their bucket mates
  task automatic hash_groups();
    logic [23:0] base;
    logic [23:0] group[$];
    logic [23:0] key;
    bit          free;
    for (int tries = 0; tries < 1000; tries++) begin
      base = 24'(random_below(1 << 24));
      free = 1'b1;
      for (int g = 0; g < 4; g++)
        for (int i = 0; i < 4; i++)
          free &= !key_used.exists(int'(base ^ 24'(g) ^ (24'(i) * 24'h010100)));
      if (free)
        break;
    end
    for (int i = 0; i < 4; i++)
      for (int g = 0; g < 4; g++) begin
        key = base ^ 24'(g) ^ (24'(i) * 24'h010100);
        claim_key(key, fresh_entry(key, 1'b1));
        group.push_back(key);
      end
    access_all(group, 2);
    foreach (group[i]) begin
      key = group[i] ^ bucket_step(1 + i % 3);
      key_used[int'(key)] = 1'b1;
      send_command(OPCODE_INVALIDATE, key);
    end
    wait_commands();
    tick(INVALIDATE_CYCLES);
    access_all(group, 2);
  endtask

  task automatic test_status();
    entry_t      e;
    logic [23:0] key;
    logic [23:0] keys[$];

    // Key indices at both ends of the range, first in empty caches
    for (int i = 0; i < 16; i++) begin
      keys.push_back(24'(i));
      keys.push_back(24'hFFFFFF ^ 24'(i));
    end
    foreach (keys[i])
      claim_key(keys[i], fresh_entry(keys[i], 1'b1));
    access_all(keys, 2);
    keys.delete();

    // Entries at the corners of the context fields
    for (int kind = 0; kind < 9; kind++) begin
      key = new_key(kind % 4, -1);
      e   = fresh_entry(key, 1'b1);
      case (kind)
        0: e.pages = 16'd8;
        1: begin
          e.vpage = 36'hF_FFFF_FFFC;
          e.pages = 16'd16;
          e.hpage = 36'h0_0000_0010;
        end
        2: e.pages = 16'd0;
        3: begin
          e.vpage = 36'd0;
          e.pages = 16'hFFFF;
          e.hpage = 36'hF_FFEF_FFFF;
        end
        4: e.rights = 8'hFF;
        5: e.rights = 8'h00;
        6: begin
          e.variant = 8'hAA;
          e.domain  = 24'hAAAAAA;
          e.rights  = 8'hAA;
          e.vpage   = 36'hA_AAAA_AAAA;
          e.hpage   = 36'h5_5555_5555;
          e.pages   = 16'hAAAA;
        end
        7: begin
          e.variant = 8'h55;
          e.domain  = 24'h555555;
          e.rights  = 8'h55;
          e.vpage   = 36'h5_5555_5555;
          e.hpage   = 36'hA_AAAA_AAAA;
          e.pages   = 16'h5555;
        end
        default: e.present = 1'b0;
      endcase
      claim_key(key, e);
      keys.push_back(key);
    end
    foreach (keys[i])
      run_edges(keys[i]);
    hash_pairs();
    hash_groups();

    // A request with status ADDRESS does not look up its key
    key = new_key(2, 1);
    for (int i = 0; i < 4; i++)
      void'(send(i, make_request(key, INTENT_ADDRESS)));
    wait_idle();
    tick(20);
    if (host_reads_of(key) != 0)
      error($sformatf("key %06h was read from the host for requests with status ADDRESS", key));

    // Absent entries stay cached until invalidated, then become present
    key = keys[8];
    access_all('{key}, 2);
    e = fresh_entry(key, 1'b1);
    change_entry(key, e);
    access_all('{key});
    send_command(OPCODE_INVALIDATE, key);
    wait_commands();
    tick(INVALIDATE_CYCLES);
    run_edges(key);
    change_entry(keys[0], fresh_entry(keys[0], 1'b0));
    send_command(OPCODE_INVALIDATE, keys[0]);
    wait_commands();
    tick(INVALIDATE_CYCLES);
    run_edges(keys[0]);

    // Random fields on random keys, each status many times
    for (int i = 0; i < 300; i++)
      void'(send(random_below(LANES), make_request(keys[random_below(keys.size())], random_intent())));
    wait_idle();
    for (int code = 0; code <= 6; code++)
      if (status_seen[code] == 0)
        error($sformatf("no response with status %s", status_name(8'(code))));
    check_counters();
  endtask

  // ================================================================
  // Registers
  // ================================================================

  task automatic check_listed(logic [63:0] base);
    wait_idle();
    tick(4);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h1, 32'h1);
    reg_expect(REG_TABLE_BASE_LO, {base[31:5], 5'd0});
    reg_expect(REG_TABLE_BASE_HI, base[63:32]);
    reg_expect(REG_TX_REQUESTS, 32'(count_tx));
    reg_expect(REG_RX_REQUESTS, 32'(count_rx));
    reg_expect(REG_INVALIDATES, 32'(count_invalidates));
    reg_expect(REG_BAD_COMMANDS, 32'(count_bad));
    reg_expect(REG_HOST_READS, 32'(u_host.reads));
    reg_expect(REG_ERRORS, 32'(count_errors));
  endtask

  task automatic test_registers();
    logic [15:0] unlisted[$];
    logic [15:0] listed[$];
    logic [63:0] base;
    logic [23:0] keys[$];

    // The start of the run wrote TABLE_BASE; begin again from reset values
    apply_reset(RESET_MIN_CYCLES);
    check_listed(64'd0);
    unlisted = '{16'h0001, 16'h0002, 16'h0003, 16'h0005, 16'h0009, 16'h000E, 16'h0028,
                 16'h002C, 16'h0030, 16'h0040, 16'h0100, 16'h1000, 16'h8000, 16'h8008, 16'hFFFC};
    foreach (unlisted[i])
      reg_expect(unlisted[i], 32'd0);

    // Table base: bits 4:0 read as zero
    reg_write_word(REG_TABLE_BASE_LO, 32'hFFFF_FFFF);
    reg_expect(REG_TABLE_BASE_LO, 32'hFFFF_FFE0);
    reg_write_word(REG_TABLE_BASE_HI, 32'hFFFF_FFFF);
    reg_expect(REG_TABLE_BASE_HI, 32'hFFFF_FFFF);
    reg_write_word(REG_TABLE_BASE_LO, 32'h1234_5678);
    reg_write_word(REG_TABLE_BASE_HI, 32'h0000_0000);
    reg_expect(REG_TABLE_BASE_LO, 32'h1234_5660);
    reg_expect(REG_TABLE_BASE_HI, 32'h0000_0000);
    base = 64'h0000_0000_1234_5660;

    // Writes to read-only and unlisted addresses change nothing
    listed = '{REG_ID, REG_STATUS, REG_TX_REQUESTS, REG_RX_REQUESTS, REG_INVALIDATES,
               REG_BAD_COMMANDS, REG_HOST_READS, REG_ERRORS};
    foreach (listed[i])
      reg_write_word(listed[i], 32'hFFFF_FFFF);
    foreach (unlisted[i])
      reg_write_word(unlisted[i], 32'h5A5A_5A5A ^ 32'(i));
    check_listed(base);
    foreach (unlisted[i])
      reg_expect(unlisted[i], 32'd0);

    // Traffic at one table base, then at another
    set_table_base(64'h0000_00A7_0000_0000 | (64'(random_below(1 << 20)) << 12));
    base = table_h.base;
    for (int i = 0; i < 16; i++)
      keys.push_back(new_key(i % 4, (i % 5 == 4) ? 0 : 1));
    for (int i = 0; i < 80; i++)
      void'(send(random_below(LANES), make_request(keys[random_below(keys.size())], random_intent())));
    for (int i = 0; i < 4; i++) begin
      change_entry(keys[i], fresh_entry(keys[i], 1'b1));
      send_command(OPCODE_INVALIDATE, keys[i], 0, 32'hFFFF_FFFF);
    end
    send_command(8'h7E, keys[5]);
    send_command(8'h00, keys[6]);
    wait_idle();
    check_listed(base);
    set_table_base(64'hFFFF_FF00_0000_0000 | (64'(random_below(1 << 16)) << 20));
    base = table_h.base;
    for (int i = 0; i < 8; i++)
      void'(send(i % LANES, make_request(new_key(i % 4, 1), INTENT_OK)));
    access_all(keys);
    check_listed(base);
  endtask

  // ================================================================
  // Resets
  // ================================================================

  task automatic test_reset();
    logic [23:0] key;
    logic [23:0] old_keys[4];
    logic [23:0] new_keys[4];
    logic [23:0] warm[$];
    int          serial[4];

    // Power-on reset at the minimum length, requests waiting at the ports
    for (int lane = 0; lane < LANES; lane++)
      if (!result_accepted.exists(lane + 1) || result_accepted[lane + 1] != lane_first_ready[lane])
        error($sformatf("lane %0d request was not accepted in the first cycle its ready was high", lane));
      else if (lane_first_ready[lane] != open_cycle)
        $display("note: lane %0d opened %0d cycles after the first port", lane, lane_first_ready[lane] - open_cycle);
    wait_idle();
    open_checks();

    // Reset alone, then a request in the first open cycle
    apply_reset(RESET_MIN_CYCLES);
    check_listed(64'd0);
    for (int lane = 0; lane < LANES; lane++)
      void'(send(lane, make_request(new_key(lane, 1), INTENT_OK)));
    wait_idle();
    open_checks();

    // Reset in mid-traffic: host reads in flight, a response port stalled
    for (int i = 0; i < 8; i++)
      warm.push_back(new_key(i % 4, 1));
    access_all(warm, 2);
    u_host.hold = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      old_keys[lane] = new_key(lane, 1);
      void'(send(lane, make_request(old_keys[lane], INTENT_OK)));
    end
    rsp_ready_percent[0] = 0;
    rsp_ready_percent[1] = 0;
    lane_gap_percent = 20;
    for (int i = 0; i < 60; i++)
      void'(send(random_below(LANES), make_request(warm[random_below(8)], random_intent())));
    tick(30);
    for (int lane = 0; lane < LANES; lane++)
      change_entry(old_keys[lane], fresh_entry(old_keys[lane], 1'b1));
    apply_reset(RESET_MIN_CYCLES + 3, 1'b1);
    lane_gap_percent = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queue[lane].delete();
      rsp_ready_percent[lane] = 100;
    end
    open_checks();
    for (int lane = 0; lane < LANES; lane++) begin
      new_keys[lane] = new_key(lane, 1);
      serial[lane] = send(lane, make_request(new_keys[lane], INTENT_OK));
    end
    tick(30);
    u_host.in_order = 1'b1;
    u_host.hold     = 1'b0;
    wait_idle();
    u_host.in_order = 1'b0;
    access_all('{old_keys[0], old_keys[1], old_keys[2], old_keys[3]});
    access_all(warm);
    check_counters();

    // Two resets with a host read outstanding, stale data answered first
    u_host.hold = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      void'(send(lane, make_request(new_key(lane, 1), INTENT_OK)));
    tick(30);
    apply_reset(RESET_MIN_CYCLES);
    apply_reset(RESET_MIN_CYCLES);
    open_checks();
    for (int lane = 0; lane < LANES; lane++)
      void'(send(lane, make_request(new_key(lane, 1), INTENT_OK)));
    tick(30);
    u_host.in_order = 1'b1;
    u_host.hold     = 1'b0;
    wait_idle();
    u_host.in_order = 1'b0;

    // A reset in each cycle of a miss, from the request to its host read
    for (int offset = 0; offset < 24; offset++) begin
      while (cycle + 1 < reset_fall + RESET_SPACING)
        tick(1);
      void'(send(offset % LANES, make_request(new_key(offset % 4, 1), INTENT_OK)));
      tick(offset);
      apply_reset(RESET_MIN_CYCLES);
    end
    open_checks();
    access_all(warm, 2);

    // Random traffic, a reset while it runs, and traffic again
    set_host(2, 40, 80, 80);
    set_pressure(80, 10);
    for (int i = 0; i < 200; i++)
      void'(send(random_below(LANES), make_request(warm[random_below(8)] ^ (i % 3 == 0 ? 24'h010100 : 24'd0), random_intent())));
    tick(120);
    apply_reset(RESET_MIN_CYCLES, 1'b1);
    for (int lane = 0; lane < LANES; lane++)
      lane_queue[lane].delete();
    set_pressure(100, 0);
    set_host(4, 4, 100, 100);
    wait_idle();
    open_checks();

    // Keys that share bits 23:8 with a key cached before the reset
    for (int low = 0; low < 256; low++) begin
      key = {warm[0][23:8], 8'(low)};
      key_used[int'(key)] = 1'b1;
      void'(send(low % LANES, make_request(key, INTENT_OK)));
    end
    wait_idle();
    access_all(warm, 2);
    check_counters();

    row_reset();
    check_counters();

    clears_at_reset();
    check_counters();
  endtask

  // Resets with tag clears in flight: a burst of invalidates to a key of
  // one pipeline, and rst_n falls once three of them are taken, while their
  // clears are queued in the pipeline or on their way back. Three rounds a
  // pipeline. The reset must restore every clear credit, so afterwards an
  // invalidate of each pipeline's key is still taken and a request after it
  // gets the new entry.
  task automatic clears_at_reset();
    logic [23:0] keys[4];
    int          serial[4];
    int          taken;
    int          waited;
    string       what;

    for (int pipe = 0; pipe < 4; pipe++)
      keys[pipe] = new_key(pipe, 1);
    for (int round = 0; round < 12; round++) begin
      what = $sformatf("reset with tag clears of pipeline %0d in flight, round %0d", round % 4, round / 4);
      access_all('{keys[0], keys[1], keys[2], keys[3]});
      while (cycle + 1 < reset_fall + RESET_SPACING)
        tick(1);
      taken = count_invalidates;
      for (int i = 0; i < 8; i++)
        send_command(OPCODE_INVALIDATE, keys[round % 4], cycle + 2 + i);
      waited = 0;
      while (count_invalidates < taken + 3 && waited < 100) begin
        tick(1);
        waited++;
      end
      if (count_invalidates < taken + 3)
        error($sformatf("%s: %0d of 8 invalidates taken", what, count_invalidates - taken));
      apply_reset(RESET_MIN_CYCLES);
      open_checks();

      for (int pipe = 0; pipe < 4; pipe++) begin
        change_entry(keys[pipe], fresh_entry(keys[pipe], 1'b1));
        send_command(OPCODE_INVALIDATE, keys[pipe], cycle + 2);
      end
      wait_commands(200);
      tick(INVALIDATE_CYCLES + 1);
      for (int pipe = 0; pipe < 4; pipe++)
        serial[pipe] = send(pipe, make_request(keys[pipe], INTENT_OK));
      wait_idle();
      for (int pipe = 0; pipe < 4; pipe++)
        expect_entry(serial[pipe], table_h.current(keys[pipe]), what);
    end
  endtask

  // Resets around a replica row write: a key of bucket B on pipeline 0 is
  // invalidated while pipeline 1 hits B ^ 1 and B ^ 0x400 in the cycles whose
  // reads meet the write, and rst_n falls 1 to 9 cycles after the command,
  // so that the reset meets the write edge and the cycle after it. Once the
  // ports are open, the row's keys are fetched and hit, then hit again while
  // B is invalidated once more.
  task automatic row_reset();
    logic [23:0] changed;
    logic [23:0] row_keys[3];
    logic [10:0] bucket;
    int          serial[3];
    int          command_at;
    string       what;

    changed     = new_key(0, 1);
    bucket      = key_bucket(changed);
    row_keys[0] = bucket_key(1, bucket ^ 11'h001);
    row_keys[1] = bucket_key(1, bucket ^ 11'h400);
    row_keys[2] = bucket_key(1, bucket ^ 11'h006);
    for (int fall = 1; fall <= 9; fall++) begin
      what = $sformatf("reset at offset %0d of an invalidate of bucket %03h", fall, bucket);
      access_all('{changed, row_keys[0], row_keys[1], row_keys[2]}, 2);
      while (cycle + 1 < reset_fall + RESET_SPACING)
        tick(1);
      change_entry(changed, fresh_entry(changed, 1'b1));
      command_at = cycle + 2 + VERSION_CHECK_AT;
      send_command(OPCODE_INVALIDATE, changed, command_at);
      for (int i = 0; i < 3; i++)
        void'(send(0, make_request(row_keys[i], INTENT_OK), command_at + 5 + i));
      wait_cycle(command_at + fall - 1);
      apply_reset(RESET_MIN_CYCLES);
      if (reset_fall != command_at + fall)
        $display("note: %s: rst_n fell at offset %0d", what, reset_fall - command_at);
      open_checks();

      // Fetch and hit after the reset
      access_all('{changed, row_keys[0], row_keys[1], row_keys[2]});
      for (int i = 0; i < 3; i++) begin
        serial[i] = send(0, make_request(row_keys[i], INTENT_OK));
        wait_idle();
        expect_hit(serial[i], row_keys[i], $sformatf("%s, bucket %03h after the ports opened", what,
                                                    key_bucket(row_keys[i])));
      end

      // First row write after the reset
      tick(4);
      change_entry(changed, fresh_entry(changed, 1'b1));
      command_at = cycle + 2 + VERSION_CHECK_AT;
      send_command(OPCODE_INVALIDATE, changed, command_at);
      for (int i = 0; i < 3; i++)
        serial[i] = send(0, make_request(row_keys[i], INTENT_OK), command_at + 5 + i);
      wait_idle();
      for (int i = 0; i < 3; i++)
        expect_hit(serial[i], row_keys[i], $sformatf("%s, bucket %03h at offset %0d of the next invalidate", what,
                                                    key_bucket(row_keys[i]), result_accepted[serial[i]] - last_command_cycle));
    end
  endtask

  // ================================================================
  // Protocol model findings
  // ================================================================

  task automatic wait_reads(logic [23:0] key, int count, int limit = 400);
    int waited;
    waited = 0;
    while (host_reads_of(key) < count && waited < limit) begin
      tick(1);
      waited++;
    end
    if (host_reads_of(key) < count) begin
      error($sformatf("key %06h: %0d host reads after %0d cycles, expected %0d",
                      key, host_reads_of(key), limit, count));
      end_run();
    end
  endtask

  task automatic wait_cycle(int last);
    while (cycle < last)
      tick(1);
  endtask

  function automatic void expect_reads(logic [23:0] key, int count, string what);
    if (host_reads_of(key) != count)
      error($sformatf("%s: key %06h read %0d times from the host, expected %0d",
                      what, key, host_reads_of(key), count));
  endfunction

  // The response of a request must be the one computed from entry e
  function automatic void expect_entry(int serial, entry_t e, string what);
    response_t want;
    if (!result_response.exists(serial)) begin
      error($sformatf("%s: request %0d has no response", what, serial));
      return;
    end
    want = kce_ref_model::respond(e, result_request[serial]);
    if (result_response[serial] != want)
      error($sformatf("%s: key %06h accepted cycle %0d got %s haddr %h, the rewritten entry gives %s haddr %h",
                      what, result_request[serial].key, result_accepted[serial],
                      status_name(result_response[serial].status), result_response[serial].haddr,
                      status_name(want.status), want.haddr));
  endfunction

  function automatic bit answered_from(int serial, entry_t e);
    return result_response.exists(serial) &&
           result_response[serial] == kce_ref_model::respond(e, result_request[serial]);
  endfunction

  // Each planned offset of a sweep must have been reached
  function automatic void sweep_done(string what, ref string marks[int], input int first, input int last);
    string row;
    row = "";
    for (int offset = first; offset <= last; offset++) begin
      row = {row, " ", marks.exists(offset) ? marks[offset] : "?"};
      if (!marks.exists(offset))
        error($sformatf("%s: %0d not reached", what, offset));
    end
    $display("%s, %0d to %0d:%s", what, first, last, row);
  endfunction

  // Wrap with queued clear: key K cached at version v, 255 invalidates of
  // other pipelines' keys of its bucket bring the bucket to v - 1, and the
  // invalidate of K brings it back to v while K's tag clear is queued.
  // With a blocker, host data of a miss of K's pipeline returns so that its
  // fill takes P0 as the replica is written and holds the clear back.
  localparam int NO_BLOCKER = -100;

  task automatic wrap_round(logic [23:0] key, logic [23:0] others[3], int offsets[$], int blocker,
                            logic [23:0] ahead, ref string marks[int]);
    logic [23:0] miss;
    entry_t      rewritten;
    int          serials[$];
    int          command_at;
    int          offset;
    int          reads;

    for (int i = 0; i < 255; i++)
      send_command(OPCODE_INVALIDATE, others[i % 3], 0, 32'(random64()));
    wait_commands(4000);
    tick(20);

    // Blocker: a miss of another set and bucket, its read held
    if (blocker != NO_BLOCKER) begin
      for (int tries = 0; tries < 100; tries++) begin
        miss = new_key(key_pipe(key), 1);
        if (key_hash(miss) != key_hash(key) && key_bucket(miss) != key_bucket(key))
          break;
      end
      u_host.hold = 1'b1;
      void'(send(0, make_request(miss, INTENT_OK)));
      wait_reads(miss, 1);
      tick(8);
    end

    rewritten = fresh_entry(key, 1'b1);
    change_entry(key, rewritten);
    reads      = host_reads_of(key);
    command_at = cycle + 8;
    if (ahead != key)
      send_command(OPCODE_INVALIDATE, ahead, command_at - 2);
    send_command(OPCODE_INVALIDATE, key, command_at);
    if (blocker != NO_BLOCKER)
      u_host.release_at[int'(miss)] = command_at + blocker - 1;
    foreach (offsets[i])
      serials.push_back(send(1 + i % 3, make_request(key, INTENT_OK), command_at + offsets[i]));
    if (blocker != NO_BLOCKER) begin
      wait_cycle(command_at + 20);
      u_host.hold = 1'b0;
      u_host.release_at.delete();
    end
    wait_idle();

    foreach (serials[i]) begin
      offset = result_accepted[serials[i]] - last_command_cycle;
      expect_entry(serials[i], rewritten, $sformatf("wrap with queued clear, offset %0d", offset));
      if (offset != offsets[i])
        $display("note: wrap with queued clear: access at offset %0d, planned %0d", offset, offsets[i]);
      else if (offsets.size() == 1)
        marks[offset] = {marks.exists(offset) ? marks[offset] : "", answered_from(serials[i], rewritten) ? "N" : "O"};
    end
    if (blocker != NO_BLOCKER && last_command_cycle - u_host.answered_at[int'(miss)] != -blocker)
      $display("note: wrap with queued clear: blocker data at offset %0d, planned %0d",
               u_host.answered_at[int'(miss)] - last_command_cycle, blocker);
    expect_reads(key, reads + 1, "wrap with queued clear");
  endtask

  task automatic wrap_queued_clear(bit blocked);
    logic [23:0] key;
    logic [23:0] others[3];
    logic [23:0] ahead;
    string       marks[int];
    int          all_offsets[$];
    key = new_key(2, 1);
    for (int j = 0; j < 3; j++) begin
      others[j] = key ^ bucket_step(j + 1);
      claim_key(others[j], fresh_entry(others[j], 1'b1));
    end
    access_all('{key, others[0], others[1], others[2]}, 2);

    // One access at each offset, then one at every offset together
    if (!blocked) begin
      for (int offset = 0; offset <= 12; offset++)
        wrap_round(key, others, '{offset}, NO_BLOCKER, key, marks);
      for (int offset = 0; offset <= 12; offset++)
        all_offsets.push_back(offset);
      wrap_round(key, others, all_offsets, NO_BLOCKER, key, marks);
      sweep_done("wrap with queued clear, access offsets (N new entry, O old)", marks, 0, 12);
      return;
    end

    // An invalidate of another key of the pipeline two cycles ahead leaves
    // the fill preferred over the next clear. The blocker's data is swept
    // over the cycles that put its fill in P0 around the replica write.
    ahead = new_key(key_pipe(key), 1);
    for (int offset = 5; offset <= 9; offset++)
      for (int blocker = -8; blocker <= 2; blocker++)
        wrap_round(key, others, '{offset}, blocker, ahead, marks);
    sweep_done("wrap with queued clear behind a fill, access offsets, blocker data at -8 to 2 each (N new entry, O old)",
               marks, 5, 9);
  endtask

  // Sticky invalidated bit: seven misses held at the host, some reads still
  // in the engine, then an invalidate of one of them (marked). Host data of
  // another busy entry arrives just after it, then the marked one's.
  // Where the marked read stands: 0 at the host, 1 offered to the host,
  // 2 not yet offered. One more miss, on the marked key with one bit
  // flipped, waits in the engine beside it.
  task automatic sticky_entry(int offset, int place, int flipped_bit, ref string marks[int]);
    logic [23:0] keys[$];
    logic [23:0] neighbour;
    string       where;
    logic [23:0] offered;
    logic [23:0] marked;
    logic [23:0] other;
    logic [23:0] waiting[$];
    logic [23:0] accepted[$];
    entry_t      rewritten;
    int          decoded;
    int          reads;
    int          command_at;
    int          serial;
    int          arrived;

    // Four reads reach the host, the rest wait in the engine
    u_host.hold = 1'b1;
    reads = u_host.reads_total;
    for (int i = 0; i < 7; i++) begin
      keys.push_back(new_key(i % 4, 1));
      void'(send(i % LANES, make_request(keys[i], INTENT_OK)));
    end
    for (int waited = 0; waited < 200 && u_host.reads_total < reads + 4; waited++)
      tick(1);
    u_host.ready_percent = 0;
    tick(20);
    offered = 24'hFFFFFF;
    if (u_host.request_waiting && table_h.decode(u_host.waiting_addr, decoded))
      offered = 24'(decoded);
    foreach (keys[i])
      if (u_host.accepted_at.exists(int'(keys[i])))
        accepted.push_back(keys[i]);
      else if (keys[i] != offered)
        waiting.push_back(keys[i]);
    if (accepted.size() < 2 || offered == 24'hFFFFFF || waiting.size() == 0) begin
      error($sformatf("sticky bit case: %0d reads at the host, %0d in the engine, offered %06h",
                      accepted.size(), waiting.size(), offered));
      end_run();
    end
    case (place)
      0:       marked = accepted[1];
      1:       marked = offered;
      default: marked = waiting[waiting.size() - 1];
    endcase
    other = accepted[0];
    where = (place == 0) ? "at the host" : (place == 1) ? "offered" : "in the engine";
    neighbour = marked ^ (24'd1 << flipped_bit);
    if (!key_used.exists(int'(neighbour))) begin
      claim_key(neighbour, fresh_entry(neighbour, 1'b1));
      void'(send(3, make_request(neighbour, INTENT_OK)));
      keys.push_back(neighbour);
      tick(15);
    end

    // Invalidate, then host data of the other entry at the offset
    rewritten = fresh_entry(marked, 1'b1);
    change_entry(marked, rewritten);
    command_at = cycle + 4;
    send_command(OPCODE_INVALIDATE, marked, command_at);
    u_host.release_at[int'(other)] = command_at + offset - 1;
    u_host.release_at[int'(marked)] = (place == 0) ? command_at + offset : 0;
    serial = send(0, make_request(marked, INTENT_OK), command_at + INVALIDATE_CYCLES + 1);
    wait_cycle(command_at + offset + 2);
    u_host.ready_percent = 100;
    tick(INVALIDATE_CYCLES + 12);
    u_host.hold = 1'b0;
    u_host.release_at.delete();
    wait_idle();

    arrived = u_host.answered_at[int'(other)] - last_command_cycle;
    if (arrived == offset)
      marks[offset] = {marks.exists(offset) ? marks[offset] : "", $sformatf("%0d", place)};
    else
      $display("note: sticky bit case: host data at offset %0d, planned %0d", arrived, offset);
    expect_entry(serial, rewritten, "sticky bit case, access after completion");
    foreach (keys[i])
      expect_reads(keys[i], (keys[i] == marked) ? 2 : 1,
                   $sformatf("sticky bit case, offset %0d, marked read %s", offset, where));

    // Every key is now cached, so no further host read
    access_all(keys);
    foreach (keys[i])
      expect_reads(keys[i], (keys[i] == marked) ? 2 : 1, "sticky bit case, keys accessed again");
  endtask

  // Every miss entry busy with a read at the host, and the marked key
  // chosen by the entry that its read identifier names
  task automatic sticky_by_entry(int entry, ref string marks[int]);
    logic [23:0] keys[$];
    logic [23:0] marked;
    logic [23:0] other;
    entry_t      rewritten;
    int          found;
    int          command_at;
    int          serial;

    u_host.hold = 1'b1;
    for (int i = 0; i < HOST_READS_MAX; i++) begin
      keys.push_back(new_key(i % 4, 1));
      void'(send(i % LANES, make_request(keys[i], INTENT_OK)));
    end
    foreach (keys[i])
      wait_reads(keys[i], 1);
    tick(6);
    found = -1;
    foreach (keys[i])
      if (u_host.accepted_id[int'(keys[i])] % HOST_READS_MAX == entry)
        found = i;
    if (found < 0) begin
      error($sformatf("sticky bit case: no host read names miss entry %0d", entry));
      end_run();
    end
    marked = keys[found];
    other  = keys[(found + 1) % HOST_READS_MAX];

    rewritten = fresh_entry(marked, 1'b1);
    change_entry(marked, rewritten);
    command_at = cycle + 4;
    send_command(OPCODE_INVALIDATE, marked, command_at);
    u_host.release_at[int'(other)]  = command_at + entry % 7 - 1;
    u_host.release_at[int'(marked)] = command_at + entry % 7;
    serial = send(0, make_request(marked, INTENT_OK), command_at + INVALIDATE_CYCLES + 1);
    wait_cycle(command_at + INVALIDATE_CYCLES + 12);
    u_host.hold = 1'b0;
    u_host.release_at.delete();
    wait_idle();

    if (u_host.answered_at[int'(other)] - last_command_cycle == entry % 7)
      marks[entry] = "E";
    expect_entry(serial, rewritten, "sticky bit case by entry, access after completion");
    foreach (keys[i])
      expect_reads(keys[i], (keys[i] == marked) ? 2 : 1, $sformatf("sticky bit case, marked entry %0d", entry));
  endtask

  task automatic sticky_entries();
    string marks[int];
    string entries[int];
    for (int step = 0; step < 24; step++)
      sticky_entry((step / 3) % 7, step % 3, step, marks);
    sweep_done("sticky bit, offsets of the other entry's data (marked read 0 at the host, 1 offered, 2 in the engine)",
               marks, 0, 6);
    for (int entry = 0; entry < HOST_READS_MAX; entry++)
      sticky_by_entry(entry, entries);
    sweep_done("sticky bit, marked miss entries", entries, 0, HOST_READS_MAX - 1);
  endtask

  // Fill overtaken by its invalidate: host data of a miss, then the
  // invalidate of its key. When crowded, every miss entry is busy and one
  // more fetch waits, so it takes the entry freed by the install.
  task automatic fill_overtaken(int offset, bit crowded, ref string marks[int]);
    logic [23:0] key;
    logic [23:0] late;
    logic [23:0] others[$];
    entry_t      rewritten;
    int          data_release;
    int          command_at;
    int          serial;
    int          data_at;

    key = new_key(offset % 4, 1);
    u_host.hold = 1'b1;
    void'(send(0, make_request(key, INTENT_OK)));
    wait_reads(key, 1);
    if (crowded) begin
      for (int i = 0; i < HOST_READS_MAX - 1; i++) begin
        others.push_back(new_key(i % 4, 1));
        void'(send(1 + i % 3, make_request(others[i], INTENT_OK)));
      end
      foreach (others[i])
        wait_reads(others[i], 1);
      late = new_key(offset % 4, 1);
      others.push_back(late);
      void'(send(3, make_request(late, INTENT_OK)));
      tick(10);
    end
    tick(6);

    data_release = cycle + 2;
    u_host.release_at[int'(key)] = data_release;
    rewritten = fresh_entry(key, 1'b1);
    change_entry(key, rewritten);
    command_at = data_release + 1 + offset;
    send_command(OPCODE_INVALIDATE, key, command_at);
    serial = send(2, make_request(key, INTENT_OK), command_at + INVALIDATE_CYCLES + 1);
    wait_cycle(data_release + 2);
    data_at = u_host.answered_at.exists(int'(key)) ? u_host.answered_at[int'(key)] : -1;
    wait_cycle(command_at + 12);
    u_host.hold = 1'b0;
    u_host.release_at.delete();
    wait_idle();

    if (last_command_cycle - data_at == offset)
      marks[offset] = {marks.exists(offset) ? marks[offset] : "", crowded ? "C" : "I"};
    else
      $display("note: fill overtaken: invalidate %0d cycles after the host data, planned %0d",
               last_command_cycle - data_at, offset);
    expect_entry(serial, rewritten, $sformatf("fill overtaken, offset %0d", offset));
    expect_reads(key, 2, $sformatf("fill overtaken, offset %0d", offset));
    foreach (others[i])
      expect_reads(others[i], 1, $sformatf("fill overtaken, offset %0d, other miss", offset));
  endtask

  task automatic fills_overtaken();
    string marks[int];
    for (int offset = 0; offset <= 10; offset++)
      for (int crowded = 0; crowded < 2; crowded++)
        fill_overtaken(offset, crowded[0], marks);
    sweep_done("fill overtaken, invalidate offsets from the host data (I idle, C all miss entries busy)", marks, 0, 10);
  endtask

  // Duplicate fetch: three accesses to a missing key in consecutive cycles,
  // a fourth one around its host data and fill, and one host read for all
  // four (KCE Interface Specification, section Caching and Invalidates).
  // The home keeps no entry that is not present, so with present low a
  // second fetch of the key is also a second host read.
  task automatic duplicate_fetch(bit present);
    logic [23:0] key;
    string       marks[int];
    string       what;
    int          data_release;
    int          fourth;
    int          offset;
    what = present ? "duplicate fetch" : "duplicate fetch of an absent key";
    for (int planned = -2; planned <= 14; planned++) begin
      key = new_key((planned + 4) % 4, int'(present));
      u_host.hold = 1'b1;
      void'(send(0, make_request(key, INTENT_OK), cycle + 3));
      void'(send(2, make_request(key, INTENT_OK), cycle + 4));
      void'(send(1, make_request(key, INTENT_OK), cycle + 5));
      wait_reads(key, 1);
      tick(6);
      data_release = cycle + 4;
      u_host.release_at[int'(key)] = data_release;
      fourth = send(3, make_request(key, INTENT_OK), data_release + 1 + planned);
      wait_cycle(data_release + planned + 6);
      u_host.hold = 1'b0;
      u_host.release_at.delete();
      wait_idle();
      offset = result_accepted[fourth] - u_host.answered_at[int'(key)];
      if (offset != planned)
        $display("note: %s: fourth access at offset %0d, planned %0d", what, offset, planned);
      else
        marks[offset] = $sformatf("%0d", host_reads_of(key));
      expect_reads(key, 1, $sformatf("%s, fourth access at offset %0d", what, offset));
    end
    sweep_done($sformatf("%s, host reads by offset of the fourth access from the host data", what), marks, -2, 14);
  endtask

  // Replay of a reparked access: three parked accesses on one port, the
  // key invalidated while their replays are in flight
  task automatic replay_reparked();
    logic [23:0] key;
    entry_t      rewritten;
    string       marks[int];
    int          serials[3];
    int          data_release;
    int          command_at;
    int          late;
    int          fresh;
    int          data_at;
    for (int offset = 0; offset <= 12; offset++) begin
      key = new_key(offset % 4, 1);
      u_host.hold = 1'b1;
      serials[0] = send(0, make_request(key, INTENT_OK), cycle + 3);
      serials[1] = send(1, make_request(key, INTENT_OK), cycle + 3);
      serials[2] = send(0, make_request(key, INTENT_OK), cycle + 4);
      wait_reads(key, 1);
      tick(6);
      data_release = cycle + 2;
      u_host.release_at[int'(key)] = data_release;
      rewritten = fresh_entry(key, 1'b1);
      change_entry(key, rewritten);
      command_at = data_release + 1 + offset;
      send_command(OPCODE_INVALIDATE, key, command_at);
      late = send(1, make_request(key, INTENT_OK), command_at + INVALIDATE_CYCLES + 1);
      wait_cycle(data_release + 2);
      data_at = u_host.answered_at.exists(int'(key)) ? u_host.answered_at[int'(key)] : -1;
      wait_cycle(command_at + 12);
      u_host.hold = 1'b0;
      u_host.release_at.delete();
      wait_idle();
      fresh = 0;
      foreach (serials[i])
        fresh += answered_from(serials[i], rewritten);
      if (last_command_cycle - data_at == offset)
        marks[offset] = $sformatf("%0d", fresh);
      else
        $display("note: replay of a reparked access: invalidate %0d cycles after the host data, planned %0d",
                 last_command_cycle - data_at, offset);
      expect_entry(late, rewritten, $sformatf("replay of a reparked access, offset %0d", offset));
      expect_reads(key, 2, $sformatf("replay of a reparked access, offset %0d", offset));
    end
    sweep_done("replay of a reparked access, invalidate offsets from the host data (of three, answered from the new entry)", marks, 0, 12);
  endtask

  // Converted hit: hit on A, miss on B of its bucket and pipeline a cycle
  // later, and an invalidate of a third key of the bucket, owned by another
  // pipeline or by the same. The broadcast reaches the pipeline about five
  // cycles after the command, so commands from six cycles before the hit
  // to two after it meet A in P2 to P5 and B behind it.
  task automatic converted_hit();
    logic [23:0] group[$];
    logic [23:0] third;
    string       marks[int];
    int          hit;
    int          miss;
    int          start;
    bucket_group(new_key(1, 1), 20, group);
    access_all('{group[0], group[1]}, 2);
    for (int offset = -6; offset <= 2; offset++)
      for (int owner = 0; owner < 2; owner++) begin
        third = owner ? group[1] : group[0] ^ bucket_step(1 + (offset + 6) % 3);
        if (!owner && !key_used.exists(int'(third)))
          key_used[int'(third)] = 1'b1;
        start = cycle + 9;
        hit   = send(0, make_request(group[0], INTENT_OK), start);
        miss  = send(1, make_request(group[14 + 2 * offset + owner], INTENT_OK), start + 1);
        send_command(OPCODE_INVALIDATE, third, start + offset);
        wait_idle();
        expect_entry(hit, table_h.current(group[0]), "converted hit, hit key");
        expect_entry(miss, table_h.current(group[14 + 2 * offset + owner]), "converted hit, missing key");
        expect_reads(group[14 + 2 * offset + owner], 1, "converted hit, missing key");
        if (result_accepted[hit] == start && last_command_cycle == start + offset)
          marks[offset] = {marks.exists(offset) ? marks[offset] : "",
                           (result_latency[hit] > HIT_LATENCY + 2) ? "R" : "H"};
        tick(INVALIDATE_CYCLES);
        access_all('{group[0]});
      end
    sweep_done("converted hit, command offsets from the hit (R re-checked, H hit, third key on another pipeline then on the same)",
               marks, -6, 2);
  endtask

  // Access behind a fill: one pipeline set full, A accessed in every cycle
  // while misses of the set evict its ways
  task automatic access_behind_fill();
    logic [23:0] base;
    logic [23:0] set_keys[$];
    logic [23:0] key;
    bit          free;
    int          start;
    for (int tries = 0; tries < 1000; tries++) begin
      base = 24'(random_below(1 << 24));
      free = 1'b1;
      for (int i = 0; i < 16; i++)
        free &= !key_used.exists(int'(base ^ (24'(i) * 24'h010100)));
      if (free)
        break;
    end
    for (int i = 0; i < 16; i++) begin
      key = base ^ (24'(i) * 24'h010100);
      claim_key(key, fresh_entry(key, 1'b1));
      set_keys.push_back(key);
    end
    access_all(set_keys[0:3], 2);
    for (int round = 0; round < 6; round++) begin
      start = cycle + 3;
      for (int t = 0; t < 48; t++)
        void'(send(0, make_request(set_keys[0], INTENT_OK), start + t));
      void'(send(2, make_request(set_keys[4 + 2 * round], INTENT_OK), start + 4 + round));
      void'(send(3, make_request(set_keys[5 + 2 * round], INTENT_OK), start + 6 + round));
      void'(send(1, make_request(set_keys[1], INTENT_OK), start + 20));
      wait_idle();
    end
  endtask

  // Request at the replay: a parked miss, and a request of its bucket in
  // each cycle around the fill
  task automatic request_at_replay();
    logic [23:0] group[$];
    logic [23:0] key;
    string       marks[int];
    int          data_release;
    int          serial;
    int          offset;
    bucket_group(new_key(3, 1), 18, group);
    access_all('{group[0]}, 2);
    for (int planned = -4; planned <= 12; planned++) begin
      key = group[planned + 5];
      u_host.hold = 1'b1;
      void'(send(0, make_request(key, INTENT_OK)));
      wait_reads(key, 1);
      tick(6);
      data_release = cycle + 6;
      u_host.release_at[int'(key)] = data_release;
      serial = send(2, make_request(group[0], INTENT_OK), data_release + 1 + planned);
      wait_cycle(data_release + planned + 4);
      u_host.hold = 1'b0;
      u_host.release_at.delete();
      wait_idle(200);
      offset = result_accepted[serial] - u_host.answered_at[int'(key)];
      if (offset == planned)
        marks[offset] = $sformatf("%0d", result_latency[serial]);
      if (result_latency[serial] > 64)
        error($sformatf("request at the replay, offset %0d: answered after %0d cycles",
                        offset, result_latency[serial]));
    end
    sweep_done("request at the replay, latency in cycles by offset from the host data", marks, -4, 12);
  endtask

  // Bucket order: a miss of M held at the host, and a hit H of M's bucket and
  // pipeline on the other port d cycles later. H parks behind M whether M is
  // in P2, P3 to P5 or the replay buffer, so H leaves after M's host data.
  task automatic parked_bucket_order();
    logic [23:0] group[$];
    string       marks[int];
    int          miss;
    int          hit;
    int          start;
    int          data_at;
    int          left;
    for (int pipe = 0; pipe < 4; pipe++) begin
      group.delete();
      bucket_group(new_key(pipe, 1), 7, group);
      access_all('{group[0]}, 2);
      for (int d = 1; d <= 6; d++) begin
        u_host.hold = 1'b1;
        start = cycle + 3;
        miss  = send(0, make_request(group[d], INTENT_OK), start);
        hit   = send(2, make_request(group[0], INTENT_OK), start + d);
        wait_cycle(start + d + 3 * HIT_LATENCY);
        u_host.hold = 1'b0;
        wait_idle();

        data_at = u_host.answered_at[int'(group[d])];
        left    = result_accepted[hit] + result_latency[hit];
        expect_entry(miss, table_h.current(group[d]), "bucket order, missing key");
        expect_entry(hit, table_h.current(group[0]), "bucket order, hit behind it");
        if (left <= data_at)
          error($sformatf("bucket order, pipeline %0d: hit %0d cycles behind a parked miss of its bucket left at cycle %0d, the miss's host data arrived at %0d",
                          pipe, result_accepted[hit] - result_accepted[miss], left, data_at));
        if (result_accepted[miss] == start && result_accepted[hit] == start + d)
          marks[d] = {marks.exists(d) ? marks[d] : "", (left > data_at) ? "P" : "H"};
      end
    end
    sweep_done("bucket order, hit behind a parked miss by offset (P parked, H passed, one mark a pipeline)",
               marks, 1, 6);
  endtask

  // Quiet parked entries: a miss M held at the host and a hit H of its bucket
  // one cycle later on the same port, then 16 back-to-back hits of another
  // bucket on the other port. H waits for M's fill without replaying, so P0
  // takes the 16 hits one a cycle.
  task automatic parked_quiet();
    logic [23:0] group[$];
    logic [23:0] other;
    int          stream[16];
    int          start;
    for (int pipe = 0; pipe < 4; pipe++) begin
      group.delete();
      bucket_group(new_key(pipe, 1), 2, group);
      other = apart_key(pipe, group);
      access_all('{group[0], other}, 2);

      u_host.hold = 1'b1;
      start = cycle + 3;
      void'(send(0, make_request(group[1], INTENT_OK), start));
      void'(send(1, make_request(group[0], INTENT_OK), start + 1));
      for (int i = 0; i < 16; i++)
        stream[i] = send(2, make_request(other, INTENT_OK), start + 12 + i);
      wait_cycle(start + 12 + 16 + 2 * HIT_LATENCY);
      u_host.hold = 1'b0;
      wait_idle();

      for (int i = 0; i < 16; i++)
        expect_hit(stream[i], other, $sformatf("hit %0d of another bucket while pipeline %0d has a miss and a hit parked", i, pipe));
    end
  endtask

  // Fill among parked misses: misses of A and B of one pipeline held at the
  // host, then 24 back-to-back hits of a third key on the other port, with
  // A's data released among them. A's fill takes its own P0 cycle and the
  // blank cycle after it, and A's access one replay; B keeps waiting.
  task automatic fill_among_parked();
    logic [23:0] first;
    logic [23:0] second;
    logic [23:0] other;
    int          stream[24];
    int          release_at;
    int          span;
    for (int pipe = 0; pipe < 4; pipe++) begin
      first  = new_key(pipe, 1);
      second = apart_key(pipe, '{first});
      other  = apart_key(pipe, '{first, second});
      access_all('{other}, 2);

      u_host.hold = 1'b1;
      void'(send(0, make_request(first, INTENT_OK), cycle + 3));
      void'(send(1, make_request(second, INTENT_OK), cycle + 4));
      wait_reads(first, 1);
      wait_reads(second, 1);
      tick(6);
      release_at = cycle + 10;
      u_host.release_at[int'(first)] = release_at;
      for (int i = 0; i < 24; i++)
        stream[i] = send(2, make_request(other, INTENT_OK), release_at - 6 + i);
      wait_cycle(release_at + 24 + 3 * HIT_LATENCY);
      u_host.hold = 1'b0;
      u_host.release_at.delete();
      wait_idle();

      span = result_accepted[stream[23]] + result_latency[stream[23]] - result_accepted[stream[0]];
      $display("fill among parked misses, pipeline %0d: 24 hits left over %0d cycles, fill at cycle %0d",
               pipe, span, u_host.answered_at[int'(first)]);
      if (span > 23 + HIT_LATENCY + 3)
        error($sformatf("fill among parked misses, pipeline %0d: 24 back-to-back hits took %0d cycles from the first acceptance to the last response, at most %0d",
                        pipe, span, 23 + HIT_LATENCY + 3));
      if (!(u_host.answered_at[int'(first)] > result_accepted[stream[0]] &&
            u_host.answered_at[int'(first)] < result_accepted[stream[23]]))
        error($sformatf("fill among parked misses, pipeline %0d: host data at cycle %0d, outside the hits (cycles %0d to %0d)",
                        pipe, u_host.answered_at[int'(first)], result_accepted[stream[0]], result_accepted[stream[23]]));
      expect_reads(second, 1, "fill among parked misses, second key");
    end
  endtask

  // Bucket order in every replay entry: misses held at the host park in
  // entries 0 to depth - 1, then a miss M of bucket X in entry depth and a
  // hit H of X, from the other port, in entry depth + 1, and a further miss
  // D behind them. D's data (or, with no room for D, the first miss's) is
  // released ahead of M's, so a release meant for another entry must not
  // wake M, and H must wait for M's data whatever entry it holds.
  task automatic parked_every_entry();
    logic [23:0] group[$];
    logic [23:0] misses[$];
    logic [23:0] decoy;
    string       marks[int];
    int          miss;
    int          hit;
    int          start;
    int          data_at;
    int          left;
    for (int pipe = 0; pipe < 4; pipe++)
      for (int depth = 0; depth < 7; depth++) begin
        group.delete();
        misses.delete();
        bucket_group(new_key(pipe, 1), 2, group);
        access_all('{group[0]}, 2);
        for (int i = 0; i < depth + (depth < 6 ? 1 : 0); i++)
          misses.push_back(apart_key(pipe, {group, misses}));

        u_host.hold = 1'b1;
        start = cycle + 3;
        for (int i = 0; i < depth; i++)
          void'(send(0, make_request(misses[i], INTENT_OK), start + i));
        miss = send(0, make_request(group[1], INTENT_OK), start + depth);
        hit  = send(2, make_request(group[0], INTENT_OK), start + depth + 1);
        if (depth < 6)
          void'(send(0, make_request(misses[depth], INTENT_OK), start + depth + 2));
        foreach (misses[i])
          wait_reads(misses[i], 1);
        wait_reads(group[1], 1);
        tick(4);
        decoy = (depth < 6) ? misses[depth] : misses[0];
        u_host.release_at[int'(decoy)] = cycle;
        tick(3 * HIT_LATENCY);
        u_host.release_at[int'(group[1])] = cycle;
        tick(3 * HIT_LATENCY);
        u_host.hold = 1'b0;
        u_host.release_at.delete();
        wait_idle();

        data_at = u_host.answered_at[int'(group[1])];
        left    = result_accepted[hit] + result_latency[hit];
        expect_entry(miss, table_h.current(group[1]), "bucket order in every entry, missing key");
        expect_entry(hit, table_h.current(group[0]), "bucket order in every entry, hit behind it");
        expect_reads(group[1], 1, "bucket order in every entry, missing key");
        foreach (misses[i])
          expect_reads(misses[i], 1, "bucket order in every entry, miss ahead of the bucket");
        if (left <= data_at)
          error($sformatf("bucket order, pipeline %0d: hit parked behind a miss in replay entry %0d left at cycle %0d, the miss's host data arrived at %0d",
                          pipe, depth, left, data_at));
        if (u_host.answered_at[int'(decoy)] >= data_at)
          $display("note: bucket order in every entry: the other miss's data came after the bucket's");
        if (result_accepted[miss] == start + depth && result_accepted[hit] == start + depth + 1)
          marks[depth] = {marks.exists(depth) ? marks[depth] : "", (left > data_at) ? "P" : "H"};
      end
    sweep_done("bucket order, miss in replay entries 0 to 6 and its hit behind it (P parked, H passed, one mark a pipeline)",
               marks, 0, 6);
  endtask

  // Replay entry by entry: misses held at the host fill the entries below
  // slot, back to back, and the access under test takes entry slot, either
  // a hit H parked behind a miss M of its bucket or a miss W. The misses
  // ahead are then answered and leave, so P0 admits a request a cycle
  // again. For H in entry 0, M follows one miss and H is sent once that
  // miss has left. H must not replay before M's data, so 16 hits of
  // another bucket keep 8 cycles. W must not replay on another fetch's
  // data, so 24 hits around the fill of a later miss D leave within 3
  // cycles of back to back.
  task automatic replay_entry_round(int pipe, int slot, bit bucket_order, ref string marks[int]);
    logic [23:0] group[$];
    logic [23:0] misses[$];
    logic [23:0] other;
    logic [23:0] waiting;
    logic [23:0] decoy;
    int          stream[24];
    int          miss;
    int          hit;
    int          ahead;
    int          first;
    int          start;
    int          release_at;
    int          span;
    bit          kept;

    bucket_group(new_key(pipe, 1), 2, group);
    other = apart_key(pipe, group);
    access_all('{group[0], other}, 2);
    ahead = !bucket_order ? slot : (slot == 0) ? 1 : slot - 1;
    for (int i = 0; i < ahead; i++)
      misses.push_back(apart_key(pipe, {group, other, misses}));
    waiting = apart_key(pipe, {group, other, misses});
    decoy   = apart_key(pipe, {group, other, misses, waiting});

    // Misses ahead, then M and H, or W
    u_host.hold = 1'b1;
    first = cycle + 3;
    for (int i = 0; i < ahead; i++)
      void'(send(0, make_request(misses[i], INTENT_OK), first + i));
    miss = send(0, make_request(bucket_order ? group[1] : waiting, INTENT_OK), first + ahead);
    hit  = 0;
    if (bucket_order && slot > 0)
      hit = send(1, make_request(group[0], INTENT_OK), first + ahead + 1);
    for (int i = 0; i < ahead; i++)
      wait_reads(misses[i], 1);
    tick(4);
    for (int i = 0; i < ahead; i++)
      u_host.release_at[int'(misses[i])] = cycle;
    while (scoreboard[0].size() > ((bucket_order && slot > 0) ? 2 : 1))
      tick(1);
    tick(12);
    if (bucket_order && slot == 0) begin
      hit = send(1, make_request(group[0], INTENT_OK), cycle + 3);
      tick(12);
    end

    kept = 1'b1;
    if (bucket_order) begin
      start = cycle + 3;
      for (int i = 0; i < 16; i++)
        stream[i] = send(2, make_request(other, INTENT_OK), start + i);
      wait_cycle(start + 16 + 2 * HIT_LATENCY);
      for (int i = 0; i < 16; i++) begin
        expect_hit(stream[i], other, $sformatf("hit %0d of another bucket, pipeline %0d, a hit parked in replay entry %0d behind a miss",
                                               i, pipe, slot));
        kept &= result_latency[stream[i]] == HIT_LATENCY;
      end
    end else begin
      void'(send(0, make_request(decoy, INTENT_OK)));
      wait_reads(decoy, 1);
      tick(6);
      release_at = cycle + 10;
      u_host.release_at[int'(decoy)] = release_at;
      for (int i = 0; i < 24; i++)
        stream[i] = send(2, make_request(other, INTENT_OK), release_at - 6 + i);
      wait_cycle(release_at + 24 + 3 * HIT_LATENCY);
      span = result_accepted[stream[23]] + result_latency[stream[23]] - result_accepted[stream[0]];
      kept = span <= 23 + HIT_LATENCY + 3;
      if (!kept)
        error($sformatf("pipeline %0d, a miss parked in replay entry %0d: 24 back-to-back hits with another miss's fill among them took %0d cycles, at most %0d",
                        pipe, slot, span, 23 + HIT_LATENCY + 3));
    end
    u_host.hold = 1'b0;
    u_host.release_at.delete();
    wait_idle();
    foreach (misses[i])
      expect_reads(misses[i], 1, $sformatf("replay entry %0d, missing key ahead", slot));
    if (bucket_order)
      expect_reads(group[1], 1, $sformatf("replay entry %0d, missing key of the parked hit", slot));
    else begin
      expect_reads(waiting, 1, $sformatf("replay entry %0d, parked miss", slot));
      expect_reads(decoy, 1, $sformatf("replay entry %0d, later miss", slot));
    end
    if (result_accepted[miss] == first + ahead &&
        (!bucket_order || slot == 0 || result_accepted[hit] == first + ahead + 1))
      marks[slot] = {marks.exists(slot) ? marks[slot] : "", kept ? "K" : "R"};
    else
      $display("note: replay entry %0d: requests accepted at other cycles than planned", slot);
  endtask

  task automatic replay_entries();
    string order_marks[int];
    string wait_marks[int];
    for (int pipe = 0; pipe < 4; pipe++) begin
      for (int slot = 0; slot < 8; slot++)
        replay_entry_round(pipe, slot, 1'b1, order_marks);
      for (int slot = 0; slot < 8; slot++)
        replay_entry_round(pipe, slot, 1'b0, wait_marks);
    end
    sweep_done("hit parked behind a miss, by replay entry of the hit (K hits of another bucket kept 8 cycles, one mark a pipeline)",
               order_marks, 0, 7);
    sweep_done("miss parked through another fill, by replay entry (K hits kept their pace, one mark a pipeline)",
               wait_marks, 0, 7);
  endtask

  task automatic test_protocol();
    wrap_queued_clear(1'b0);
    sticky_entries();
    fills_overtaken();
    duplicate_fetch(1'b1);
    duplicate_fetch(1'b0);
    replay_reparked();
    converted_hit();
    access_behind_fill();
    request_at_replay();
    parked_bucket_order();
    parked_quiet();
    fill_among_parked();
    parked_every_entry();
    replay_entries();
    check_counters();
  endtask

  // ================================================================
  // Host data ahead of its read
  // ================================================================

  // Miss entries 0 to entry - 1 are held at the host by misses on the
  // receive port, so that a miss of k on tx_req0 takes entry next. Data
  // with k's identifier is presented offset cycles after k's request, and
  // host_req_ready stays low until that data is taken, so k's read cannot
  // leave before it. The data matches no read in flight and is dropped.
  task automatic early_data_round(int entry, int offset, ref string marks[int]);
    logic [23:0] held[$];
    logic [23:0] key;
    logic [7:0]  id;
    logic [4:0]  generation;
    int          serial;
    int          start;
    int          taken;
    string       what;

    u_host.hold = 1'b1;
    for (int i = 0; i < entry; i++) begin
      held.push_back(new_key(i % 4, 1));
      void'(send(2 + i % 2, make_request(held[i], INTENT_OK)));
    end
    foreach (held[i])
      wait_reads(held[i], 1);
    tick(4);

    if (!u_host.generation_known(generation))
      error("early data: no read of this reset seen yet");
    id    = {generation, 3'(entry)};
    key   = new_key((entry + offset) % 4, 1);
    what  = $sformatf("early data of identifier %02h, %0d cycles after the request", id, offset);
    start = cycle + 3;
    u_host.stall_reads = 1'b1;
    u_host.release_at[int'(key)] = 0;
    u_host.answer_unknown(id, start + offset - 1);
    serial = send(0, make_request(key, INTENT_OK), start);
    wait_response(serial);
    u_host.hold = 1'b0;
    u_host.release_at.delete();
    wait_idle();

    taken = u_host.unknown_taken;
    if (u_host.stall_reads || taken < start)
      error($sformatf("%s: the host data was not taken", what));
    else if (!u_host.accepted_at.exists(int'(key)) || u_host.accepted_at[int'(key)] <= taken)
      error($sformatf("%s: the read of key %06h left before the data was taken", what, key));
    expect_entry(serial, table_h.current(key), what);
    expect_reads(key, 1, what);
    if (result_accepted[serial] == start && taken == start + offset)
      marks[entry] = {marks.exists(entry) ? marks[entry] : "",
                      (u_host.accepted_id[int'(key)] == int'(id)) ? "E" : "-"};
    else
      $display("note: %s: request at cycle %0d, data taken at %0d", what, result_accepted[serial], taken);
  endtask

  // Entries 0 to 7, data 10 to 14 cycles after the request. Each entry
  // must be reached by the identifier of k's own read at least once, so
  // the sweep covers every entry.
  task automatic test_early_data();
    string marks[int];
    bit    covered;
    access_all('{new_key(0, 1)});
    for (int entry = 0; entry < 8; entry++)
      for (int offset = 10; offset <= 14; offset++)
        early_data_round(entry, offset, marks);
    for (int entry = 0; entry < 8; entry++) begin
      covered = 1'b0;
      if (marks.exists(entry))
        for (int i = 0; i < marks[entry].len(); i++)
          covered |= marks[entry].getc(i) == "E";
      if (!covered)
        error($sformatf("early data: no read of entry %0d followed data with its identifier", entry));
    end
    sweep_done("early data by miss entry (E the read took the early identifier, - another one; offsets 10 to 14)",
               marks, 0, 7);
    check_counters();
  endtask

  // ================================================================
  // Second invalidate of a stale fetch
  // ================================================================

  // A misses on key k with its host read held, and k is rewritten and
  // invalidated (I1), which makes the fetch stale. C of k is accepted 9 to
  // 11 cycles after I1, when I1 is complete, and joins that fetch. k is
  // rewritten and invalidated again (I2) 0 to 30 cycles after C, and the
  // read's data, taken before I1, is released 24 cycles after C. I2 thus
  // falls before C parks, while the fetch or its fill is outstanding, and
  // after the fill is written. The entries differ only in the host page,
  // so every response is OK and its host address names the entry. C may
  // take either rewrite, never the entry read before I1.
  task automatic second_invalidate_of_stale_fetch();
    logic [23:0] key;
    entry_t      original;
    entry_t      first;
    entry_t      second;
    string       marks[int];
    string       mark;
    int          first_at;
    int          second_at;
    int          late_serial;
    int          data_release;
    int          late_offset;
    int          gap;

    for (int late = INVALIDATE_CYCLES; late <= INVALIDATE_CYCLES + 2; late++) begin
      marks.delete();
      for (int planned = 0; planned <= 30; planned++) begin
        key      = new_key(planned % 4, 1);
        original = table_h.current(int'(key));
        first    = original;
        first.hpage[7:0]  = first.hpage[7:0] ^ 8'(1 + random_below(255));
        second   = first;
        second.hpage[15:8] = second.hpage[15:8] ^ 8'(1 + random_below(255));

        // A, its read held at the host, then I1 and C
        u_host.hold = 1'b1;
        void'(send(0, make_request(key, INTENT_OK)));
        wait_reads(key, 1);
        tick(6);
        change_entry(key, first);
        first_at = cycle + 2;
        send_command(OPCODE_INVALIDATE, key, first_at);
        late_serial  = send(2, make_request(key, INTENT_OK), first_at + late);
        data_release = first_at + late + 24;
        u_host.release_at[int'(key)] = data_release;
        wait_commands();
        first_at = last_command_cycle;

        // I2, with the entry rewritten the cycle before
        second_at = first_at + late + planned;
        wait_cycle(second_at - 2);
        change_entry(key, second);
        send_command(OPCODE_INVALIDATE, key, second_at);
        wait_commands();
        second_at = last_command_cycle;
        wait_idle();
        u_host.hold = 1'b0;
        u_host.release_at.delete();

        // Offsets reached and the entry that answered C
        late_offset = result_accepted[late_serial] - first_at;
        gap         = second_at - result_accepted[late_serial];
        if (answered_from(late_serial, original))
          error($sformatf("second invalidate of a stale fetch: key %06h accepted %0d cycles after the first invalidate was answered from the entry read before it",
                          key, late_offset));
        mark = answered_from(late_serial, original) ? "0" : answered_from(late_serial, first) ? "1" :
               answered_from(late_serial, second) ? "2" : "x";
        if (late_offset == late && gap == planned)
          marks[planned] = $sformatf("%s%0d", mark, host_reads_of(key));
        else
          $display("note: second invalidate of a stale fetch: request %0d and invalidate %0d cycles after, planned %0d and %0d",
                   late_offset, gap, late, planned);
      end
      sweep_done($sformatf("second invalidate of a stale fetch, request %0d cycles after the first, offsets of the second (entry, host reads)",
                           late), marks, 0, 30);
    end
  endtask

  // ================================================================
  // Early waiters of a stale fetch
  // ================================================================

  // Misses of pipe on rx_req0, held at the host, take fetch and replay
  // entries 0 to slot - 1, and a miss A of key k on tx_req0 takes entry slot
  // of both, so A's response waits for no held miss. k is rewritten and
  // invalidated while its read is held, so A waits on the fetch when its
  // broadcast arrives and is marked early. The read's data, taken before the
  // invalidate, is then released, delay cycles later in a second round, so
  // that the release meets the mark at both parities. Its fill is stale, and
  // A replays forced and takes it, so A is answered from the entry read
  // before the invalidate, with one host read of k.
  task automatic early_waiter(int pipe, int slot, int delay, ref string marks[int]);
    logic [23:0] misses[$];
    logic [23:0] key;
    entry_t      original;
    int          serial;
    int          first;
    string       what;

    key      = new_key(pipe, 1);
    original = table_h.current(int'(key));
    for (int i = 0; i < slot; i++)
      misses.push_back(apart_key(pipe, {key, misses}));
    what = $sformatf("early waiter of a stale fetch, pipeline %0d, entry %0d, delay %0d", pipe, slot, delay);

    u_host.hold = 1'b1;
    first = cycle + 3;
    for (int i = 0; i < slot; i++)
      void'(send(2, make_request(misses[i], INTENT_OK), first + i));
    serial = send(0, make_request(key, INTENT_OK), first + slot);
    foreach (misses[i])
      wait_reads(misses[i], 1);
    wait_reads(key, 1);
    tick(4);

    change_entry(key, fresh_entry(key, 1'b1));
    send_command(OPCODE_INVALIDATE, key, cycle + 2);
    wait_commands();
    tick(INVALIDATE_CYCLES + 2 + delay);
    u_host.release_at[int'(key)] = cycle;
    wait_response(serial);
    u_host.hold = 1'b0;
    u_host.release_at.delete();
    wait_idle();

    expect_entry(serial, original, what);
    expect_reads(key, 1, what);
    foreach (misses[i])
      expect_reads(misses[i], 1, what);
    if (result_accepted[serial] == first + slot)
      marks[slot] = {marks.exists(slot) ? marks[slot] : "", "E"};
    else
      $display("note: %s: requests accepted at other cycles than planned", what);
  endtask

  task automatic early_waiters();
    string marks[int];
    for (int pipe = 0; pipe < 4; pipe++)
      for (int slot = 0; slot < 8; slot++)
        for (int delay = 0; delay < 2; delay++)
          early_waiter(pipe, slot, delay, marks);
    sweep_done("early waiter of a stale fetch, by fetch and replay entry (E planned order, one mark a pipeline and delay)",
               marks, 0, 7);
  endtask

  // ================================================================
  // Progress under repeated invalidates
  // ================================================================

  // A miss answered from its first read takes the host's latency and under
  // 40 cycles of the engine's own (request to read, fill, replay and
  // response). The bound is three such misses, so a request may lose a
  // read or a fill to each of two invalidates accepted after it, but no
  // later command may hold it longer.
  localparam int PROGRESS_READ_CYCLES = 40;
  localparam int PROGRESS_BOUND       = 3 * (PROGRESS_READ_CYCLES + 40);

  // Oldest request of each port, held to response_bound
  function automatic void check_response_bound();
    outstanding_t o;
    for (int port = 0; port < 2; port++)
      if (scoreboard[port].size() > 0) begin
        o = scoreboard[port][0];
        if (cycle - o.accepted > response_bound && !bound_missed.exists(o.serial)) begin
          bound_missed[o.serial] = 1'b1;
          error($sformatf("port %0d: key %06h accepted cycle %0d on lane %0d has no response after %0d cycles",
                          port, o.req.key, o.accepted, o.lane, response_bound));
        end
      end
  endfunction

  // A missing key k requested on tx_req0, then rewritten and invalidated
  // every interval cycles, 40 times, against host reads of 40 cycles. k is
  // requested again on rx_req1 as each invalidate completes, and tx_req1
  // and rx_req0 carry a hit every 4 cycles to 16 cached keys. Below 40
  // cycles every read of k is overtaken by the next invalidate, so the
  // first request can only be answered from a stale fill.
  task automatic progress_read(int interval);
    logic [23:0] cached[$];
    logic [23:0] key;
    int          serial;
    int          start;

    for (int i = 0; i < 16; i++)
      cached.push_back(new_key(i % 4, 1));
    access_all(cached, 2);
    set_host(PROGRESS_READ_CYCLES, PROGRESS_READ_CYCLES, 100, 100);
    serial = send(0, make_request(new_key(0, 1), INTENT_OK));
    wait_idle();
    $display("progress: a miss without invalidates is answered after %0d cycles", result_latency[serial]);

    key   = new_key(0, 1);
    start = cycle + 4;
    for (int i = 0; i < 10 * interval; i++) begin
      void'(send(1, make_request(cached[random_below(16)], INTENT_OK), start + 4 * i));
      void'(send(2, make_request(cached[random_below(16)], INTENT_OK), start + 4 * i));
    end
    response_bound = PROGRESS_BOUND;
    serial = send(0, make_request(key, INTENT_OK), start);
    for (int round = 0; round < 40; round++) begin
      wait_cycle(start + interval * round - 1);
      change_entry(key, fresh_entry(key, 1'b1));
      send_command(OPCODE_INVALIDATE, key, start + interval * round);
      void'(send(3, make_request(key, INTENT_OK), start + interval * round + INVALIDATE_CYCLES));
    end
    wait_idle();
    response_bound = 0;
    $display("progress: key %06h invalidated every %0d cycles, its first request answered after %0d cycles",
             key, interval, result_latency[serial]);
    set_host(4, 4, 100, 100);
  endtask

  // Keys a and b of one bucket on pipelines 0 and 1, both cached, and an
  // invalidate of a every 8 cycles, 200 times, with a's entry unchanged.
  // b is requested on rx_req1 just after the third invalidate and every
  // 50 cycles after it.
  task automatic progress_bucket();
    logic [23:0] owner;
    logic [23:0] mate;
    int          serial;
    int          start;

    owner = new_key(0, 1);
    mate  = owner ^ bucket_step(1);
    claim_key(mate, fresh_entry(mate, 1'b1));
    access_all('{owner, mate}, 2);
    start = cycle + 4;
    response_bound = PROGRESS_BOUND;
    for (int i = 0; i < 200; i++)
      send_command(OPCODE_INVALIDATE, owner, start + 8 * i);
    serial = send(3, make_request(mate, INTENT_OK), start + 2 * 8 + 1);
    for (int i = 1; i < 32; i++)
      void'(send(3, make_request(mate, INTENT_OK), start + 50 * i));
    wait_idle();
    response_bound = 0;
    $display("progress: key %06h of an invalidated bucket answered after %0d cycles", mate, result_latency[serial]);
  endtask

  // The fast case with k's fetch in one entry of the fetch table: misses of
  // other keys of pipeline 0, held at the host, take the entries below it.
  // k is invalidated every 25 cycles, 16 times. Its first request must be
  // answered within the bound, and a request after the last invalidate's
  // completion gets the new entry.
  task automatic progress_entry(int entry, ref string marks[int]);
    logic [23:0] held[$];
    logic [23:0] key;
    int          serial;
    int          last;
    int          start;
    string       what;

    key  = new_key(0, 1);
    what = $sformatf("key invalidated every 25 cycles, its fetch in entry %0d", entry);
    for (int i = 0; i < entry; i++)
      held.push_back(apart_key(0, {key, held}));
    set_host(PROGRESS_READ_CYCLES, PROGRESS_READ_CYCLES, 100, 100);
    u_host.hold = 1'b1;
    u_host.release_at[int'(key)] = 0;
    foreach (held[i])
      void'(send(2 + i % 2, make_request(held[i], INTENT_OK)));
    foreach (held[i])
      wait_reads(held[i], 1);

    start  = cycle + 4;
    serial = send(0, make_request(key, INTENT_OK), start);
    last   = send(1, make_request(key, INTENT_OK), start + 25 * 15 + INVALIDATE_CYCLES);
    for (int round = 0; round < 16; round++) begin
      wait_cycle(start + 25 * round - 1);
      change_entry(key, fresh_entry(key, 1'b1));
      send_command(OPCODE_INVALIDATE, key, start + 25 * round);
    end
    wait_response(last, 1000);
    u_host.hold = 1'b0;
    u_host.release_at.delete();
    wait_idle();
    set_host(4, 4, 100, 100);

    if (result_latency[serial] > PROGRESS_BOUND)
      error($sformatf("%s: first request answered after %0d cycles, bound %0d", what, result_latency[serial],
                      PROGRESS_BOUND));
    expect_entry(last, table_h.current(key), what);
    foreach (held[i])
      expect_reads(held[i], 1, what);
    if (result_accepted[serial] == start)
      marks[entry] = "F";
    else
      $display("note: %s: requests not in the planned order", what);
  endtask

  // Keys k and m of one bucket on pipeline 0 miss in that order, and k is
  // rewritten and invalidated while its read is at the host. k is then
  // requested again, so that the request waits on k's stale fill behind m.
  // It was not waiting when k was broadcast, so it must miss on the stale
  // tag, fetch k again and get the new entry, whatever fills and accesses
  // pass between its release and its replay. Misses held at the host on the
  // receive port aim the request at replay entry slot: three or five ahead
  // of k (one of them released to free entry slot below 5), and up to two
  // sent just ahead of the request for entries 6 and 7. The first of them
  // keeps fetch entry 0 from k's stale fetch. The marks show the planned
  // acceptance cycles only, not the entry that the request took.
  task automatic late_waiter(int slot, ref string marks[int]);
    logic [23:0] group[$];
    logic [23:0] held[$];
    logic [23:0] key;
    entry_t      rewritten;
    int          leading;
    int          command_at;
    int          request_at;
    int          serial;
    bit          ordered;
    string       what;

    key    = new_key(0, 1);
    bucket_group(key, 2, group);
    leading = (slot == 3 || slot == 4) ? 5 : 3;
    for (int i = 0; i < leading + ((slot > 5) ? slot - 5 : 0); i++)
      held.push_back(apart_key(0, {group, held}));
    what = $sformatf("waiter of a stale fill in replay entry %0d", slot);
    set_host(PROGRESS_READ_CYCLES, PROGRESS_READ_CYCLES, 100, 100);
    u_host.hold = 1'b1;
    u_host.release_at[int'(key)]      = 0;
    u_host.release_at[int'(group[1])] = 0;
    for (int i = 0; i < leading; i++)
      void'(send(2, make_request(held[i], INTENT_OK), cycle + 3 + i));
    for (int i = 0; i < leading; i++)
      wait_reads(held[i], 1);
    void'(send(0, make_request(key, INTENT_OK), cycle + 3));
    void'(send(0, make_request(group[1], INTENT_OK), cycle + 5));
    wait_reads(key, 1);
    ordered = host_reads_of(group[1]) == 0;
    if (slot < leading)
      u_host.release_at[int'(held[slot])] = cycle;

    rewritten = fresh_entry(key, 1'b1);
    change_entry(key, rewritten);
    command_at = cycle + 2;
    request_at = command_at + INVALIDATE_CYCLES + 8;
    send_command(OPCODE_INVALIDATE, key, command_at);
    for (int i = leading; i < held.size(); i++)
      void'(send(2, make_request(held[i], INTENT_OK), request_at - held.size() + i));
    serial = send(1, make_request(key, INTENT_OK), request_at);
    wait_response(serial, 400);
    u_host.hold = 1'b0;
    u_host.release_at.delete();
    wait_idle();
    set_host(4, 4, 100, 100);

    expect_entry(serial, rewritten, what);
    expect_reads(key, 2, what);
    if (ordered && result_accepted[serial] == last_command_cycle + INVALIDATE_CYCLES + 8)
      marks[slot] = "W";
    else
      $display("note: %s: reads or requests not in the planned order", what);
  endtask

  task automatic late_waiters();
    string fetch_marks[int];
    string replay_marks[int];
    for (int entry = 0; entry < 7; entry++)
      progress_entry(entry, fetch_marks);
    for (int slot = 0; slot < 8; slot++)
      late_waiter(slot, replay_marks);
    sweep_done("key invalidated every 25 cycles, by fetch entry of its miss (F planned order)", fetch_marks, 0, 6);
    sweep_done("waiter of a stale fill behind a miss of its bucket, by replay entry (W planned order)",
               replay_marks, 0, 7);
  endtask

  task automatic test_progress();
    progress_read(60);
    progress_read(30);
    progress_read(25);
    progress_bucket();
    late_waiters();
    check_counters();
  endtask

  // ================================================================
  // Forced replays beside other fills
  // ================================================================

  localparam int HELD_CYCLES   = 1 << 30;
  localparam int BESIDE_ROUNDS = 14;

  // Unused key of one key hash, so of one pipeline and pipeline set, in a
  // bucket that no listed key uses, claimed with a present or absent entry
  function automatic logic [23:0] hash_key(logic [7:0] hash, logic [23:0] avoid[$], bit present = 1'b1);
    logic [23:0] key;
    bit          clash;
    for (int tries = 0; tries < 10000; tries++) begin
      key      = 24'(random_below(1 << 24));
      key[7:0] = hash ^ key[15:8] ^ key[23:16];
      clash    = key_used.exists(int'(key));
      foreach (avoid[i])
        clash |= key_bucket(key) == key_bucket(avoid[i]);
      if (!clash) begin
        claim_key(key, fresh_entry(key, present));
        return key;
      end
    end
    error($sformatf("no unused key of hash %02h", hash));
    return 24'd0;
  endfunction

  // Keys k and x1, x2, ... of one pipeline set, each in a bucket of its own,
  // with x1 to x4 cached so that every way of the set holds a valid tag. k
  // misses on tx_req0 and its read is held at the host. Every 64 cycles k is
  // rewritten and invalidated, the next x misses on rx_req0 with its read
  // held, and k's data is taken 12 cycles after that read, then x's data
  // released spacing cycles later. x's fill thus follows k's stale fill into
  // the full set. k's first stale fill releases its access forced, and a
  // forced replay takes any tag of its key, so k must be answered within
  // PROGRESS_READ_CYCLES of that data, however many rounds follow.
  task automatic replay_beside_fill(int spacing, ref string marks[int]);
    logic [23:0] keys[$];
    logic [23:0] key;
    logic [23:0] other;
    logic [7:0]  hash;
    int          probes[4];
    int          serial;
    int          last;
    int          start;
    int          round_at;
    int          other_read;
    int          data_release;
    int          data_at;
    int          other_at;
    int          first_data;
    int          first_gap;
    int          late;
    bit          cached;
    string       what;

    // Set of k full of valid tags
    hash = 8'(random_below(256));
    for (int i = 0; i < 5 + BESIDE_ROUNDS; i++)
      keys.push_back(hash_key(hash, keys));
    key    = keys[0];
    cached = 1'b0;
    for (int pass = 0; pass < 4 && !cached; pass++) begin
      access_all(keys[1:4], 2);
      for (int i = 0; i < 4; i++)
        probes[i] = send(1, make_request(keys[1 + i], INTENT_OK));
      wait_idle();
      cached = 1'b1;
      foreach (probes[i])
        cached &= result_latency[probes[i]] == HIT_LATENCY;
    end
    if (!cached)
      error($sformatf("replay beside a fill: keys of set hash %02h not all cached", hash));

    // k's miss, its read held
    set_host(4, 4, 100, 100);
    u_host.hold     = 1'b1;
    u_host.in_order = 1'b1;
    u_host.release_at[int'(key)] = HELD_CYCLES;
    serial = send(0, make_request(key, INTENT_OK), cycle + 3);
    wait_reads(key, 1);
    first_data = -1;
    first_gap  = -1;
    start      = cycle + 4;

    // Rounds
    for (int round = 0; round < BESIDE_ROUNDS; round++) begin
      other    = keys[5 + round];
      round_at = start + 64 * round;
      wait_cycle(round_at - 2);
      change_entry(key, fresh_entry(key, 1'b1));
      send_command(OPCODE_INVALIDATE, key, round_at);
      u_host.release_at[int'(other)] = HELD_CYCLES;
      void'(send(2, make_request(other, INTENT_OK), round_at + INVALIDATE_CYCLES + 1));
      wait_reads(other, 1);

      other_read   = u_host.accepted_at[int'(other)];
      data_release = other_read + 11;
      u_host.release_at[int'(key)]   = data_release;
      u_host.release_at[int'(other)] = data_release + spacing;
      while (!u_host.answered_at.exists(int'(other)) && cycle < data_release + spacing + 40)
        tick(1);
      u_host.release_at[int'(key)] = HELD_CYCLES;

      data_at  = (u_host.answered_at.exists(int'(key)) && u_host.answered_at[int'(key)] > data_release) ?
                 u_host.answered_at[int'(key)] : -1;
      other_at = u_host.answered_at.exists(int'(other)) ? u_host.answered_at[int'(other)] : -1;
      if (data_at >= 0 && first_data < 0) begin
        first_data = data_at;
        first_gap  = other_at - data_at;
        if (data_at - other_read != 12)
          $display("note: replay beside a fill: key %06h data %0d cycles after the read of %06h, planned 12",
                   key, data_at - other_read, other);
      end
    end
    u_host.hold     = 1'b0;
    u_host.in_order = 1'b0;
    u_host.release_at.delete();
    wait_idle();

    // Bound from k's first data, and the newest entry after the rounds
    what = $sformatf("replay beside a fill, x data %0d cycles after k's", first_gap);
    late = result_accepted[serial] + result_latency[serial] - first_data;
    if (first_data < 0)
      error($sformatf("%s: no host data of key %06h taken", what, key));
    else if (late > PROGRESS_READ_CYCLES)
      error($sformatf("%s: key %06h answered %0d cycles after its first host data (%0d after acceptance, %0d reads), bound %0d",
                      what, key, late, result_latency[serial], host_reads_of(key), PROGRESS_READ_CYCLES));
    last = send(0, make_request(key, INTENT_OK));
    wait_idle();
    expect_entry(last, table_h.current(int'(key)), what);
    $display("replay beside a fill: spacing %0d, gap %0d, key %06h answered %0d cycles after its first data, %0d reads",
             spacing, first_gap, key, late, host_reads_of(key));
    if (first_gap >= 0)
      marks[first_gap] = {marks.exists(first_gap) ? marks[first_gap] : "",
                          (late <= PROGRESS_READ_CYCLES) ? "A" : "L"};
  endtask

  // x's data released 1 to 6 cycles after k's. host_rsp_ready is low for
  // three cycles after each transfer, so the gaps seen are 4 to 6.
  task automatic replays_beside_fill();
    string marks[int];
    for (int spacing = 1; spacing <= 6; spacing++)
      replay_beside_fill(spacing, marks);
    sweep_done("replay beside a fill, by gap of the fill's host data after k's (A answered from k's first data, L later)",
               marks, 4, 6);
    check_counters();
  endtask

  // Keys k and m of one bucket and pipeline, in different pipeline sets,
  // k cached. M of m misses on rx_req0 with its read held. B of k on tx_req0
  // parks behind M in the bucket, k is rewritten and invalidated (I1), and
  // C of k on tx_req0 misses on the stale tag and reads the first rewrite.
  // k is rewritten again and invalidated (I2) offset cycles from m's host
  // data, which releases B and C back to back. Offsets of -2 to 13 cover the
  // cycles in which the replica write meets B in P3 and C in P2. The entries
  // differ only in the host page, so every response is OK and names its
  // entry. C must come from B's entry or a newer one.
  task automatic pair_across_invalidates(int offset, ref string marks[int]);
    logic [23:0] key;
    logic [23:0] mate;
    logic [23:0] group[$];
    entry_t      entries[3];
    int          rank[2];
    int          serials[2];
    int          done_at[2];
    int          mate_serial;
    int          start;
    int          read_at;
    int          data_release;
    int          data_at;
    int          first_at;
    int          reads;
    int          gap;
    string       what;

    key = new_key((offset + 4) % 4, 1);
    bucket_group(key, 4, group);
    mate = key;
    foreach (group[i])
      if (mate == key && (key_hash(group[i]) >> 2) != (key_hash(key) >> 2))
        mate = group[i];
    if (mate == key)
      error($sformatf("no key of the bucket of %06h in another pipeline set", key));
    entries[0] = table_h.current(int'(key));
    entries[1] = entries[0];
    entries[1].hpage[7:0]  = entries[1].hpage[7:0] ^ 8'(1 + random_below(255));
    entries[2] = entries[1];
    entries[2].hpage[15:8] = entries[2].hpage[15:8] ^ 8'(1 + random_below(255));
    access_all('{key}, 2);
    reads = host_reads_of(key);

    // M held, B behind it, I1, then C and its read of the first rewrite
    set_host(4, 4, 100, 100);
    u_host.hold = 1'b1;
    u_host.release_at[int'(mate)] = HELD_CYCLES;
    u_host.release_at[int'(key)]  = 0;
    start       = cycle + 3;
    mate_serial = send(2, make_request(mate, INTENT_OK), start);
    serials[0]  = send(0, make_request(key, INTENT_OK), start + 21);
    wait_cycle(start + 30);
    change_entry(key, entries[1]);
    send_command(OPCODE_INVALIDATE, key, start + 37);
    serials[1]  = send(0, make_request(key, INTENT_OK), start + 57);
    wait_reads(key, reads + 1);
    read_at = u_host.accepted_at[int'(key)];
    first_at = last_invalidate(key);

    // I2 around m's data
    data_release = start + 112;
    wait_cycle((read_at + 2 > start + 100) ? read_at + 2 : start + 100);
    change_entry(key, entries[2]);
    u_host.release_at[int'(mate)] = data_release;
    send_command(OPCODE_INVALIDATE, key, data_release + 1 + offset);
    wait_idle();
    u_host.hold = 1'b0;
    u_host.release_at.delete();

    data_at = u_host.answered_at[int'(mate)];
    gap     = last_command_cycle - data_at;
    for (int i = 0; i < 2; i++) begin
      rank[i] = -1;
      for (int j = 0; j < 3; j++)
        if (answered_from(serials[i], entries[j]))
          rank[i] = j;
      done_at[i] = result_accepted[serials[i]] + result_latency[serials[i]];
    end
    what = $sformatf("two requests of key %06h on tx_req0, second invalidate %0d cycles from the host data of %06h",
                     key, gap, mate);
    if (offset == 0)
      $display("two requests of one key on one port: from M's acceptance, B %0d, I1 %0d, C %0d, read of k %0d, I2 %0d, data of m %0d",
               result_accepted[serials[0]] - result_accepted[mate_serial], first_at - result_accepted[mate_serial],
               result_accepted[serials[1]] - result_accepted[mate_serial], read_at - result_accepted[mate_serial],
               last_command_cycle - result_accepted[mate_serial], data_at - result_accepted[mate_serial]);
    if (rank[0] < 0 || rank[1] < 0)
      error($sformatf("%s: responses match no entry of the key", what));
    else if (rank[1] < rank[0])
      error($sformatf("%s: the later, accepted at cycle %0d, answered from entry %0d, the earlier, accepted at %0d, from entry %0d (0 before the rewrites)",
                      what, result_accepted[serials[1]], rank[1], result_accepted[serials[0]], rank[0]));
    if (done_at[1] < done_at[0])
      error($sformatf("%s: the later answered at cycle %0d, the earlier at %0d", what, done_at[1], done_at[0]));
    if (gap == offset)
      marks[offset] = {marks.exists(offset) ? marks[offset] : "", $sformatf("%0d%0d", rank[0], rank[1])};
    else
      $display("note: %s: planned offset %0d", what, offset);
  endtask

  task automatic pairs_across_invalidates();
    string marks[int];
    for (int offset = -2; offset <= 13; offset++)
      pair_across_invalidates(offset, marks);
    sweep_done("two requests of one key on one port, second invalidate offsets from m's host data (entries of B and C, 0 before the rewrites)",
               marks, -2, 13);
    check_counters();
  endtask

  // ================================================================
  // Replays among fills of other keys
  // ================================================================

  localparam int CROWD_ROUNDS = 6;

  // y1 to y4 (keys 5 to 8) requested after the a's (keys 1 to 4), up to 8
  // passes, until a pass of the y's reads nothing from the host
  task automatic crowd_at_home(logic [23:0] keys[$], logic [7:0] hash, output int crowd_reads[4]);
    bit held;
    held = 1'b0;
    for (int pass = 0; pass < 8 && !held; pass++) begin
      access_all(keys[1:4], 1);
      for (int i = 0; i < 4; i++)
        crowd_reads[i] = host_reads_of(keys[5 + i]);
      access_all(keys[5:8], 1);
      held = pass > 0;
      for (int i = 0; i < 4; i++)
        held &= host_reads_of(keys[5 + i]) == crowd_reads[i];
    end
    if (!held)
      error($sformatf("replay among fills: keys of home set %02h not all held by the home", hash));
  endtask

  // Keys k, a1 to a4 and y1 to y4 of one key hash, each in a bucket of its
  // own. k and the a's have absent entries, which the home does not install.
  // y1 to y4 are requested beforehand, after the a's each time, until a pass
  // of the y's reads nothing from the host, so the home set holds them. k
  // misses on tx_req0 with its read held. In each round the a's miss on the
  // receive lanes and their fills take the pipeline set's four ways, y1 and
  // y2 are accepted in cycle 0 and y3 and y4 in cycle 1, and k's data is
  // taken in cycle offset. The y's hit in the home, so their fills follow
  // k's fill into the set. No invalidate is sent.
  //
  // Only k's fill, replay and response lie after its first data, so k must
  // be answered within PROGRESS_READ_CYCLES of that data with one host read,
  // however many rounds follow.
  task automatic replay_among_fills(int offset, ref string marks[int]);
    logic [23:0] keys[$];
    logic [23:0] key;
    logic [7:0]  hash;
    int          fillers[4];
    int          crowd[4];
    int          crowd_latency[4];
    int          crowd_reads[4];
    int          serial;
    int          round_at;
    int          data_at;
    int          first_data;
    int          first_gap;
    int          reads;
    int          reread_at;
    int          rounds_end;
    int          late;
    bit          planned;
    string       what;

    // k and the a's absent, y1 to y4 held by the home set
    hash = {6'(random_below(64)), 2'(offset)};
    for (int i = 0; i < 9; i++)
      keys.push_back(hash_key(hash, keys, i >= 5));
    key = keys[0];
    crowd_at_home(keys, hash, crowd_reads);

    // k's miss, its read held
    set_host(4, 4, 100, 100);
    u_host.hold     = 1'b1;
    u_host.in_order = 1'b1;
    foreach (keys[i])
      u_host.release_at[int'(keys[i])] = 0;
    u_host.release_at[int'(key)] = HELD_CYCLES;
    serial = send(0, make_request(key, INTENT_OK), cycle + 3);
    wait_reads(key, 1);
    first_data = -1;
    first_gap  = -1;
    planned    = 1'b1;

    // Rounds
    for (int round = 0; round < CROWD_ROUNDS; round++) begin
      for (int i = 0; i < 4; i++)
        fillers[i] = send(2 + i % 2, make_request(keys[1 + i], INTENT_OK), cycle + 3 + i / 2);
      wait_response(fillers[3], 300);

      round_at = cycle + 3;
      for (int i = 0; i < 4; i++)
        crowd[i] = send(2 + i % 2, make_request(keys[5 + i], INTENT_OK), round_at + i / 2);
      u_host.release_at[int'(key)] = round_at + offset - 1;
      wait_cycle(round_at + offset + 2);
      u_host.release_at[int'(key)] = HELD_CYCLES;
      wait_response(crowd[3], 300);

      for (int i = 0; i < 4; i++)
        planned &= result_accepted[crowd[i]] == result_accepted[crowd[0]] + i / 2;
      data_at = (u_host.answered_at.exists(int'(key)) && u_host.answered_at[int'(key)] > round_at) ?
                u_host.answered_at[int'(key)] : -1;
      if (data_at >= 0 && first_data < 0) begin
        first_data = data_at;
        first_gap  = data_at - result_accepted[crowd[0]];
        foreach (crowd[i])
          crowd_latency[i] = result_latency[crowd[i]];
      end
      wait_cycle(round_at + 64);
    end
    rounds_end = cycle;
    reads      = host_reads_of(key);
    reread_at  = u_host.accepted_at[int'(key)];
    u_host.hold     = 1'b0;
    u_host.in_order = 1'b0;
    u_host.release_at.delete();
    wait_idle();

    // Bound from k's first data, one read, k's own entry
    what = $sformatf("replay among fills of its set, k data in cycle %0d of the round", first_gap);
    if (first_data < 0) begin
      error($sformatf("%s: no host data of key %06h taken", what, key));
      return;
    end
    late = result_accepted[serial] + result_latency[serial] - first_data;
    if (late > PROGRESS_READ_CYCLES || reads != 1)
      error($sformatf("%s: key %06h answered %0d cycles after its first host data, bound %0d, and read %0d times during %0d rounds, the last read %0d cycles after that data (answered %0d after acceptance, rounds ended %0d after that data)",
                      what, key, late, PROGRESS_READ_CYCLES, reads, CROWD_ROUNDS, reread_at - first_data,
                      result_latency[serial], rounds_end - first_data));
    expect_entry(serial, table_h.current(key), what);
    for (int i = 0; i < 4; i++)
      planned &= host_reads_of(keys[5 + i]) == crowd_reads[i];
    $display("replay among fills: offset %0d, key %06h data in cycle %0d, answered %0d cycles after it, %0d reads, y answered %0d %0d %0d %0d cycles after acceptance",
             offset, key, first_gap, late, reads, crowd_latency[0], crowd_latency[1], crowd_latency[2], crowd_latency[3]);
    if (planned && first_gap == offset)
      marks[offset] = (late <= PROGRESS_READ_CYCLES && reads == 1) ? "A" : "L";
    else
      $display("note: %s: planned cycle %0d, y's accepted in cycles %0d %0d %0d %0d of the round and read %0d %0d %0d %0d times",
               what, offset, result_accepted[crowd[0]] - round_at, result_accepted[crowd[1]] - round_at,
               result_accepted[crowd[2]] - round_at, result_accepted[crowd[3]] - round_at,
               host_reads_of(keys[5]), host_reads_of(keys[6]), host_reads_of(keys[7]), host_reads_of(keys[8]));
  endtask

  // Unused key of the first key's bucket and pipeline, claimed present, in
  // the first key's pipeline set or in another
  function automatic logic [23:0] bucket_mate(logic [23:0] first, bit other_set);
    logic [23:0] key;
    logic [7:0]  hash;
    for (int step = 1; step < 2048; step++) begin
      key  = first ^ {2'b00, 11'(step), 11'(step)};
      hash = key_hash(key) ^ key_hash(first);
      if (hash[1:0] == 2'd0 && ((hash[7:2] != 6'd0) == other_set) && !key_used.exists(int'(key))) begin
        claim_key(key, fresh_entry(key, 1'b1));
        return key;
      end
    end
    error($sformatf("no unused key in the bucket of %06h", first));
    return first;
  endfunction

  // k in each replay entry: keys k, a1 to a4 and y1 to y4 of one key hash
  // as above, the y's sharing one bucket. Misses of other sets and buckets,
  // held at the host, take the entries below entry on tx_req0, k misses
  // behind them and takes entry, and the misses ahead are then answered. b,
  // a miss of the y's bucket in another set, parks on tx_req1 with its read
  // held until the round has ended. In the round the y's park behind b in
  // bucket order and still wait behind it after their fills, so only k's
  // released entry holds back the later fills of the set, through each
  // retry of k too. k must be answered within PROGRESS_READ_CYCLES of its
  // data, with one host read and from its own entry.
  task automatic replay_entry_among_fills(int entry, int offset, ref string marks[int]);
    logic [23:0] keys[$];
    logic [23:0] ahead[$];
    logic [23:0] key;
    logic [23:0] blocker;
    logic [7:0]  hash;
    int          parked[$];
    int          fillers[4];
    int          crowd[4];
    int          crowd_reads[4];
    int          serial;
    int          blocked;
    int          start;
    int          round_at;
    int          data_at;
    int          reads;
    int          late;
    bit          planned;
    string       what;

    // Keys
    hash = {6'(random_below(64)), 2'(entry % 4)};
    for (int i = 0; i < 6; i++)
      keys.push_back(hash_key(hash, keys, i >= 5));
    for (int i = 0; i < 3; i++)
      keys.push_back(bucket_mate(keys[5], 1'b0));
    key     = keys[0];
    blocker = bucket_mate(keys[5], 1'b1);
    for (int i = 0; i < entry; i++)
      ahead.push_back(apart_key(entry % 4, {keys, blocker, ahead}));

    // y1 to y4 held by the home set
    crowd_at_home(keys, hash, crowd_reads);

    // Misses ahead, k in the entry under test
    set_host(4, 4, 100, 100);
    u_host.hold     = 1'b1;
    u_host.in_order = 1'b1;
    foreach (keys[i])
      u_host.release_at[int'(keys[i])] = 0;
    u_host.release_at[int'(key)] = HELD_CYCLES;
    start = cycle + 3;
    foreach (ahead[i])
      parked.push_back(send(0, make_request(ahead[i], INTENT_OK), start + i));
    serial = send(0, make_request(key, INTENT_OK), start + entry);
    foreach (ahead[i])
      wait_reads(ahead[i], 1);
    wait_reads(key, 1);
    foreach (ahead[i])
      u_host.release_at[int'(ahead[i])] = cycle;
    foreach (parked[i])
      wait_response(parked[i]);
    planned = 1'b1;
    foreach (parked[i])
      planned &= result_accepted[parked[i]] < ((i + 1 < entry) ? result_accepted[parked[i + 1]] : result_accepted[serial]);

    // b parked ahead of the y's bucket
    blocked = send(1, make_request(blocker, INTENT_OK), cycle + 3);
    wait_reads(blocker, 1);

    // Round
    for (int i = 0; i < 4; i++)
      fillers[i] = send(2 + i % 2, make_request(keys[1 + i], INTENT_OK), cycle + 3 + i / 2);
    wait_response(fillers[3], 300);
    round_at = cycle + 3;
    for (int i = 0; i < 4; i++)
      crowd[i] = send(2 + i % 2, make_request(keys[5 + i], INTENT_OK), round_at + i / 2);
    u_host.release_at[int'(key)] = round_at + offset - 1;
    wait_cycle(round_at + offset + 2);
    u_host.release_at[int'(key)] = HELD_CYCLES;
    wait_cycle(round_at + 64);
    reads   = host_reads_of(key);
    data_at = u_host.answered_at.exists(int'(key)) ? u_host.answered_at[int'(key)] : -1;
    u_host.hold     = 1'b0;
    u_host.in_order = 1'b0;
    u_host.release_at.delete();
    wait_idle();

    // Bound from k's data, one read, k's own entry
    what    = $sformatf("replay entry %0d among fills of its set, k data in cycle %0d of the round",
                        entry, data_at - result_accepted[crowd[0]]);
    if (data_at < round_at) begin
      error($sformatf("%s: no host data of key %06h taken in the round", what, key));
      return;
    end
    late = result_accepted[serial] + result_latency[serial] - data_at;
    if (late > PROGRESS_READ_CYCLES || reads != 1)
      error($sformatf("%s: key %06h answered %0d cycles after its host data, bound %0d, and read %0d times in the round",
                      what, key, late, PROGRESS_READ_CYCLES, reads));
    expect_entry(serial, table_h.current(key), what);
    foreach (ahead[i])
      expect_reads(ahead[i], 1, $sformatf("replay entry %0d among fills, miss ahead", entry));
    expect_reads(blocker, 1, $sformatf("replay entry %0d among fills, miss of the y's bucket", entry));
    for (int i = 0; i < 4; i++)
      planned &= host_reads_of(keys[5 + i]) == crowd_reads[i] && result_accepted[crowd[i]] == round_at + i / 2;
    planned &= result_accepted[blocked] < result_accepted[crowd[0]] && data_at - result_accepted[crowd[0]] == offset;
    $display("replay entry among fills: entry %0d, offset %0d, key %06h answered %0d cycles after its data, %0d reads, b answered %0d cycles after acceptance",
             entry, offset, key, late, reads, result_latency[blocked]);
    if (planned)
      marks[entry] = {marks.exists(entry) ? marks[entry] : "", (late <= PROGRESS_READ_CYCLES && reads == 1) ? "A" : "L"};
    else
      $display("note: %s: planned cycle %0d, y's accepted in cycles %0d %0d %0d %0d of the round",
               what, offset, result_accepted[crowd[0]] - round_at, result_accepted[crowd[1]] - round_at,
               result_accepted[crowd[2]] - round_at, result_accepted[crowd[3]] - round_at);
  endtask

  // k's data in cycles 3 to 10 of the round, counted from the acceptance of
  // y1 and y2, with the key hash on pipeline offset % 4, then k in each
  // replay entry, on pipeline entry % 4, with its data in cycles 5, 7 and 9
  task automatic replays_among_fills();
    string marks[int];
    string entry_marks[int];
    for (int offset = 3; offset <= 10; offset++)
      replay_among_fills(offset, marks);
    sweep_done("replay among fills of its set, by cycle of k's data in the round (A answered from its first data, L later)",
               marks, 3, 10);
    for (int entry = 0; entry < PIPE_REPLAY_ENTRIES; entry++)
      for (int offset = 5; offset <= 9; offset += 2)
        replay_entry_among_fills(entry, offset, entry_marks);
    sweep_done("replay among fills, by replay entry of k, y's behind a miss of their bucket (A answered from its data, L later, marks for data in cycles 5, 7, 9)",
               entry_marks, 0, PIPE_REPLAY_ENTRIES - 1);
    check_counters();
  endtask

  // ================================================================
  // Run
  // ================================================================

  initial begin : run
    logic [23:0] key;
    clk                 = 1'b0;
    rst_n               = 1'b0;
    req_valid           = '0;
    req_data            = '0;
    rsp_ready           = '0;
    cmd_valid           = 1'b0;
    cmd_data            = '0;
    reg_req             = 1'b0;
    reg_write           = 1'b0;
    reg_addr            = '0;
    reg_wdata           = '0;
    scan_en             = 1'b0;
    scan_in             = '0;
    cycle               = 0;
    errors              = 0;
    ending              = 1'b0;
    started             = 1'b0;
    lane_gap_percent    = 0;
    lane_keep_valid     = 1'b0;
    next_serial         = 0;
    rsp_waiting         = '0;
    command_presenting  = 1'b0;
    command_gap_percent = 0;
    command_current     = '0;
    last_command_cycle  = 0;
    in_reset            = 1'b0;
    ports_open          = 1'b0;
    resets_seen         = 0;
    reset_fall          = 0;
    reset_rise          = 0;
    open_cycle          = 0;
    ready_seen          = '0;
    open_reported       = 1'b0;
    reg_busy            = 1'b0;
    reg_done            = 1'b0;
    reg_ack_last        = 1'b0;
    reg_start           = 0;
    reg_result          = '0;
    accepted_total      = 0;
    transfers_total     = 0;
    responses_checked   = 0;
    stale_answers       = 0;
    command_stalls      = 0;
    host_rsp_stalls     = 0;
    max_outstanding     = '{0, 0};
    response_bound      = 0;
    for (int code = 0; code < 8; code++)
      status_seen[code] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_presenting[lane]   = 1'b0;
      lane_first_ready[lane]  = 0;
      lane_current[lane]      = '0;
      rsp_ready_percent[lane] = 100;
      rsp_waiting_data[lane]  = '0;
      request_stalls[lane]    = 0;
    end
    reset_flush();

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = mix64(64'(seed));
    cycle_limit  = (test_name == "protocol" || test_name == "wrap" || test_name == "invalidate") ? 80000 : 30000;
    table_h      = new(mix64(64'(seed) ^ 64'h7461_626C_65));
    ref_model    = new(table_h);
    u_host.table_h = table_h;
    u_host.set_seed(64'(seed));
    $display("kce_tb: test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // Power-on reset; the reset run keeps requests waiting through it
    if (test_name == "reset") begin
      lane_keep_valid = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        key = new_key(lane, 1);
        void'(send(lane, make_request(key, INTENT_OK)));
      end
      send_command(OPCODE_INVALIDATE, key);
      send_command(8'h02, 24'd0);
    end
    apply_reset(RESET_MIN_CYCLES, test_name == "reset");
    if (test_name != "reset")
      open_checks();

    case (test_name)
      "workload", "random", "stress", "latency", "invalidate", "order", "status", "registers",
      "reset", "protocol", "wrap", "sticky", "overtaken", "duplicate", "reparked", "converted",
      "behind", "replay", "neighbours", "order_park", "quiet", "among", "fetches", "victims",
      "idle", "idle_burst", "idle_clear", "idle_fill", "idle_host", "early_data", "progress",
      "rewrites", "mates", "row_burst", "row_second", "row_reset", "park_every",
      "entries", "beside_fill", "pair_entry", "early_waiters", "among_fills":
        started = 1'b1;
      default: begin
        error($sformatf("unknown test %s", test_name));
        wait_idle();
        end_run();
      end
    endcase
  end

  // One process a test, so that Verilator compiles each test as a function
  // of its own. A single process that calls every test becomes one C++
  // function of about 40 MB, which takes most of an hour to compile.
  `define KCE_TEST(NAME, CALL) \
    initial begin \
      wait (started); \
      if (test_name == NAME) begin \
        CALL; \
        wait_idle(); \
        end_run(); \
      end \
    end

  `KCE_TEST("workload",   test_workload())
  `KCE_TEST("random",     test_random())
  `KCE_TEST("stress",     test_stress())
  `KCE_TEST("latency",    test_latency())
  `KCE_TEST("invalidate", begin test_invalidate(); test_progress(); second_invalidate_of_stale_fetch(); early_waiters(); replays_beside_fill(); replays_among_fills(); end)
  `KCE_TEST("order",      begin test_order(); pairs_across_invalidates(); end)
  `KCE_TEST("status",     begin test_status(); test_early_data(); end)
  `KCE_TEST("registers",  test_registers())
  `KCE_TEST("reset",      test_reset())
  `KCE_TEST("protocol",   test_protocol())
  `KCE_TEST("wrap",       wrap_queued_clear(1'b1))
  `KCE_TEST("sticky",     sticky_entries())
  `KCE_TEST("overtaken",  fills_overtaken())
  `KCE_TEST("duplicate",  begin duplicate_fetch(1'b1); duplicate_fetch(1'b0); end)
  `KCE_TEST("reparked",   replay_reparked())
  `KCE_TEST("converted",  converted_hit())
  `KCE_TEST("behind",     access_behind_fill())
  `KCE_TEST("replay",     request_at_replay())
  `KCE_TEST("neighbours", neighbour_buckets())
  `KCE_TEST("order_park", parked_bucket_order())
  `KCE_TEST("quiet",      parked_quiet())
  `KCE_TEST("among",      fill_among_parked())
  `KCE_TEST("fetches",    full_fetch_table())
  `KCE_TEST("victims",    round_robin_victims())
  `KCE_TEST("idle",       idle_wake())
  `KCE_TEST("idle_burst", idle_burst())
  `KCE_TEST("idle_clear", idle_clear())
  `KCE_TEST("idle_fill",  idle_fill())
  `KCE_TEST("idle_host",  idle_host())
  `KCE_TEST("early_data", test_early_data())
  `KCE_TEST("progress",   test_progress())
  `KCE_TEST("rewrites",   progress_read(60))
  `KCE_TEST("mates",      progress_bucket())
  `KCE_TEST("row_burst",  row_burst(1'b0, 0))
  `KCE_TEST("row_second", row_burst(1'b1, 0))
  `KCE_TEST("row_reset",  row_reset())
  `KCE_TEST("park_every", parked_every_entry())
  `KCE_TEST("entries",    replay_entries())
  `KCE_TEST("beside_fill", replays_beside_fill())
  `KCE_TEST("pair_entry", pairs_across_invalidates())
  `KCE_TEST("early_waiters", early_waiters())
  `KCE_TEST("among_fills", replays_among_fills())

  `undef KCE_TEST

endmodule
