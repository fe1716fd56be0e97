// ------------------------------------------------------------------
// kce_top_order.sv
// Order queue and in-order retirement of one port
// ------------------------------------------------------------------

module kce_top_order
  import kce_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Accepted requests, lane 0 first
  input  logic [LANES-1:0]                      entry_valid,
  input  logic [LANES-1:0][1:0]                 entry_pipe,
  input  logic [LANES-1:0][23:0]                entry_tag,

  // Two oldest completions of the port in every pipeline
  input  logic [PIPES-1:0][1:0]                 cpl_valid,
  input  logic [PIPES-1:0][1:0][7:0]            cpl_status,
  input  logic [PIPES-1:0][1:0][ADDR_WIDTH-1:0] cpl_haddr,
  output logic [PIPES-1:0][1:0]                 cpl_retire,

  // Retired responses, oldest first (E1)
  input  logic                                  room,
  output logic [1:0]                            retire_valid,
  output logic [1:0][RSP_HADDR_LSB+ADDR_WIDTH-1:0] retire_data
);

  localparam int POINTER_WIDTH = 5;
  localparam int COUNT_WIDTH   = 6;
  localparam int ROWS          = ORDER_DEPTH / 2;

  logic [ORDER_DEPTH-1:0][1:0]                  queue_pipe;
  logic [ORDER_DEPTH-1:0][23:0]                 queue_tag;
  logic [POINTER_WIDTH-1:0]                     write_pointer;
  logic [POINTER_WIDTH-1:0]                     second_pointer;
  logic [1:0][ROWS-1:0]                         row_select;
  logic                                         head_bank;
  logic [1:0][1:0]                              bank_pipe;
  logic [1:0][23:0]                             bank_tag;
  logic [COUNT_WIDTH-1:0]                       count;
  logic [1:0]                                   head_valid;
  logic [1:0][1:0]                              head_pipe;
  logic [1:0][23:0]                             head_tag;
  logic                                         same_pipe;
  logic [PIPES-1:0]                             first_pipe;
  logic [PIPES-1:0]                             second_pipe;
  logic [PIPES-1:0]                             first_valid;
  logic [PIPES-1:0]                             second_valid;
  logic [PIPES-1:0][7:0]                        first_status;
  logic [PIPES-1:0][7:0]                        second_status;
  logic [PIPES-1:0][ADDR_WIDTH-1:0]             first_haddr;
  logic [PIPES-1:0][ADDR_WIDTH-1:0]             second_haddr;
  logic [1:0][7:0]                              status;
  logic [1:0][ADDR_WIDTH-1:0]                   haddr;

  // Queue write
  assign second_pointer = write_pointer + POINTER_WIDTH'(entry_valid[0]);

  always_ff @(posedge clk) begin
    for (int index = 0; index < ORDER_DEPTH; index++) begin
      if (entry_valid[1] && second_pointer == POINTER_WIDTH'(index)) begin
        queue_pipe[index] <= entry_pipe[1];
        queue_tag[index]  <= entry_tag[1];
      end else if (entry_valid[0] && write_pointer == POINTER_WIDTH'(index)) begin
        queue_pipe[index] <= entry_pipe[0];
        queue_tag[index]  <= entry_tag[0];
      end
    end
  end

  // Two oldest entries
  // Even and odd entries form two banks, so each head is read from 16 entries
  // with a one-hot row select, ahead of the completion valids.
  assign head_valid[0] = count != '0;
  assign head_valid[1] = count > COUNT_WIDTH'(1);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank

    always_comb begin
      bank_pipe[bank] = '0;
      bank_tag[bank]  = '0;
      for (int row = 0; row < ROWS; row++) begin
        bank_pipe[bank] = bank_pipe[bank] | ({2{row_select[bank][row]}} & queue_pipe[2*row+bank]);
        bank_tag[bank]  = bank_tag[bank] | ({24{row_select[bank][row]}} & queue_tag[2*row+bank]);
      end
    end

    // Retiring one entry advances the bank of the oldest, retiring two advances both.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_select[bank] <= ROWS'(1);
      end else if (retire_valid[1] || (retire_valid[0] && head_bank == 1'(bank))) begin
        row_select[bank] <= {row_select[bank][ROWS-2:0], row_select[bank][ROWS-1]};
      end
    end

  end

  assign head_pipe[0] = bank_pipe[head_bank];
  assign head_pipe[1] = bank_pipe[!head_bank];
  assign head_tag[0]  = bank_tag[head_bank];
  assign head_tag[1]  = bank_tag[!head_bank];

  // Retirement (E1)
  // The second entry takes its pipeline's second completion when both entries share one pipeline.
  assign same_pipe = head_pipe[0] == head_pipe[1];

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    assign first_pipe[pipe]    = head_pipe[0] == 2'(pipe);
    assign second_pipe[pipe]   = head_pipe[1] == 2'(pipe);
    assign first_valid[pipe]   = first_pipe[pipe] && cpl_valid[pipe][0];
    assign second_valid[pipe]  = second_pipe[pipe] && cpl_valid[pipe][same_pipe];
    assign first_status[pipe]  = {8{first_pipe[pipe]}} & cpl_status[pipe][0];
    assign second_status[pipe] = {8{second_pipe[pipe]}} & cpl_status[pipe][same_pipe];
    assign first_haddr[pipe]   = {ADDR_WIDTH{first_pipe[pipe]}} & cpl_haddr[pipe][0];
    assign second_haddr[pipe]  = {ADDR_WIDTH{second_pipe[pipe]}} & cpl_haddr[pipe][same_pipe];
    assign cpl_retire[pipe][0] = (retire_valid[0] && first_pipe[pipe])
                              || (retire_valid[1] && !same_pipe && second_pipe[pipe]);
    assign cpl_retire[pipe][1] = retire_valid[1] && same_pipe && first_pipe[pipe];
  end

  always_comb begin
    status = '0;
    haddr  = '0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      status[0] = status[0] | first_status[pipe];
      status[1] = status[1] | second_status[pipe];
      haddr[0]  = haddr[0] | first_haddr[pipe];
      haddr[1]  = haddr[1] | second_haddr[pipe];
    end
  end

  assign retire_valid[0] = room && head_valid[0] && (|first_valid);
  assign retire_valid[1] = retire_valid[0] && head_valid[1] && (|second_valid);

  // Response fields
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    assign retire_data[entry][RSP_STATUS_LSB +: 8]         = status[entry];
    assign retire_data[entry][RSP_TAG_LSB +: 24]           = head_tag[entry];
    assign retire_data[entry][RSP_HADDR_LSB +: ADDR_WIDTH] = haddr[entry];
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      head_bank     <= 1'b0;
      count         <= '0;
    end else begin
      write_pointer <= second_pointer + POINTER_WIDTH'(entry_valid[1]);
      count         <= count + COUNT_WIDTH'(entry_valid[0]) + COUNT_WIDTH'(entry_valid[1])
                     - COUNT_WIDTH'(retire_valid[0]) - COUNT_WIDTH'(retire_valid[1]);
      head_bank     <= head_bank ^ (retire_valid[0] && !retire_valid[1]);
    end
  end

endmodule
