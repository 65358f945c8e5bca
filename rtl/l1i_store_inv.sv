// Store invalidation port and the re-predecode of resident lines
//
// A store, or a slot from the re-predecode queue, waits until no line write to its slot is staged or in
// flight. A store is dropped when the newest fill to its slot among those is of another line, and a
// refill of its own line takes it in. Then the fill port is held off,
// the line is read from all eight slices into the window register (with the store's bytes merged),
// a store writes mark-valid clear, and the line enters the predecode pipeline as a new line.

module l1i_store_inv
  import l1i_pkg::*;
(
  input  logic                                      clk,
  // inv_ready takes rst_n as an asynchronous clear so that it falls with the reset pin
  /* verilator lint_off SYNCASYNCNET */
  input  logic                                      rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                                      scan_mode,

  input  logic                                      inv_valid,
  output logic                                      inv_ready,
  input  logic [SLOT_W-1:0]                         inv_slot,
  input  logic [ADDR_W-1:0]                         inv_line_addr,
  input  logic [2:0]                                inv_chunk,
  input  logic [SLICE_BYTES-1:0]                    inv_byte_en,
  input  logic [SLICE_BYTES*8-1:0]                  inv_data,
  input  logic [1:0]                                inv_mode,

  output logic                                      store_accept,
  output logic [SLOT_W-1:0]                         store_accept_slot,
  output logic                                      store_pending,
  output logic [SLOT_W-1:0]                         store_slot,

  // Re-predecode queue
  input  logic                                      queue_valid,
  input  logic [SLOT_W-1:0]                         queue_slot,
  input  logic [ADDR_W-1:0]                         queue_addr,
  input  logic [1:0]                                queue_mode,
  output logic                                      queue_pop,

  // Line writes staged or in flight
  input  logic                                      staged_valid,
  input  logic [SLOT_W-1:0]                         staged_slot,
  input  logic [ADDR_W-1:0]                         staged_addr,
  input  logic [SLICES-1:0]                         line_pending,
  input  line_info_t [SLICES-1:0]                   line_pending_info,
  input  logic [TAG_W-1:0]                          line_tail,
  input  logic [1:0]                                write_pending,
  input  logic [1:0][SLOT_W-1:0]                    write_slot,
  input  logic [TAG_W:0]                            lines_used,
  input  logic [$clog2(REQUEUE_DEPTH):0]            queue_taken,

  input  logic                                      fill_ready,
  output logic                                      quiet,

  // Read through the fetch arbiter
  output logic                                      rp_rd_req,
  output logic                                      rp_rd_bank,
  output logic [ROW_W-1:0]                          rp_rd_row,
  input  logic                                      rp_rd_gnt,
  output logic                                      rp_hold,
  input  logic [SLICES-1:0][SLICE_BYTES*8-1:0]      rd_data,
  input  logic [SLICES-1:0][MARK_W-1:0]             rd_marks,

  output logic                                      line_load,
  output logic [LINE_BYTES*8-1:0]                   line_data,

  output logic                                      clear_req,
  output logic [SLOT_W-1:0]                         clear_slot,
  input  logic                                      clear_ack,

  output logic                                      load_req,
  output line_info_t                                load_info,
  output logic [3:0]                                load_touch,
  input  logic                                      load_ack
);

  localparam int FIRST_BYTES = 2 * SLICE_BYTES - 1;

  typedef enum logic [2:0] {
    IDLE,
    QUIET,
    READ,
    DATA,
    CAPTURE,
    CLEAR,
    LOAD
  } step_t;

  // Store staging
  logic                      store_valid;
  logic [SLOT_W-1:0]         store_line_slot;
  logic [ADDR_W-1:0]         store_addr;
  logic [2:0]                store_chunk;
  logic [SLICE_BYTES-1:0]    store_byte_en;
  logic [SLICE_BYTES*8-1:0]  store_data;
  logic [1:0]                store_mode;
  logic                      store_release;
  logic                      store_valid_next;
  logic                      started;

  assign store_accept = inv_valid & inv_ready;
  assign store_valid_next = store_accept | (store_valid & ~store_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      started <= 1'b1;
      store_valid <= store_valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inv_ready <= 1'b0;
    end else begin
      inv_ready <= started & ~store_valid_next;
    end
  end

  logic store_clk;

  l1i_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_accept),
    .test_enable (scan_mode),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_line_slot <= inv_slot;
    store_addr <= inv_line_addr;
    store_chunk <= inv_chunk;
    store_byte_en <= inv_byte_en;
    store_data <= inv_data;
    store_mode <= inv_mode;
  end

  assign store_pending = store_valid;
  assign store_accept_slot = inv_slot;
  assign store_slot = store_line_slot;

  // Line writes to the slots of the store and of the queue head. The newest fill to the store's
  // slot decides whether the store is dropped. That is the staged line when there is one, else the
  // matching tag furthest from the tail, so the tags are compared in place and only the match bits
  // are put in age order.
  // The head does not wait for an earlier re-predecode of its slot in flight, which may be the line
  // held for queue space. It reads the same bytes and resolves after that line in any case.
  logic              store_wait;
  logic              store_drop;
  logic              queue_wait;
  logic [SLICES-1:0] fill_match;
  logic [SLICES-1:0] fill_other;
  logic [SLICES-1:0] match_by_age;
  logic [SLICES-1:0] other_by_age;

  always_comb begin
    store_wait = 1'b0;
    queue_wait = staged_valid & (staged_slot == queue_slot);
    for (int t = 0; t < SLICES; t++) begin
      logic slot_match;
      slot_match = line_pending[t] & (line_pending_info[t].slot == store_line_slot);
      store_wait = store_wait | slot_match;
      fill_match[t] = slot_match & (line_pending_info[t].kind == LINE_FILL);
      fill_other[t] = line_pending_info[t].addr != store_addr;
      queue_wait = queue_wait | (line_pending[t] & (line_pending_info[t].kind != LINE_REQUEUE)
                                 & (line_pending_info[t].slot == queue_slot));
    end
    for (int i = 0; i < SLICES; i++) begin
      match_by_age[i] = fill_match[TAG_W'(line_tail + TAG_W'(i))];
      other_by_age[i] = fill_other[TAG_W'(line_tail + TAG_W'(i))];
    end
    for (int i = 0; i < 2; i++) begin
      store_wait = store_wait | (write_pending[i] & (write_slot[i] == store_line_slot));
      queue_wait = queue_wait | (write_pending[i] & (write_slot[i] == queue_slot));
    end
    store_wait = store_wait | (staged_valid & (staged_slot == store_line_slot));
  end

  always_comb begin
    logic newer;
    store_drop = 1'b0;
    newer = 1'b0;
    for (int i = SLICES - 1; i >= 0; i--) begin
      store_drop = store_drop | (match_by_age[i] & ~newer & other_by_age[i]);
      newer = newer | match_by_age[i];
    end
    if (staged_valid && staged_slot == store_line_slot) begin
      store_drop = staged_addr != store_addr;
    end
  end

  // Sequencer. The queue goes first, since the resolver may be holding a line until it drains.
  // A store reads only once the lines in flight and the taken queue places fit in the queue. Each
  // line pushes at most once and none enters before the store's load, so no line ahead is held for
  // queue space while the store waits for an empty resolver and a tag. A head goes first meanwhile.
  step_t               step;
  logic                job_store;
  logic [SLOT_W-1:0]   job_slot;
  logic [ADDR_W-1:0]   job_addr;
  logic [1:0]          job_mode;
  logic                job_wait;
  logic                job_drop;

  // A queue job is given up when its entry has been dropped meanwhile, and leaves the queue when
  // its read starts
  logic job_lost;

  assign job_lost = ~job_store & ~(queue_valid & (queue_slot == job_slot));
  assign job_wait = job_store ? (store_wait | store_drop) : (queue_wait | job_lost);
  assign job_drop = job_store & store_drop;

  logic store_room;
  logic job_room;
  logic job_yield;

  assign store_room = ({1'b0, lines_used} + (TAG_W+2)'(queue_taken)) <= (TAG_W+2)'(REQUEUE_DEPTH);
  assign job_room = ~job_store | store_room;
  assign job_yield = job_store & ~store_room & queue_valid & ~queue_wait;

  // A store that could start keeps the fill port closed, so the lines ahead and their re-predecodes
  // drain and its wait is bounded, and it goes before a queue head once it has room
  logic store_ready;
  logic store_first;

  assign store_ready = store_valid & ~store_wait & ~store_drop;
  assign store_first = store_ready & store_room;

  always_comb begin
    queue_pop = 1'b0;
    store_release = 1'b0;
    if (step == IDLE) begin
      store_release = store_valid & store_drop;
    end else if (step == QUIET) begin
      store_release = job_drop;
      queue_pop = ~job_store & ~job_wait & ~staged_valid & ~fill_ready;
    end else if (step == LOAD) begin
      store_release = job_store & load_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
      rp_rd_req <= 1'b0;
    end else begin
      case (step)
        IDLE: begin
          if (store_first || (queue_valid && !queue_wait) || store_ready) begin
            step <= QUIET;
          end
        end
        QUIET: begin
          if (job_wait || job_yield) begin
            step <= IDLE;
          end else if (!staged_valid && !fill_ready && job_room) begin
            step <= READ;
            rp_rd_req <= 1'b1;
          end
        end
        READ: begin
          if (rp_rd_gnt) begin
            step <= DATA;
            rp_rd_req <= 1'b0;
          end
        end
        DATA: begin
          step <= CAPTURE;
        end
        CAPTURE: begin
          step <= job_store ? CLEAR : LOAD;
        end
        CLEAR: begin
          if (clear_ack) begin
            step <= LOAD;
          end
        end
        default: begin
          if (load_ack) begin
            step <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (step == IDLE) begin
      if (!store_first && queue_valid && !queue_wait) begin
        job_store <= 1'b0;
        job_slot <= queue_slot;
        job_addr <= queue_addr;
        job_mode <= queue_mode;
      end else begin
        job_store <= 1'b1;
        job_slot <= store_line_slot;
        job_addr <= store_addr;
        job_mode <= store_mode;
      end
    end
  end

  assign quiet = (step != IDLE) | store_ready;
  assign rp_rd_bank = job_slot[0];
  assign rp_rd_row = job_slot[SLOT_W-1:1];

  // A queue job leaves the queue when its read starts, but its line is pending in pass control only
  // from the load. Fetches of the slot are held here in between, so none of them reads the old marks.
  assign rp_hold = ~job_store & (step != IDLE) & (step != QUIET);

  // Read data arrives two cycles after the grant cycle; the window register takes it merged
  logic [SLICE_BYTES*8-1:0] chunk_merged;

  always_comb begin
    for (int i = 0; i < SLICE_BYTES; i++) begin
      chunk_merged[8*i +: 8] = (job_store & store_byte_en[i]) ? store_data[8*i +: 8]
                                                             : rd_data[store_chunk][8*i +: 8];
    end
    for (int k = 0; k < SLICES; k++) begin
      line_data[k*SLICE_BYTES*8 +: SLICE_BYTES*8] = (store_chunk == 3'(k)) ? chunk_merged : rd_data[k];
    end
  end

  assign line_load = step == CAPTURE;

  // Old marks of bytes 0..14
  logic                    old_mark_valid;
  logic [FIRST_BYTES-1:0]  old_starts;

  always_ff @(posedge clk) begin
    if (step == CAPTURE) begin
      old_mark_valid <= rd_marks[0][32] & rd_marks[1][32];
      for (int i = 0; i < FIRST_BYTES; i++) begin
        old_starts[i] <= rd_marks[i / SLICE_BYTES][4 * (i % SLICE_BYTES)];
      end
    end
  end

  logic       old_valid;
  logic [3:0] old_first;
  logic       touch_before;

  always_comb begin
    old_first = '0;
    for (int i = FIRST_BYTES - 1; i >= 0; i--) begin
      if (old_starts[i]) begin
        old_first = 4'(i);
      end
    end
    old_valid = old_mark_valid & (|old_starts);
    touch_before = 1'b0;
    for (int i = 0; i < SLICE_BYTES; i++) begin
      if (store_byte_en[i] && ({store_chunk, 3'(i)} < {2'b00, old_first})) begin
        touch_before = 1'b1;
      end
    end
  end

  // Lowest byte of 0 to 14 that the store writes, 15 for none
  always_comb begin
    load_touch = 4'd15;
    for (int i = SLICE_BYTES - 1; i >= 0; i--) begin
      if (job_store && store_byte_en[i] && ({store_chunk, 3'(i)} < 6'd15)) begin
        load_touch = 4'({store_chunk, 3'(i)});
      end
    end
  end

  // Mark-valid clear and the line for the pipeline
  assign clear_req = step == CLEAR;
  assign clear_slot = job_slot;

  always_comb begin
    load_req = step == LOAD;
    load_info = '0;
    load_info.kind = job_store ? LINE_STORE : LINE_REQUEUE;
    load_info.addr = job_addr;
    load_info.slot = job_slot;
    load_info.mode = job_mode;
    if (job_store) begin
      load_info.old_valid = old_valid;
      load_info.old_first = old_first;
      load_info.force_clear = old_valid ? touch_before
                                        : ((store_chunk < 3'd2) & (|store_byte_en));
    end
  end

  // The room found at the read lasts until the load, and no fill or store of the head's slot is in
  // flight
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(job_store && step != IDLE && step != QUIET && !store_room));
      for (int t = 0; t < SLICES; t++) begin
        assert (!(queue_valid && line_pending[t] && line_pending_info[t].kind != LINE_REQUEUE
                  && line_pending_info[t].slot == queue_slot));
      end
    end
  end

endmodule
