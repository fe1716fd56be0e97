// ------------------------------------------------------------------
// kce_home_credit.sv
// Tag clear credits of the pipelines
// ------------------------------------------------------------------

module kce_home_credit
  import kce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [PIPES-1:0]      take,
  input  logic [PIPES-1:0]      clear_done,
  output logic                  available_next
);

  localparam int COUNT_WIDTH = $clog2(CLEAR_DEPTH + 1);

  logic [COUNT_WIDTH-1:0]       credit [PIPES];
  logic [COUNT_WIDTH-1:0]       credit_next [PIPES];
  logic [PIPES-1:0]             credit_nonzero_next;

  // Counters
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      credit_next[p]         = credit[p] + COUNT_WIDTH'(clear_done[p]) - COUNT_WIDTH'(take[p]);
      credit_nonzero_next[p] = credit_next[p] != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      if (!rst_n) begin
        credit[p] <= COUNT_WIDTH'(CLEAR_DEPTH);
      end else begin
        credit[p] <= credit_next[p];
      end
    end
  end

  // Every pipeline holds a credit
  // The command register takes a command only when all pipelines have a
  // credit, so the owner of the buffered command never has to be looked up.
  assign available_next = &credit_nonzero_next;

endmodule
