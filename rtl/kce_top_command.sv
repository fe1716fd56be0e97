// ------------------------------------------------------------------
// kce_top_command.sv
// Command skid buffer and opcode decode
// ------------------------------------------------------------------

module kce_top_command
  import kce_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  open_next,

  // Command port
  input  logic                                  cmd_valid,
  output logic                                  cmd_ready,
  input  logic [CMD_WIDTH-1:0]                  cmd_data,

  // Invalidates to the home
  output logic                                  home_valid,
  input  logic                                  home_ready,
  output logic [KEY_WIDTH-1:0]                  home_key,

  // Accepted commands, for the counters
  output logic                                  invalidate_accepted,
  output logic                                  bad_accepted
);

  logic                                         accepted;
  logic                                         invalidate;
  logic                                         head_valid;
  logic                                         skid_valid;
  logic                                         head_free;
  logic                                         skid_valid_next;
  logic [KEY_WIDTH-1:0]                         head_key;
  logic [KEY_WIDTH-1:0]                         skid_key;
  logic [CMD_WIDTH-CMD_KEY_LSB-KEY_WIDTH-1:0]   unused_reserved;

  // Decode
  // Commands with another opcode are accepted and dropped here.
  assign accepted            = cmd_valid && cmd_ready;
  assign invalidate          = cmd_data[CMD_OPCODE_LSB +: 8] == OP_INVALIDATE;
  assign invalidate_accepted = accepted && invalidate;
  assign bad_accepted        = accepted && !invalidate;
  assign unused_reserved     = cmd_data[CMD_WIDTH-1:CMD_KEY_LSB+KEY_WIDTH];

  // Skid buffer
  assign head_free       = !head_valid || home_ready;
  assign skid_valid_next = !head_free && (skid_valid || invalidate_accepted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= !head_free || skid_valid || invalidate_accepted;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    cmd_ready <= open_next && !skid_valid_next;
  end

  always_ff @(posedge clk) begin
    if (head_free && skid_valid) begin
      head_key <= skid_key;
    end else if (head_free && invalidate_accepted) begin
      head_key <= cmd_data[CMD_KEY_LSB +: KEY_WIDTH];
    end
    if (!head_free && invalidate_accepted) begin
      skid_key <= cmd_data[CMD_KEY_LSB +: KEY_WIDTH];
    end
  end

  assign home_valid = head_valid;
  assign home_key   = head_key;

endmodule
