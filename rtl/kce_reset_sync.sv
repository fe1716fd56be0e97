// ------------------------------------------------------------------
// kce_reset_sync.sv
// Two-flop synchronizer of the reset pin
// ------------------------------------------------------------------

module kce_reset_sync (
  input  logic                clk,
  input  logic                rst_in_n,
  output logic                rst_out_n
);

  logic                       first_stage;
  logic                       second_stage;

  // The pin is asynchronous, so both edges of the reset pass two stages.
  // No flop here has an asynchronous reset, since the kit has no scan flop with one.
  always_ff @(posedge clk) begin
    first_stage  <= rst_in_n;
    second_stage <= first_stage;
  end

  assign rst_out_n = second_stage;

endmodule
