// Re-predecode queue for lines whose carry in has changed
//
// Entries leave in order. A fill or store to a slot drops that slot's entries where they stand, and
// the read pointer steps over the holes one per cycle. A push is held in an input register for a
// cycle and enters only if its carry has changed, because the new carry is known late in the push
// cycle. A carry that becomes stale or trusted again counts as changed. The input register counts
// toward full.

module l1i_repredecode_queue
  import l1i_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic                                     push,
  input  logic [SLOT_W-1:0]                        push_slot,
  input  logic [ADDR_W-1:0]                        push_addr,
  input  logic [1:0]                               push_mode,
  input  carry_t                                   push_old_carry,
  input  carry_t                                   push_new_carry,
  input  logic                                     push_trust_change,
  output logic                                     full,
  output logic [$clog2(REQUEUE_DEPTH):0]           taken,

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

  logic [REQUEUE_DEPTH-1:0]             stored_valid;
  logic [REQUEUE_DEPTH-1:0][SLOT_W-1:0] stored_slot;
  logic [REQUEUE_DEPTH-1:0][ADDR_W-1:0] entry_addr;
  logic [REQUEUE_DEPTH-1:0][1:0]        entry_mode;
  logic [PTR_W-1:0]                     read_ptr;
  logic [PTR_W-1:0]                     write_ptr;
  logic [PTR_W:0]                       used;
  logic                                 advance;
  logic                                 accept;

  // Input register
  logic                                 in_valid;
  logic [SLOT_W-1:0]                    in_slot;
  logic [ADDR_W-1:0]                    in_addr;
  logic [1:0]                           in_mode;
  carry_t                               in_old_carry;
  carry_t                               in_new_carry;
  logic                                 in_trust_change;
  logic                                 push_dropped;
  logic                                 in_dropped;

  always_comb begin
    push_dropped = 1'b0;
    in_dropped = 1'b0;
    for (int d = 0; d < 2; d++) begin
      push_dropped = push_dropped | (drop_valid[d] & (drop_slot[d] == push_slot));
      in_dropped = in_dropped | (drop_valid[d] & (drop_slot[d] == in_slot));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= push & ~full & ~push_dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      in_slot <= push_slot;
      in_addr <= push_addr;
      in_mode <= push_mode;
      in_old_carry <= push_old_carry;
      in_new_carry <= push_new_carry;
      in_trust_change <= push_trust_change;
    end
  end

  // Places count until the read pointer passes them, holes included
  assign taken = used + (PTR_W+1)'(in_valid);
  assign full = taken == (PTR_W+1)'(REQUEUE_DEPTH);
  assign head_valid = stored_valid[read_ptr];
  assign head_slot = stored_slot[read_ptr];
  assign head_addr = entry_addr[read_ptr];
  assign head_mode = entry_mode[read_ptr];

  assign advance = (used != '0) & (~head_valid | pop);
  assign accept = in_valid & (in_trust_change | (in_old_carry != in_new_carry));

  // Entry flags. A drop in the cycle of the write leaves a hole, so the late drop stays off the
  // pointers.
  logic [REQUEUE_DEPTH-1:0] stored_valid_next;

  always_comb begin
    for (int i = 0; i < REQUEUE_DEPTH; i++) begin
      logic dropped;
      dropped = 1'b0;
      for (int d = 0; d < 2; d++) begin
        dropped = dropped | (drop_valid[d] & (stored_slot[i] == drop_slot[d]));
      end
      stored_valid_next[i] = (stored_valid[i] & ~dropped & ~(advance & (read_ptr == PTR_W'(i))))
                           | (accept & (write_ptr == PTR_W'(i)) & ~in_dropped);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_valid <= '0;
      read_ptr <= '0;
      write_ptr <= '0;
      used <= '0;
    end else begin
      stored_valid <= stored_valid_next;
      if (advance) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (accept) begin
        write_ptr <= write_ptr + 1'b1;
      end
      used <= used + (PTR_W+1)'(accept) - (PTR_W+1)'(advance);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      stored_slot[write_ptr] <= in_slot;
      entry_addr[write_ptr] <= in_addr;
      entry_mode[write_ptr] <= in_mode;
    end
  end

  // Slots with a re-predecode ahead, the input register in the place it will take
  always_comb begin
    for (int i = 0; i < REQUEUE_DEPTH; i++) begin
      entry_valid[i] = stored_valid[i];
      entry_slot[i] = stored_slot[i];
      if (in_valid && write_ptr == PTR_W'(i)) begin
        entry_valid[i] = 1'b1;
        entry_slot[i] = in_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && full));
    end
  end

endmodule
