// ------------------------------------------------------------------
// kce_top_reset.sv
// Reset synchronizer, reset tree and port opening
// ------------------------------------------------------------------

module kce_top_reset
  import kce_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [PIPES-1:0]                      pipe_ready,
  input  logic                                  home_ready,
  output logic                                  sync_rst_n,
  output logic [PIPES-1:0]                      pipe_rst_n,
  output logic                                  home_rst_n,
  output logic                                  top_rst_n,
  output logic                                  open_next,
  output logic                                  open
);

  kce_reset_sync u_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (sync_rst_n)
  );

  // Reset tree, one stage per partition
  (* keep *) logic [PIPES-1:0]                  pipe_stage;
  (* keep *) logic                              home_stage;
  (* keep *) logic                              top_stage;

  always_ff @(posedge clk) begin
    pipe_stage <= {PIPES{sync_rst_n}};
    home_stage <= sync_rst_n;
    top_stage  <= sync_rst_n;
  end

  assign pipe_rst_n = pipe_stage;
  assign home_rst_n = home_stage;
  assign top_rst_n  = top_stage;

  // The ports close from the synchronizer output, one stage ahead of the tree,
  // so every ready and valid output of the top is low 3 cycles after the pin.
  // The home registers its reset once more and closes the host ports a cycle later.
  assign open_next = sync_rst_n & (&pipe_ready) & home_ready;

  always_ff @(posedge clk) begin
    open <= open_next;
  end

endmodule
