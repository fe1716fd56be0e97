// ------------------------------------------------------------------
// kce_tb_pkg.sv
// Testbench constants, port layouts and key hashes
// ------------------------------------------------------------------

package kce_tb_pkg;

  // Status codes
  localparam logic [7:0] STATUS_OK          = 8'h00;
  localparam logic [7:0] STATUS_KEY_INVALID = 8'h01;
  localparam logic [7:0] STATUS_VARIANT     = 8'h02;
  localparam logic [7:0] STATUS_DOMAIN      = 8'h03;
  localparam logic [7:0] STATUS_ACCESS      = 8'h04;
  localparam logic [7:0] STATUS_BOUNDS      = 8'h05;
  localparam logic [7:0] STATUS_ADDRESS     = 8'h06;

  localparam logic [7:0] OPCODE_INVALIDATE  = 8'h01;

  // Registers
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_STATUS        = 16'h0004;
  localparam logic [15:0] REG_TABLE_BASE_LO = 16'h0008;
  localparam logic [15:0] REG_TABLE_BASE_HI = 16'h000C;
  localparam logic [15:0] REG_TX_REQUESTS   = 16'h0010;
  localparam logic [15:0] REG_RX_REQUESTS   = 16'h0014;
  localparam logic [15:0] REG_INVALIDATES   = 16'h0018;
  localparam logic [15:0] REG_BAD_COMMANDS  = 16'h001C;
  localparam logic [15:0] REG_HOST_READS    = 16'h0020;
  localparam logic [15:0] REG_ERRORS        = 16'h0024;
  localparam logic [31:0] ID_VALUE          = 32'h4B43_4501;

  // Port timing
  localparam int HIT_LATENCY        = 8;
  localparam int INVALIDATE_CYCLES  = 9;
  localparam int VERSION_CHECK_AT   = 6;
  localparam int HOST_READS_MAX     = 8;
  localparam int RESET_MIN_CYCLES   = 8;
  localparam int RESET_QUIET_CYCLES = 4;
  localparam int OPEN_CYCLES_MAX    = 300;
  localparam int RESET_SPACING      = 300;
  localparam int REG_ACK_MIN        = 2;
  localparam int REG_ACK_MAX        = 4;

  // Pipeline tables
  localparam int PIPE_FETCHES_MAX    = 8;
  localparam int PIPE_REPLAY_ENTRIES = 8;

  // Lanes: tx0, tx1, rx0, rx1
  localparam int LANES = 4;

  typedef struct packed {
    logic [23:0] tag;
    logic [23:0] domain;
    logic [7:0]  access;
    logic [15:0] length;
    logic [63:0] address;
    logic [7:0]  variant;
    logic [23:0] key;
  } request_t;

  typedef struct packed {
    logic [63:0] haddr;
    logic [23:0] tag;
    logic [7:0]  status;
  } response_t;

  typedef struct packed {
    logic [126:0] filler;
    logic         present;
    logic [15:0]  pages;
    logic [35:0]  hpage;
    logic [35:0]  vpage;
    logic [7:0]   rights;
    logic [23:0]  domain;
    logic [7:0]   variant;
  } entry_t;

  typedef struct packed {
    logic [31:0] reserved;
    logic [23:0] key;
    logic [7:0]  opcode;
  } command_t;

  // Key hashes
  function automatic logic [7:0] key_hash(logic [23:0] key);
    return key[7:0] ^ key[15:8] ^ key[23:16];
  endfunction

  function automatic int key_pipe(logic [23:0] key);
    logic [7:0] h;
    h = key_hash(key);
    return int'(h[1:0]);
  endfunction

  // The bucket hash is part of the engine's version layout; the bench
  // needs it only to pick keys that share a bucket.
  function automatic logic [10:0] key_bucket(logic [23:0] key);
    return key[10:0] ^ key[21:11] ^ {9'd0, key[23:22]};
  endfunction

  // Mask that keeps the bucket and moves the key to pipe (pipe ^ step)
  function automatic logic [23:0] bucket_step(int step);
    case (step & 3)
      0:       return 24'h002004;
      1:       return 24'h000801;
      2:       return 24'h001002;
      default: return 24'h001803;
    endcase
  endfunction

  // Stateless 64-bit mixer (splitmix64 finalizer)
  function automatic logic [63:0] mix64(logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Host table contents as a function of seed and key
  function automatic entry_t seeded_entry(logic [63:0] seed, logic [23:0] key);
    entry_t     e;
    logic [63:0] h1;
    logic [63:0] h2;
    logic [63:0] h3;
    logic [63:0] h4;
    logic [127:0] wide;
    h1 = mix64(seed ^ {40'd0, key});
    h2 = mix64(h1 ^ 64'h1);
    h3 = mix64(h1 ^ 64'h2);
    h4 = mix64(h1 ^ 64'h3);
    e.variant = h1[7:0];
    e.domain  = h1[31:8];
    e.rights  = h1[39:32];
    e.vpage   = h2[35:0];
    e.hpage   = h3[35:0];
    if (&e.hpage[35:16])
      e.hpage[35] = 1'b0;
    if (h4[1:0] == 2'd0)
      e.pages = h4[31:16];
    else
      e.pages = {10'd0, h4[21:16]} + 16'd1;
    e.present = (h4[7:4] != 4'd0);
    wide      = {mix64(h4 ^ 64'h5), mix64(h4 ^ 64'h6)};
    e.filler  = wide[126:0];
    return e;
  endfunction

  function automatic string status_name(logic [7:0] status);
    case (status)
      STATUS_OK:          return "OK";
      STATUS_KEY_INVALID: return "KEY_INVALID";
      STATUS_VARIANT:     return "VARIANT";
      STATUS_DOMAIN:      return "DOMAIN";
      STATUS_ACCESS:      return "ACCESS";
      STATUS_BOUNDS:      return "BOUNDS";
      STATUS_ADDRESS:     return "ADDRESS";
      default:            return $sformatf("0x%02h", status);
    endcase
  endfunction

endpackage
