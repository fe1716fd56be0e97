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

  localparam int FIELD_WIDTH   = 8 + ADDR_WIDTH;
  localparam int SELECT_GROUPS = 4;
  localparam int GROUP_WIDTH   = (FIELD_WIDTH + SELECT_GROUPS - 1) / SELECT_GROUPS;

  // One-hot pointer after a retire of none, one or two slots
  function automatic logic [SLOTS-1:0] advance(input logic [SLOTS-1:0] pointer,
                                               input logic             stay,
                                               input logic             one,
                                               input logic             two);
    logic [SLOTS-1:0] by_one;
    logic [SLOTS-1:0] by_two;
    by_one = {pointer[SLOTS-2:0], pointer[SLOTS-1]};
    by_two = {pointer[SLOTS-3:0], pointer[SLOTS-1:SLOTS-2]};
    return ({SLOTS{stay}} & pointer) | ({SLOTS{one}} & by_one) | ({SLOTS{two}} & by_two);
  endfunction

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic [SLOTS-1:0]                           valid;
    logic [FIELD_WIDTH-1:0]                     field [SLOTS];
    logic [SLOTS-1:0]                           head;
    logic [SLOTS-1:0]                           next;
    logic [SLOTS-1:0]                           head_advanced;
    logic [SLOTS-1:0]                           next_advanced;
    logic [SLOTS-1:0]                           head_select [SELECT_GROUPS];
    logic [SLOTS-1:0]                           next_select [SELECT_GROUPS];
    logic [SLOTS-1:0]                           retired;
    logic [SLOTS-1:0]                           written;
    logic [FIELD_WIDTH-1:0]                     oldest;
    logic [FIELD_WIDTH-1:0]                     second;
    logic                                       retire_first;
    logic                                       retire_second;
    (* keep *) logic                            advance_stay;
    (* keep *) logic                            advance_one;
    (* keep *) logic                            advance_two;
    logic                                       write_here;
    logic                                       pointer_load;

    assign retire_first  = cpl_retire[port*2];
    assign retire_second = cpl_retire[port*2+1];
    assign write_here    = write_valid && (write_port == port[0]);

    // Pointer advance
    // The top retires the second slot only together with the first, so the
    // pointers count the second only with the first, which keeps an XOR off the
    // retire path. The reset is folded into the same terms.
    assign advance_stay  = rst_n && !retire_first;
    assign advance_one   = rst_n && retire_first && !retire_second;
    assign advance_two   = rst_n && retire_first && retire_second;
    assign head_advanced = advance(head, advance_stay, advance_one, advance_two) | ({SLOTS{!rst_n}} & SLOTS'(1));
    assign next_advanced = advance(next, advance_stay, advance_one, advance_two) | ({SLOTS{!rst_n}} & SLOTS'(2));

    // Head and head + 1, one-hot
    // The output multiplexers select straight from these flops, and every field
    // group has its own copy of both pointers to bound the fan-out of a select
    // flop. The copies share one next state, so keep stops synthesis from
    // merging them. The top retires a slot only while it is valid, so the
    // pointers load only in reset or while a slot of the port is valid.
    assign pointer_load = !rst_n || (|valid);

    (* keep *)
    always_ff @(posedge clk) begin
      if (pointer_load) begin
        head <= head_advanced;
        next <= next_advanced;
      end
    end

    for (genvar group = 0; group < SELECT_GROUPS; group++) begin : g_select
      logic [SLOTS-1:0]                         head_copy;
      logic [SLOTS-1:0]                         next_copy;

      (* keep *)
      always_ff @(posedge clk) begin
        if (pointer_load) begin
          head_copy <= head_advanced;
          next_copy <= next_advanced;
        end
      end

      assign head_select[group] = head_copy;
      assign next_select[group] = next_copy;
    end

    // Valid bits, on the free-running clock because the top retires at any time
    assign retired = ({SLOTS{retire_first}} & head) | ({SLOTS{retire_second}} & next);
    assign written = write_here ? (SLOTS'(1) << write_slot) : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= '0;
      end else begin
        valid <= (valid & ~retired) | written;
      end
    end

    // Slot data
    always_ff @(posedge core_clk) begin
      if (write_here) begin
        field[write_slot] <= {write_haddr, write_status};
      end
    end

    // Oldest two slots
    always_comb begin
      oldest = '0;
      second = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int bit_index = 0; bit_index < FIELD_WIDTH; bit_index++) begin
          oldest[bit_index] = oldest[bit_index] | (head_select[bit_index / GROUP_WIDTH][slot] & field[slot][bit_index]);
          second[bit_index] = second[bit_index] | (next_select[bit_index / GROUP_WIDTH][slot] & field[slot][bit_index]);
        end
      end
    end

    assign cpl_valid[port*2]                              = |(valid & head);
    assign cpl_valid[port*2+1]                            = |(valid & next);
    assign cpl_status[(port*2)*8 +: 8]                    = oldest[7:0];
    assign cpl_status[(port*2+1)*8 +: 8]                  = second[7:0];
    assign cpl_haddr[(port*2)*ADDR_WIDTH +: ADDR_WIDTH]   = oldest[FIELD_WIDTH-1:8];
    assign cpl_haddr[(port*2+1)*ADDR_WIDTH +: ADDR_WIDTH] = second[FIELD_WIDTH-1:8];
  end

endmodule
