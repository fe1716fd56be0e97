// ------------------------------------------------------------------
// fakeregfile_128x64.sv
// Behavioural model of the fakeregfile_128x64 macro
// ------------------------------------------------------------------

module fakeregfile_128x64 (
  input  logic                rclk,
  input  logic                ren_in,
  input  logic [6:0]          raddr_in,
  output logic [63:0]         rdata_out,
  input  logic                wclk,
  input  logic                wen_in,
  input  logic [6:0]          waddr_in,
  input  logic [63:0]         wdata_in,
  input  logic [63:0]         wmask_in
);

  logic [63:0]                memory [128];
  logic                       collision;

  // A row read and written at one edge gives undefined data on silicon.
  // The model returns the old word inverted, so a design that uses it fails in two-state simulation.
  assign collision = wen_in && (waddr_in == raddr_in);

  // Read port
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= collision ? ~memory[raddr_in] : memory[raddr_in];
    end
  end

  // Write port with bit mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
