// ------------------------------------------------------------------
// kce_top_egress.sv
// Response lane registers of one port
// ------------------------------------------------------------------

module kce_top_egress
  import kce_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  open,

  // Retired responses, oldest first
  input  logic [1:0]                            retire_valid,
  input  logic [1:0][RSP_HADDR_LSB+ADDR_WIDTH-1:0] retire_data,
  output logic                                  room,

  // Response lanes
  output logic [LANES-1:0]                      out_valid,
  input  logic [LANES-1:0]                      out_ready,
  output logic [LANES-1:0][RSP_WIDTH-1:0]       out_data,
  output logic [LANES-1:0]                      responded,
  output logic [LANES-1:0]                      responded_error
);

  localparam int STORED_WIDTH = RSP_HADDR_LSB + ADDR_WIDTH;

  logic [LANES-1:0]                             lane_valid;
  logic [LANES-1:0][STORED_WIDTH-1:0]           lane_data;
  logic [1:0]                                   buffer_valid;
  logic [1:0][STORED_WIDTH-1:0]                 buffer_data;
  logic [LANES-1:0]                             lane_error;
  logic                                         load;
  logic [1:0]                                   source_valid;
  logic [1:0][STORED_WIDTH-1:0]                 source_data;
  logic [1:0]                                   buffer_valid_next;

  // Lanes
  // A new pair, or a single response in lane 0, loads only when both lanes are
  // empty or being emptied, so lane 0 always holds the older response.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign out_valid[lane]       = lane_valid[lane] && open;
    assign out_data[lane]        = {{(RSP_WIDTH-STORED_WIDTH){1'b0}}, lane_data[lane]};
    assign lane_error[lane]      = lane_data[lane][RSP_STATUS_LSB +: 8] != ST_OK;
    assign responded[lane]       = out_valid[lane] && out_ready[lane];
    assign responded_error[lane] = responded[lane] && lane_error[lane];
  end

  assign load = &(~out_valid | out_ready);

  // Retirement only happens into an empty buffer, so the buffer and the
  // retiring pair never load the lanes in the same cycle.
  assign source_valid      = buffer_valid[0] ? buffer_valid : retire_valid;
  assign source_data       = buffer_valid[0] ? buffer_data : retire_data;
  assign buffer_valid_next = load ? 2'b00 : (buffer_valid | retire_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid   <= '0;
      buffer_valid <= '0;
      room         <= 1'b1;
    end else begin
      lane_valid   <= load ? source_valid : (lane_valid & ~responded);
      buffer_valid <= buffer_valid_next;
      room         <= !buffer_valid_next[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (load && source_valid[entry]) begin
        lane_data[entry] <= source_data[entry];
      end
      if (!load && retire_valid[entry]) begin
        buffer_data[entry] <= retire_data[entry];
      end
    end
  end

endmodule
