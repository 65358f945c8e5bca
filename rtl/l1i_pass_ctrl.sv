// Pass control: tags, decode commands to the slices and the per-origin results of every line
//
// Every line holds a tag (the slice entry) from its first decode command until its write, and lines
// are handed to the resolver in tag order. A pass stops an origin only after a full run of prefixes,
// so the requests of the next pass are the stops of this one moved up by PREFIX_BYTES, sent straight
// from the slice results in a cycle that no fill takes. One line at a time runs such passes, while
// the first-pass results of the lines behind it wait in a small pool, found by tag. A line that finds
// no room is decoded again from its slice entry once it is the oldest without a record, and one pool
// entry is kept for that line, so the line next in order always gets through.

module l1i_pass_ctrl
  import l1i_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst_n,
  input  logic                                                scan_mode,

  // Line issue from fill staging, and from the store path. The successor flag of a fill comes one
  // cycle after its issue.
  input  logic                                                fill_issue,
  input  logic                                                fill_next_valid,
  input  logic [ADDR_W-1:0]                                   fill_addr,
  input  logic [SLOT_W-1:0]                                   fill_slot,
  input  logic [1:0]                                          fill_mode,
  input  logic                                                load_req,
  input  line_info_t                                          load_info,
  input  logic [3:0]                                          load_touch,
  output logic                                                load_ack,

  // Tags
  output logic [TAG_W:0]                                      lines_used,
  output logic [SLICES-1:0]                                   line_pending,
  output line_info_t [SLICES-1:0]                             line_pending_info,
  output logic [TAG_W-1:0]                                    line_tail,

  // Decode command
  output logic [SLICES-1:0]                                   dec_valid,
  output logic [SLICES-1:0]                                   dec_load,
  output logic [SLICES-1:0][TAG_W-1:0]                        dec_tag,
  output logic [SLICES-1:0][1:0]                              dec_mode,
  output logic [SLICES-1:0]                                   dec_next_valid,
  output logic [SLICES-1:0][SLICE_BYTES-1:0]                  dec_req,
  output logic [SLICES-1:0][SLICE_BYTES-1:0][STATE_W-1:0]     dec_state,

  // Slice results
  input  logic [SLICES-1:0]                                   res_valid,
  input  logic [SLICES-1:0][TAG_W-1:0]                        res_tag,
  input  logic [SLICES-1:0][SLICE_BYTES-1:0]                  res_pos,
  input  logic [SLICES-1:0][SLICE_BYTES-1:0]                  res_done,
  input  logic [SLICES-1:0][SLICE_BYTES-1:0][4:0]             res_len,
  input  logic [SLICES-1:0][SLICE_BYTES-1:0][1:0]             res_class,
  input  logic [SLICES-1:0][SLICE_BYTES-1:0]                  res_branch,
  input  logic [SLICES-1:0][SLICE_BYTES-1:0][4:0]             res_next,
  input  logic [SLICES-1:0][SLICE_BYTES-1:0][3:0]             res_used,
  input  logic [SLICES-1:0][SLICE_BYTES-1:0][STATE_W-1:0]     res_state,

  // Line to the resolver
  output logic                                                line_valid,
  output logic                                                line_offer,
  input  logic                                                line_ready,
  output logic [TAG_W-1:0]                                    line_tag,
  output line_info_t                                          line_info,
  output logic [3:0]                                          line_touch,
  output logic                                                line_multi,
  output origin_t [LINE_BYTES-1:0]                            line_origin,
  output cross_t [CROSS_ORIGINS-1:0]                          line_cross,
  input  logic                                                line_written,

  // Continuation carried into the line at the resolver's select stage
  input  logic                                                carry_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  carry_t                                              carry_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TAG_W-1:0]                                    carry_tag,
  output logic                                                carry_done,
  output logic [3:0]                                          carry_entry
);

  localparam int POSITIONS = LINE_BYTES;
  localparam int LINES = 1 << TAG_W;
  localparam int PB = PREFIX_BYTES;
  localparam int LAST_SLICE = POSITIONS - SLICE_BYTES;
  localparam int POOL_ENTRIES = 4;

  // Passes an origin can take before its count reaches 15, within MAX_PASSES
  localparam int COUNT_PASSES = (15 + PB - 1) / PB;
  localparam int PASS_LIMIT = (COUNT_PASSES < MAX_PASSES) ? COUNT_PASSES : MAX_PASSES;

  typedef enum logic [1:0] {
    CMD_FULL  = 2'd0,
    CMD_PASS  = 2'd1,
    CMD_CARRY = 2'd2
  } cmd_kind_t;

  function automatic origin_t invalid_origin();
    origin_t o;
    o.finished = 1'b1;
    o.len = 4'd15;
    o.cls = 2'd3;
    o.branch = 1'b0;
    return o;
  endfunction

  function automatic origin_t finish(input logic [3:0] count, input logic [4:0] len, input logic [1:0] cls,
                                     input logic branch);
    origin_t    o;
    logic [5:0] total;
    total = {2'b00, count} + {1'b0, len};
    if (total > 6'd15) begin
      o = invalid_origin();
    end else begin
      o.finished = 1'b1;
      o.len = total[3:0];
      o.cls = cls;
      o.branch = branch;
    end
    return o;
  endfunction

  function automatic dec_state_t prefix_state(input logic [2:0] bits);
    dec_state_t s;
    s = '0;
    s.opsize = bits[2];
    s.adsize = bits[1];
    s.rex_w = bits[0];
    return s;
  endfunction

  // Result bits that a stop can set. A position j of a slice stops either after PREFIX_BYTES
  // prefixes (next j + PREFIX_BYTES, PREFIX_BYTES used) or at the end of a window without the
  // successor (next 8, 8 - j used). The other bits are constant in the slice netlist and have no
  // timing arc, so they are rebuilt here rather than taken from the pins.
  function automatic logic [4:0] next_vary(input int j);
    return 5'(j + PB) ^ 5'(SLICE_BYTES);
  endfunction

  function automatic logic [4:0] next_ones(input int j);
    return 5'(j + PB) & 5'(SLICE_BYTES);
  endfunction

  function automatic logic [3:0] used_vary(input int j);
    return 4'(PB) ^ 4'(SLICE_BYTES - j);
  endfunction

  function automatic logic [3:0] used_ones(input int j);
    return 4'(PB) & 4'(SLICE_BYTES - j);
  endfunction

  // A stop carries at most a SIB, so its displacement is 0, 1 or 4 bytes, never the 2 of 16-bit
  // addressing
  function automatic dec_state_t stop_state(input logic [STATE_W-1:0] bits);
    dec_state_t s;
    s = dec_state_t'(bits);
    s.disp[1] = 1'b0;
    return s;
  endfunction

  // Crossing record bits that are fixed by construction, rebuilt rather than read from act_cross.
  // They are the displacement bit that stop_state clears and, for origins that no later pass
  // reaches, the next and count bits that the stop rules fix. Their flops are then unread.
  function automatic cross_t cross_fixed(input int c, input cross_t stored);
    cross_t r;
    int     j;
    r = stored;
    r.state.disp[1] = 1'b0;
    j = CROSS_FIRST + c - LAST_SLICE;
    if (j >= 0 && CROSS_FIRST + c + PB >= POSITIONS) begin
      r.next = (stored.next & CROSS_NEXT_W'(next_vary(j))) | CROSS_NEXT_W'(next_ones(j));
      r.count = (stored.count & used_vary(j)) | used_ones(j);
    end
    return r;
  endfunction

  // Slice results by line position
  logic [POSITIONS-1:0]        r_pos;
  logic [POSITIONS-1:0]        r_done;
  logic [POSITIONS-1:0][4:0]   r_len;
  logic [POSITIONS-1:0][1:0]   r_class;
  logic [POSITIONS-1:0]        r_branch;
  logic [POSITIONS-1:0][4:0]   r_next;
  logic [POSITIONS-1:0][3:0]   r_used;
  dec_state_t [POSITIONS-1:0]  r_state;
  logic [POSITIONS-1:0]        r_cross;
  logic [POSITIONS-1:0]        r_stop;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      for (int j = 0; j < SLICE_BYTES; j++) begin
        r_pos[k*SLICE_BYTES+j] = res_pos[k][j];
        r_done[k*SLICE_BYTES+j] = res_done[k][j];
        r_len[k*SLICE_BYTES+j] = res_len[k][j];
        r_class[k*SLICE_BYTES+j] = res_class[k][j];
        r_branch[k*SLICE_BYTES+j] = res_branch[k][j];
        r_next[k*SLICE_BYTES+j] = (res_next[k][j] & next_vary(j)) | next_ones(j);
        r_used[k*SLICE_BYTES+j] = (res_used[k][j] & used_vary(j)) | used_ones(j);
        r_state[k*SLICE_BYTES+j] = stop_state(res_state[k][j]);
      end
    end
  end

  // Only the last slice sees past the line end. Everywhere else an unfinished position has
  // stopped in front of a prefix, PREFIX_BYTES bytes on.
  always_comb begin
    for (int q = 0; q < POSITIONS; q++) begin
      r_cross[q] = 1'b0;
      if (q >= LAST_SLICE) begin
        r_cross[q] = ~r_done[q] & (r_next[q] >= 5'(SLICE_BYTES));
      end
      r_stop[q] = r_pos[q] & ~r_done[q] & ~r_cross[q];
    end
  end

  // Command record, aligned with the slice results
  logic                     cmd_valid;
  cmd_kind_t                cmd_kind;
  logic [TAG_W-1:0]         cmd_tag;
  logic [3:0]               cmd_pass;
  logic                     cmd_replay;
  logic [3:1]               rec_valid;
  cmd_kind_t [3:1]          rec_kind;
  logic [3:1][TAG_W-1:0]    rec_tag;
  logic [3:1][3:0]          rec_pass;
  logic [3:1]               rec_replay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= '0;
    end else begin
      rec_valid <= {rec_valid[2:1], cmd_valid};
    end
  end

  always_ff @(posedge clk) begin
    rec_kind <= {rec_kind[2:1], cmd_kind};
    rec_tag <= {rec_tag[2:1], cmd_tag};
    rec_pass <= {rec_pass[2:1], cmd_pass};
    rec_replay <= {rec_replay[2:1], cmd_replay};
  end

  logic             result_full;
  logic             result_pass;
  logic             result_carry;
  logic [TAG_W-1:0] result_tag;
  logic [3:0]       result_pass_number;
  logic [3:0]       result_count;

  assign result_full = rec_valid[3] & (rec_kind[3] == CMD_FULL);
  assign result_pass = rec_valid[3] & (rec_kind[3] == CMD_PASS);
  assign result_carry = rec_valid[3] & (rec_kind[3] == CMD_CARRY);
  assign result_tag = rec_tag[3];
  assign result_pass_number = rec_pass[3];
  assign result_count = 4'(PB) * (result_pass_number - 4'd1);

  // First pass: per-origin record
  origin_t [POSITIONS-1:0]      first_origin;
  cross_t [CROSS_ORIGINS-1:0]   first_cross;
  logic                         first_multi;

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      if (r_done[p]) begin
        first_origin[p] = finish(4'd0, r_len[p], r_class[p], r_branch[p]);
      end else begin
        first_origin[p] = '0;
      end
    end
    // Only the last slice can cross in the first pass, and the records of the origins before it
    // are filled in by later passes
    for (int c = 0; c < CROSS_ORIGINS; c++) begin
      first_cross[c] = '0;
      if (CROSS_FIRST + c >= LAST_SLICE) begin
        first_cross[c].next = CROSS_NEXT_W'(r_next[CROSS_FIRST+c] - 5'(SLICE_BYTES));
        first_cross[c].count = r_used[CROSS_FIRST+c];
        first_cross[c].state = r_state[CROSS_FIRST+c];
      end
    end
    first_multi = |r_stop;
  end

  // Requests of the next pass: the stops of this one, PREFIX_BYTES bytes on
  logic                      more_passes;
  logic [POSITIONS-1:0]      next_req;
  logic [POSITIONS-1:0][2:0] next_prefix;

  assign more_passes = result_pass_number < 4'(PASS_LIMIT);

  always_comb begin
    for (int q = 0; q < POSITIONS; q++) begin
      if (q >= PB) begin
        next_req[q] = r_stop[q-PB] & more_passes;
        next_prefix[q] = {r_state[q-PB].opsize, r_state[q-PB].adsize, r_state[q-PB].rex_w};
      end else begin
        next_req[q] = 1'b0;
        next_prefix[q] = '0;
      end
    end
  end

  // Tags in flight
  logic [LINES-1:0]           lq_valid;
  line_info_t [LINES-1:0]     lq_info;
  logic [LINES-1:0][3:0]      lq_touch;
  logic [LINES-1:0]           lq_next_valid;
  logic [LINES-1:0]           lq_replay;
  logic [TAG_W-1:0]           tail;
  logic [TAG_W-1:0]           head_resolve;
  logic [TAG_W-1:0]           head_free;
  logic [LINES-1:0]           lq_captured;
  logic [TAG_W-1:0]           next_capture;
  logic                       replay_busy;

  always_comb begin
    lines_used = '0;
    for (int i = 0; i < LINES; i++) begin
      lines_used = lines_used + {{TAG_W{1'b0}}, lq_valid[i]};
    end
  end

  assign line_pending = lq_valid;
  assign line_pending_info = lq_info;
  assign line_tail = tail;

  // Line with further passes
  logic                         act_busy;
  logic                         act_done;
  logic [TAG_W-1:0]             act_tag;
  logic [3:0]                   act_pass;
  logic [POSITIONS-1:0]         act_pending;
  origin_t [POSITIONS-1:0]      act_origin;
  cross_t [CROSS_ORIGINS-1:0]   act_cross;
  cross_t [CROSS_ORIGINS-1:0]   act_cross_read;

  always_comb begin
    for (int c = 0; c < CROSS_ORIGINS; c++) begin
      act_cross_read[c] = cross_fixed(c, act_cross[c]);
    end
  end

  // Pool of first-pass records behind it
  origin_t [POOL_ENTRIES-1:0][POSITIONS-1:0]     pool_origin;
  cross_t [POOL_ENTRIES-1:0][CROSS_ORIGINS-1:0]  pool_cross;
  logic [POOL_ENTRIES-1:0][TAG_W-1:0]            pool_tag;
  logic [POOL_ENTRIES-1:0]                       pool_valid;
  logic [POOL_ENTRIES-1:0]                       pool_write;
  logic [POOL_ENTRIES-1:0]                       pool_read;
  logic [$clog2(POOL_ENTRIES+1)-1:0]             pool_free;

  always_comb begin
    logic found;
    found = 1'b0;
    pool_free = '0;
    for (int i = 0; i < POOL_ENTRIES; i++) begin
      pool_write[i] = ~pool_valid[i] & ~found;
      found = found | ~pool_valid[i];
      pool_free = pool_free + {{$clog2(POOL_ENTRIES+1)-1{1'b0}}, ~pool_valid[i]};
      pool_read[i] = pool_valid[i] & (pool_tag[i] == head_resolve);
    end
  end

  // Oldest line without a record
  always_comb begin
    logic found;
    found = 1'b0;
    next_capture = head_resolve;
    for (int i = 0; i < LINES; i++) begin
      logic [TAG_W-1:0] t;
      t = head_resolve + TAG_W'(i);
      if (lq_valid[t] && !lq_captured[t] && !found) begin
        found = 1'b1;
        next_capture = t;
      end
    end
  end

  // Where a first-pass result goes. A line next in order that needs no further pass goes straight
  // to the resolver, which registers its record, so that register adds no latency. Only the oldest
  // line without a record may run further passes or take the last pool entry.
  logic oldest;
  logic engine_free;
  logic from_engine;
  logic direct;
  logic to_direct;
  logic to_pool;
  logic to_engine;
  logic to_replay;
  logic take_engine;

  assign oldest = result_tag == next_capture;
  assign engine_free = ~act_busy | (from_engine & line_ready);
  assign direct = result_full & ~first_multi & (result_tag == head_resolve);
  assign to_direct = direct & line_ready;
  assign to_pool = result_full & ~first_multi & ~to_direct & (pool_free > 1 || (oldest && pool_free != 0));
  assign to_engine = result_full & oldest & first_multi & engine_free;
  assign to_replay = result_full & ~to_direct & ~to_pool & ~to_engine;

  // Pass results of the engine line, by origin
  origin_t [POSITIONS-1:0]      merge_origin;
  cross_t [CROSS_ORIGINS-1:0]   merge_cross;
  logic [POSITIONS-1:0]         merge_pending;

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      logic       done;
      logic [4:0] len;
      logic [1:0] cls;
      logic       branch;
      logic       crossing;
      logic       stop;
      logic [4:0] next;
      logic [3:0] used;
      dec_state_t state;
      logic [4:0] count;
      done = 1'b0;
      len = '0;
      cls = '0;
      branch = 1'b0;
      crossing = 1'b0;
      stop = 1'b0;
      next = '0;
      used = '0;
      state = '0;
      for (int k = 2; k <= PASS_LIMIT; k++) begin
        if (p + PB * (k - 1) < POSITIONS) begin
          if (result_pass_number == 4'(k)) begin
            done = r_done[p + PB*(k-1)];
            len = r_len[p + PB*(k-1)];
            cls = r_class[p + PB*(k-1)];
            branch = r_branch[p + PB*(k-1)];
            crossing = r_cross[p + PB*(k-1)];
            stop = r_stop[p + PB*(k-1)];
            next = r_next[p + PB*(k-1)];
            used = r_used[p + PB*(k-1)];
            state = r_state[p + PB*(k-1)];
          end
        end
      end
      count = {1'b0, result_count} + {1'b0, used};
      merge_origin[p] = act_origin[p];
      merge_pending[p] = 1'b0;
      if (act_pending[p]) begin
        if (done) begin
          merge_origin[p] = finish(result_count, len, cls, branch);
        end else if (crossing) begin
          if (p < CROSS_FIRST || count >= 5'd15) begin
            merge_origin[p] = invalid_origin();
          end else begin
            merge_origin[p] = '0;
          end
        end else if (stop && more_passes) begin
          merge_pending[p] = 1'b1;
        end else begin
          merge_origin[p] = invalid_origin();
        end
      end
      if (p >= CROSS_FIRST) begin
        merge_cross[p-CROSS_FIRST] = act_cross_read[p-CROSS_FIRST];
        if (act_pending[p] && crossing) begin
          merge_cross[p-CROSS_FIRST].next = CROSS_NEXT_W'(next - 5'(SLICE_BYTES));
          merge_cross[p-CROSS_FIRST].count = count[3:0];
          merge_cross[p-CROSS_FIRST].state = state;
        end
      end
    end
  end

  // A pass whose requests are ready this cycle, and one that waits a cycle behind a fill
  logic hot_pass;
  logic held_pass;

  assign hot_pass = (to_engine | (result_pass & act_busy)) & (|next_req);

  // Carried continuation
  logic             carry_busy;
  logic             carry_wait;
  logic [TAG_W-1:0] carry_line;
  logic [3:0]       carry_byte;
  logic [3:0]       carry_count;
  logic [3:0]       carry_limit;
  dec_state_t       carry_state;

  logic             carry_res_done;
  logic [4:0]       carry_res_len;
  logic [4:0]       carry_res_next;
  logic [3:0]       carry_res_used;
  dec_state_t       carry_res_state;
  logic [5:0]       carry_total;
  logic [3:0]       carry_end;
  logic [4:0]       carry_target;
  logic [4:0]       carry_consumed;
  logic             carry_stop;

  always_comb begin
    carry_res_done = 1'b0;
    carry_res_len = '0;
    carry_res_next = '0;
    carry_res_used = '0;
    carry_res_state = '0;
    for (int q = 0; q < 15; q++) begin
      if (carry_byte == 4'(q)) begin
        carry_res_done = r_done[q];
        carry_res_len = r_len[q];
        carry_res_next = r_next[q];
        carry_res_used = r_used[q];
        carry_res_state = r_state[q];
      end
    end
  end

  // The carried origin lies before this line, so a finished length that fits ends below byte 15
  assign carry_total = {2'b00, carry_count} + {1'b0, carry_res_len};
  assign carry_end = carry_byte + carry_res_len[3:0];
  assign carry_target = {1'b0, carry_byte[3], 3'b000} + carry_res_next;
  assign carry_consumed = {1'b0, carry_count} + {1'b0, carry_res_used};
  assign carry_stop = carry_res_done | (carry_consumed >= 5'd15) | (carry_target >= 5'd15);

  // Command selection. A fill line goes in the cycle after its beat 1, and a pass that loses the
  // cycle to it goes in the next one, which no fill can take.
  logic             grant_fill;
  logic             grant_pass;
  logic             grant_load;
  logic             grant_carry;
  logic             grant_replay;
  logic             load_room;
  logic             replay_ready;

  // The last tag is kept for requeued lines, so a full requeue can always drain
  assign load_room = (load_info.kind == LINE_REQUEUE) ? (lines_used < (TAG_W+1)'(LINES))
                                                      : (lines_used < (TAG_W+1)'(LINES - 1));

  assign replay_ready = lq_replay[next_capture] & ~replay_busy & ~act_busy & (pool_free != 0);

  assign grant_fill = fill_issue;
  assign grant_pass = (hot_pass & ~grant_fill) | held_pass;
  assign grant_carry = ~grant_fill & ~grant_pass & carry_busy & ~carry_wait;
  assign grant_load = ~grant_fill & ~grant_pass & ~grant_carry & load_req & load_room;
  assign grant_replay = ~grant_fill & ~grant_pass & ~grant_carry & ~grant_load & ~hot_pass & replay_ready;
  assign load_ack = grant_load;

  // Decode command register
  logic                       cmd_load;
  logic                       cmd_fill;
  logic [1:0]                 cmd_mode;
  logic                       cmd_next_valid;
  logic [POSITIONS-1:0]       cmd_req;
  logic [POSITIONS-1:0][2:0]  cmd_prefix;
  logic                       cmd_carry;
  logic [3:0]                 cmd_carry_byte;
  dec_state_t                 cmd_carry_state;
  logic                       cmd_any;
  logic [TAG_W-1:0]           cmd_tag_next;

  assign cmd_any = grant_fill | grant_pass | grant_carry | grant_load | grant_replay;

  // Mode and successor flag of each tag that a command can take, looked up ahead of the grants
  logic [1:0] mode_result;
  logic [1:0] mode_act;
  logic [1:0] mode_carry;
  logic [1:0] mode_capture;
  logic       next_result;
  logic       next_act;
  logic       next_carry;
  logic       next_capture_valid;

  assign mode_result = lq_info[result_tag].mode;
  assign mode_act = lq_info[act_tag].mode;
  assign mode_carry = lq_info[carry_line].mode;
  assign mode_capture = lq_info[next_capture].mode;
  assign next_result = lq_next_valid[result_tag];
  assign next_act = lq_next_valid[act_tag];
  assign next_carry = lq_next_valid[carry_line];
  assign next_capture_valid = lq_next_valid[next_capture];

  always_comb begin
    if (grant_fill | grant_load) begin
      cmd_tag_next = tail;
    end else if (grant_pass) begin
      cmd_tag_next = to_engine ? result_tag : act_tag;
    end else if (grant_carry) begin
      cmd_tag_next = carry_line;
    end else begin
      cmd_tag_next = next_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      held_pass <= 1'b0;
    end else begin
      cmd_valid <= cmd_any;
      held_pass <= hot_pass & grant_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_any) begin
      cmd_tag <= cmd_tag_next;
      cmd_load <= grant_fill | grant_load;
      cmd_fill <= grant_fill;
      cmd_carry <= grant_carry;
      cmd_replay <= grant_replay;
      if (grant_pass) begin
        cmd_pass <= hot_pass ? result_pass_number + 1'b1 : act_pass;
      end else begin
        cmd_pass <= 4'd1;
      end
      if (grant_fill) begin
        cmd_mode <= fill_mode;
        cmd_next_valid <= 1'b0;
      end else if (grant_load) begin
        cmd_mode <= load_info.mode;
        cmd_next_valid <= 1'b0;
      end else if (grant_pass) begin
        cmd_mode <= to_engine ? mode_result : mode_act;
        cmd_next_valid <= to_engine ? next_result : next_act;
      end else if (grant_carry) begin
        cmd_mode <= mode_carry;
        cmd_next_valid <= next_carry;
      end else begin
        cmd_mode <= mode_capture;
        cmd_next_valid <= next_capture_valid;
      end
      if (grant_pass) begin
        cmd_kind <= CMD_PASS;
      end else if (grant_carry) begin
        cmd_kind <= CMD_CARRY;
      end else begin
        cmd_kind <= CMD_FULL;
      end
    end
    if (grant_carry) begin
      cmd_carry_byte <= carry_byte;
      cmd_carry_state <= carry_state;
    end
  end

  // Requests of a pass are taken when its results are seen, even if a fill goes first. The
  // registers take the next pass's requests in every cycle that can start a pass or a replay, and
  // hold them through the cycle of a held pass. A replay's requests (all set, no prefix) are put in
  // at the output from cmd_replay, so neither the gate's enable nor the registers' inputs wait for
  // the OR over the slices' stops that decides hot_pass.
  logic request_clk;
  logic request_offer;

  assign request_offer = ((result_full & oldest & engine_free) | (result_pass & act_busy) | replay_ready)
                       & ~held_pass;

  l1i_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_offer),
    .test_enable (scan_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    cmd_req <= next_req;
    cmd_prefix <= next_prefix;
  end

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      dec_valid[k] = cmd_valid;
      dec_load[k] = cmd_valid & cmd_load;
      dec_tag[k] = cmd_tag;
      dec_mode[k] = cmd_mode;
      dec_next_valid[k] = (k < SLICES - 1) ? 1'b1 : (cmd_next_valid | (cmd_fill & fill_next_valid));
      for (int j = 0; j < SLICE_BYTES; j++) begin
        if (cmd_carry) begin
          dec_req[k][j] = cmd_carry_byte == 4'(k*SLICE_BYTES + j);
          dec_state[k][j] = (k*SLICE_BYTES + j < 15 && cmd_carry_byte == 4'(k*SLICE_BYTES + j))
                          ? cmd_carry_state : '0;
        end else begin
          dec_req[k][j] = cmd_req[k*SLICE_BYTES+j] | cmd_replay;
          dec_state[k][j] = prefix_state(cmd_replay ? 3'b000 : cmd_prefix[k*SLICE_BYTES+j]);
        end
      end
    end
  end

  // Line to the resolver. The engine line also goes straight from its last pass when it is next.
  logic engine_last;
  logic from_pool;
  logic take;

  assign from_engine = act_busy & act_done & (act_tag == head_resolve);
  assign engine_last = result_pass & act_busy & ~hot_pass & (act_tag == head_resolve);
  assign from_pool = |pool_read;
  assign line_valid = from_engine | engine_last | from_pool | direct;

  // Superset of line_valid for the resolver's input clock gate. It leaves out the slices' stops
  // (first_multi) and the next pass (hot_pass), whose OR over every position would otherwise end
  // on the gate enable.
  assign line_offer = from_engine | (result_pass & act_busy & (act_tag == head_resolve)) | from_pool
                    | (result_full & (result_tag == head_resolve));
  assign take = line_valid & line_ready;
  assign take_engine = (from_engine | engine_last) & line_ready;
  assign line_tag = head_resolve;
  // The resolver takes the successor flag with the line, for its carry table update
  always_comb begin
    line_info = lq_info[head_resolve];
    line_info.next_valid = lq_next_valid[head_resolve];
  end

  assign line_touch = lq_touch[head_resolve];
  assign line_multi = from_engine | engine_last;

  always_comb begin
    line_origin = from_engine ? act_origin : '0;
    line_cross = from_engine ? act_cross_read : '0;
    if (engine_last) begin
      line_origin = line_origin | merge_origin;
      line_cross = line_cross | merge_cross;
    end
    if (direct) begin
      line_origin = line_origin | first_origin;
      line_cross = line_cross | first_cross;
    end
    for (int i = 0; i < POOL_ENTRIES; i++) begin
      if (pool_read[i]) begin
        line_origin = line_origin | pool_origin[i];
        line_cross = line_cross | pool_cross[i];
      end
    end
  end

  // Tag bookkeeping
  line_info_t fill_line;

  always_comb begin
    fill_line = '0;
    fill_line.kind = LINE_FILL;
    fill_line.addr = fill_addr;
    fill_line.slot = fill_slot;
    fill_line.mode = fill_mode;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lq_valid <= '0;
      lq_replay <= '0;
      tail <= '0;
      head_resolve <= '0;
      head_free <= '0;
      lq_captured <= '0;
      replay_busy <= 1'b0;
    end else begin
      if (grant_fill | grant_load) begin
        lq_valid[tail] <= 1'b1;
        lq_replay[tail] <= 1'b0;
        lq_captured[tail] <= 1'b0;
        tail <= tail + 1'b1;
      end
      if (grant_replay) begin
        lq_replay[next_capture] <= 1'b0;
        replay_busy <= 1'b1;
      end
      if (result_full && rec_replay[3]) begin
        replay_busy <= 1'b0;
      end
      if (to_replay) begin
        lq_replay[result_tag] <= 1'b1;
      end
      if (to_direct || to_pool || to_engine) begin
        lq_captured[result_tag] <= 1'b1;
      end
      if (take) begin
        head_resolve <= head_resolve + 1'b1;
      end
      if (line_written) begin
        lq_valid[head_free] <= 1'b0;
        head_free <= head_free + 1'b1;
      end
    end
  end

  // Successor flag of each line, written in the cycle after a fill issue
  always_ff @(posedge clk) begin
    if (grant_fill | grant_load) begin
      lq_next_valid[tail] <= 1'b0;
    end
    if (cmd_valid && cmd_fill) begin
      lq_next_valid[cmd_tag] <= fill_next_valid;
    end
  end

  for (genvar i = 0; i < LINES; i++) begin : g_line
    logic info_clk;

    l1i_clock_gate u_info_gate (
      .clk         (clk),
      .enable      ((grant_fill | grant_load) & (tail == TAG_W'(i))),
      .test_enable (scan_mode),
      .gated_clk   (info_clk)
    );

    always_ff @(posedge info_clk) begin
      lq_info[i] <= grant_fill ? fill_line : load_info;
      lq_touch[i] <= grant_fill ? 4'd15 : load_touch;
    end
  end

  // Pool of first-pass records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_valid <= '0;
    end else begin
      for (int i = 0; i < POOL_ENTRIES; i++) begin
        if (to_pool && pool_write[i]) begin
          pool_valid[i] <= 1'b1;
        end else if (take && pool_read[i]) begin
          pool_valid[i] <= 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < POOL_ENTRIES; i++) begin : g_pool
    logic pool_clk;

    l1i_clock_gate u_pool_gate (
      .clk         (clk),
      .enable      (to_pool & pool_write[i]),
      .test_enable (scan_mode),
      .gated_clk   (pool_clk)
    );

    always_ff @(posedge pool_clk) begin
      pool_origin[i] <= first_origin;
      pool_cross[i] <= first_cross;
      pool_tag[i] <= result_tag;
    end
  end

  // Engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_busy <= 1'b0;
      act_done <= 1'b0;
    end else begin
      if (to_engine) begin
        act_busy <= 1'b1;
        act_done <= ~hot_pass;
      end else if (result_pass && act_busy) begin
        act_done <= ~hot_pass;
        if (take_engine) begin
          act_busy <= 1'b0;
        end
      end else if (take_engine) begin
        act_busy <= 1'b0;
      end
    end
  end

  // The engine's registers are written in every cycle that can take a line into the engine. A line
  // that turns out to have no stop leaves the engine idle, so what it wrote is not read, and neither
  // the gate's enable nor the registers' select waits for the OR over the slices' stops.
  logic engine_clk;
  logic engine_offer;

  assign engine_offer = result_full & oldest & engine_free;

  l1i_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_offer | (result_pass & act_busy)),
    .test_enable (scan_mode),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (engine_offer) begin
      act_tag <= result_tag;
      act_pass <= 4'd2;
      act_origin <= first_origin;
      act_cross <= first_cross;
      for (int p = 0; p < POSITIONS; p++) begin
        act_pending[p] <= r_stop[p];
      end
    end else begin
      act_pass <= result_pass_number + 1'b1;
      act_origin <= merge_origin;
      act_cross <= merge_cross;
      act_pending <= merge_pending;
    end
  end

  // Carried continuation passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_busy <= 1'b0;
      carry_wait <= 1'b0;
      carry_done <= 1'b0;
    end else begin
      carry_done <= 1'b0;
      if (carry_start) begin
        carry_busy <= 1'b1;
        carry_wait <= 1'b0;
      end else if (grant_carry) begin
        carry_wait <= 1'b1;
      end else if (result_carry && carry_busy) begin
        carry_wait <= 1'b0;
        if (carry_stop) begin
          carry_busy <= 1'b0;
          carry_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (carry_start) begin
      carry_line <= carry_tag;
      carry_byte <= carry_in.offset;
      carry_count <= carry_in.count;
      carry_state <= carry_in.state;
      carry_limit <= 4'd15 - carry_in.count + carry_in.offset;
    end else if (result_carry && carry_busy) begin
      if (carry_res_done) begin
        carry_entry <= (carry_total <= 6'd15) ? carry_end : carry_limit;
      end else if (carry_stop) begin
        carry_entry <= carry_limit;
      end else begin
        carry_byte <= carry_target[3:0];
        carry_count <= carry_consumed[3:0];
        carry_state <= carry_res_state;
      end
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < SLICES; k++) begin
        assert (res_valid[k] == rec_valid[3]);
        assert (!res_valid[k] || (res_tag[k] == rec_tag[3]));
      end
      assert (!(held_pass && fill_issue));
      assert (!line_written || lq_valid[head_free]);
      assert (!(result_pass && !act_busy));
      assert (!(direct && (from_engine || from_pool)));
      assert (!line_valid || line_offer);
      // The request and engine registers' enables are supersets, and a held pass keeps its requests
      assert (!(hot_pass || grant_replay) || request_offer || held_pass);
      assert (!(held_pass && (hot_pass || grant_replay)));
      assert (!to_engine || engine_offer);
    end
  end

  // A line offered to the engine without a stop leaves it idle in the next cycle
  logic engine_unused_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_unused_q <= 1'b0;
    end else begin
      engine_unused_q <= engine_offer & ~to_engine;
      assert (!engine_unused_q || !act_busy);
    end
  end

endmodule
