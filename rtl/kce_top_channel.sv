// ------------------------------------------------------------------
// kce_top_channel.sv
// Register stage between the pipelines and the home
// ------------------------------------------------------------------

module kce_top_channel
  import kce_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Fetches
  input  logic [PIPES-1:0]                      pipe_fetch_valid,
  input  logic [PIPES-1:0][KEY_WIDTH-1:0]       pipe_fetch_key,
  output logic [PIPES-1:0]                      home_fetch_valid,
  output logic [PIPES*KEY_WIDTH-1:0]            home_fetch_key,

  // Fill bus
  input  logic [PIPES-1:0]                      home_fill_valid,
  input  logic [KEY_WIDTH-1:0]                  home_fill_key,
  input  logic [CONTEXT_WIDTH-1:0]              home_fill_context,
  input  logic [VERSION_WIDTH-1:0]              home_fill_version,
  input  logic                                  home_fill_absent,
  output logic [PIPES-1:0]                      pipe_fill_valid,
  output logic [KEY_WIDTH-1:0]                  pipe_fill_key,
  output logic [CONTEXT_WIDTH-1:0]              pipe_fill_context,
  output logic [VERSION_WIDTH-1:0]              pipe_fill_version,
  output logic                                  pipe_fill_absent,

  // Version broadcast
  input  logic                                  home_bcast_valid,
  input  logic [PIPES-1:0]                      home_bcast_clear,
  input  logic [KEY_WIDTH-1:0]                  home_bcast_key,
  input  logic [BUCKET_WIDTH-1:0]               home_bcast_bucket,
  input  logic [VERSION_WIDTH-1:0]              home_bcast_version,
  output logic                                  pipe_bcast_valid,
  output logic [PIPES-1:0]                      pipe_bcast_clear,
  output logic [KEY_WIDTH-1:0]                  pipe_bcast_key,
  output logic [BUCKET_WIDTH-1:0]               pipe_bcast_bucket,
  output logic [VERSION_WIDTH-1:0]              pipe_bcast_version,

  // Tag clears done
  input  logic [PIPES-1:0]                      pipe_clear_done,
  output logic [PIPES-1:0]                      home_clear_done
);

  // Valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      home_fetch_valid <= '0;
      pipe_fill_valid  <= '0;
      pipe_bcast_valid <= 1'b0;
      pipe_bcast_clear <= '0;
      home_clear_done  <= '0;
    end else begin
      home_fetch_valid <= pipe_fetch_valid;
      pipe_fill_valid  <= home_fill_valid;
      pipe_bcast_valid <= home_bcast_valid;
      pipe_bcast_clear <= home_bcast_clear;
      home_clear_done  <= pipe_clear_done;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (pipe_fetch_valid[pipe]) begin
        home_fetch_key[pipe*KEY_WIDTH +: KEY_WIDTH] <= pipe_fetch_key[pipe];
      end
    end
    if (|home_fill_valid) begin
      pipe_fill_key     <= home_fill_key;
      pipe_fill_context <= home_fill_context;
      pipe_fill_version <= home_fill_version;
      pipe_fill_absent  <= home_fill_absent;
    end
    if (home_bcast_valid) begin
      pipe_bcast_key     <= home_bcast_key;
      pipe_bcast_bucket  <= home_bcast_bucket;
      pipe_bcast_version <= home_bcast_version;
    end
  end

endmodule
