// ------------------------------------------------------------------
// kce_top_registers.sv
// Register port, table base and event counters
// ------------------------------------------------------------------

module kce_top_registers
  import kce_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  open,

  // Register port
  input  logic                                  reg_req,
  output logic                                  reg_ack,
  input  logic                                  reg_write,
  input  logic [15:0]                           reg_addr,
  input  logic [31:0]                           reg_wdata,
  output logic [31:0]                           reg_rdata,

  // Events
  input  logic [LANES-1:0]                      tx_accepted,
  input  logic [LANES-1:0]                      rx_accepted,
  input  logic                                  invalidate_accepted,
  input  logic                                  bad_accepted,
  input  logic                                  host_read,          // registered strobe from the home
  input  logic [PORTS*LANES-1:0]                error_responses,

  output logic [63:0]                           table_base
);

  // Register map
  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_STATUS        = 16'h0004;
  localparam logic [15:0] ADDR_TABLE_BASE_LO = 16'h0008;
  localparam logic [15:0] ADDR_TABLE_BASE_HI = 16'h000C;
  localparam logic [15:0] ADDR_TX_REQUESTS   = 16'h0010;
  localparam logic [15:0] ADDR_RX_REQUESTS   = 16'h0014;
  localparam logic [15:0] ADDR_INVALIDATES   = 16'h0018;
  localparam logic [15:0] ADDR_BAD_COMMANDS  = 16'h001C;
  localparam logic [15:0] ADDR_HOST_READS    = 16'h0020;
  localparam logic [15:0] ADDR_ERRORS        = 16'h0024;
  localparam logic [31:0] ID_VALUE           = 32'h4B43_4501;

  logic                                         request;
  logic                                         write;
  logic [15:0]                                  address;
  logic [31:0]                                  write_data;
  logic                                         busy;
  logic                                         start;
  logic [31:0]                                  read_data;
  logic [31:5]                                  written_low;
  logic                                         write_low;
  logic                                         write_high;
  logic [31:5]                                  base_low;
  logic [31:0]                                  base_high;
  logic [LANES-1:0]                             tx_event;
  logic [LANES-1:0]                             rx_event;
  logic                                         invalidate_event;
  logic                                         bad_event;
  logic                                         host_read_event;
  logic [PORTS*LANES-1:0]                       error_event;
  logic [31:0]                                  tx_requests;
  logic [31:0]                                  rx_requests;
  logic [31:0]                                  invalidates;
  logic [31:0]                                  bad_commands;
  logic [31:0]                                  host_reads;
  logic [31:0]                                  errors;

  // Port inputs
  // They are read only in the cycle after reg_req is high, so they load only
  // then and their bank gate stays shut in an idle engine.
  always_ff @(posedge clk) begin
    if (reg_req) begin
      write      <= reg_write;
      address    <= reg_addr;
      write_data <= reg_wdata;
    end
  end

  // Access, acknowledged in the next cycle
  // An access waits for the ports to open, and a request still high after its acknowledge starts nothing.
  assign start = request && !busy && open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      busy    <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request <= reg_req;
      busy    <= request && (busy || start);
      reg_ack <= start;
    end
  end

  always_comb begin
    case (address)
      ADDR_ID:            read_data = ID_VALUE;
      ADDR_STATUS:        read_data = {31'd0, open};
      ADDR_TABLE_BASE_LO: read_data = {written_low, 5'd0};
      ADDR_TABLE_BASE_HI: read_data = base_high;
      ADDR_TX_REQUESTS:   read_data = tx_requests;
      ADDR_RX_REQUESTS:   read_data = rx_requests;
      ADDR_INVALIDATES:   read_data = invalidates;
      ADDR_BAD_COMMANDS:  read_data = bad_commands;
      ADDR_HOST_READS:    read_data = host_reads;
      ADDR_ERRORS:        read_data = errors;
      default:            read_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (start) begin
      reg_rdata <= read_data;
    end
  end

  // Table base
  // A write of the low half waits in its own register and takes effect with the
  // next write of the high half, so the home never reads from a mixed base.
  // The reset is written as one more load condition of each bank, since
  // synthesis gates the clock of a bank whose reset acts only with its load.
  assign write_low  = start && write && (address == ADDR_TABLE_BASE_LO);
  assign write_high = start && write && (address == ADDR_TABLE_BASE_HI);

  always_ff @(posedge clk) begin
    if (!rst_n || write_low) begin
      written_low <= rst_n ? write_data[31:5] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || write_high) begin
      base_low  <= rst_n ? written_low : '0;
      base_high <= rst_n ? write_data : '0;
    end
  end

  assign table_base = {base_high, base_low, 5'd0};

  // Events are registered where they occur, then counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_event         <= '0;
      rx_event         <= '0;
      invalidate_event <= 1'b0;
      bad_event        <= 1'b0;
      host_read_event  <= 1'b0;
      error_event      <= '0;
    end else begin
      tx_event         <= tx_accepted;
      rx_event         <= rx_accepted;
      invalidate_event <= invalidate_accepted;
      bad_event        <= bad_accepted;
      host_read_event  <= host_read;
      error_event      <= error_responses;
    end
  end

  // Counters
  // Each counter loads only in reset or with an event, so that its bank gate
  // keeps its clock off in an idle engine.
  always_ff @(posedge clk) begin
    if (!rst_n || (|tx_event)) begin
      tx_requests <= rst_n ? tx_requests + 32'(tx_event[0]) + 32'(tx_event[1]) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (|rx_event)) begin
      rx_requests <= rst_n ? rx_requests + 32'(rx_event[0]) + 32'(rx_event[1]) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || invalidate_event) begin
      invalidates <= rst_n ? invalidates + 32'd1 : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bad_event) begin
      bad_commands <= rst_n ? bad_commands + 32'd1 : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || host_read_event) begin
      host_reads <= rst_n ? host_reads + 32'd1 : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (|error_event)) begin
      errors <= rst_n ? errors + 32'(error_event[0]) + 32'(error_event[1]) + 32'(error_event[2]) + 32'(error_event[3]) : '0;
    end
  end

endmodule
