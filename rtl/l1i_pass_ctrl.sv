// Pass control: tags, decode commands to the slices and the per-origin results of every line
//
// Every line in flight holds a tag (the slice entry) from its first decode command until its write.
// Lines are resolved in tag order. A line whose first pass leaves positions unfinished is copied into
// the origin table, which sends further passes until every origin has finished or crosses into the
// next line, and lines behind it are decoded again once it is done. A carried continuation from the
// previous line is finished by its own passes when the resolver asks for it.

module l1i_pass_ctrl
  import l1i_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst_n,

  // Line issue from fill staging, and from the store path
  input  logic                                                fill_issue,
  input  logic                                                fill_next_valid,
  input  logic [ADDR_W-1:0]                                   fill_addr,
  input  logic [SLOT_W-1:0]                                   fill_slot,
  input  logic [1:0]                                          fill_mode,
  input  logic                                                load_req,
  input  line_info_t                                          load_info,
  output logic                                                load_ack,

  // Tags
  output logic [TAG_W:0]                                      lines_used,
  output logic [SLICES-1:0]                                   line_pending,
  output line_info_t [SLICES-1:0]                             line_pending_info,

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
  // Positions are known from our own command record, so res_pos is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICES-1:0][SLICE_BYTES-1:0]                  res_pos,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SLICES-1:0][SLICE_BYTES-1:0]                  res_done,
  input  logic [SLICES-1:0][SLICE_BYTES-1:0][4:0]             res_len,
  input  logic [SLICES-1:0][SLICE_BYTES-1:0][1:0]             res_class,
  input  logic [SLICES-1:0][SLICE_BYTES-1:0]                  res_branch,
  input  logic [SLICES-1:0][SLICE_BYTES-1:0][4:0]             res_next,
  input  logic [SLICES-1:0][SLICE_BYTES-1:0][3:0]             res_used,
  input  logic [SLICES-1:0][SLICE_BYTES-1:0][STATE_W-1:0]     res_state,

  // Finished line to the resolver
  output logic                                                line_valid,
  input  logic                                                line_ready,
  output logic [TAG_W-1:0]                                    line_tag,
  output line_info_t                                          line_info,
  output logic                                                line_multi,
  output pos_result_t [LINE_BYTES-1:0]                        line_pos,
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

  typedef enum logic [1:0] {
    CMD_FULL  = 2'd0,
    CMD_PASS  = 2'd1,
    CMD_CARRY = 2'd2
  } cmd_kind_t;

  // One origin after a decoder result
  typedef struct packed {
    logic        pending;
    logic [5:0]  target;
    pos_result_t res;
  } step_t;

  function automatic pos_result_t invalid_result();
    pos_result_t r;
    r = '0;
    r.finished = 1'b1;
    r.len = 4'd15;
    r.cls = 2'd3;
    return r;
  endfunction

  function automatic step_t origin_step(
    input logic [3:0] count,
    input logic [2:0] slice,
    input logic       done,
    input logic [4:0] len,
    input logic [1:0] cls,
    input logic       branch,
    input logic [4:0] next,
    input logic [3:0] used,
    input dec_state_t state
  );
    step_t      s;
    logic [5:0] total;
    logic [6:0] target;
    logic [4:0] consumed;
    s = '0;
    total = {2'b00, count} + {1'b0, len};
    target = {1'b0, slice, 3'b000} + {2'b00, next};
    consumed = {1'b0, count} + {1'b0, used};
    if (done) begin
      if (total > 6'd15) begin
        s.res = invalid_result();
      end else begin
        s.res.finished = 1'b1;
        s.res.len = total[3:0];
        s.res.cls = cls;
        s.res.branch = branch;
      end
    end else if (consumed >= 5'd15) begin
      s.res = invalid_result();
    end else if (target >= 7'd64) begin
      s.res.next = target[3:0];
      s.res.count = consumed[3:0];
      s.res.state = state;
    end else begin
      s.pending = 1'b1;
      s.target = target[5:0];
      s.res.count = consumed[3:0];
      s.res.state = state;
    end
    return s;
  endfunction

  // Result input register, flattened by line position
  logic [POSITIONS-1:0]              in_done;
  logic [POSITIONS-1:0][4:0]         in_len;
  logic [POSITIONS-1:0][1:0]         in_class;
  logic [POSITIONS-1:0]              in_branch;
  logic [POSITIONS-1:0][4:0]         in_next;
  logic [POSITIONS-1:0][3:0]         in_used;
  dec_state_t [POSITIONS-1:0]        in_state;
  logic [SLICES-1:0]                 in_valid;
  logic [SLICES-1:0][TAG_W-1:0]      in_tag;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      for (int j = 0; j < SLICE_BYTES; j++) begin
        in_done[k*SLICE_BYTES+j] <= res_done[k][j];
        in_len[k*SLICE_BYTES+j] <= res_len[k][j];
        in_class[k*SLICE_BYTES+j] <= res_class[k][j];
        in_branch[k*SLICE_BYTES+j] <= res_branch[k][j];
        in_next[k*SLICE_BYTES+j] <= res_next[k][j];
        in_used[k*SLICE_BYTES+j] <= res_used[k][j];
        in_state[k*SLICE_BYTES+j] <= dec_state_t'(res_state[k][j]);
      end
    end
    in_tag <= res_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= res_valid;
    end
  end

  // Command record, aligned with the result input register after four stages
  logic                     cmd_valid;
  cmd_kind_t                cmd_kind;
  logic [TAG_W-1:0]         cmd_tag;
  logic [4:1]               rec_valid;
  cmd_kind_t [4:1]          rec_kind;
  logic [4:1][TAG_W-1:0]    rec_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= '0;
    end else begin
      rec_valid <= {rec_valid[3:1], cmd_valid};
    end
  end

  always_ff @(posedge clk) begin
    rec_kind <= {rec_kind[3:1], cmd_kind};
    rec_tag <= {rec_tag[3:1], cmd_tag};
  end

  logic result_full;
  logic result_pass;
  logic result_carry;

  assign result_full = rec_valid[4] & (rec_kind[4] == CMD_FULL);
  assign result_pass = rec_valid[4] & (rec_kind[4] == CMD_PASS);
  assign result_carry = rec_valid[4] & (rec_kind[4] == CMD_CARRY);

  // Tags in flight
  logic [LINES-1:0]           lq_valid;
  line_info_t [LINES-1:0]     lq_info;
  logic [LINES-1:0]           lq_inflight;
  logic [LINES-1:0]           lq_replay;
  logic [TAG_W-1:0]           tail;
  logic [TAG_W-1:0]           head_resolve;
  logic [TAG_W-1:0]           head_free;

  always_comb begin
    lines_used = '0;
    for (int i = 0; i < LINES; i++) begin
      lines_used = lines_used + {{TAG_W{1'b0}}, lq_valid[i]};
    end
  end

  assign line_pending = lq_valid;
  assign line_pending_info = lq_info;

  // First pass conversion
  step_t [POSITIONS-1:0] first_step;
  logic                  first_single;

  always_comb begin
    first_single = 1'b1;
    for (int o = 0; o < POSITIONS; o++) begin
      first_step[o] = origin_step(4'd0, 3'(o / SLICE_BYTES), in_done[o], in_len[o], in_class[o], in_branch[o],
                                  in_next[o], in_used[o], in_state[o]);
      first_single = first_single & ~first_step[o].pending;
    end
  end

  // Origin table of the line that needs further passes
  logic                        table_busy;
  logic                        table_wait;
  logic [TAG_W-1:0]            table_tag;
  logic [3:0]                  table_passes;
  logic [POSITIONS-1:0]        table_pending;
  logic [POSITIONS-1:0]        table_sent;
  logic [POSITIONS-1:0][5:0]   table_target;
  pos_result_t [POSITIONS-1:0] table_res;

  // Requests: per byte the lowest waiting origin, shared by origins with an equal state
  logic [POSITIONS-1:0]        request_valid;
  dec_state_t [POSITIONS-1:0]  request_state;
  logic [POSITIONS-1:0]        served;
  logic                        any_pending;

  always_comb begin
    for (int b = 0; b < POSITIONS; b++) begin
      logic found;
      found = 1'b0;
      request_state[b] = '0;
      for (int o = b - 15; o < b; o++) begin
        if (o >= 0) begin
          if (table_pending[o] && (table_target[o] == 6'(b)) && !found) begin
            request_state[b] = table_res[o].state;
            found = 1'b1;
          end
        end
      end
      request_valid[b] = found;
    end
  end

  always_comb begin
    for (int o = 0; o < POSITIONS; o++) begin
      dec_state_t wanted;
      wanted = '0;
      for (int d = 1; d < 16; d++) begin
        if (o + d < POSITIONS) begin
          if (table_target[o] == 6'(o + d)) begin
            wanted = request_state[o + d];
          end
        end
      end
      served[o] = table_pending[o] & (wanted == table_res[o].state);
    end
  end

  assign any_pending = |table_pending;

  // Pass results for the origins that were served
  step_t [POSITIONS-1:0] pass_step;

  always_comb begin
    for (int o = 0; o < POSITIONS; o++) begin
      logic       done;
      logic [4:0] len;
      logic [1:0] cls;
      logic       branch;
      logic [4:0] next;
      logic [3:0] used;
      dec_state_t state;
      done = 1'b0;
      len = '0;
      cls = '0;
      branch = 1'b0;
      next = '0;
      used = '0;
      state = '0;
      for (int d = 1; d < 16; d++) begin
        if (o + d < POSITIONS) begin
          if (table_target[o] == 6'(o + d)) begin
            done = in_done[o + d];
            len = in_len[o + d];
            cls = in_class[o + d];
            branch = in_branch[o + d];
            next = in_next[o + d];
            used = in_used[o + d];
            state = in_state[o + d];
          end
        end
      end
      pass_step[o] = origin_step(table_res[o].count, table_target[o][5:3], done, len, cls, branch,
                                 next, used, state);
    end
  end

  // Carried continuation
  logic        carry_busy;
  logic        carry_wait;
  logic [TAG_W-1:0] carry_line;
  logic [3:0]  carry_byte;
  logic [3:0]  carry_count;
  logic [3:0]  carry_limit;
  logic [3:0]  carry_passes;
  dec_state_t  carry_state;

  logic [5:0]  carry_total;
  logic [3:0]  carry_end;
  logic [4:0]  carry_target;
  logic [4:0]  carry_consumed;

  logic [5:0]  carry_position;

  // The carried origin lies before this line, so a finished length that fits ends below byte 15
  assign carry_position = {2'b00, carry_byte};
  assign carry_total = {2'b00, carry_count} + {1'b0, in_len[carry_position]};
  assign carry_end = carry_byte + in_len[carry_position][3:0];
  assign carry_target = {1'b0, carry_byte[3], 3'b000} + in_next[carry_position];
  assign carry_consumed = {1'b0, carry_count} + {1'b0, in_used[carry_position]};

  // Command selection: a staged fill line always goes in the cycle after its beat 1
  logic             grant_fill;
  logic             grant_load;
  logic             grant_carry;
  logic             grant_pass;
  logic             grant_replay;
  logic             load_room;
  logic             replay_found;
  logic [TAG_W-1:0] replay_tag;
  logic             table_expire;
  logic             table_done;

  always_comb begin
    replay_found = 1'b0;
    replay_tag = head_resolve;
    for (int i = LINES - 1; i >= 0; i--) begin
      logic [TAG_W-1:0] t;
      t = head_resolve + TAG_W'(i);
      if (lq_valid[t] && lq_replay[t] && !lq_inflight[t]) begin
        replay_found = 1'b1;
        replay_tag = t;
      end
    end
  end

  // The last tag is kept for requeued lines, so a full requeue can always drain
  assign load_room = (load_info.kind == LINE_REQUEUE) ? (lines_used < (TAG_W+1)'(LINES))
                                                      : (lines_used < (TAG_W+1)'(LINES - 1));

  assign table_expire = table_busy & ~table_wait & any_pending & (table_passes >= 4'(MAX_PASSES));
  assign table_done = table_busy & ~table_wait & ~any_pending;

  assign grant_fill = fill_issue;
  assign grant_load = ~grant_fill & load_req & load_room;
  assign grant_carry = ~grant_fill & ~grant_load & carry_busy & ~carry_wait;
  assign grant_pass = ~grant_fill & ~grant_load & ~grant_carry
                    & table_busy & ~table_wait & any_pending & ~table_expire;
  assign grant_replay = ~grant_fill & ~grant_load & ~grant_carry & ~grant_pass
                      & ~table_busy & replay_found
                      & ~(cmd_valid & (cmd_kind == CMD_FULL));
  assign load_ack = grant_load;

  // Line to the resolver
  logic accept_first;
  logic take_first;
  logic take_table;

  assign accept_first = result_full & (rec_tag[4] == head_resolve) & ~table_busy;
  assign take_first = accept_first & first_single & line_ready;
  assign take_table = table_done & line_ready;

  assign line_valid = (accept_first & first_single) | table_done;
  assign line_tag = head_resolve;
  assign line_info = lq_info[head_resolve];
  assign line_multi = table_done;

  always_comb begin
    for (int o = 0; o < POSITIONS; o++) begin
      line_pos[o] = table_done ? table_res[o] : first_step[o].res;
    end
  end

  // Decode command register
  logic                                  cmd_load;
  logic [1:0]                            cmd_mode;
  logic                                  cmd_next_valid;
  logic [POSITIONS-1:0]                  cmd_req;
  dec_state_t [POSITIONS-1:0]            cmd_state;
  logic                                  cmd_any;
  logic [TAG_W-1:0]                      cmd_tag_next;

  assign cmd_any = grant_fill | grant_load | grant_carry | grant_pass | grant_replay;

  always_comb begin
    if (grant_fill | grant_load) begin
      cmd_tag_next = tail;
    end else if (grant_carry) begin
      cmd_tag_next = carry_line;
    end else if (grant_pass) begin
      cmd_tag_next = table_tag;
    end else begin
      cmd_tag_next = replay_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= cmd_any;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_any) begin
      cmd_tag <= cmd_tag_next;
      cmd_load <= grant_fill | grant_load;
      if (grant_fill) begin
        cmd_mode <= fill_mode;
        cmd_next_valid <= fill_next_valid;
      end else if (grant_load) begin
        cmd_mode <= load_info.mode;
        cmd_next_valid <= 1'b0;
      end else begin
        cmd_mode <= lq_info[cmd_tag_next].mode;
        cmd_next_valid <= lq_info[cmd_tag_next].next_valid;
      end
      if (grant_carry) begin
        cmd_kind <= CMD_CARRY;
        cmd_req <= POSITIONS'(1) << carry_byte;
        cmd_state <= '0;
        cmd_state[carry_byte] <= carry_state;
      end else if (grant_pass) begin
        cmd_kind <= CMD_PASS;
        cmd_req <= request_valid;
        cmd_state <= request_state;
      end else begin
        cmd_kind <= CMD_FULL;
        cmd_req <= '1;
        cmd_state <= '0;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      dec_valid[k] = cmd_valid;
      dec_load[k] = cmd_valid & cmd_load;
      dec_tag[k] = cmd_tag;
      dec_mode[k] = cmd_mode;
      dec_next_valid[k] = (k < SLICES - 1) ? 1'b1 : cmd_next_valid;
      dec_req[k] = cmd_req[k*SLICE_BYTES +: SLICE_BYTES];
      for (int j = 0; j < SLICE_BYTES; j++) begin
        dec_state[k][j] = cmd_state[k*SLICE_BYTES+j];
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
    fill_line.next_valid = fill_next_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lq_valid <= '0;
      lq_inflight <= '0;
      lq_replay <= '0;
      tail <= '0;
      head_resolve <= '0;
      head_free <= '0;
    end else begin
      if (grant_fill | grant_load) begin
        lq_valid[tail] <= 1'b1;
        lq_inflight[tail] <= 1'b1;
        lq_replay[tail] <= 1'b0;
        tail <= tail + 1'b1;
      end
      if (grant_replay) begin
        lq_inflight[replay_tag] <= 1'b1;
        lq_replay[replay_tag] <= 1'b0;
      end
      if (result_full) begin
        lq_inflight[rec_tag[4]] <= 1'b0;
        if (!(take_first || (accept_first && !first_single))) begin
          lq_replay[rec_tag[4]] <= 1'b1;
        end
      end
      if (take_first || take_table) begin
        head_resolve <= head_resolve + 1'b1;
      end
      if (line_written) begin
        lq_valid[head_free] <= 1'b0;
        head_free <= head_free + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_fill) begin
      lq_info[tail] <= fill_line;
    end else if (grant_load) begin
      lq_info[tail] <= load_info;
    end
  end

  // Origin table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_busy <= 1'b0;
      table_wait <= 1'b0;
      table_pending <= '0;
      table_sent <= '0;
    end else begin
      if (accept_first && !first_single) begin
        table_busy <= 1'b1;
        table_wait <= 1'b0;
        for (int o = 0; o < POSITIONS; o++) begin
          table_pending[o] <= first_step[o].pending;
        end
        table_sent <= '0;
      end else if (take_table) begin
        table_busy <= 1'b0;
      end else if (grant_pass) begin
        table_wait <= 1'b1;
        table_pending <= table_pending & ~served;
        table_sent <= served;
      end else if (result_pass) begin
        table_wait <= 1'b0;
        for (int o = 0; o < POSITIONS; o++) begin
          if (table_sent[o]) begin
            table_pending[o] <= pass_step[o].pending;
          end
        end
        table_sent <= '0;
      end else if (table_expire) begin
        table_pending <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_first && !first_single) begin
      table_tag <= rec_tag[4];
      table_passes <= 4'd1;
      for (int o = 0; o < POSITIONS; o++) begin
        table_target[o] <= first_step[o].target;
        table_res[o] <= first_step[o].res;
      end
    end else if (grant_pass) begin
      table_passes <= table_passes + 1'b1;
    end else if (result_pass) begin
      for (int o = 0; o < POSITIONS; o++) begin
        if (table_sent[o]) begin
          table_target[o] <= pass_step[o].target;
          table_res[o] <= pass_step[o].res;
        end
      end
    end else if (table_expire) begin
      for (int o = 0; o < POSITIONS; o++) begin
        if (table_pending[o]) begin
          table_res[o] <= invalid_result();
        end
      end
    end
  end

  // Carried continuation passes. The passes of the line itself are done by now, so the carried
  // origin is limited to the passes that remain of MAX_PASSES after the first.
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
        if (in_done[carry_position] || carry_consumed >= 5'd15 || carry_target >= 5'd15
            || carry_passes >= 4'(MAX_PASSES - 1)) begin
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
      carry_passes <= '0;
    end else if (grant_carry) begin
      carry_passes <= carry_passes + 1'b1;
    end else if (result_carry && carry_busy) begin
      if (in_done[carry_position]) begin
        carry_entry <= (carry_total <= 6'd15) ? carry_end : carry_limit;
      end else if (carry_consumed >= 5'd15 || carry_target >= 5'd15
                   || carry_passes >= 4'(MAX_PASSES - 1)) begin
        carry_entry <= carry_limit;
      end else begin
        carry_byte <= carry_target[3:0];
        carry_count <= carry_consumed[3:0];
        carry_state <= in_state[carry_position];
      end
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < SLICES; k++) begin
        assert (in_valid[k] == rec_valid[4]);
        assert (!in_valid[k] || (in_tag[k] == rec_tag[4]));
      end
      assert (!line_written || lq_valid[head_free]);
    end
  end

endmodule
