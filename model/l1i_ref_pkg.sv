// Reference model of the instruction-cache fill and predecode unit
//
// Lengths of whole instructions come from plain sequential decoding. The pass
// emulation is only used where the specification makes the outcome depend on
// it: which positions cross into the next line, the continuation state that
// they carry, and whether a line needed a second pass.

package l1i_ref_pkg;

  localparam int PREFIX_BYTES = l1i_pkg::PREFIX_BYTES;
  localparam int MAX_PASSES = l1i_pkg::MAX_PASSES;
  localparam int NO_LIMIT = 1000;
  localparam int TABLE_ENTRIES = 16;
  localparam int SLOTS = 512;

  // Stamp of a version whose effect the unit makes at a table update the model cannot time. It is
  // given the stamp of the next drain, by which every update has been made.
  localparam longint PENDING = 64'h7FFF_FFFF_FFFF_FFFF;

  // Immediate kinds
  localparam bit [3:0] IMM_NONE = 4'd0;
  localparam bit [3:0] IMM_8 = 4'd1;
  localparam bit [3:0] IMM_16 = 4'd2;
  localparam bit [3:0] IMM_Z = 4'd3;
  localparam bit [3:0] IMM_V = 4'd4;
  localparam bit [3:0] IMM_16_8 = 4'd5;
  localparam bit [3:0] IMM_MOFFS = 4'd6;
  localparam bit [3:0] IMM_FAR = 4'd7;
  localparam bit [3:0] IMM_REL = 4'd8;
  localparam bit [3:0] IMM_GRP3_8 = 4'd9;
  localparam bit [3:0] IMM_GRP3_Z = 4'd10;

  typedef struct packed {
    bit [2:0] phase;
    bit       opsize;
    bit       adsize;
    bit       rex_w;
    bit [1:0] map;
    bit [3:0] imm;
    bit       grp5;
    bit       branch;
    bit [2:0] disp;
    bit       sib_base_chk;
    bit       imm_grp3_on;
  } state_t;

  // Outcome of decoding from one byte: finished, or stopped at next
  typedef struct packed {
    bit       done;
    bit [4:0] len;
    bit [1:0] cls;
    bit       branch;
    bit [7:0] next;
    bit [4:0] count;
    state_t   st;
  } run_t;

  // Carry into a line; offset kind keeps count and state at zero
  typedef struct packed {
    bit       cont;
    bit [3:0] offset;
    bit [4:0] count;
    state_t   st;
  } carry_t;

  typedef struct packed {
    bit [255:0] marks;
    bit [255:0] check;
    bit [7:0]   mark_valid;
    carry_t     carry_out;
    bit         second_pass;
    bit         inconsistent;
    bit [6:0]   first_start;
  } line_result_t;

  typedef bit [7:0] window_t [72];

  // Encoding tables

  function automatic bit is_prefix(bit [7:0] x, bit [1:0] mode);
    case (x)
      8'h26, 8'h2E, 8'h36, 8'h3E, 8'h64, 8'h65, 8'h66, 8'h67, 8'hF0, 8'hF2, 8'hF3: return 1'b1;
      default: return mode >= 2'd2 && x[7:4] == 4'h4;
    endcase
  endfunction

  function automatic bit map0_modrm(bit [7:0] op);
    if (op < 8'h40) return op[2] == 1'b0;
    case (op)
      8'h62, 8'h63, 8'h69, 8'h6B, 8'hC0, 8'hC1, 8'hC4, 8'hC5, 8'hC6, 8'hC7, 8'hF6, 8'hF7, 8'hFE, 8'hFF: return 1'b1;
      default: return (op >= 8'h80 && op <= 8'h8F) || (op >= 8'hD0 && op <= 8'hD3) || (op >= 8'hD8 && op <= 8'hDF);
    endcase
  endfunction

  function automatic bit [3:0] map0_imm(bit [7:0] op);
    if (op < 8'h40 && op[2:0] == 3'd4) return IMM_8;
    if (op < 8'h40 && op[2:0] == 3'd5) return IMM_Z;
    if (op >= 8'h70 && op <= 8'h7F) return IMM_8;
    if (op >= 8'hB0 && op <= 8'hB7) return IMM_8;
    if (op >= 8'hE0 && op <= 8'hE7) return IMM_8;
    if (op >= 8'hB8 && op <= 8'hBF) return IMM_V;
    if (op >= 8'hA0 && op <= 8'hA3) return IMM_MOFFS;
    case (op)
      8'h6A, 8'h6B, 8'h80, 8'h82, 8'h83, 8'hA8, 8'hC0, 8'hC1, 8'hC6, 8'hCD, 8'hD4, 8'hD5, 8'hEB: return IMM_8;
      8'h68, 8'h69, 8'h81, 8'hA9, 8'hC7: return IMM_Z;
      8'hF6: return IMM_GRP3_8;
      8'hF7: return IMM_GRP3_Z;
      8'hE8, 8'hE9: return IMM_REL;
      8'hC2, 8'hCA: return IMM_16;
      8'hC8: return IMM_16_8;
      8'h9A, 8'hEA: return IMM_FAR;
      default: return IMM_NONE;
    endcase
  endfunction

  function automatic bit map0_branch(bit [7:0] op);
    if (op >= 8'h70 && op <= 8'h7F) return 1'b1;
    if (op >= 8'hE0 && op <= 8'hE3) return 1'b1;
    case (op)
      8'h9A, 8'hC2, 8'hC3, 8'hCA, 8'hCB, 8'hCC, 8'hCD, 8'hCE, 8'hCF, 8'hE8, 8'hE9, 8'hEA, 8'hEB: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit map1_modrm(bit [7:0] op);
    if (op >= 8'h04 && op <= 8'h0C) return 1'b0;
    if (op >= 8'h30 && op <= 8'h37) return 1'b0;
    if (op >= 8'h3C && op <= 8'h3F) return 1'b0;
    if (op >= 8'h80 && op <= 8'h8F) return 1'b0;
    if (op >= 8'hA0 && op <= 8'hA2) return 1'b0;
    if (op >= 8'hA8 && op <= 8'hAA) return 1'b0;
    if (op >= 8'hC8 && op <= 8'hCF) return 1'b0;
    case (op)
      8'h0E, 8'h39, 8'h3B, 8'h77: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit [3:0] map1_imm(bit [7:0] op);
    if (op >= 8'h70 && op <= 8'h73) return IMM_8;
    if (op >= 8'h80 && op <= 8'h8F) return IMM_REL;
    case (op)
      8'hA4, 8'hAC, 8'hBA, 8'hC2, 8'hC4, 8'hC5, 8'hC6: return IMM_8;
      default: return IMM_NONE;
    endcase
  endfunction

  function automatic bit map1_branch(bit [7:0] op);
    if (op >= 8'h80 && op <= 8'h8F) return 1'b1;
    case (op)
      8'h05, 8'h07, 8'h34, 8'h35: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Operand and address sizes

  function automatic int z_bytes(bit [1:0] mode, state_t st);
    bit size16;
    if (mode == 2'd0) size16 = !st.opsize;
    else if (mode == 2'd1) size16 = st.opsize;
    else size16 = st.opsize && !st.rex_w;
    return size16 ? 2 : 4;
  endfunction

  function automatic int addr_bytes(bit [1:0] mode, state_t st);
    if (mode == 2'd0) return st.adsize ? 4 : 2;
    if (mode == 2'd1) return st.adsize ? 2 : 4;
    return st.adsize ? 4 : 8;
  endfunction

  function automatic int imm_bytes(bit [1:0] mode, state_t st);
    int z = z_bytes(mode, st);
    case (st.imm)
      IMM_8: return 1;
      IMM_16: return 2;
      IMM_Z: return z;
      IMM_V: return (mode >= 2'd2 && st.rex_w) ? 8 : z;
      IMM_16_8: return 3;
      IMM_MOFFS: return addr_bytes(mode, st);
      IMM_FAR: return z + 2;
      IMM_REL: return mode >= 2'd2 ? 4 : z;
      IMM_GRP3_8: return st.imm_grp3_on ? 1 : 0;
      IMM_GRP3_Z: return st.imm_grp3_on ? z : 0;
      default: return 0;
    endcase
  endfunction

  function automatic run_t finish(bit [1:0] mode, state_t st, int count, int disp);
    run_t r = '0;
    int total = count + disp + imm_bytes(mode, st);
    r.done = 1'b1;
    if (total > 15) begin
      r.len = 5'd15;
      r.cls = 2'd3;
      return r;
    end
    r.len = 5'(total);
    r.cls = st.map == 2'd0 ? 2'd0 : st.map == 2'd1 ? 2'd1 : 2'd2;
    r.branch = st.branch;
    return r;
  endfunction

  // Decode from byte first with state st, reading bytes up to last.
  // At most prefix_limit prefixes are consumed before stopping.
  function automatic run_t decode_run(const ref window_t b, input int first, input int last,
                                      input bit [1:0] mode, input state_t st_in, input int count_in,
                                      input int prefix_limit);
    run_t r = '0;
    state_t st = st_in;
    int count = count_in;
    int q = first;
    int prefixes = 0;
    bit [7:0] x;
    bit [1:0] mod;
    bit [2:0] reg_field;
    bit [2:0] rm;
    forever begin
      if (count >= 15) begin
        r.done = 1'b1;
        r.len = 5'd15;
        r.cls = 2'd3;
        return r;
      end
      if (q > last) break;
      x = b[q];
      if (st.phase == 3'd0 && is_prefix(x, mode) && prefixes >= prefix_limit) break;
      q++;
      count++;
      case (st.phase)
        3'd0: begin
          if (is_prefix(x, mode)) begin
            prefixes++;
            if (mode >= 2'd2 && x[7:4] == 4'h4) begin
              st.rex_w = x[3];
            end else begin
              st.rex_w = 1'b0;
              if (x == 8'h66) st.opsize = 1'b1;
              if (x == 8'h67) st.adsize = 1'b1;
            end
          end else if (x == 8'h0F) begin
            st.phase = 3'd1;
            st.map = 2'd1;
          end else begin
            st.map = 2'd0;
            st.imm = map0_imm(x);
            st.branch = map0_branch(x);
            st.grp5 = x == 8'hFF;
            if (!map0_modrm(x)) return finish(mode, st, count, 0);
            st.phase = 3'd3;
          end
        end
        3'd1: begin
          if (x == 8'h38 || x == 8'h3A) begin
            st.phase = 3'd2;
            st.map = x == 8'h38 ? 2'd2 : 2'd3;
          end else begin
            st.imm = map1_imm(x);
            st.branch = map1_branch(x);
            if (!map1_modrm(x)) return finish(mode, st, count, 0);
            st.phase = 3'd3;
          end
        end
        3'd2: begin
          st.imm = st.map == 2'd3 ? IMM_8 : IMM_NONE;
          st.branch = 1'b0;
          st.phase = 3'd3;
        end
        3'd3: begin
          mod = x[7:6];
          reg_field = x[5:3];
          rm = x[2:0];
          if (st.grp5) st.branch = reg_field >= 3'd2 && reg_field <= 3'd5;
          st.imm_grp3_on = reg_field <= 3'd1;
          if (addr_bytes(mode, st) == 2) begin
            if (mod == 2'd0 && rm == 3'd6) return finish(mode, st, count, 2);
            if (mod == 2'd1) return finish(mode, st, count, 1);
            if (mod == 2'd2) return finish(mode, st, count, 2);
            return finish(mode, st, count, 0);
          end
          if (mod == 2'd3) return finish(mode, st, count, 0);
          if (rm == 3'd4) begin
            st.disp = mod == 2'd1 ? 3'd1 : mod == 2'd2 ? 3'd4 : 3'd0;
            st.sib_base_chk = mod == 2'd0;
            st.phase = 3'd4;
          end else begin
            if (mod == 2'd0 && rm == 3'd5) return finish(mode, st, count, 4);
            if (mod == 2'd1) return finish(mode, st, count, 1);
            if (mod == 2'd2) return finish(mode, st, count, 4);
            return finish(mode, st, count, 0);
          end
        end
        default: begin
          if (st.sib_base_chk && x[2:0] == 3'd5) return finish(mode, st, count, 4);
          return finish(mode, st, count, int'(st.disp));
        end
      endcase
    end
    r.done = 1'b0;
    r.next = 8'(q);
    r.count = 5'(count);
    r.st = st;
    return r;
  endfunction

  // Last window byte that a decoder in the slice of byte q can see
  function automatic int window_last(int q, bit succ_present);
    if (q >= 56) return succ_present ? 71 : 63;
    return (q / 8) * 8 + 15;
  endfunction

  // Length of one instruction in a byte string, sequential decoding
  function automatic run_t decode_bytes(bit [7:0] bytes [], bit [1:0] mode);
    window_t b;
    foreach (b[i]) b[i] = i < bytes.size() ? bytes[i] : 8'h00;
    return decode_run(b, 0, bytes.size() - 1, mode, '0, 0, NO_LIMIT);
  endfunction

  // Predecode of one line with a given carry in
  function automatic line_result_t resolve_line(bit [511:0] data, bit succ_present, bit [63:0] succ,
                                                bit [1:0] mode, carry_t carry_in);
    line_result_t res = '0;
    window_t b;
    run_t pass_res [64];
    run_t seq [64];
    bit [1:0] status [64];
    run_t cin;
    int passes;
    int avail_last;
    bit pending_left;
    int pos;
    int q;

    for (int i = 0; i < 64; i++) b[i] = data[8*i +: 8];
    for (int i = 0; i < 8; i++) b[64 + i] = succ_present ? succ[8*i +: 8] : 8'h00;
    avail_last = succ_present ? 71 : 63;

    // Pass 1 from every position (status 0 pending, 1 finished, 2 crossing)
    for (int p = 0; p < 64; p++) begin
      pass_res[p] = decode_run(b, p, window_last(p, succ_present), mode, '0, 0, PREFIX_BYTES);
      status[p] = pass_res[p].done ? 2'd1 : pass_res[p].next >= 64 ? 2'd2 : 2'd0;
      seq[p] = decode_run(b, p, avail_last, mode, '0, 0, NO_LIMIT);
    end
    // Further passes. An origin stops only after a full run of prefixes, so every
    // pending origin moves on to its own byte and no two ever meet. The carried
    // continuation takes a pass of its own and only decides the second-pass flag.
    passes = 1;
    while (passes < MAX_PASSES) begin
      pending_left = 1'b0;
      for (int p = 0; p < 64; p++) if (status[p] == 2'd0) pending_left = 1'b1;
      if (!pending_left) break;
      passes++;
      for (int p = 0; p < 64; p++) begin
        if (status[p] == 2'd0) begin
          q = pass_res[p].next;
          pass_res[p] = decode_run(b, q, window_last(q, succ_present), mode, pass_res[p].st,
                                   pass_res[p].count, PREFIX_BYTES);
          status[p] = pass_res[p].done ? 2'd1 : pass_res[p].next >= 64 ? 2'd2 : 2'd0;
        end
      end
    end
    if (carry_in.cont) passes++;
    res.second_pass = passes > 1;

    // Positions still open after the last pass finish as invalid
    for (int p = 0; p < 64; p++) begin
      if (status[p] == 2'd0) begin
        pass_res[p] = '0;
        pass_res[p].done = 1'b1;
        pass_res[p].len = 5'd15;
        pass_res[p].cls = 2'd3;
        status[p] = 2'd1;
      end
      if (status[p] == 2'd1 && (!seq[p].done || seq[p].len != pass_res[p].len || seq[p].cls != pass_res[p].cls ||
                                seq[p].branch != pass_res[p].branch)) begin
        res.inconsistent = 1'b1;
      end
    end

    // First start of the line
    if (carry_in.cont) begin
      cin = decode_run(b, int'(carry_in.offset), avail_last, mode, carry_in.st, int'(carry_in.count), NO_LIMIT);
      pos = int'(carry_in.offset) - int'(carry_in.count) + int'(cin.len);
    end else begin
      pos = int'(carry_in.offset);
    end
    res.first_start = 7'(pos);

    // Chain of starts and carry out
    res.mark_valid = 8'hFF;
    res.carry_out = '0;
    for (int p = 0; p < 64; p++) begin
      res.marks[4*p + 1 +: 2] = seq[p].cls;
      res.marks[4*p + 3] = seq[p].branch;
      res.check[4*p] = 1'b1;
    end
    while (pos < 64) begin
      res.marks[4*pos] = 1'b1;
      if (status[pos] == 2'd2) begin
        res.carry_out.cont = 1'b1;
        res.carry_out.offset = 4'(pass_res[pos].next - 64);
        res.carry_out.count = pass_res[pos].count;
        res.carry_out.st = pass_res[pos].st;
        res.mark_valid[pos / 8] = 1'b0;
        res.mark_valid[7] = 1'b0;
        res.check[255:224] = '0;
        break;
      end
      res.check[4*pos +: 4] = 4'hF;
      pos += int'(seq[pos].len);
    end
    if (!res.carry_out.cont) res.carry_out.offset = 4'(pos - 64);
    return res;
  endfunction

  function automatic string carry_text(carry_t c);
    if (c.cont) return $sformatf("cont(next %0d count %0d state %h)", c.offset, c.count, c.st);
    return $sformatf("offset %0d", c.offset);
  endfunction

  // Contents of one slot as the fetch port must return them
  typedef struct packed {
    bit         known;
    bit         marks_known;
    bit [511:0] data;
    bit [255:0] marks;
    bit [255:0] check;
    bit [7:0]   mark_valid;
    bit [45:0]  addr;
    bit [1:0]   mode;
    longint     stamp;
    bit         untracked;
  } version_t;

  typedef struct packed {
    bit        valid;
    bit [45:0] addr;
    carry_t    carry;
    bit        slot_valid;
    bit [8:0]  slot;
    bit [1:0]  mode;
    longint    age;
    bit        source_valid;
    bit [8:0]  source_slot;
    bit        paired;
    bit        stale;
  } entry_t;

  typedef struct packed {
    bit [8:0]  slot;
    bit [45:0] addr;
    bit [1:0]  mode;
  } requeue_t;

  class l1i_ref_model;
    version_t versions [SLOTS][$];
    entry_t entries [TABLE_ENTRIES];
    requeue_t requeue [$];
    longint age_count;
    bit last_valid;
    bit [45:0] last_addr;
    bit [1:0] last_mode;
    carry_t last_carry_out;
    bit last_stale;
    bit predecode_enable;
    int unsigned lines_filled;
    int unsigned second_passes;
    int unsigned repredecodes;
    int unsigned carry_hits;
    int unsigned dropped;
    int unsigned inconsistencies;
    carry_t last_carry_in;
    line_result_t last_result;
    bit verbose;

    // Entry whose carry the last carry_for gave by a table hit, -1 for a successor or a miss
    int carry_entry;
    bit carry_stale;

    // Slots whose line lost its table entry
    bit untracked [SLOTS];
    bit [8:0] pending_slots [$];

    function new();
      predecode_enable = 1'b1;
      reset_core();
    endfunction

    function void reset_core();
      foreach (entries[i]) entries[i] = '0;
      requeue.delete();
      // A core reset clears the untracked flags, so those lines read as their rows again
      foreach (untracked[s]) begin
        if (!untracked[s]) continue;
        untracked[s] = 1'b0;
        if (latest(9'(s)).known) begin
          version_t v = latest(9'(s));
          v.untracked = 1'b0;
          v.stamp = PENDING;
          versions[s].push_back(v);
          pending_slots.push_back(9'(s));
        end
      end
      last_valid = 1'b0;
      last_stale = 1'b0;
      lines_filled = 0;
      second_passes = 0;
      repredecodes = 0;
      carry_hits = 0;
      dropped = 0;
    endfunction

    function void flush();
      foreach (entries[i]) entries[i] = '0;
    endfunction

    // Carry table

    function int find(bit [45:0] addr);
      for (int i = 0; i < TABLE_ENTRIES; i++) if (entries[i].valid && entries[i].addr == addr) return i;
      return -1;
    endfunction

    // CARRY_HITS counts only the searches of lines written with predecode enabled
    function carry_t search(bit [45:0] addr);
      int i = find(addr);
      if (i < 0) return '0;
      if (predecode_enable) carry_hits++;
      return entries[i].carry;
    endfunction

    function bit successor(bit [45:0] addr, bit [1:0] mode);
      return last_valid && last_mode == mode && last_addr + 46'd1 == addr;
    endfunction

    // A successor takes the trust of the line before it, a table hit that of the entry
    function carry_t carry_for(bit [45:0] addr, bit [1:0] mode);
      carry_entry = -1;
      carry_stale = 1'b0;
      if (successor(addr, mode)) begin
        carry_stale = last_stale;
        return last_carry_out;
      end
      carry_entry = find(addr);
      if (carry_entry >= 0) carry_stale = entries[carry_entry].stale;
      return search(addr);
    endfunction

    function bit stale_carry();
      return carry_stale;
    endfunction

    // A store that takes a carry from an entry written by a paired decode, and writes a byte of the
    // line below its offset (the next byte of a continuation), changes an instruction that the line
    // before decoded
    function bit store_carried(int e, bit [2:0] chunk, bit [7:0] byte_en);
      if (e < 0 || !entries[e].paired) return 1'b0;
      for (int i = 0; i < 8; i++) begin
        if (byte_en[i] && 8 * int'(chunk) + i < int'(entries[e].carry.offset)) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Its entry no longer matches the stored bytes, and the line before loses its marks
    function void mark_stale(int e, bit [8:0] slot);
      entries[e].stale = 1'b1;
      if (entries[e].source_valid && entries[e].source_slot != slot) mark_untracked(entries[e].source_slot);
      entries[e].source_valid = 1'b0;
      if (verbose) $display("model: entry of %h stale", entries[e].addr);
    endfunction

    // A fill of the slot, also with predecode disabled
    function void release_slot(bit [8:0] slot);
      foreach (entries[k]) begin
        if (!entries[k].valid) continue;
        if (entries[k].slot_valid && entries[k].slot == slot) entries[k].slot_valid = 1'b0;
        if (entries[k].source_valid && entries[k].source_slot == slot) entries[k].source_valid = 1'b0;
      end
    endfunction

    // The rows as stored, which a fetch of an untracked slot sees as cleared (check_fetch)
    function void mark_untracked(bit [8:0] slot);
      version_t v;
      if (untracked[slot]) return;
      untracked[slot] = 1'b1;
      if (versions[slot].size() == 0) return;
      v = latest(slot);
      v.untracked = 1'b1;
      v.stamp = PENDING;
      versions[slot].push_back(v);
      pending_slots.push_back(slot);
      if (verbose) $display("model: slot %0d untracked", slot);
    endfunction

    function int oldest();
      int victim = 0;
      for (int i = 1; i < TABLE_ENTRIES; i++) if (entries[i].age < entries[victim].age) victim = i;
      return victim;
    endfunction

    // The entry replaced for a new one, the one created earliest. A resident line named by it, by
    // its slot or as the source of its carry, becomes untracked, unless it sits in the updating
    // line's own slot.
    function int allocate(bit [45:0] addr, bit [8:0] slot);
      int victim = -1;
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        if (!entries[i].valid) begin
          victim = i;
          break;
        end
      end
      if (victim < 0) begin
        victim = oldest();
        if (entries[victim].slot_valid && entries[victim].slot != slot) mark_untracked(entries[victim].slot);
        if (entries[victim].source_valid && entries[victim].source_slot != slot) mark_untracked(entries[victim].source_slot);
      end
      entries[victim] = '0;
      entries[victim].valid = 1'b1;
      entries[victim].addr = addr;
      entries[victim].age = age_count++;
      return victim;
    endfunction

    // With paired set the line was decoded with its paired successor's bytes, and with stale set it
    // was resolved from a carry it could not trust, so its carry out is stale too
    function void update_table(bit [45:0] addr, bit [8:0] slot, bit [1:0] mode, carry_t carry_in,
                               carry_t carry_out, bit is_fill, bit paired = 1'b0, bit stale = 1'b0);
      int i;
      int i_next;
      bit carried = paired && carry_out.offset != 4'd0;
      if (is_fill) release_slot(slot);
      // An update never replaces its own partner. When the table is full and the partner is the
      // entry created earliest, it counts as created now, ahead of the new entry.
      i = find(addr);
      i_next = find(addr + 46'd1);
      if (entry_count() == TABLE_ENTRIES && (i < 0) != (i_next < 0)) begin
        int partner = i < 0 ? i_next : i;
        if (oldest() == partner) entries[partner].age = age_count++;
      end
      if (i < 0) i = allocate(addr, slot);
      entries[i].carry = carry_in;
      entries[i].slot_valid = 1'b1;
      entries[i].slot = slot;
      entries[i].mode = mode;
      i = find(addr + 46'd1);
      if (i < 0) begin
        i = allocate(addr + 46'd1, slot);
        entries[i].carry = carry_out;
        entries[i].mode = mode;
      end else if (entries[i].carry != carry_out || entries[i].stale != stale) begin
        // A change of trust counts as a change of carry
        entries[i].carry = carry_out;
        if (entries[i].slot_valid) begin
          requeue_t r;
          r.slot = entries[i].slot;
          r.addr = addr + 46'd1;
          r.mode = entries[i].mode;
          requeue.push_back(r);
          if (verbose) $display("model: carry into %h changed to %s stale %0d, slot %0d queued", addr + 46'd1,
                                carry_text(carry_out), stale, r.slot);
        end
      end
      entries[i].stale = stale;
      entries[i].source_valid = carried;
      entries[i].source_slot = slot;
      entries[i].paired = carried;
      resolved(addr, mode, carry_out, stale);
    endfunction

    // The line that a sequential successor takes its carry from
    function void resolved(bit [45:0] addr, bit [1:0] mode, carry_t carry_out, bit stale);
      last_valid = 1'b1;
      last_addr = addr;
      last_mode = mode;
      last_carry_out = carry_out;
      last_stale = stale;
    endfunction

    // A line written with predecode disabled still resolves, for its successor, but writes no entry.
    // Its carry out is lost to the table, so the entry for the next address goes stale and the line
    // that it names is no longer tracked. Carry, slot and source fields stay as they are.
    function void skip_table(bit [45:0] addr, bit [8:0] slot, bit [1:0] mode, carry_t carry_out, bit stale);
      int i = find(addr + 46'd1);
      resolved(addr, mode, carry_out, stale);
      if (i < 0) return;
      entries[i].stale = 1'b1;
      if (entries[i].slot_valid && entries[i].slot != slot) mark_untracked(entries[i].slot);
      if (verbose) $display("model: entry of %h stale after a line written with predecode disabled", addr + 46'd1);
    endfunction

    function line_result_t run_line(bit [511:0] data, bit succ_present, bit [63:0] succ, bit [1:0] mode,
                                    carry_t carry_in);
      line_result_t res = resolve_line(data, succ_present, succ, mode, carry_in);
      if (res.inconsistent) inconsistencies++;
      if (res.second_pass) second_passes++;
      last_carry_in = carry_in;
      last_result = res;
      return res;
    endfunction

    // A line write leaves its slot untracked only where the caller has not cleared the flag
    function void add_version(bit [8:0] slot, bit [511:0] data, line_result_t res, bit [45:0] addr,
                              bit [1:0] mode, longint stamp);
      version_t v = '0;
      v.known = 1'b1;
      v.marks_known = 1'b1;
      v.data = data;
      v.marks = res.marks;
      v.check = res.check;
      v.mark_valid = res.mark_valid;
      v.addr = addr;
      v.mode = mode;
      v.stamp = stamp;
      v.untracked = untracked[slot];
      versions[slot].push_back(v);
    endfunction

    // A later write to the slot resolves with the newest carry, so the slot's queued
    // re-predecodes are dropped. The unit may already have run one, which the
    // counter checks allow for.
    function void drop_queued(bit [8:0] slot);
      requeue_t kept [$];
      foreach (requeue[i]) begin
        if (requeue[i].slot == slot) dropped++;
        else kept.push_back(requeue[i]);
      end
      requeue = kept;
    endfunction

    // Port events

    function void fill(bit [8:0] slot, bit [45:0] addr, bit [1:0] mode, bit [511:0] data, bit succ_present,
                       bit [63:0] succ, longint stamp);
      line_result_t res;
      carry_t c;
      lines_filled++;
      drop_queued(slot);
      untracked[slot] = 1'b0;
      c = carry_for(addr, mode);
      if (!predecode_enable) begin
        release_slot(slot);
        res = resolve_line(data, succ_present, succ, mode, c);
        if (verbose) $display("model: fill slot %0d addr %h with predecode disabled, carry in %s out %s stale %0d", slot,
                              addr, carry_text(c), carry_text(res.carry_out), stale_carry());
        skip_table(addr, slot, mode, res.carry_out, stale_carry());
        res = '0;
        res.check = '1;
        add_version(slot, data, res, addr, mode, stamp);
        return;
      end
      res = run_line(data, succ_present, succ, mode, c);
      if (verbose) $display("model: fill slot %0d addr %h mode %0d succ %0d carry in %s out %s stale %0d", slot, addr,
                            mode, succ_present, carry_text(c), carry_text(res.carry_out), stale_carry());
      if (stale_carry()) begin
        res.mark_valid = '0;
        res.check = '0;
      end
      update_table(addr, slot, mode, c, res.carry_out, 1'b1, succ_present, stale_carry());
      add_version(slot, data, res, addr, mode, stamp);
    endfunction

    function bit has(bit [8:0] slot);
      return versions[slot].size() > 0 && versions[slot][$].known;
    endfunction

    function version_t latest(bit [8:0] slot);
      if (versions[slot].size() == 0) return '0;
      return versions[slot][$];
    endfunction

    // First start in bytes 0 to 14 of a mark image, -1 when none
    function int first_start(version_t v);
      for (int p = 0; p < 15; p++) if (v.marks[4*p]) return p;
      return -1;
    endfunction

    // Would a store take the rule for bytes before the first start
    function bit store_untrusted(bit [8:0] slot, bit [2:0] chunk, bit [7:0] byte_en);
      version_t old = latest(slot);
      bit old_valid = old.mark_valid[0] && old.mark_valid[1];
      int first = first_start(old);
      for (int i = 0; i < 8; i++) begin
        if (!byte_en[i]) continue;
        if (old_valid && first >= 0 && 8 * int'(chunk) + i < first) return 1'b1;
        if (!old_valid && chunk <= 3'd1) return 1'b1;
      end
      return 1'b0;
    endfunction

    function void store(bit [8:0] slot, bit [45:0] addr, bit [2:0] chunk, bit [7:0] byte_en, bit [63:0] data,
                        bit [1:0] mode, longint stamp);
      version_t old = latest(slot);
      bit [511:0] merged = old.data;
      line_result_t res;
      carry_t c = '0;
      bit untrusted = store_untrusted(slot, chunk, byte_en);
      bit carried;
      int first = first_start(old);
      for (int i = 0; i < 8; i++) if (byte_en[i]) merged[64*chunk + 8*i +: 8] = data[8*i +: 8];
      repredecodes++;
      drop_queued(slot);
      untracked[slot] = 1'b0;

      // Successor, then the table, old marks only on a miss
      carry_entry = -1;
      carry_stale = 1'b0;
      if (successor(addr, mode) || find(addr) >= 0) c = carry_for(addr, mode);
      else if (old.mark_valid[0] && old.mark_valid[1] && first >= 0) c.offset = 4'(first);
      carried = store_carried(carry_entry, chunk, byte_en);

      // Predecode disabled: zero marks, and the carried-instruction check still applies
      if (!predecode_enable) begin
        res = resolve_line(merged, 1'b0, '0, mode, c);
        if (verbose) $display("model: store slot %0d addr %h chunk %0d with predecode disabled, carry in %s out %s untrusted %0d carried %0d stale %0d",
                              slot, addr, chunk, carry_text(c), carry_text(res.carry_out), untrusted, carried, stale_carry());
        untrusted = untrusted || carried || stale_carry();
        if (carried) mark_stale(carry_entry, slot);
        skip_table(addr, slot, mode, res.carry_out, untrusted);
        res = '0;
        res.check = '1;
        add_version(slot, merged, res, addr, mode, stamp);
        return;
      end
      res = run_line(merged, 1'b0, '0, mode, c);
      if (verbose) $display("model: store slot %0d addr %h chunk %0d carry in %s out %s untrusted %0d carried %0d stale %0d",
                            slot, addr, chunk, carry_text(c), carry_text(res.carry_out), untrusted, carried, stale_carry());
      untrusted = untrusted || carried || stale_carry();
      if (untrusted) begin
        res.mark_valid = '0;
        res.check = '0;
      end
      update_table(addr, slot, mode, c, res.carry_out, 1'b0, 1'b0, untrusted);
      if (carried) mark_stale(find(addr), slot);
      add_version(slot, merged, res, addr, mode, stamp);
      if (!old.known) versions[slot][$].known = 1'b0;
    endfunction

    // Queued re-predecodes, in order, with those that they queue
    function int drain(longint stamp);
      int n = 0;
      while (requeue.size() > 0) begin
        requeue_t r = requeue.pop_front();
        version_t old = latest(r.slot);
        line_result_t res;
        carry_t c;
        n++;
        repredecodes++;
        if (!old.known) continue;
        if (!predecode_enable) begin
          c = carry_for(r.addr, r.mode);
          res = resolve_line(old.data, 1'b0, '0, r.mode, c);
          skip_table(r.addr, r.slot, r.mode, res.carry_out, stale_carry());
          res = '0;
          res.check = '1;
          add_version(r.slot, old.data, res, r.addr, r.mode, stamp);
          continue;
        end
        // A re-predecode that finds no carry keeps an untracked slot untracked
        if (successor(r.addr, r.mode) || find(r.addr) >= 0) untracked[r.slot] = 1'b0;
        c = carry_for(r.addr, r.mode);
        res = run_line(old.data, 1'b0, '0, r.mode, c);
        if (verbose) $display("model: re-predecode slot %0d addr %h carry in %s out %s stale %0d", r.slot, r.addr,
                              carry_text(c), carry_text(res.carry_out), stale_carry());
        if (stale_carry()) begin
          res.mark_valid = '0;
          res.check = '0;
        end
        update_table(r.addr, r.slot, r.mode, c, res.carry_out, 1'b0, 1'b0, stale_carry());
        add_version(r.slot, old.data, res, r.addr, r.mode, stamp);
      end
      foreach (pending_slots[k]) begin
        foreach (versions[pending_slots[k]][i]) begin
          if (versions[pending_slots[k]][i].stamp == PENDING) versions[pending_slots[k]][i].stamp = stamp;
        end
      end
      pending_slots.delete();
      return n;
    endfunction

    function void forget(bit [8:0] slot, longint stamp);
      version_t v = '0;
      v.stamp = stamp;
      versions[slot].push_back(v);
    endfunction

    // Newest version whose write was accepted at or before stamp
    function version_t lookup(bit [8:0] slot, longint stamp);
      int i = lookup_index(slot, stamp);
      if (i < 0) return '0;
      return versions[slot][i];
    endfunction

    // Its place in the slot's history, -1 when there is none. Versions are kept in
    // the order in which they land, and a store merged into a later fill lands after
    // it although it was accepted first.
    function int lookup_index(bit [8:0] slot, longint stamp);
      for (int i = versions[slot].size() - 1; i >= 0; i--) if (versions[slot][i].stamp <= stamp) return i;
      return -1;
    endfunction

    function int entry_count();
      int n = 0;
      foreach (entries[i]) if (entries[i].valid) n++;
      return n;
    endfunction
  endclass

  // Compare a fetch response with a slot version; empty string when it matches
  function automatic string check_fetch(version_t v, bit half, bit [255:0] data, bit [127:0] marks, bit [3:0] mark_valid,
                                        bit parity_error, bit check_marks);
    bit [255:0] exp_data = v.data[256*half +: 256];
    bit [127:0] exp_marks = v.untracked ? 128'd0 : v.marks[128*half +: 128];
    bit [127:0] mask = v.untracked ? '1 : v.check[128*half +: 128];
    bit [3:0] exp_valid = v.untracked ? 4'd0 : v.mark_valid[4*half +: 4];
    if (data !== exp_data) begin
      for (int i = 0; i < 32; i++) begin
        if (data[8*i +: 8] !== exp_data[8*i +: 8]) begin
          return $sformatf("data byte %0d: expected %h, seen %h", 32*half + i, exp_data[8*i +: 8], data[8*i +: 8]);
        end
      end
    end
    if (parity_error !== 1'b0) return "parity error flagged on a row the unit wrote";
    if (!check_marks || !v.marks_known) return "";
    if (mark_valid !== exp_valid) return $sformatf("mark-valid: expected %b, seen %b", exp_valid, mark_valid);
    for (int k = 0; k < 4; k++) begin
      bit [31:0] slice_mask = mask[32*k +: 32];
      if (!exp_valid[k] && slice_mask != '1) continue;
      for (int i = 0; i < 8; i++) begin
        bit [3:0] m = slice_mask[4*i +: 4];
        if (((marks[32*k + 4*i +: 4] ^ exp_marks[32*k + 4*i +: 4]) & m) != 4'h0) begin
          return $sformatf("marks of byte %0d: expected %h (compared bits %b), seen %h", 32*half + 8*k + i,
                           exp_marks[32*k + 4*i +: 4], m, marks[32*k + 4*i +: 4]);
        end
      end
    end
    return "";
  endfunction

endpackage
