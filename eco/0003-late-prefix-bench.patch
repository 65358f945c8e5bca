diff --git a/tb/l1i_tb.sv b/tb/l1i_tb.sv
index f9b09ba..44e7d3b 100644
--- a/tb/l1i_tb.sv
+++ b/tb/l1i_tb.sv
@@ -9,7 +9,7 @@
 //   decode    every length at every position, prefix runs, line ends (DR1, DR6, cases 1 and 4),
 //             continuations after an escape, at a SIB and in prefix runs, the pace of carried
 //             passes, every opcode and prefix run at every byte in every mode, with and without
-//             successor
+//             successor, then the cases of late_prefix
 //   carry     stores, re-predecodes and the carry table (DR2, DR4, DR5, cases 2, 3 and 5),
 //             lines held behind carried passes, store, fill and queue orderings on one slot
 //             (F1 to F5, F8), a store for a replaced line behind younger lines, fetches of
@@ -24,6 +24,10 @@
 //             slices 6 and 7
 //   queued_fetch  fetches of slots with a queued re-predecode, compared from the cycle of
 //             the carry table update
+//   late_prefix  the two-byte late prefix at every byte in both maps and every mode, split at
+//             the line end with and without successor, in sequential streams, and written
+//             and removed by stores, with class and branch compared at every finished byte.
+//             The decode run ends with these cases, because sign-off takes twelve runs at most.
 
 `timescale 1ns/1ps
 
@@ -2742,6 +2746,533 @@ module l1i_tb;
     check_all_slots();
   endtask
 
+  // Late prefix
+
+  // Checks of the run late_prefix are queued to late_checker and carried out there one after the
+  // other. Verilator copies a task into every place that calls it, and the bench's C++ grew by
+  // more than half when every case fetched and compared on its own.
+  typedef struct {
+    int kind;
+    bit [8:0] slot;
+    int pos;
+    bit [3:0] marks;
+    bit [3:0] compared;
+    bit [7:0] mark_valid;
+    string what;
+  } late_check_t;
+  localparam int CHECK_DECODED = 0;
+  localparam int CHECK_BYTE = 1;
+  localparam int CHECK_MARK_VALID = 2;
+  late_check_t late_checks [$];
+
+  // Against the model's newest version: mark-valid, the start bit at every byte of a valid slice,
+  // and class and branch wherever the position finished inside the line
+  function automatic void expect_decoded(bit [8:0] slot, string what);
+    late_check_t c;
+    c.kind = CHECK_DECODED;
+    c.slot = slot;
+    c.what = what;
+    late_checks.push_back(c);
+  endfunction
+
+  // Start, class and branch of one byte as the specification gives them (-1 leaves one out)
+  function automatic void expect_byte(bit [8:0] slot, int pos, bit start, int cls, int branch, string what);
+    late_check_t c;
+    c.kind = CHECK_BYTE;
+    c.slot = slot;
+    c.pos = pos;
+    c.compared = {branch >= 0, {2{cls >= 0}}, 1'b1};
+    c.marks = {1'(branch), 2'(cls), start} & c.compared;
+    c.what = what;
+    late_checks.push_back(c);
+  endfunction
+
+  function automatic void expect_valid(bit [8:0] slot, bit [7:0] valid, string what);
+    late_check_t c;
+    c.kind = CHECK_MARK_VALID;
+    c.slot = slot;
+    c.mark_valid = valid;
+    c.what = what;
+    late_checks.push_back(c);
+  endfunction
+
+  task automatic late_checker();
+    forever begin
+      late_check_t c;
+      version_t v;
+      response_t r [2];
+      while (late_checks.size() == 0) core_cycles(1);
+      c = late_checks[0];
+      v = model.latest(c.slot);
+      if (v.untracked) begin
+        fail($sformatf("%s: slot %0d lost its carry table entry before it was compared", c.what, c.slot));
+        void'(late_checks.pop_front());
+        continue;
+      end
+      if (c.kind == CHECK_BYTE) begin
+        fetch_now(c.slot, c.pos >= 32, r[0]);
+        r[1] = r[0];
+      end else begin
+        fetch_now(c.slot, 1'b0, r[0]);
+        fetch_now(c.slot, 1'b1, r[1]);
+      end
+      if (c.kind == CHECK_BYTE) begin
+        bit [3:0] seen = r[0].marks[4 * (c.pos % 32) +: 4];
+        if (r[0].mark_valid[(c.pos % 32) / 8] !== 1'b1) begin
+          fail($sformatf("%s: slice %0d of slot %0d has mark-valid clear", c.what, c.pos / 8, c.slot));
+        end else if (((seen ^ c.marks) & c.compared) != 4'h0) begin
+          fail($sformatf("%s: marks of byte %0d in slot %0d are %h, expected %h (compared bits %b)", c.what, c.pos,
+                         c.slot, seen, c.marks, c.compared));
+        end
+      end else if (c.kind == CHECK_MARK_VALID) begin
+        if ({r[1].mark_valid, r[0].mark_valid} !== c.mark_valid) begin
+          fail($sformatf("%s: mark-valid of slot %0d is %b, expected %b", c.what, c.slot,
+                         {r[1].mark_valid, r[0].mark_valid}, c.mark_valid));
+        end
+      end else if (model.requeue.size() != 0) begin
+        fail($sformatf("%s: slot %0d compared while re-predecodes are queued", c.what, c.slot));
+      end else if ({r[1].mark_valid, r[0].mark_valid} !== v.mark_valid) begin
+        fail($sformatf("%s: mark-valid of slot %0d (line %h mode %0d) is %b, expected %b", c.what, c.slot, v.addr, v.mode,
+                       {r[1].mark_valid, r[0].mark_valid}, v.mark_valid));
+      end else begin
+        for (int p = 0; p < 64; p++) begin
+          bit [3:0] seen = r[p / 32].marks[4 * (p % 32) +: 4];
+          bit [3:0] mask = v.finished[p] ? 4'hF : 4'h1;
+          if (!v.mark_valid[p / 8]) continue;
+          if (((seen ^ v.marks[4*p +: 4]) & mask) != 4'h0) begin
+            fail($sformatf("%s: marks of byte %0d in slot %0d (line %h mode %0d) are %h, expected %h (compared bits %b)",
+                           c.what, p, c.slot, v.addr, v.mode, seen, v.marks[4*p +: 4], mask));
+          end
+        end
+      end
+      void'(late_checks.pop_front());
+    end
+  endtask
+
+  task automatic late_wait();
+    while (late_checks.size() > 0) core_cycles(1);
+  endtask
+
+  // Instructions swept over every byte: 64-bit code in modes 2 and 3 and both maps, then the same
+  // bytes in 16-bit and 32-bit code, where D5 takes an imm8
+  function automatic void sweep_list(output bytes_t insns [$], output bit [1:0] modes [$]);
+    insns.delete();
+    modes.delete();
+    insns.push_back('{8'hD5, 8'h08, 8'hB8, 8'h88, 8'h77, 8'h66, 8'h55, 8'h44, 8'h33, 8'h22, 8'h11});
+    insns.push_back('{8'hD5, 8'h00, 8'hB8, 8'h44, 8'h33, 8'h22, 8'h11});
+    insns.push_back('{8'h48, 8'hD5, 8'h00, 8'hB8, 8'h44, 8'h33, 8'h22, 8'h11});
+    insns.push_back('{8'h66, 8'hD5, 8'h00, 8'hB8, 8'h22, 8'h11});
+    insns.push_back('{8'h66, 8'hD5, 8'h08, 8'hB8, 8'h88, 8'h77, 8'h66, 8'h55, 8'h44, 8'h33, 8'h22, 8'h11});
+    insns.push_back('{8'h48, 8'h66, 8'hD5, 8'h77, 8'hB8, 8'h22, 8'h11});
+    insns.push_back('{8'hD5, 8'h08, 8'h81, 8'hC0, 8'h01, 8'h00, 8'h00, 8'h00});
+    insns.push_back('{8'hD5, 8'h00, 8'hA1, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08});
+    insns.push_back('{8'h67, 8'hD5, 8'h00, 8'hA1, 8'h01, 8'h02, 8'h03, 8'h04});
+    insns.push_back('{8'hD5, 8'h01, 8'hFF, 8'hD0});
+    insns.push_back('{8'hD5, 8'h00, 8'hE8, 8'h10, 8'h00, 8'h00, 8'h00});
+    insns.push_back('{8'hD5, 8'h00, 8'h0F});
+    insns.push_back('{8'hD5, 8'h00, 8'h66});
+    insns.push_back('{8'hD5, 8'h80, 8'hAF, 8'hC1});
+    insns.push_back('{8'hD5, 8'h81, 8'hB6, 8'h04, 8'h4B});
+    insns.push_back('{8'hD5, 8'hFF, 8'h84, 8'h10, 8'h00, 8'h00, 8'h00});
+    insns.push_back('{8'hD5, 8'hC8, 8'hBA, 8'hE0, 8'h05});
+    insns.push_back('{8'hD5, 8'h80, 8'h38, 8'hC0});
+    insns.push_back('{8'hD5, 8'h80, 8'h0F, 8'h94, 8'h24, 8'h00, 8'h01, 8'h00, 8'h00});
+    insns.push_back('{8'hD5, 8'hD5, 8'hD5, 8'h0A});
+    insns.push_back('{8'h66, 8'h67, 8'hF2, 8'hF3, 8'hD5, 8'h08, 8'h8B, 8'h84, 8'h24, 8'h00, 8'h01, 8'h00, 8'h00});
+    insns.push_back('{8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'hD5, 8'h00,
+                      8'h90});
+    insns.push_back('{8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'hD5,
+                      8'h00, 8'h90});
+    foreach (insns[i]) modes.push_back(i % 3 == 2 ? 2'd3 : 2'd2);
+    for (int m = 0; m < 2; m++) begin
+      insns.push_back('{8'hD5, 8'h0A});
+      insns.push_back('{8'hD5, 8'h08, 8'hB8, 8'h88, 8'h77, 8'h66, 8'h55, 8'h44, 8'h33, 8'h22, 8'h11});
+      insns.push_back('{8'hD5, 8'h80, 8'hAF, 8'hC1});
+      repeat (3) modes.push_back(2'(m));
+    end
+  endfunction
+
+  // The instruction over and over after a pad of NOPs, so that over all pads it starts at every
+  // byte of the line. With pair set the next line follows back to back as the paired successor.
+  // Each pad's lines are compared before 16 more fills replace their carry table entries, since a
+  // slot without its entry reads as untracked and its marks could not be compared.
+  task automatic late_sweep(bytes_t insn, bit [1:0] mode, bit pair, string what);
+    int len = insn.size();
+    for (int pad = 0; pad < len; pad++) begin
+      bit [8:0] slots [$];
+      bit [1023:0] stream;
+      bit [45:0] a = fresh_addr(2);
+      for (int i = 0; i < 128; i++) stream[8*i +: 8] = i < pad ? 8'h90 : insn[(i - pad) % len];
+      for (int l = 0; l <= int'(pair); l++) begin
+        slots.push_back(fresh_slot());
+        send_line(slots[$], a + 46'(l), mode, stream[512*l +: 512]);
+      end
+      settle(40);
+      foreach (slots[l]) expect_decoded(slots[l], $sformatf("%s, mode %0d, pad %0d, line %0d", what, mode, pad, l));
+      late_wait();
+    end
+  endtask
+
+  // One late-prefix instruction of compiled 64-bit code, with its length known by construction
+  function automatic bytes_t late_instruction();
+    bytes_t b;
+    bit map1 = pick(2) == 1;
+    bit w = pick(2) == 1;
+    bit opsize = pick(4) == 0;
+    if (opsize) b.push_back(8'h66);
+    // A REX before the pair has no effect
+    if (pick(4) == 0) b.push_back(8'h40 | 8'(pick(16)));
+    b.push_back(8'hD5);
+    b.push_back((8'($urandom) & 8'h77) | (map1 ? 8'h80 : 8'h00) | (w ? 8'h08 : 8'h00));
+    if (!map1) begin
+      case (pick(4))
+        0: begin
+          b.push_back(8'hB8 + 8'(pick(8)));
+          push_imm(b, w ? 8 : opsize ? 2 : 4);
+        end
+        1: begin
+          b.push_back(8'h89);
+          b.push_back(modrm(3, pick(8), pick(8)));
+        end
+        2: begin
+          b.push_back(8'h8B);
+          b.push_back(modrm(1, pick(8), 5 + pick(3)));
+          push_imm(b, 1);
+        end
+        default: begin
+          b.push_back(8'hFF);
+          b.push_back(modrm(3, 2, pick(8)));
+        end
+      endcase
+    end else begin
+      case (pick(3))
+        0: begin
+          b.push_back(8'hAF);
+          b.push_back(modrm(3, pick(8), pick(8)));
+        end
+        1: begin
+          b.push_back(8'h80 + 8'(pick(16)));
+          push_imm(b, 4);
+        end
+        default: begin
+          b.push_back(8'hBA);
+          b.push_back(modrm(3, 4 + pick(4), pick(8)));
+          push_imm(b, 1);
+        end
+      endcase
+    end
+    return b;
+  endfunction
+
+  // Eight sequential lines of compiled code with late-prefix instructions in between. The model's
+  // starts must agree with the generator's boundaries, and the unit's marks with the model's.
+  task automatic late_stream(bit [1:0] mode, int gap, string what);
+    bit [7:0] stream [$];
+    bit is_start [$];
+    bit [8:0] slots [8];
+    bit [45:0] a = fresh_addr(8);
+    while (stream.size() < 64 * 8) begin
+      bytes_t insn;
+      // The generator's compiled code has no 16-bit forms, so 16-bit code takes lengths only
+      if (pick(2) == 0) insn = mode == 2'd0 ? of_length(1 + pick(15), mode) : instruction(mode);
+      else if (mode >= 2'd2) insn = late_instruction();
+      else insn = '{8'hD5, rand_byte()};
+      foreach (insn[i]) begin
+        stream.push_back(insn[i]);
+        is_start.push_back(i == 0);
+      end
+    end
+    for (int l = 0; l < 8; l++) begin
+      bit [511:0] d;
+      for (int i = 0; i < 64; i++) d[8*i +: 8] = stream[64*l + i];
+      slots[l] = fresh_slot();
+      send_line(slots[l], a + 46'(l), mode, d, gap);
+      core_cycles(gap);
+    end
+    settle(40);
+    for (int l = 0; l < 8; l++) begin
+      version_t v = model.latest(slots[l]);
+      for (int p = 0; p < 64; p++) begin
+        if (v.marks[4*p] != is_start[64*l + p]) begin
+          fail($sformatf("%s: model start at byte %0d of line %0d is %b, generator %b", what, p, l, v.marks[4*p],
+                         is_start[64*l + p]));
+          break;
+        end
+      end
+      expect_decoded(slots[l], $sformatf("%s, line %0d", what, l));
+    end
+    late_wait();
+  endtask
+
+  // Instructions split at the line end: the bytes at the end of X, the head of X+1, the mode, the
+  // first start of X+1, class and branch of the instruction, and mark-valid of X without its successor
+  function automatic void line_end_list(output bytes_t tails [$], output bytes_t heads [$], output bit [1:0] modes [$],
+                                        output int firsts [$], output int classes [$], output bit branches [$],
+                                        output bit [7:0] valid [$], output string names [$]);
+    tails = '{'{8'hD5}, '{8'hD5}, '{8'hD5}, '{8'hD5, 8'h80}, '{8'hD5, 8'h08}, '{8'h66, 8'hD5}, '{8'h66, 8'hD5},
+              '{8'h48, 8'hD5}, '{8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'hD5}, '{8'hD5, 8'h80, 8'h84}, '{8'hD5}, '{8'hD5},
+              '{8'h66, 8'h2E}, '{8'h48}, '{8'hD5, 8'h08, 8'h8B}, '{8'hD5, 8'h81, 8'hB6, 8'h04},
+              '{8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'hD5}};
+    heads = '{'{8'h08, 8'h8B, 8'h45, 8'h08, 8'hC3},
+              '{8'h08, 8'h8B, 8'h45, 8'h08, 8'hC3},
+              '{8'h80, 8'hAF, 8'hC1, 8'hC3},
+              '{8'hAF, 8'hC1, 8'hC3},
+              '{8'hB8, 8'h88, 8'h77, 8'h66, 8'h55, 8'h44, 8'h33, 8'h22, 8'h11, 8'hC3},
+              '{8'h00, 8'hB8, 8'h22, 8'h11, 8'hC3},
+              '{8'h08, 8'hB8, 8'h88, 8'h77, 8'h66, 8'h55, 8'h44, 8'h33, 8'h22, 8'h11, 8'hC3},
+              '{8'h00, 8'hB8, 8'h44, 8'h33, 8'h22, 8'h11, 8'hC3},
+              '{8'h00, 8'h90, 8'hC3},
+              '{8'h10, 8'h00, 8'h00, 8'h00, 8'hC3},
+              '{8'h0A, 8'hC3},
+              '{8'h0A, 8'hC3},
+              '{8'hD5, 8'h08, 8'hB8, 8'h88, 8'h77, 8'h66, 8'h55, 8'h44, 8'h33, 8'h22, 8'h11, 8'hC3},
+              '{8'hD5, 8'h00, 8'hB8, 8'h44, 8'h33, 8'h22, 8'h11, 8'hC3},
+              '{8'h45, 8'h08, 8'hC3},
+              '{8'h4B, 8'hC3},
+              '{8'h00, 8'h90, 8'hC3}};
+    modes = '{2'd2, 2'd3, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd1, 2'd0, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2};
+    firsts = '{4, 4, 3, 2, 9, 4, 10, 6, 2, 4, 1, 1, 11, 7, 2, 1, 1};
+    classes = '{0, 0, 1, 1, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 1, 3};
+    branches = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0};
+    // D5 80 84 needs no ModRM, so the pair finishes without its successor. The origin at byte 50
+    // lies in slice 6.
+    valid = '{8'h7F, 8'h7F, 8'h7F, 8'h7F, 8'h7F, 8'h7F, 8'h7F, 8'h7F, 8'h7F, 8'hFF, 8'hFF, 8'hFF, 8'h7F, 8'h7F, 8'h7F,
+              8'h7F, 8'h3F};
+    names = '{"D5 at byte 63", "D5 at byte 63, mode 3", "D5 at byte 63, map 1 payload", "D5 80 at bytes 62 and 63",
+              "D5 08 at bytes 62 and 63", "66 D5 at bytes 62 and 63", "66 D5 at bytes 62 and 63, W set",
+              "48 D5 at bytes 62 and 63", "five prefixes and D5 from byte 58", "D5 80 84 from byte 61",
+              "D5 at byte 63, mode 1", "D5 at byte 63, mode 0", "prefixes at the line end and the pair in the next line",
+              "REX at byte 63 and the pair in the next line", "ModRM of a W pair in the next line",
+              "SIB of a map 1 pair in the next line", "thirteen prefixes and D5 from byte 50, 16 bytes"};
+  endfunction
+
+  // X+1 follows as the paired successor, a few cycles later, or after another line, so that its
+  // carry comes from the pair, the line resolved before it or the table
+  task automatic late_line_end(bytes_t tail, bytes_t head, bit [1:0] mode, int first, int cls, bit branch,
+                               bit [7:0] valid, string what);
+    for (int order = 0; order < 3; order++) begin
+      bit [45:0] a = fresh_addr(2);
+      bit [8:0] s0 = fresh_slot();
+      bit [8:0] s1 = fresh_slot();
+      string name = {what, ", paired successor"};
+      if (order == 1) name = {what, ", successor later"};
+      if (order == 2) name = {what, ", successor after another line"};
+      send_line(s0, a, mode, put(nop_line(), 64 - tail.size(), tail));
+      if (order > 0) core_cycles(3);
+      if (order == 2) send_line(fresh_slot(), fresh_addr(), mode, nop_line());
+      send_line(s1, a + 46'd1, mode, put(nop_line(), 0, head));
+      settle(40);
+      for (int p = 0; p <= first; p++) expect_byte(s1, p, p == first, -1, -1, {name, ", second line"});
+      if (order == 0) expect_byte(s0, 64 - tail.size(), 1'b1, cls, int'(branch), {name, ", first line"});
+      expect_valid(s0, order > 0 ? valid : 8'hFF, {name, ", first line"});
+      expect_decoded(s0, {name, ", first line"});
+      expect_decoded(s1, {name, ", second line"});
+      late_wait();
+    end
+  endtask
+
+  // A store to a resident slot, landed with the re-predecodes that it queues
+  task automatic late_store(bit [8:0] slot, bit [45:0] addr, int chunk, bit [7:0] byte_en, bit [63:0] data,
+                            bit [1:0] mode);
+    send_store(slot, addr, 3'(chunk), byte_en, data, mode);
+    settle(80);
+  endtask
+
+  task automatic run_late_prefix();
+    bytes_t insns [$];
+    bytes_t heads [$];
+    bit [1:0] modes [$];
+    int firsts [$];
+    int classes [$];
+    bit branches [$];
+    bit [7:0] valid [$];
+    string names [$];
+    bit [511:0] line;
+    bit [45:0] a;
+    bit [45:0] x;
+    bit [8:0] s0;
+    bit [8:0] s1;
+    bit [8:0] s2;
+    bit [8:0] s3;
+    int lines_before = lines_accepted;
+    int stores_before = stores_accepted;
+    int fetches_before = fetch_checked;
+    int marks_before = fetch_marks_checked;
+
+    fork
+      late_checker();
+    join_none
+
+    // The specification's example around the boundary of slices 1 and 2, in modes 2 and 3: starts
+    // at bytes 0 to 15 and from 26 on, class 0 everywhere and the branch flag at byte 19
+    line = put(nop_line(), 15, '{8'hD5, 8'h08, 8'hB8, 8'h88, 8'h77, 8'h66, 8'h55, 8'h44, 8'h33, 8'h22, 8'h11});
+    s0 = fresh_slot();
+    s1 = fresh_slot();
+    send_line(s0, fresh_addr(), 2'd2, line);
+    send_line(s1, fresh_addr(), 2'd3, line);
+    settle(40);
+    for (int p = 0; p < 64; p++) begin
+      expect_byte(s0, p, p <= 15 || p >= 26, 0, p == 19, "example at bytes 15 to 25, mode 2");
+      expect_byte(s1, p, p <= 15 || p >= 26, 0, p == 19, "example at bytes 15 to 25, mode 3");
+    end
+    expect_decoded(s0, "example at bytes 15 to 25, mode 2");
+    expect_decoded(s1, "example at bytes 15 to 25, mode 3");
+
+    // D5 0A at byte 10 outside 64-bit code: 2 bytes of class 0
+    for (int m = 0; m < 2; m++) begin
+      s0 = fresh_slot();
+      send_line(s0, fresh_addr(), 2'(m), put(nop_line(), 10, '{8'hD5, 8'h0A}));
+      settle(40);
+      for (int p = 10; p <= 12; p++) begin
+        expect_byte(s0, p, p != 11, p == 10 ? 0 : -1, p == 10 ? 0 : -1, $sformatf("D5 0A at byte 10, mode %0d", m));
+      end
+    end
+    late_wait();
+
+    // Every position of every slice
+    sweep_list(insns, modes);
+    foreach (insns[i]) late_sweep(insns[i], modes[i], 1'(i % 2), $sformatf("sweep %0d", i));
+
+    // The line end, in phases 5 and 6 and after prefixes
+    line_end_list(insns, heads, modes, firsts, classes, branches, valid, names);
+    foreach (insns[i]) late_line_end(insns[i], heads[i], modes[i], firsts[i], classes[i], branches[i], valid[i], names[i]);
+
+    // A line with D5 at byte 63 and no successor, and a resident successor whose predecessor
+    // comes later and queues its re-predecode in phase 5
+    s0 = fresh_slot();
+    send_line(s0, fresh_addr(2), 2'd2, put(nop_line(), 63, '{8'hD5}));
+    x = fresh_addr(2);
+    s1 = fresh_slot();
+    s2 = fresh_slot();
+    send_line(s2, x + 46'd1, 2'd2, put(nop_line(), 0, '{8'h08, 8'h8B, 8'h45, 8'h08, 8'hC3}));
+    settle(40);
+    expect_valid(s0, 8'h7F, "D5 at byte 63 without successor");
+    expect_decoded(s0, "D5 at byte 63 without successor");
+    expect_byte(s2, 0, 1'b1, -1, -1, "successor filled before its predecessor");
+    late_wait();
+    send_line(fresh_slot(), fresh_addr(), 2'd2, nop_line());
+    send_line(s1, x, 2'd2, put(nop_line(), 63, '{8'hD5}));
+    settle(80);
+    for (int p = 0; p <= 4; p++) expect_byte(s2, p, p == 4, -1, -1, "successor re-predecoded in phase 5");
+    expect_decoded(s1, "predecessor of a resident successor");
+    expect_decoded(s2, "successor re-predecoded in phase 5");
+    late_wait();
+
+    // Sequential streams, back to back and with gaps
+    for (int k = 0; k < 5; k++) begin
+      bit [1:0] mode = k < 2 ? 2'd2 : k == 4 ? 2'd3 : 2'(k - 2);
+      late_stream(mode, k % 2 ? 2 : 0, $sformatf("stream %0d in mode %0d", k, mode));
+    end
+
+    // Stores inside a line: D5 00 B8 written at byte 24 (7 bytes), payload 80 at byte 25 (map 1
+    // B8 with SIB and disp8, 6 bytes), 90 over the D5. Then D5 0A in 32-bit code.
+    a = fresh_addr();
+    x = fresh_addr();
+    s0 = fresh_slot();
+    s1 = fresh_slot();
+    send_line(s0, a, 2'd2, nop_line());
+    send_line(s1, x, 2'd1, nop_line());
+    settle(40);
+    for (int step = 0; step < 4; step++) begin
+      string name;
+      case (step)
+        0: begin
+          name = "store writes D5 00 B8 at byte 24";
+          late_store(s0, a, 3, 8'hFF, 64'h9011_2233_44B8_00D5, 2'd2);
+          for (int p = 24; p <= 31; p++) expect_byte(s0, p, p == 24 || p == 31, p == 24 ? 0 : -1, -1, name);
+        end
+        1: begin
+          name = "store changes the payload at byte 25 to 80";
+          late_store(s0, a, 3, 8'h02, 64'h0000_0000_0000_8000, 2'd2);
+          for (int p = 24; p <= 30; p++) expect_byte(s0, p, p == 24 || p == 30, p == 24 ? 1 : -1, -1, name);
+        end
+        2: begin
+          name = "store overwrites D5 at byte 24";
+          late_store(s0, a, 3, 8'h01, 64'h0000_0000_0000_0090, 2'd2);
+          expect_byte(s0, 24, 1'b1, 0, 0, name);
+          expect_byte(s0, 25, 1'b1, 0, 0, name);
+        end
+        default: begin
+          name = "store writes D5 0A at byte 24, mode 1";
+          s0 = s1;
+          late_store(s1, x, 3, 8'h03, 64'h0000_0000_0000_0AD5, 2'd1);
+          for (int p = 24; p <= 26; p++) expect_byte(s1, p, p != 25, -1, -1, name);
+        end
+      endcase
+      expect_decoded(s0, name);
+      late_wait();
+    end
+
+    // Stores at the line end of X move the first start of its resident successor: D5 at byte 63
+    // to 4, D5 80 at bytes 62 and 63 to 1 (map 1 opcode 08), payload 08 to 6 (map 0 opcode 08
+    // with disp32), and NOPs over the pair back to 0. Last, the payload at byte 0 of a paired
+    // successor is overwritten below its first start, so that line is written with mark-valid clear.
+    x = fresh_addr(2);
+    a = fresh_addr(2);
+    s0 = fresh_slot();
+    s1 = fresh_slot();
+    s2 = fresh_slot();
+    s3 = fresh_slot();
+    send_line(s0, x, 2'd2, nop_line());
+    send_line(s1, x + 46'd1, 2'd2, put(nop_line(), 0, '{8'h08, 8'h8B, 8'h45, 8'h08, 8'hC3}));
+    send_line(s2, a, 2'd2, put(nop_line(), 63, '{8'hD5}));
+    send_line(s3, a + 46'd1, 2'd2, put(nop_line(), 0, '{8'h08, 8'h8B, 8'h45, 8'h08, 8'hC3}));
+    settle(40);
+    expect_byte(s1, 0, 1'b1, -1, -1, "successor before the stores");
+    expect_byte(s3, 4, 1'b1, -1, -1, "paired successor before its payload is overwritten");
+    late_wait();
+    for (int step = 0; step < 5; step++) begin
+      string name;
+      int first;
+      bit [7:0] valid = 8'hFF;
+      case (step)
+        0: begin
+          name = "store writes D5 to byte 63";
+          late_store(s0, x, 7, 8'h80, 64'hD500_0000_0000_0000, 2'd2);
+          first = 4;
+          valid = 8'h7F;
+        end
+        1: begin
+          name = "store writes D5 80 to bytes 62 and 63";
+          late_store(s0, x, 7, 8'hC0, 64'h80D5_0000_0000_0000, 2'd2);
+          first = 1;
+          valid = 8'h7F;
+        end
+        2: begin
+          name = "store changes the payload at byte 63 to 08";
+          late_store(s0, x, 7, 8'h80, 64'h0800_0000_0000_0000, 2'd2);
+          first = 6;
+          valid = 8'h7F;
+        end
+        3: begin
+          name = "store overwrites the pair at bytes 62 and 63";
+          late_store(s0, x, 7, 8'hC0, 64'h9090_0000_0000_0000, 2'd2);
+          first = 0;
+        end
+        default: begin
+          name = "store overwrites the payload at byte 0 of the paired successor";
+          late_store(s3, a + 46'd1, 0, 8'h01, 64'h88, 2'd2);
+          expect_valid(s3, 8'h00, name);
+          expect_decoded(s3, name);
+        end
+      endcase
+      if (step < 4) begin
+        expect_valid(s0, valid, name);
+        for (int p = 0; p <= first; p++) expect_byte(s1, p, p == first, -1, -1, {name, ", successor"});
+        expect_decoded(s0, name);
+        expect_decoded(s1, {name, ", successor"});
+      end else begin
+        expect_decoded(s2, {name, ", first line"});
+      end
+      late_wait();
+    end
+
+    check_all_slots();
+    check_counters(2);
+    $display("late_prefix: %0d lines, %0d stores, %0d fetches checked (%0d with marks)", lines_accepted - lines_before,
+             stores_accepted - stores_before, fetch_checked - fetches_before, fetch_marks_checked - marks_before);
+  endtask
+
   // Main sequence
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -2767,7 +3298,10 @@ module l1i_tb;
       "workload": run_workload();
       "random": run_random();
       "fetch": run_fetch();
-      "decode": run_decode();
+      "decode": begin
+        run_decode();
+        run_late_prefix();
+      end
       "crossing": slice6_crossings();
       "queued_fetch": begin
         requeue_fetches(9);
@@ -2777,6 +3311,7 @@ module l1i_tb;
       "admission": run_admission();
       "regs": run_regs();
       "resets": run_resets();
+      "late_prefix": run_late_prefix();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
