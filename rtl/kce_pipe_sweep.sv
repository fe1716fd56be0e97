// ------------------------------------------------------------------
// kce_pipe_sweep.sv
// Tag and replica initialization after reset
// ------------------------------------------------------------------

module kce_pipe_sweep
  import kce_pkg::*;
  import kce_pipe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  output logic                                  sweeping,
  output logic [REPLICA_ROW_WIDTH-1:0]          sweep_row,
  output logic                                  pipe_ready
);

  // One replica row and one tag row a cycle, so the 64 tag rows are written twice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_row  <= '0;
      pipe_ready <= 1'b0;
    end else if (!pipe_ready) begin
      sweep_row  <= sweep_row + 1'b1;
      pipe_ready <= (sweep_row == REPLICA_ROW_WIDTH'(SWEEP_ROWS - 1));
    end
  end

  assign sweeping = !pipe_ready;

endmodule
