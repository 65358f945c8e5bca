// Carry table: the carry into a line by its address, and the slot that holds the line
//
// Both the line's address and the next address are searched one cycle ahead of the select stage, so
// the update at the end of the select stage uses registered hits, and the line's carry and the
// successor's slot flag are registered with them. A search made in the cycle of an update takes the
// entries that the update writes into account, so lines can follow back to back.
// Entries are allocated in order and the oldest is replaced, since an entry is only ever removed by a
// flush. A changed carry into a line whose slot is known queues that slot for a re-predecode, and a
// replaced entry that names a slot marks that slot untracked. An entry written from a line decoded
// with its paired successor also keeps that line's slot as its source, because the line's last marks
// depend on the first bytes of this one; a store into those bytes marks the entry stale and the source
// untracked.

module l1i_carry_table
  import l1i_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_mode,

  input  logic                       flush_req,
  output logic                       flush_ack,

  input  logic [ADDR_W-1:0]          search_addr,
  input  logic [ADDR_W-1:0]          search_addr_next,
  input  logic                       search_take,
  output logic                       hit,
  output carry_t                     hit_carry,
  output logic                       block,

  input  logic                       update,
  input  logic [ADDR_W-1:0]          update_addr,
  input  logic [ADDR_W-1:0]          update_addr_next,
  input  carry_t                     update_carry_in,
  input  carry_t                     update_carry_out,
  input  logic [SLOT_W-1:0]          update_slot,
  input  logic                       update_fill,
  input  logic [1:0]                 update_mode,
  input  logic                       update_paired,
  input  logic                       update_stale,
  input  logic                       fill_done,
  input  logic                       disabled_done,
  input  logic                       store_carried,
  output logic                       hit_paired,
  output logic                       hit_stale,

  output logic [5:0]                 evict_valid,
  output logic [5:0][SLOT_W-1:0]     evict_slot,

  input  logic                       requeue_full,
  input  logic                       requeue_hold,
  output logic                       requeue_push,
  output logic [SLOT_W-1:0]          requeue_slot,
  output logic [ADDR_W-1:0]          requeue_addr,
  output logic [1:0]                 requeue_mode,
  output carry_t                     requeue_old_carry,
  output logic                       requeue_trust_change
);

  localparam int IDX_W = $clog2(CARRY_ENTRIES);

  logic [CARRY_ENTRIES-1:0]               entry_valid;
  logic [CARRY_ENTRIES-1:0][ADDR_W-1:0]   entry_addr;
  carry_t [CARRY_ENTRIES-1:0]             entry_carry;
  logic [CARRY_ENTRIES-1:0]               entry_slot_valid;
  logic [CARRY_ENTRIES-1:0][SLOT_W-1:0]   entry_slot;
  logic [CARRY_ENTRIES-1:0][1:0]          entry_mode;
  logic [CARRY_ENTRIES-1:0]               entry_paired;
  logic [CARRY_ENTRIES-1:0]               entry_stale;
  logic [CARRY_ENTRIES-1:0]               entry_source_valid;
  logic [CARRY_ENTRIES-1:0][SLOT_W-1:0]   entry_source;
  logic [IDX_W-1:0]                       oldest;

  // Search
  logic [CARRY_ENTRIES-1:0] match_line;
  logic [CARRY_ENTRIES-1:0] match_next;
  logic [IDX_W-1:0]         index_line;
  logic [IDX_W-1:0]         index_next;
  carry_t                   match_carry;

  always_comb begin
    index_line = '0;
    index_next = '0;
    match_carry = '0;
    for (int i = 0; i < CARRY_ENTRIES; i++) begin
      match_line[i] = entry_valid[i] & (entry_addr[i] == search_addr);
      match_next[i] = entry_valid[i] & (entry_addr[i] == search_addr_next);
      if (match_line[i]) begin
        index_line = index_line | IDX_W'(i);
        match_carry = match_carry | entry_carry[i];
      end
      if (match_next[i]) begin
        index_next = index_next | IDX_W'(i);
      end
    end
  end

  // Flush on the rising edge of the request, while no update is being made
  logic flush_seen;
  logic flush_pending;
  logic flush_now;

  assign flush_now = flush_pending & ~update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_seen <= 1'b0;
      flush_pending <= 1'b0;
      flush_ack <= 1'b0;
    end else begin
      flush_seen <= flush_req;
      if (flush_req && !flush_seen) begin
        flush_pending <= 1'b1;
      end else if (flush_now) begin
        flush_pending <= 1'b0;
      end
      if (flush_now) begin
        flush_ack <= 1'b1;
      end else if (!flush_req) begin
        flush_ack <= 1'b0;
      end
    end
  end

  // Registered search results, taken when a line enters the select stage. The table changes only
  // with an update, which a line makes as it leaves, so a line that stays keeps its results. A flush
  // in the same edge empties the table, so both read as misses.
  logic                 hit_line;
  logic                 hit_next;
  logic [IDX_W-1:0]     hit_line_index;
  logic [IDX_W-1:0]     hit_next_index;
  carry_t               hit_line_carry;
  logic                 hit_next_slot_valid;

  // Entries written by an update in this cycle, for the search that is registered with it
  logic [IDX_W-1:0] slot_line;
  logic [IDX_W-1:0] slot_next;
  logic             found_line;
  logic             found_next;
  logic [IDX_W-1:0] found_line_index;
  logic [IDX_W-1:0] found_next_index;

  function automatic logic [IDX_W:0] forward(input logic match, input logic [IDX_W-1:0] index,
                                             input logic [ADDR_W-1:0] addr);
    logic [IDX_W:0] result;
    result = {match, index};
    if (update) begin
      if (addr == update_addr) begin
        result = {1'b1, slot_line};
      end else if (addr == update_addr_next) begin
        result = {1'b1, slot_next};
      end else if (index == slot_line || index == slot_next) begin
        result[IDX_W] = 1'b0;
      end
    end
    return result;
  endfunction

  assign {found_line, found_line_index} = forward(|match_line, index_line, search_addr);
  assign {found_next, found_next_index} = forward(|match_next, index_next, search_addr_next);

  // Carry of the line's entry, with the update of this cycle
  carry_t found_line_carry;

  always_comb begin
    found_line_carry = match_carry;
    if (update && search_addr == update_addr) begin
      found_line_carry = update_carry_in;
    end else if (update && search_addr == update_addr_next) begin
      found_line_carry = update_carry_out;
    end
  end

  // Slot flag of the successor's entry after the update of this cycle. A fill clears the slot
  // fields that name its slot also with predecode disabled, when it makes no update.
  logic [CARRY_ENTRIES-1:0] slot_valid_next;
  logic [CARRY_ENTRIES-1:0] found_next_entry;
  logic                     found_next_slot_valid;

  always_comb begin
    slot_valid_next = entry_slot_valid;
    found_next_entry = match_next;
    if (fill_done) begin
      for (int i = 0; i < CARRY_ENTRIES; i++) begin
        if (entry_slot[i] == update_slot) begin
          slot_valid_next[i] = 1'b0;
        end
      end
    end
    if (update) begin
      slot_valid_next[slot_line] = 1'b1;
      if (!hit_next || (update_fill && entry_slot[hit_next_index] == update_slot)) begin
        slot_valid_next[slot_next] = 1'b0;
      end
      if (search_addr_next == update_addr) begin
        found_next_entry = CARRY_ENTRIES'(1) << slot_line;
      end else if (search_addr_next == update_addr_next) begin
        found_next_entry = CARRY_ENTRIES'(1) << slot_next;
      end else begin
        found_next_entry[slot_line] = 1'b0;
        found_next_entry[slot_next] = 1'b0;
      end
    end
    found_next_slot_valid = |(found_next_entry & slot_valid_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_line <= 1'b0;
      hit_next <= 1'b0;
    end else if (flush_now) begin
      hit_line <= 1'b0;
      hit_next <= 1'b0;
    end else if (search_take) begin
      hit_line <= found_line;
      hit_next <= found_next;
    end
  end

  always_ff @(posedge clk) begin
    if (search_take) begin
      hit_line_index <= found_line_index;
      hit_next_index <= found_next_index;
      hit_line_carry <= found_line_carry;
      hit_next_slot_valid <= found_next_slot_valid;
    end
  end

  assign hit = hit_line;
  assign hit_carry = hit_line_carry;

  // Only an update, a fill or a store leaving the select stage changes an entry, so the line in that
  // stage reads its entry's flags as they stand
  assign hit_paired = hit_line & entry_paired[hit_line_index];
  assign hit_stale = hit_line & entry_stale[hit_line_index];

  // The select stage holds its line while a changed carry could find the requeue full
  assign block = hit_next & hit_next_slot_valid & requeue_full;

  // Entries for the line and for its successor. When only one of them is new and the oldest entry is
  // the other one, the new entry takes the next oldest, so an update never drops its own partner.
  logic [IDX_W-1:0] oldest_next;
  logic [IDX_W-1:0] oldest_after;

  always_comb begin
    slot_line = hit_line ? hit_line_index : oldest;
    slot_next = hit_next ? hit_next_index : oldest;
    oldest_after = oldest;
    if (!hit_line && !hit_next) begin
      slot_next = oldest + 1'b1;
      oldest_after = oldest + IDX_W'(2);
    end else if (!hit_line) begin
      if (hit_next_index == oldest) begin
        slot_line = oldest + 1'b1;
        oldest_after = oldest + IDX_W'(2);
      end else begin
        oldest_after = oldest + 1'b1;
      end
    end else if (!hit_next) begin
      if (hit_line_index == oldest) begin
        slot_next = oldest + 1'b1;
        oldest_after = oldest + IDX_W'(2);
      end else begin
        oldest_after = oldest + 1'b1;
      end
    end
  end

  assign oldest_next = oldest_after;

  // Resident lines whose entries this update replaces. The updating line's own slot is left out,
  // since that line is resolved now, or leaves the slot when the update is a fill's.
  always_comb begin
    evict_valid[0] = update & ~hit_line & entry_valid[slot_line] & entry_slot_valid[slot_line]
                   & (entry_slot[slot_line] != update_slot);
    evict_slot[0] = entry_slot[slot_line];
    evict_valid[1] = update & ~hit_next & entry_valid[slot_next] & entry_slot_valid[slot_next]
                   & (entry_slot[slot_next] != update_slot);
    evict_slot[1] = entry_slot[slot_next];
    evict_valid[2] = update & ~hit_line & entry_valid[slot_line] & entry_source_valid[slot_line]
                   & (entry_source[slot_line] != update_slot);
    evict_slot[2] = entry_source[slot_line];
    evict_valid[3] = update & ~hit_next & entry_valid[slot_next] & entry_source_valid[slot_next]
                   & (entry_source[slot_next] != update_slot);
    evict_slot[3] = entry_source[slot_next];
    evict_valid[4] = store_carried & entry_source_valid[hit_line_index];
    evict_slot[4] = entry_source[hit_line_index];
    evict_valid[5] = disabled_done & hit_next & entry_slot_valid[hit_next_index]
                   & (entry_slot[hit_next_index] != update_slot);
    evict_slot[5] = entry_slot[hit_next_index];
  end

  // Resident successor of an updated line. The queue compares its old and new carry.
  // No slot is queued while a line write to it is staged or in flight, since that write resolves
  // with the new carry.
  assign requeue_push = update & hit_next & hit_next_slot_valid
                      & ~(update_fill & (entry_slot[hit_next_index] == update_slot))
                      & ~requeue_hold;
  assign requeue_slot = entry_slot[hit_next_index];
  assign requeue_addr = update_addr_next;
  assign requeue_mode = entry_mode[hit_next_index];
  assign requeue_old_carry = entry_carry[hit_next_index];
  assign requeue_trust_change = entry_stale[hit_next_index] ^ update_stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_slot_valid <= '0;
      oldest <= '0;
    end else if (flush_now) begin
      entry_valid <= '0;
      entry_slot_valid <= '0;
      oldest <= '0;
    end else begin
      if (update || fill_done) begin
        entry_slot_valid <= slot_valid_next;
      end
      if (update) begin
        entry_valid[slot_line] <= 1'b1;
        entry_valid[slot_next] <= 1'b1;
        oldest <= oldest_next;
      end
    end
  end

  // Source and stale flags. The successor's entry takes them from the line's carry out, which is
  // stale when the line could not trust its own carry in, a new entry of the line itself starts
  // without them, and an entry that the line already had keeps them. A
  // fill clears the sources that name its slot, and a store into a carried instruction marks its
  // entry stale and hands the source to the untracked flags. A line written with predecode disabled
  // marks the successor's entry stale and hands its slot to the untracked flags.
  logic [CARRY_ENTRIES-1:0] source_valid_next;
  logic [CARRY_ENTRIES-1:0] stale_next;
  logic [CARRY_ENTRIES-1:0] paired_next;

  always_comb begin
    source_valid_next = entry_source_valid;
    stale_next = entry_stale;
    paired_next = entry_paired;
    if (fill_done) begin
      for (int i = 0; i < CARRY_ENTRIES; i++) begin
        if (entry_source[i] == update_slot) begin
          source_valid_next[i] = 1'b0;
        end
      end
    end
    if (update) begin
      if (!hit_line) begin
        source_valid_next[slot_line] = 1'b0;
        stale_next[slot_line] = 1'b0;
        paired_next[slot_line] = 1'b0;
      end
      source_valid_next[slot_next] = update_paired;
      stale_next[slot_next] = update_stale;
      paired_next[slot_next] = update_paired;
    end
    if (store_carried) begin
      source_valid_next[hit_line_index] = 1'b0;
      stale_next[hit_line_index] = 1'b1;
    end
    if (disabled_done && hit_next) begin
      stale_next[hit_next_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_source_valid <= '0;
      entry_stale <= '0;
      entry_paired <= '0;
    end else if (flush_now) begin
      entry_source_valid <= '0;
      entry_stale <= '0;
      entry_paired <= '0;
    end else begin
      entry_source_valid <= source_valid_next;
      entry_stale <= stale_next;
      entry_paired <= paired_next;
    end
  end

  // Entry fields on a clock gated per entry. The two entries of an update always differ.
  for (genvar i = 0; i < CARRY_ENTRIES; i++) begin : g_entry
    logic write_line;
    logic write_next;
    logic entry_clk;

    assign write_line = slot_line == IDX_W'(i);
    assign write_next = slot_next == IDX_W'(i);

    l1i_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (update & ~flush_now & (write_line | write_next)),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write_next) begin
        entry_addr[i] <= update_addr_next;
        entry_carry[i] <= update_carry_out;
        entry_source[i] <= update_slot;
        if (!hit_next) begin
          entry_mode[i] <= update_mode;
        end
      end else begin
        entry_addr[i] <= update_addr;
        entry_carry[i] <= update_carry_in;
        entry_slot[i] <= update_slot;
        entry_mode[i] <= update_mode;
      end
    end
  end

  // At most one entry per address
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((match_line & (match_line - 1'b1)) == '0);
      assert ((match_next & (match_next - 1'b1)) == '0);
    end
  end

endmodule
