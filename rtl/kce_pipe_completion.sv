// ------------------------------------------------------------------
// kce_pipe_completion.sv
// Completion slots of both ports
// ------------------------------------------------------------------

module kce_pipe_completion
  import kce_pkg::*;
  import kce_pipe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  core_clk,
  input  logic                                  rst_n,

  // Completion from P5
  input  logic                                  write_valid,
  input  logic                                  write_port,
  input  logic [SLOT_WIDTH-1:0]                 write_slot,
  input  logic [7:0]                            write_status,
  input  logic [ADDR_WIDTH-1:0]                 write_haddr,

  // Two oldest slots of each port to the top
  output logic [PORTS*2-1:0]                    cpl_valid,
  output logic [PORTS*2*8-1:0]                  cpl_status,
  output logic [PORTS*2*ADDR_WIDTH-1:0]         cpl_haddr,
  input  logic [PORTS*2-1:0]                    cpl_retire
);

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic [SLOTS-1:0]                           valid;
    logic [7:0]                                 status [SLOTS];
    logic [ADDR_WIDTH-1:0]                      haddr [SLOTS];
    logic [SLOT_WIDTH-1:0]                      head;
    logic [SLOT_WIDTH-1:0]                      next;
    logic                                       write_here;

    assign next       = head + 1'b1;
    assign write_here = write_valid && (write_port == port[0]);

    // Valid bits and head, on the free-running clock because the top retires at any time
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= '0;
        head  <= '0;
      end else begin
        if (cpl_retire[port*2]) begin
          valid[head] <= 1'b0;
        end
        if (cpl_retire[port*2+1]) begin
          valid[next] <= 1'b0;
        end
        if (write_here) begin
          valid[write_slot] <= 1'b1;
        end
        head <= head + SLOT_WIDTH'(cpl_retire[port*2]) + SLOT_WIDTH'(cpl_retire[port*2+1]);
      end
    end

    // Slot data
    always_ff @(posedge core_clk) begin
      if (write_here) begin
        status[write_slot] <= write_status;
        haddr[write_slot]  <= write_haddr;
      end
    end

    // Oldest two slots
    assign cpl_valid[port*2]                              = valid[head];
    assign cpl_valid[port*2+1]                            = valid[next];
    assign cpl_status[(port*2)*8 +: 8]                    = status[head];
    assign cpl_status[(port*2+1)*8 +: 8]                  = status[next];
    assign cpl_haddr[(port*2)*ADDR_WIDTH +: ADDR_WIDTH]   = haddr[head];
    assign cpl_haddr[(port*2+1)*ADDR_WIDTH +: ADDR_WIDTH] = haddr[next];
  end

endmodule
