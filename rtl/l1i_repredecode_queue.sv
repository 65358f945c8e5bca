// Re-predecode queue for lines whose carry in has changed
//
// Entries leave in order. A fill or store to a slot drops that slot's entries where they stand, and
// the read pointer steps over the holes one per cycle.

module l1i_repredecode_queue
  import l1i_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic                                     push,
  input  logic [SLOT_W-1:0]                        push_slot,
  input  logic [ADDR_W-1:0]                        push_addr,
  input  logic [1:0]                               push_mode,
  output logic                                     full,

  input  logic [1:0]                               drop_valid,
  input  logic [1:0][SLOT_W-1:0]                   drop_slot,

  output logic                                     head_valid,
  output logic [SLOT_W-1:0]                        head_slot,
  output logic [ADDR_W-1:0]                        head_addr,
  output logic [1:0]                               head_mode,
  input  logic                                     pop,

  output logic [REQUEUE_DEPTH-1:0]                 entry_valid,
  output logic [REQUEUE_DEPTH-1:0][SLOT_W-1:0]     entry_slot
);

  localparam int PTR_W = $clog2(REQUEUE_DEPTH);

  logic [REQUEUE_DEPTH-1:0][ADDR_W-1:0] entry_addr;
  logic [REQUEUE_DEPTH-1:0][1:0]        entry_mode;
  logic [PTR_W-1:0]                     read_ptr;
  logic [PTR_W-1:0]                     write_ptr;
  logic [PTR_W:0]                       used;
  logic                                 advance;
  logic                                 accept;

  // Places count until the read pointer passes them, holes included
  assign full = used == (PTR_W+1)'(REQUEUE_DEPTH);
  assign head_valid = entry_valid[read_ptr];
  assign head_slot = entry_slot[read_ptr];
  assign head_addr = entry_addr[read_ptr];
  assign head_mode = entry_mode[read_ptr];

  assign advance = (used != '0) & (~head_valid | pop);
  assign accept = push & ~full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      read_ptr <= '0;
      write_ptr <= '0;
      used <= '0;
    end else begin
      for (int i = 0; i < REQUEUE_DEPTH; i++) begin
        for (int d = 0; d < 2; d++) begin
          if (drop_valid[d] && entry_slot[i] == drop_slot[d]) begin
            entry_valid[i] <= 1'b0;
          end
        end
      end
      if (advance) begin
        entry_valid[read_ptr] <= 1'b0;
        read_ptr <= read_ptr + 1'b1;
      end
      if (accept) begin
        entry_valid[write_ptr] <= 1'b1;
        write_ptr <= write_ptr + 1'b1;
      end
      used <= used + (PTR_W+1)'(accept) - (PTR_W+1)'(advance);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      entry_slot[write_ptr] <= push_slot;
      entry_addr[write_ptr] <= push_addr;
      entry_mode[write_ptr] <= push_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && full));
    end
  end

endmodule
