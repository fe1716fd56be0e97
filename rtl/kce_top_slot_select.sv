// ------------------------------------------------------------------
// kce_top_slot_select.sv
// Slot count after the retires of this cycle
// ------------------------------------------------------------------

module kce_top_slot_select #(
  parameter int WIDTH = 4
) (
  // Retires of the port, late in the cycle
  input  logic [1:0]                            retired,

  // Counts after none, one or two retires, from registers
  input  logic [WIDTH-1:0]                      count_none,
  input  logic [WIDTH-1:0]                      count_one,
  input  logic [WIDTH-1:0]                      count_two,
  output logic [WIDTH-1:0]                      count_next
);

  // The order unit retires a second slot only together with the first, so the
  // second retire alone selects the count after two.
  assign count_next = retired[1] ? count_two : (retired[0] ? count_one : count_none);

endmodule
