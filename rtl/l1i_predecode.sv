// Predecode side of the top: fill staging, pass control, resolver, carry table and store path
//
// Fill lines enter the pipeline in the cycle after their beat 1 and are written to the slices in
// acceptance order, about nine cycles later. Stores and changed carries re-predecode a resident line
// through the same pipeline while the fill port is held off.

module l1i_predecode
  import l1i_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_n,
  input  logic                                              scan_mode,

  // Fill port
  input  logic                                              fill_valid,
  output logic                                              fill_ready,
  input  logic                                              fill_beat,
  input  logic [4*SLICE_BYTES*8-1:0]                        fill_data,
  input  logic [SLOT_W-1:0]                                 fill_slot,
  input  logic [ADDR_W-1:0]                                 fill_line_addr,
  input  logic [1:0]                                        fill_mode,

  // Store invalidation port
  input  logic                                              inv_valid,
  output logic                                              inv_ready,
  input  logic [SLOT_W-1:0]                                 inv_slot,
  input  logic [ADDR_W-1:0]                                 inv_line_addr,
  input  logic [2:0]                                        inv_chunk,
  input  logic [SLICE_BYTES-1:0]                            inv_byte_en,
  input  logic [SLICE_BYTES*8-1:0]                          inv_data,
  input  logic [1:0]                                        inv_mode,

  // Control levels from the core control block
  input  logic                                              predecode_enable,
  input  logic                                              flush_req,
  output logic                                              flush_ack,

  // Decode command to the slices
  output logic [SLICES-1:0]                                 dec_valid,
  output logic [SLICES-1:0]                                 dec_load,
  output logic [SLICES-1:0][TAG_W-1:0]                      dec_tag,
  output logic [SLICES-1:0][1:0]                            dec_mode,
  output logic [SLICES-1:0]                                 dec_next_valid,
  output logic [SLICES-1:0][2*SLICE_BYTES*8-1:0]            dec_window,
  output logic [SLICES-1:0][SLICE_BYTES-1:0]                dec_req,
  output logic [SLICES-1:0][SLICE_BYTES-1:0][STATE_W-1:0]   dec_state,

  // Decode results from the slices
  input  logic [SLICES-1:0]                                 res_valid,
  input  logic [SLICES-1:0][TAG_W-1:0]                      res_tag,
  input  logic [SLICES-1:0][SLICE_BYTES-1:0]                res_pos,
  input  logic [SLICES-1:0][SLICE_BYTES-1:0]                res_done,
  input  logic [SLICES-1:0][SLICE_BYTES-1:0][4:0]           res_len,
  input  logic [SLICES-1:0][SLICE_BYTES-1:0][1:0]           res_class,
  input  logic [SLICES-1:0][SLICE_BYTES-1:0]                res_branch,
  input  logic [SLICES-1:0][SLICE_BYTES-1:0][4:0]           res_next,
  input  logic [SLICES-1:0][SLICE_BYTES-1:0][3:0]           res_used,
  input  logic [SLICES-1:0][SLICE_BYTES-1:0][STATE_W-1:0]   res_state,

  // Write command to the slices
  output logic [SLICES-1:0]                                 wr_valid,
  output logic [SLICES-1:0]                                 wr_marks_only,
  output logic [SLICES-1:0][TAG_W-1:0]                      wr_tag,
  output logic [SLICES-1:0]                                 wr_bank,
  output logic [SLICES-1:0][ROW_W-1:0]                      wr_row,
  output logic [SLICES-1:0][SLICE_BYTES-1:0]                wr_start,
  output logic [SLICES-1:0][2*SLICE_BYTES-1:0]              wr_class,
  output logic [SLICES-1:0][SLICE_BYTES-1:0]                wr_branch,
  output logic [SLICES-1:0]                                 wr_mark_valid,

  // Slice read registers
  input  logic [SLICES-1:0][SLICE_BYTES*8-1:0]              rd_data,
  input  logic [SLICES-1:0][MARK_W-1:0]                     rd_marks,

  // Fetch arbiter
  output logic                                              rp_rd_req,
  output logic                                              rp_rd_bank,
  output logic [ROW_W-1:0]                                  rp_rd_row,
  input  logic                                              rp_rd_gnt,
  output logic                                              rp_hold,
  output logic [PEND_ENTRIES-1:0]                           pend_valid,
  output logic [PEND_ENTRIES-1:0][SLOT_W-1:0]               pend_slot,
  output logic [1:0]                                        sram_busy,
  input  logic [SLOT_W-1:0]                                 fetch_read_slot,
  output logic                                              fetch_read_untracked,

  // Event pulses
  output logic                                              event_line_filled,
  output logic                                              event_second_pass,
  output logic                                              event_repredecode,
  output logic                                              event_carry_hit
);

  // Fill staging
  logic                 line_allowed;
  logic                 issue_valid;
  logic                 issue_next_valid;
  logic [ADDR_W-1:0]    issue_addr;
  logic [SLOT_W-1:0]    issue_slot;
  logic [1:0]           issue_mode;
  logic                 staged_valid;
  logic                 staged_wait;
  logic [SLOT_W-1:0]    staged_slot;
  logic [ADDR_W-1:0]    staged_addr;
  logic                 line_load;
  logic [LINE_BYTES*8-1:0] line_data;

  l1i_fill_stage u_fill_stage (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_mode        (scan_mode),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_beat        (fill_beat),
    .fill_data        (fill_data),
    .fill_slot        (fill_slot),
    .fill_line_addr   (fill_line_addr),
    .fill_mode        (fill_mode),
    .line_allowed     (line_allowed),
    .issue_valid      (issue_valid),
    .issue_next_valid (issue_next_valid),
    .issue_addr       (issue_addr),
    .issue_slot       (issue_slot),
    .issue_mode       (issue_mode),
    .staged_valid     (staged_valid),
    .staged_wait      (staged_wait),
    .staged_slot      (staged_slot),
    .staged_addr      (staged_addr),
    .line_load        (line_load),
    .line_data        (line_data),
    .dec_window       (dec_window)
  );

  // Pass control
  logic                          load_req;
  line_info_t                    load_info;
  logic [3:0]                    load_touch;
  logic                          load_ack;
  logic [TAG_W:0]                lines_used;
  logic [SLICES-1:0]             line_pending;
  line_info_t [SLICES-1:0]       line_pending_info;
  logic [TAG_W-1:0]              line_tail;
  logic                          line_valid;
  logic                          line_offer;
  logic                          line_ready;
  logic [TAG_W-1:0]              line_tag;
  line_info_t                    line_info;
  logic [3:0]                    line_touch;
  logic                          line_multi;
  origin_t [LINE_BYTES-1:0]      line_origin;
  cross_t [CROSS_ORIGINS-1:0]    line_cross;
  logic                          line_written;
  logic                          carry_start;
  carry_t                        carry_in;
  logic [TAG_W-1:0]              carry_tag;
  logic                          carry_done;
  logic [3:0]                    carry_entry;

  l1i_pass_ctrl u_pass_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .fill_issue        (issue_valid),
    .fill_next_valid   (issue_next_valid),
    .fill_addr         (issue_addr),
    .fill_slot         (issue_slot),
    .fill_mode         (issue_mode),
    .load_req          (load_req),
    .load_info         (load_info),
    .load_touch        (load_touch),
    .load_ack          (load_ack),
    .lines_used        (lines_used),
    .line_pending      (line_pending),
    .line_pending_info (line_pending_info),
    .line_tail         (line_tail),
    .dec_valid         (dec_valid),
    .dec_load          (dec_load),
    .dec_tag           (dec_tag),
    .dec_mode          (dec_mode),
    .dec_next_valid    (dec_next_valid),
    .dec_req           (dec_req),
    .dec_state         (dec_state),
    .res_valid         (res_valid),
    .res_tag           (res_tag),
    .res_pos           (res_pos),
    .res_done          (res_done),
    .res_len           (res_len),
    .res_class         (res_class),
    .res_branch        (res_branch),
    .res_next          (res_next),
    .res_used          (res_used),
    .res_state         (res_state),
    .line_valid        (line_valid),
    .line_offer        (line_offer),
    .line_ready        (line_ready),
    .line_tag          (line_tag),
    .line_info         (line_info),
    .line_touch        (line_touch),
    .line_multi        (line_multi),
    .line_origin       (line_origin),
    .line_cross        (line_cross),
    .line_written      (line_written),
    .carry_start       (carry_start),
    .carry_in          (carry_in),
    .carry_tag         (carry_tag),
    .carry_done        (carry_done),
    .carry_entry       (carry_entry)
  );

  // Resolver
  logic [TAG_W-1:0]         resolve_tag;
  logic [ADDR_W-1:0]        search_addr;
  logic [ADDR_W-1:0]        search_addr_next;
  logic                     search_take;
  logic                     table_hit;
  carry_t                   table_carry;
  logic                     table_block;
  logic                     update;
  logic [ADDR_W-1:0]        update_addr;
  logic [ADDR_W-1:0]        update_addr_next;
  carry_t                   update_carry_in;
  carry_t                   update_carry_out;
  logic [SLOT_W-1:0]        update_slot;
  logic                     update_fill;
  logic [1:0]               update_mode;
  logic                     fill_done;
  logic                     disabled_done;
  logic                     clear_req;
  logic [SLOT_W-1:0]        clear_slot;
  logic                     clear_ack;
  logic [1:0]               write_pending;
  logic [1:0][SLOT_W-1:0]   write_slot;
  logic [5:0]               evict_valid;
  logic [5:0][SLOT_W-1:0]   evict_slot;
  logic                     table_paired;
  logic                     table_stale;
  logic                     update_paired;
  logic                     update_stale;
  logic                     store_carried;
  logic                     untracked_clear;
  logic [SLOT_W-1:0]        untracked_clear_slot;

  l1i_resolver u_resolver (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .predecode_enable  (predecode_enable),
    .line_valid        (line_valid),
    .line_offer        (line_offer),
    .line_ready        (line_ready),
    .line_tag          (line_tag),
    .line_info         (line_info),
    .line_touch        (line_touch),
    .line_multi        (line_multi),
    .resolve_tag       (resolve_tag),
    .line_origin       (line_origin),
    .line_cross        (line_cross),
    .line_written      (line_written),
    .search_addr       (search_addr),
    .search_addr_next  (search_addr_next),
    .search_take       (search_take),
    .table_hit         (table_hit),
    .table_carry       (table_carry),
    .table_block       (table_block),
    .table_paired      (table_paired),
    .table_stale       (table_stale),
    .update            (update),
    .update_addr       (update_addr),
    .update_addr_next  (update_addr_next),
    .update_carry_in   (update_carry_in),
    .update_carry_out  (update_carry_out),
    .update_slot       (update_slot),
    .update_fill       (update_fill),
    .update_mode       (update_mode),
    .update_paired     (update_paired),
    .update_stale      (update_stale),
    .store_carried     (store_carried),
    .fill_done         (fill_done),
    .disabled_done     (disabled_done),
    .carry_start       (carry_start),
    .carry_in          (carry_in),
    .carry_tag         (carry_tag),
    .carry_done        (carry_done),
    .carry_entry       (carry_entry),
    .untracked_clear   (untracked_clear),
    .untracked_clear_slot (untracked_clear_slot),
    .clear_req         (clear_req),
    .clear_slot        (clear_slot),
    .clear_ack         (clear_ack),
    .wr_valid          (wr_valid),
    .wr_marks_only     (wr_marks_only),
    .wr_tag            (wr_tag),
    .wr_bank           (wr_bank),
    .wr_row            (wr_row),
    .wr_start          (wr_start),
    .wr_class          (wr_class),
    .wr_branch         (wr_branch),
    .wr_mark_valid     (wr_mark_valid),
    .sram_busy         (sram_busy),
    .write_pending     (write_pending),
    .write_slot        (write_slot),
    .event_line_filled (event_line_filled),
    .event_second_pass (event_second_pass),
    .event_repredecode (event_repredecode),
    .event_carry_hit   (event_carry_hit)
  );

  // Carry table and re-predecode queue
  logic                                  requeue_full;
  logic                                  requeue_hold;
  logic                                  requeue_push;
  logic [SLOT_W-1:0]                     requeue_slot;
  logic [ADDR_W-1:0]                     requeue_addr;
  logic [1:0]                            requeue_mode;
  carry_t                                requeue_old_carry;
  logic                                  requeue_trust_change;
  logic                                  queue_valid;
  logic [SLOT_W-1:0]                     queue_slot;
  logic [ADDR_W-1:0]                     queue_addr;
  logic [1:0]                            queue_mode;
  logic                                  queue_pop;
  logic [REQUEUE_DEPTH-1:0]              queue_entry_valid;
  logic [REQUEUE_DEPTH-1:0][SLOT_W-1:0]  queue_entry_slot;
  logic [$clog2(REQUEUE_DEPTH):0]        queue_taken;

  l1i_carry_table u_carry_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .flush_req         (flush_req),
    .flush_ack         (flush_ack),
    .search_addr       (search_addr),
    .search_addr_next  (search_addr_next),
    .search_take       (search_take),
    .hit               (table_hit),
    .hit_carry         (table_carry),
    .block             (table_block),
    .update            (update),
    .update_addr       (update_addr),
    .update_addr_next  (update_addr_next),
    .update_carry_in   (update_carry_in),
    .update_carry_out  (update_carry_out),
    .update_slot       (update_slot),
    .update_fill       (update_fill),
    .update_mode       (update_mode),
    .update_paired     (update_paired),
    .update_stale      (update_stale),
    .store_carried     (store_carried),
    .hit_paired        (table_paired),
    .hit_stale         (table_stale),
    .fill_done         (fill_done),
    .disabled_done     (disabled_done),
    .evict_valid       (evict_valid),
    .evict_slot        (evict_slot),
    .requeue_full      (requeue_full),
    .requeue_hold      (requeue_hold),
    .requeue_push      (requeue_push),
    .requeue_slot      (requeue_slot),
    .requeue_addr      (requeue_addr),
    .requeue_mode      (requeue_mode),
    .requeue_old_carry (requeue_old_carry),
    .requeue_trust_change (requeue_trust_change)
  );

  // Slots whose line lost its table entry, or whose last marks a store made stale
  l1i_untracked #(.SETS(6)) u_untracked (
    .clk               (clk),
    .rst_n             (rst_n),
    .set_valid         (evict_valid),
    .set_slot          (evict_slot),
    .clear_valid       (untracked_clear),
    .clear_slot        (untracked_clear_slot),
    .fetch_slot        (fetch_read_slot),
    .fetch_untracked   (fetch_read_untracked)
  );

  // A fill in staging, or a store accepted for a slot, drops the slot's queued entries. The fill
  // drops them in staging rather than at its table update, because a queued head waits for every line
  // write to its slot, and a full queue holds the resolver. A head waiting for a fill behind the held
  // line would never start.
  logic [1:0]               drop_valid;
  logic [1:0][SLOT_W-1:0]   drop_slot;
  logic                     store_accept;
  logic [SLOT_W-1:0]        store_accept_slot;

  assign drop_valid[0] = staged_valid;
  assign drop_slot[0] = staged_slot;
  assign drop_valid[1] = store_accept;
  assign drop_slot[1] = store_accept_slot;

  l1i_repredecode_queue u_repredecode_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .drop_valid     (drop_valid),
    .drop_slot      (drop_slot),
    .push           (requeue_push),
    .push_slot      (requeue_slot),
    .push_addr      (requeue_addr),
    .push_mode      (requeue_mode),
    .push_old_carry (requeue_old_carry),
    .push_new_carry (update_carry_out),
    .push_trust_change (requeue_trust_change),
    .full           (requeue_full),
    .taken          (queue_taken),
    .head_valid     (queue_valid),
    .head_slot      (queue_slot),
    .head_addr      (queue_addr),
    .head_mode      (queue_mode),
    .pop            (queue_pop),
    .entry_valid    (queue_entry_valid),
    .entry_slot     (queue_entry_slot)
  );

  // Store path
  logic               quiet;
  logic               store_pending;
  logic [SLOT_W-1:0]  store_slot;

  l1i_store_inv u_store_inv (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .inv_valid         (inv_valid),
    .inv_ready         (inv_ready),
    .inv_slot          (inv_slot),
    .inv_line_addr     (inv_line_addr),
    .inv_chunk         (inv_chunk),
    .inv_byte_en       (inv_byte_en),
    .inv_data          (inv_data),
    .inv_mode          (inv_mode),
    .store_accept      (store_accept),
    .store_accept_slot (store_accept_slot),
    .store_pending     (store_pending),
    .store_slot        (store_slot),
    .queue_valid       (queue_valid),
    .queue_slot        (queue_slot),
    .queue_addr        (queue_addr),
    .queue_mode        (queue_mode),
    .queue_pop         (queue_pop),
    .staged_valid      (staged_valid),
    .staged_slot       (staged_slot),
    .staged_addr       (staged_addr),
    .line_pending      (line_pending),
    .line_pending_info (line_pending_info),
    .line_tail         (line_tail),
    .write_pending     (write_pending),
    .write_slot        (write_slot),
    .lines_used        (lines_used),
    .queue_taken       (queue_taken),
    .fill_ready        (fill_ready),
    .quiet             (quiet),
    .rp_rd_req         (rp_rd_req),
    .rp_rd_bank        (rp_rd_bank),
    .rp_rd_row         (rp_rd_row),
    .rp_rd_gnt         (rp_rd_gnt),
    .rp_hold           (rp_hold),
    .rd_data           (rd_data),
    .rd_marks          (rd_marks),
    .line_load         (line_load),
    .line_data         (line_data),
    .clear_req         (clear_req),
    .clear_slot        (clear_slot),
    .clear_ack         (clear_ack),
    .load_req          (load_req),
    .load_info         (load_info),
    .load_touch        (load_touch),
    .load_ack          (load_ack)
  );

  // Fill admission: a new line needs a tag at its issue. While the store path is idle and nothing
  // is queued, fills may take every tag: a requeue that fills up later has freed a tag for each of
  // its entries. Otherwise one tag is kept for requeued lines, and the fill port stops while the
  // requeue is full or a re-predecode is in progress. A line counts here from the cycle after its
  // beat 0, which keeps the fill port inputs out of this sum, since ready stays up for beat 1 anyway.
  logic [TAG_W+1:0] lines_ahead;
  logic [TAG_W+1:0] fill_tags;

  assign lines_ahead = {1'b0, lines_used} + {{TAG_W+1{1'b0}}, issue_valid}
                     + {{TAG_W+1{1'b0}}, staged_wait};
  assign fill_tags = (~store_pending & ~quiet & ~(|queue_entry_valid)) ? (TAG_W+2)'(1 << TAG_W)
                                                                     : (TAG_W+2)'((1 << TAG_W) - 1);
  assign line_allowed = ~quiet & ~requeue_full & (lines_ahead < fill_tags);

  // Slot of a changed carry with a line write staged or in flight behind the resolving line. Writes
  // resolved before it took the old carry, so they do not count.
  always_comb begin
    requeue_hold = (staged_valid & (staged_slot == requeue_slot)) | (store_pending & (store_slot == requeue_slot));
    for (int i = 0; i < SLICES; i++) begin
      requeue_hold = requeue_hold | (line_pending[i] & (TAG_W'(i) != resolve_tag)
                                     & (line_pending_info[i].slot == requeue_slot));
    end
  end

  // Slots with a line write pending, for the fetch arbiter
  always_comb begin
    pend_valid[0] = staged_valid;
    pend_slot[0] = staged_slot;
    for (int i = 0; i < SLICES; i++) begin
      pend_valid[1+i] = line_pending[i];
      pend_slot[1+i] = line_pending_info[i].slot;
    end
    for (int i = 0; i < 2; i++) begin
      pend_valid[1+SLICES+i] = write_pending[i];
      pend_slot[1+SLICES+i] = write_slot[i];
    end
    pend_valid[3+SLICES] = store_pending;
    pend_slot[3+SLICES] = store_slot;
    for (int i = 0; i < REQUEUE_DEPTH; i++) begin
      pend_valid[4+SLICES+i] = queue_entry_valid[i];
      pend_slot[4+SLICES+i] = queue_entry_slot[i];
    end
  end

endmodule
