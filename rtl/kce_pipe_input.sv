// ------------------------------------------------------------------
// kce_pipe_input.sv
// Input queue and request credits
// ------------------------------------------------------------------

module kce_pipe_input
  import kce_pkg::*;
  import kce_pipe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Request from the top
  input  logic                                  req_valid,
  input  access_t                               req_access,
  input  logic                                  req_addr_error,
  output logic                                  req_credit,

  // Queue head to P0
  output logic                                  head_valid,
  output access_t                               head_access,
  output logic                                  head_addr_error,
  input  logic                                  take,
  input  logic                                  p0_open
);

  logic [INPUT_INDEX_WIDTH-1:0]                 read_pointer;
  logic [INPUT_INDEX_WIDTH-1:0]                 write_pointer;
  logic [INPUT_INDEX_WIDTH:0]                   count;
  access_t [INPUT_DEPTH-1:0]                      entry_access;
  logic [INPUT_DEPTH-1:0]                       entry_addr_error;
  logic                                         push;
  logic                                         pop;
  logic                                         entry_load;

  // A request that P0 takes in its own cycle bypasses the queue
  assign pop  = take && head_valid;
  assign push = req_valid && !(take && !head_valid);

  assign head_valid      = (count != '0);
  assign head_access     = entry_access[read_pointer];
  assign head_addr_error = entry_addr_error[read_pointer];

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      count <= count + push - pop;
    end
  end

  // Storage
  // The free entry at the write pointer loads the request pins in every cycle in which a request would be
  // pushed, that is whenever P0 cannot take it through the bypass. The enable never reads the late req_valid,
  // and the entry gates stay shut while requests pass the bypass.
  assign entry_load = (count != (INPUT_INDEX_WIDTH+1)'(INPUT_DEPTH)) && (head_valid || !p0_open);

  always_ff @(posedge clk) begin
    if (entry_load) begin
      entry_access[write_pointer]     <= req_access;
      entry_addr_error[write_pointer] <= req_addr_error;
    end
  end

  // Credit returned one cycle after P0 takes a request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit <= 1'b0;
    end else begin
      req_credit <= take;
    end
  end

endmodule
