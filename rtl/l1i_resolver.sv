// Boundary resolver, carry select and write command
//
// A line's record is registered as it is taken from pass control. For each slice we then build, by
// pointer doubling, the exit of the chain from every position and the positions that the chain
// passes. The next stage composes the slice exits in a tree into the entry offset of every slice for
// each of the sixteen entry offsets of the line. The carry into the line then picks the line's exit,
// so the loop from one line's carry out to the next line's select is a compare and a 16-way select,
// and the start bits follow from the selected entry of each slice.
// One line a cycle goes through when consecutive writes go to different banks.

module l1i_resolver
  import l1i_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_mode,
  input  logic                                      predecode_enable,

  // Line from pass control
  input  logic                                      line_valid,
  input  logic                                      line_offer,
  output logic                                      line_ready,
  input  logic [TAG_W-1:0]                          line_tag,
  input  line_info_t                                line_info,
  input  logic [3:0]                                line_touch,
  input  logic                                      line_multi,
  output logic [TAG_W-1:0]                          resolve_tag,
  input  origin_t [LINE_BYTES-1:0]                  line_origin,
  input  cross_t [CROSS_ORIGINS-1:0]                line_cross,
  output logic                                      line_written,

  // Carry table
  output logic [ADDR_W-1:0]                         search_addr,
  output logic [ADDR_W-1:0]                         search_addr_next,
  output logic                                      search_take,
  input  logic                                      table_hit,
  input  carry_t                                    table_carry,
  input  logic                                      table_block,
  input  logic                                      table_paired,
  input  logic                                      table_stale,
  output logic                                      update,
  output logic [ADDR_W-1:0]                         update_addr,
  output logic [ADDR_W-1:0]                         update_addr_next,
  output carry_t                                    update_carry_in,
  output carry_t                                    update_carry_out,
  output logic [SLOT_W-1:0]                         update_slot,
  output logic                                      update_fill,
  output logic [1:0]                                update_mode,
  output logic                                      update_paired,
  output logic                                      update_stale,
  output logic                                      store_carried,
  output logic                                      fill_done,
  output logic                                      disabled_done,

  // Passes for a carried continuation
  output logic                                      carry_start,
  output carry_t                                    carry_in,
  output logic [TAG_W-1:0]                          carry_tag,
  input  logic                                      carry_done,
  input  logic [3:0]                                carry_entry,

  // Untracked slots, cleared by a line write
  output logic                                      untracked_clear,
  output logic [SLOT_W-1:0]                         untracked_clear_slot,

  // Mark-valid clear from the store path
  input  logic                                      clear_req,
  input  logic [SLOT_W-1:0]                         clear_slot,
  output logic                                      clear_ack,

  // Write command
  output logic [SLICES-1:0]                         wr_valid,
  output logic [SLICES-1:0]                         wr_marks_only,
  output logic [SLICES-1:0][TAG_W-1:0]              wr_tag,
  output logic [SLICES-1:0]                         wr_bank,
  output logic [SLICES-1:0][ROW_W-1:0]              wr_row,
  output logic [SLICES-1:0][SLICE_BYTES-1:0]        wr_start,
  output logic [SLICES-1:0][2*SLICE_BYTES-1:0]      wr_class,
  output logic [SLICES-1:0][SLICE_BYTES-1:0]        wr_branch,
  output logic [SLICES-1:0]                         wr_mark_valid,
  output logic [1:0]                                sram_busy,
  output logic [1:0]                                write_pending,
  output logic [1:0][SLOT_W-1:0]                    write_slot,

  output logic                                      event_line_filled,
  output logic                                      event_second_pass,
  output logic                                      event_repredecode,
  output logic                                      event_carry_hit
);

  localparam int ENTRIES = 16;

  // Exit of a chain from an entry offset: the entry offset in the next slice, or a crossing origin
  typedef struct packed {
    logic       cont;
    logic [3:0] offset;
  } exit_t;

  typedef exit_t [ENTRIES-1:0] exit_map_t;

  function automatic exit_map_t compose(input exit_map_t first, input exit_map_t second);
    exit_map_t result;
    for (int e = 0; e < ENTRIES; e++) begin
      result[e] = first[e].cont ? first[e] : second[first[e].offset];
    end
    return result;
  endfunction

  function automatic logic internal(input chain_t point);
    return ~point.cont & (point.value < 5'(SLICE_BYTES));
  endfunction

  // Input register
  logic                          r0_valid;
  logic [TAG_W-1:0]              r0_tag;
  line_info_t                    r0_info;
  logic [3:0]                    r0_touch;
  logic                          r0_multi;
  origin_t [LINE_BYTES-1:0]      r0_origin;
  cross_t [CROSS_ORIGINS-1:0]    r0_cross;
  logic                          r0_move;
  logic                          r1_valid;
  logic                          r1_move;

  assign r0_move = r0_valid & (~r1_valid | r1_move);
  assign line_ready = ~r0_valid | r0_move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
    end else begin
      r0_valid <= (line_valid & line_ready) | (r0_valid & ~r0_move);
    end
  end

  // The gate opens on every line that pass control may offer. Stage 0 then also loads in cycles
  // without a line, but r0_valid stays clear and nothing reads its fields before r0_move.
  logic r0_clk;

  l1i_clock_gate u_r0_gate (
    .clk         (clk),
    .enable      (line_offer & line_ready),
    .test_enable (scan_mode),
    .gated_clk   (r0_clk)
  );

  always_ff @(posedge r0_clk) begin
    r0_tag <= line_tag;
    r0_info <= line_info;
    r0_touch <= line_touch;
    r0_multi <= line_multi;
    r0_origin <= line_origin;
    r0_cross <= line_cross;
  end

  // Per-slice chains by pointer doubling: after n rounds every position knows the point 2^n
  // instructions on and the positions passed on the way. Pass control finishes every origin
  // before CROSS_FIRST, so only the last ones can stay open and end a chain.
  exit_t  [SLICES-1:0][SLICE_BYTES-1:0]                    map_exit;
  logic   [SLICES-1:0][SLICE_BYTES-1:0][SLICE_BYTES-1:0]   map_starts;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      chain_t [SLICE_BYTES-1:0]                   step;
      chain_t [SLICE_BYTES-1:0]                   step_next;
      logic   [SLICE_BYTES-1:0][SLICE_BYTES-1:0]  seen;
      logic   [SLICE_BYTES-1:0][SLICE_BYTES-1:0]  seen_next;
      for (int j = 0; j < SLICE_BYTES; j++) begin
        origin_t o;
        o = r0_origin[k*SLICE_BYTES+j];
        step[j] = '0;
        if (!o.finished && k*SLICE_BYTES + j >= CROSS_FIRST) begin
          step[j].cont = 1'b1;
          step[j].value = 5'(k*SLICE_BYTES + j - CROSS_FIRST);
        end else begin
          step[j].value = 5'(j) + {1'b0, o.len};
        end
        seen[j] = SLICE_BYTES'(1) << j;
      end

      // A chain only moves forward, so its next point is one of the positions after it
      for (int round = 0; round < 3; round++) begin
        for (int j = 0; j < SLICE_BYTES; j++) begin
          step_next[j] = internal(step[j]) ? chain_t'('0) : step[j];
          seen_next[j] = seen[j];
          for (int i = j + 1; i < SLICE_BYTES; i++) begin
            logic take;
            take = ~step[j].cont & (step[j].value == 5'(i));
            step_next[j] = step_next[j] | (step[i] & {$bits(chain_t){take}});
            seen_next[j] = seen_next[j] | (seen[i] & {SLICE_BYTES{take}});
          end
        end
        step = step_next;
        seen = seen_next;
      end

      // Every chain has left the slice after three rounds
      for (int j = 0; j < SLICE_BYTES; j++) begin
        map_exit[k][j].cont = step[j].cont;
        map_exit[k][j].offset = step[j].cont ? step[j].value[3:0]
                                             : 4'(step[j].value - 5'(SLICE_BYTES));
      end
      map_starts[k] = seen;
    end
  end

  // Resolver stage 1: slice chains
  logic [TAG_W-1:0]                                    r1_tag;
  line_info_t                                          r1_info;
  logic [3:0]                                          r1_touch;
  logic                                                r1_multi;
  logic [ADDR_W-1:0]                                   r1_addr_next;
  exit_t  [SLICES-1:0][SLICE_BYTES-1:0]                r1_exit;
  logic   [SLICES-1:0][SLICE_BYTES-1:0][SLICE_BYTES-1:0] r1_starts;
  logic   [LINE_BYTES-1:0][1:0]                        r1_class;
  logic   [LINE_BYTES-1:0]                             r1_branch;
  cross_t [CROSS_ORIGINS-1:0]                          r1_cross;

  logic r2_valid;
  logic complete;

  assign r1_move = r1_valid & (~r2_valid | complete);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= r0_move | (r1_valid & ~r1_move);
    end
  end

  logic r1_clk;

  l1i_clock_gate u_r1_gate (
    .clk         (clk),
    .enable      (r0_move),
    .test_enable (scan_mode),
    .gated_clk   (r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_tag <= r0_tag;
    r1_info <= r0_info;
    r1_touch <= r0_touch;
    r1_multi <= r0_multi;
    r1_addr_next <= r0_info.addr + 1'b1;
    r1_exit <= map_exit;
    r1_starts <= map_starts;
    for (int p = 0; p < LINE_BYTES; p++) begin
      if (r0_origin[p].finished || p < CROSS_FIRST) begin
        r1_class[p] <= r0_origin[p].cls;
        r1_branch[p] <= r0_origin[p].branch;
      end else begin
        r1_class[p] <= 2'd0;
        r1_branch[p] <= 1'b0;
      end
    end
    r1_cross <= r0_cross;
  end

  // Composition over the slices, a prefix tree of depth three
  exit_map_t [SLICES-1:0]  slice_map;
  exit_map_t [SLICES:1]    entry_map;
  exit_map_t               map_01;
  exit_map_t               map_23;
  exit_map_t               map_45;
  exit_map_t               map_67;
  exit_map_t               map_03;
  exit_map_t               map_46;
  exit_map_t               map_47;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (e < SLICE_BYTES) begin
          slice_map[k][e] = r1_exit[k][e];
        end else begin
          slice_map[k][e].cont = 1'b0;
          slice_map[k][e].offset = 4'(e - SLICE_BYTES);
        end
      end
    end
    map_01 = compose(slice_map[0], slice_map[1]);
    map_23 = compose(slice_map[2], slice_map[3]);
    map_45 = compose(slice_map[4], slice_map[5]);
    map_67 = compose(slice_map[6], slice_map[7]);
    map_03 = compose(map_01, map_23);
    map_46 = compose(map_45, slice_map[6]);
    map_47 = compose(map_45, map_67);
    entry_map[1] = slice_map[0];
    entry_map[2] = map_01;
    entry_map[3] = compose(map_01, slice_map[2]);
    entry_map[4] = map_03;
    entry_map[5] = compose(map_03, slice_map[4]);
    entry_map[6] = compose(map_03, map_45);
    entry_map[7] = compose(map_03, map_46);
    entry_map[8] = compose(map_03, map_47);
  end

  // Resolver stage 2: entry of every slice for the sixteen line entries
  logic [TAG_W-1:0]                                    r2_tag;
  line_info_t                                          r2_info;
  logic [3:0]                                          r2_touch;
  logic                                                r2_multi;
  logic [ADDR_W-1:0]                                   r2_addr_next;
  logic                                                r2_successor;
  exit_map_t [SLICES:1]                                r2_entry;
  logic   [SLICES-1:0][SLICE_BYTES-1:0][SLICE_BYTES-1:0] r2_starts;
  logic [LINE_BYTES-1:0][1:0]                          r2_class;
  logic [LINE_BYTES-1:0]                               r2_branch;
  cross_t [CROSS_ORIGINS-1:0]                          r2_cross;

  // Line resolved last
  logic                last_valid;
  logic [ADDR_W-1:0]   last_addr_next;
  logic [1:0]          last_mode;
  carry_t              last_carry;

  // Successor of the line that completes in the same cycle, or of the last one
  logic successor;

  always_comb begin
    if (complete) begin
      successor = (r1_info.addr == r2_addr_next) & (r1_info.mode == r2_info.mode);
    end else begin
      successor = last_valid & (r1_info.addr == last_addr_next) & (r1_info.mode == last_mode);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_move | (r2_valid & ~complete);
    end
  end

  logic r2_clk;

  l1i_clock_gate u_r2_gate (
    .clk         (clk),
    .enable      (r1_move),
    .test_enable (scan_mode),
    .gated_clk   (r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_tag <= r1_tag;
    r2_info <= r1_info;
    r2_touch <= r1_touch;
    r2_multi <= r1_multi;
    r2_addr_next <= r1_addr_next;
    r2_successor <= successor;
    r2_entry <= entry_map;
    r2_starts <= r1_starts;
    r2_class <= r1_class;
    r2_branch <= r1_branch;
    r2_cross <= r1_cross;
  end

  // The table is searched for the line in stage 1, and the results are taken as it moves on
  assign search_addr = r1_info.addr;
  assign search_addr_next = r1_addr_next;
  assign search_take = r1_move;

  // Carry into the line
  carry_t carry_table_side;
  carry_t carry_select;
  logic   carry_from_table;

  always_comb begin
    carry_table_side = table_hit ? table_carry : carry_t'('0);
    carry_select = carry_table_side;
    carry_from_table = 1'b1;
    // Successor first, then the table, then a store's old first start on a miss
    if (r2_successor) begin
      carry_select = last_carry;
      carry_from_table = 1'b0;
    end else if (r2_info.kind == LINE_STORE && !table_hit && r2_info.old_valid) begin
      carry_select = '0;
      carry_select.offset = r2_info.old_first;
      carry_from_table = 1'b0;
    end
  end

  // A continuation waits for its own passes with the outcomes held here
  logic        continuation_wait;
  logic        continuation_ready;
  logic [3:0]  continuation_entry;
  carry_t      continuation_carry;
  logic        continuation_table;
  logic        continuation_needed;
  carry_t      carry_used;
  logic        used_table;
  logic [3:0]  entry;

  // Also with predecode disabled, so that the line passes its true carry out to a successor
  assign continuation_needed = r2_valid & carry_select.cont & ~continuation_wait & ~continuation_ready;
  assign carry_start = continuation_needed;
  assign carry_in = carry_select;
  assign carry_tag = r2_tag;

  assign carry_used = (continuation_wait | continuation_ready) ? continuation_carry : carry_select;
  assign used_table = (continuation_wait | continuation_ready) ? continuation_table
                                                               : carry_from_table;
  assign entry = continuation_ready ? continuation_entry : carry_select.offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      continuation_wait <= 1'b0;
      continuation_ready <= 1'b0;
    end else begin
      if (complete) begin
        continuation_wait <= 1'b0;
        continuation_ready <= 1'b0;
      end else if (continuation_needed) begin
        continuation_wait <= 1'b1;
      end else if (continuation_wait && carry_done) begin
        continuation_wait <= 1'b0;
        continuation_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (continuation_needed) begin
      continuation_carry <= carry_select;
      continuation_table <= carry_from_table;
    end
    if (continuation_wait && carry_done) begin
      continuation_entry <= carry_entry;
    end
  end

  // Select
  logic [LINE_BYTES-1:0] starts;
  exit_t                 exit_point;
  carry_t                carry_out;
  logic                  wr_busy;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      exit_t slice_entry;
      if (k == 0) begin
        slice_entry.cont = 1'b0;
        slice_entry.offset = entry;
      end else begin
        slice_entry = r2_entry[k][entry];
      end
      starts[k*SLICE_BYTES +: SLICE_BYTES] = '0;
      if (!slice_entry.cont && slice_entry.offset < 4'(SLICE_BYTES)) begin
        starts[k*SLICE_BYTES +: SLICE_BYTES] = r2_starts[k][slice_entry.offset[2:0]];
      end
    end
  end

  assign exit_point = r2_entry[SLICES][entry];

  // Slice that holds the origin of an unfinished last instruction, 6 or 7
  logic [2:0] open_slice;

  assign open_slice = 3'((CROSS_FIRST + int'(exit_point.offset)) / SLICE_BYTES);

  always_comb begin
    cross_t crossing;
    crossing = r2_cross[exit_point.offset];
    carry_out = '0;
    if (exit_point.cont) begin
      carry_out.cont = 1'b1;
      carry_out.offset = 4'(crossing.next);
      carry_out.count = crossing.count;
      carry_out.state = crossing.state;
    end else begin
      carry_out.offset = exit_point.offset;
    end
  end

  // A line waits here while the requeue could overflow, see the carry table. Writes to one bank
  // stay two cycles apart, which leaves every other cycle of a bank to the fetch side.
  assign complete = r2_valid & ~wr_busy & (~carry_used.cont | continuation_ready)
                  & ~(predecode_enable & table_block);

  assign line_written = complete;
  assign resolve_tag = r2_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (complete) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      last_addr_next <= r2_addr_next;
      last_mode <= r2_info.mode;
      last_carry <= carry_out;
    end
  end

  // A line write tracks its slot again, except a re-predecode that found no carry, whose entry was
  // replaced after it was queued
  assign untracked_clear = complete & ~((r2_info.kind == LINE_REQUEUE) & ~r2_successor & ~table_hit);
  assign untracked_clear_slot = r2_info.slot;

  // Carry table update
  assign update = complete & predecode_enable;
  assign update_addr = r2_info.addr;
  assign update_addr_next = r2_addr_next;
  assign update_carry_in = carry_used;
  assign update_carry_out = carry_out;
  assign update_slot = r2_info.slot;
  assign update_fill = r2_info.kind == LINE_FILL;
  assign update_mode = r2_info.mode;

  // Slot fields cleared by a fill, also with predecode disabled
  assign fill_done = complete & update_fill;

  // With predecode disabled the carry out never reaches the table, so the table marks the entry of
  // the next line stale and its slot untracked instead
  assign disabled_done = complete & ~predecode_enable;

  // A line decoded with its paired successor whose last instruction ends in it, or carries on from
  // it, left marks that depend on the successor's first bytes (the offset, or the next byte of a
  // continuation). A store into those bytes, found by the table's carry into its line, cannot trust
  // that carry. The table marks the entry stale and the line before untracked, also with predecode
  // disabled. A line resolved from a carry it cannot trust is written with mark-valid clear, and its
  // own carry out is stale too, for the table and for a sequential successor.
  logic carried_store;
  logic untrusted;
  logic last_stale;

  assign update_paired = r2_info.next_valid & (carry_out.offset != 4'd0);
  assign carried_store = (r2_info.kind == LINE_STORE) & ~r2_successor & table_paired
                       & (r2_touch < table_carry.offset);
  assign untrusted = r2_info.force_clear | carried_store
                   | (r2_successor ? last_stale : table_stale);
  assign update_stale = untrusted;
  assign store_carried = complete & carried_store;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_stale <= 1'b0;
    end else if (complete) begin
      last_stale <= untrusted;
    end
  end


  // Write command register
  logic                        wr_valid_q;
  logic                        wr_marks_only_q;
  logic [TAG_W-1:0]            wr_tag_q;
  logic [SLOT_W-1:0]           wr_slot_q;
  logic [LINE_BYTES-1:0]       wr_start_q;
  logic [LINE_BYTES-1:0][1:0]  wr_class_q;
  logic [LINE_BYTES-1:0]       wr_branch_q;
  logic [SLICES-1:0]           wr_mark_valid_q;
  logic                        busy_valid;
  logic [SLOT_W-1:0]           busy_slot;

  assign wr_busy = wr_valid_q & (wr_slot_q[0] == r2_info.slot[0]);

  // Mark-valid clear goes only while nothing is being resolved and no write is under way
  assign clear_ack = clear_req & ~r0_valid & ~r1_valid & ~r2_valid & ~wr_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid_q <= 1'b0;
      busy_valid <= 1'b0;
      event_line_filled <= 1'b0;
      event_second_pass <= 1'b0;
      event_repredecode <= 1'b0;
      event_carry_hit <= 1'b0;
    end else begin
      wr_valid_q <= complete | clear_ack;
      busy_valid <= wr_valid_q;
      event_line_filled <= complete & (r2_info.kind == LINE_FILL);
      event_second_pass <= complete & predecode_enable & (r2_multi | continuation_ready);
      event_repredecode <= complete & (r2_info.kind != LINE_FILL);
      event_carry_hit <= complete & predecode_enable & used_table & table_hit;
    end
  end

  logic command_clk;

  l1i_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (complete | clear_ack),
    .test_enable (scan_mode),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (complete) begin
      wr_marks_only_q <= 1'b0;
      wr_tag_q <= r2_tag;
      wr_slot_q <= r2_info.slot;
      if (predecode_enable) begin
        wr_start_q <= starts;
        wr_class_q <= r2_class;
        wr_branch_q <= r2_branch;
        for (int k = 0; k < SLICES; k++) begin
          wr_mark_valid_q[k] <= ~untrusted
                              & ~(carry_out.cont & ((k == SLICES - 1) | (3'(k) == open_slice)));
        end
      end else begin
        wr_start_q <= '0;
        wr_class_q <= '0;
        wr_branch_q <= '0;
        wr_mark_valid_q <= '0;
      end
    end else begin
      wr_marks_only_q <= 1'b1;
      wr_slot_q <= clear_slot;
      wr_start_q <= '0;
      wr_class_q <= '0;
      wr_branch_q <= '0;
      wr_mark_valid_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    busy_slot <= wr_slot_q;
  end

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      wr_valid[k] = wr_valid_q;
      wr_marks_only[k] = wr_marks_only_q;
      wr_tag[k] = wr_tag_q;
      wr_bank[k] = wr_slot_q[0];
      wr_row[k] = wr_slot_q[SLOT_W-1:1];
      wr_start[k] = wr_start_q[k*SLICE_BYTES +: SLICE_BYTES];
      wr_branch[k] = wr_branch_q[k*SLICE_BYTES +: SLICE_BYTES];
      wr_mark_valid[k] = wr_mark_valid_q[k];
      for (int j = 0; j < SLICE_BYTES; j++) begin
        wr_class[k][2*j +: 2] = wr_class_q[k*SLICE_BYTES+j];
      end
    end
  end

  // Open origins only where they can cross
  always_ff @(posedge clk) begin
    if (rst_n && line_valid) begin
      for (int p = 0; p < CROSS_FIRST; p++) begin
        assert (line_origin[p].finished);
      end
    end
  end

  // Banks the slices write in this cycle, and the slot until the write has landed
  assign sram_busy[0] = busy_valid & ~busy_slot[0];
  assign sram_busy[1] = busy_valid & busy_slot[0];
  assign write_pending = {busy_valid, wr_valid_q};
  assign write_slot = {busy_slot, wr_slot_q};

endmodule
