diff --git a/tb/l1i_tb.sv b/tb/l1i_tb.sv
index 60a4914..d8b4cd7 100644
--- a/tb/l1i_tb.sv
+++ b/tb/l1i_tb.sv
@@ -29,6 +29,9 @@
 //             with and without successor, in sequential streams, and written and removed by
 //             stores, with class and branch compared at every finished byte.
 //             The decode run ends with these cases, because sign-off takes twelve runs at most.
+//   late_prefix_end  the line-end cases of late_prefix alone: a carried phase 5 in a line of
+//             another mode, 15 bytes consumed at byte 64, and the stored rows of a line that
+//             ends crossing (+case=1 to 3 runs one of them)
 
 `timescale 1ns/1ps
 
@@ -2759,11 +2762,16 @@ module l1i_tb;
     bit [3:0] marks;
     bit [3:0] compared;
     bit [7:0] mark_valid;
+    int last;
+    bit [63:0] starts;
+    bit [31:0] row;
     string what;
   } late_check_t;
   localparam int CHECK_DECODED = 0;
   localparam int CHECK_BYTE = 1;
   localparam int CHECK_MARK_VALID = 2;
+  localparam int CHECK_STARTS = 3;
+  localparam int CHECK_ROW = 4;
   late_check_t late_checks [$];
 
   // Against the model's newest version: mark-valid, the start bit at every byte of a valid slice,
@@ -2797,6 +2805,36 @@ module l1i_tb;
     late_checks.push_back(c);
   endfunction
 
+  // Start bits of bytes first to last, each in a slice with mark-valid set
+  function automatic void expect_starts(bit [8:0] slot, int first, int last, bit [63:0] starts, string what);
+    late_check_t c;
+    c.kind = CHECK_STARTS;
+    c.slot = slot;
+    c.pos = first;
+    c.last = last;
+    c.starts = starts;
+    c.what = what;
+    late_checks.push_back(c);
+  endfunction
+
+  // Mark-valid of one slice, and its whole mark row where mark-valid is set
+  function automatic void expect_row(bit [8:0] slot, int slice, bit [31:0] row, bit valid, string what);
+    late_check_t c;
+    c.kind = CHECK_ROW;
+    c.slot = slot;
+    c.pos = slice;
+    c.row = row;
+    c.mark_valid = 8'(valid);
+    c.what = what;
+    late_checks.push_back(c);
+  endfunction
+
+  function automatic string start_list(bit [63:0] starts, int first, int last);
+    string text = "";
+    for (int p = first; p <= last; p++) if (starts[p]) text = {text, text == "" ? "" : " ", $sformatf("%0d", p)};
+    return text == "" ? "none" : text;
+  endfunction
+
   task automatic late_checker();
     forever begin
       late_check_t c;
@@ -2830,6 +2868,30 @@ module l1i_tb;
           fail($sformatf("%s: mark-valid of slot %0d is %b, expected %b", c.what, c.slot,
                          {r[1].mark_valid, r[0].mark_valid}, c.mark_valid));
         end
+      end else if (c.kind == CHECK_STARTS) begin
+        bit [7:0] valid = {r[1].mark_valid, r[0].mark_valid};
+        bit [63:0] seen;
+        bit [63:0] range = '0;
+        int cleared = -1;
+        for (int p = 0; p < 64; p++) seen[p] = r[p / 32].marks[4 * (p % 32)];
+        for (int p = c.pos; p <= c.last; p++) begin
+          range[p] = 1'b1;
+          if (!valid[p / 8] && cleared < 0) cleared = p / 8;
+        end
+        if (cleared >= 0) begin
+          fail($sformatf("%s: slice %0d of slot %0d has mark-valid clear (mark-valid %b)", c.what, cleared, c.slot,
+                         valid));
+        end else if (((seen ^ c.starts) & range) != 64'd0) begin
+          fail($sformatf("%s: starts of slot %0d in bytes %0d to %0d are at %s, expected at %s", c.what, c.slot, c.pos,
+                         c.last, start_list(seen, c.pos, c.last), start_list(c.starts, c.pos, c.last)));
+        end
+      end else if (c.kind == CHECK_ROW) begin
+        bit [31:0] row = r[c.pos / 4].marks[32 * (c.pos % 4) +: 32];
+        bit valid = r[c.pos / 4].mark_valid[c.pos % 4];
+        if (valid !== c.mark_valid[0] || (c.mark_valid[0] && row !== c.row)) begin
+          fail($sformatf("%s: slice %0d of slot %0d reads marks %h with mark-valid %b, expected %h with mark-valid %b",
+                         c.what, c.pos, c.slot, row, valid, c.row, c.mark_valid[0]));
+        end
       end else if (model.requeue.size() != 0) begin
         fail($sformatf("%s: slot %0d compared while re-predecodes are queued", c.what, c.slot));
       end else if ({r[1].mark_valid, r[0].mark_valid} !== v.mark_valid) begin
@@ -3114,6 +3176,135 @@ module l1i_tb;
     settle(80);
   endtask
 
+  // Line end
+
+  // A in mode 2 ends with 66 D5 and has no paired successor. A+1 comes later in mode 1, then in
+  // mode 0, and takes phase 5 with opsize set from the table, since its mode differs. W has no
+  // effect outside 64-bit code, and 66 gives 05 an immediate of 2 bytes in mode 1 and 4 in mode 0,
+  // so A+1 first starts at 4 or 6.
+  task automatic late_mode_change();
+    for (int m = 1; m >= 0; m--) begin
+      bit [1:0] mode = 2'(m);
+      bit [45:0] a = fresh_addr(2);
+      bit [8:0] s0 = fresh_slot();
+      bit [8:0] s1 = fresh_slot();
+      string name = $sformatf("66 D5 at the end of a mode 2 line, successor later in mode %0d", m);
+      int first = m == 1 ? 4 : 6;
+
+      // First line alone
+      send_line(s0, a, 2'd2, put(nop_line(), 62, '{8'h66, 8'hD5}));
+      settle(40);
+      expect_valid(s0, 8'h7F, {name, ", first line"});
+      expect_decoded(s0, {name, ", first line"});
+      late_wait();
+
+      // Successor in another mode. 78 56 at byte 4 is a branch in mode 1, and byte 6 is a NOP.
+      send_line(s1, a + 46'd1, mode, put(nop_line(), 0, '{8'h08, 8'h05, 8'h34, 8'h12, 8'h78, 8'h56}));
+      settle(40);
+      expect_starts(s1, 0, 6, m == 1 ? 64'h50 : 64'h40, {name, ", second line"});
+      expect_byte(s1, first, 1'b1, 0, m == 1, {name, ", second line"});
+      expect_decoded(s1, {name, ", second line"});
+      late_wait();
+    end
+  endtask
+
+  // Fourteen 2E from byte 49 and D5 at byte 63 in mode 2. The origin at byte 49 has consumed 15
+  // bytes at byte 64, so it finishes invalid (length 15, class 3) instead of crossing, with and
+  // without the paired successor, and X keeps every slice valid and carries offset 0. The case
+  // also runs at PREFIX_BYTES 2 and 3, where a later pass reaches D5 with the same count.
+  task automatic late_count_at_end();
+    bytes_t tail;
+    repeat (14) tail.push_back(8'h2E);
+    tail.push_back(8'hD5);
+    for (int pair = 1; pair >= 0; pair--) begin
+      bit [45:0] x = fresh_addr(2);
+      bit [8:0] s0 = fresh_slot();
+      bit [8:0] s1 = fresh_slot();
+      string name = "fourteen 2E and D5 from byte 49, 15 bytes at byte 64, paired successor";
+      if (!pair) name = "fourteen 2E and D5 from byte 49, 15 bytes at byte 64, successor later";
+
+      // Both lines
+      send_line(s0, x, 2'd2, put(nop_line(), 49, tail));
+      if (!pair) core_cycles(3);
+      send_line(s1, x + 46'd1, 2'd2, put(nop_line(), 0, '{8'h08, 8'h8B, 8'h45, 8'h08, 8'hC3}));
+      settle(40);
+
+      // Invalid origin at byte 49
+      expect_valid(s0, 8'hFF, {name, ", first line"});
+      expect_starts(s0, 0, 63, {14'd0, {50{1'b1}}}, {name, ", first line"});
+      expect_byte(s0, 49, 1'b1, 3, 0, {name, ", first line"});
+
+      // Offset 0, then 08 with ModRM 8B and disp32
+      expect_starts(s1, 0, 6, 64'h41, {name, ", second line"});
+      expect_decoded(s0, {name, ", first line"});
+      expect_decoded(s1, {name, ", second line"});
+      late_wait();
+    end
+  endtask
+
+  // D5 at byte 63, or D5 80 at bytes 62 and 63, in mode 2 with X+1 later. Slice 7 of X has
+  // mark-valid clear before and after X+1 arrives, and slices 0 to 6 hold a NOP start at every
+  // byte. X+1 first starts at 4 or 2.
+  task automatic late_end_rows();
+    for (int k = 0; k < 2; k++) begin
+      bytes_t tail;
+      bytes_t head;
+      bit [45:0] x = fresh_addr(2);
+      bit [8:0] s0 = fresh_slot();
+      bit [8:0] s1 = fresh_slot();
+      string name;
+      int first;
+      if (k == 0) begin
+        tail = '{8'hD5};
+        head = '{8'h08, 8'h8B, 8'h45, 8'h08, 8'hC3};
+        name = "D5 at byte 63, successor later";
+        first = 4;
+      end else begin
+        tail = '{8'hD5, 8'h80};
+        head = '{8'hAF, 8'hC1, 8'hC3};
+        name = "D5 80 at bytes 62 and 63, successor later";
+        first = 2;
+      end
+
+      // First line alone
+      send_line(s0, x, 2'd2, put(nop_line(), 64 - tail.size(), tail));
+      settle(40);
+      for (int i = 0; i < 8; i++) expect_row(s0, i, i < 7 ? {8{4'h1}} : 32'd0, i < 7, {name, ", first line alone"});
+      late_wait();
+
+      // Successor later
+      send_line(s1, x + 46'd1, 2'd2, put(nop_line(), 0, head));
+      settle(40);
+      for (int i = 0; i < 8; i++) expect_row(s0, i, i < 7 ? {8{4'h1}} : 32'd0, i < 7, {name, ", first line"});
+      expect_starts(s1, 0, first, 64'd1 << first, {name, ", second line"});
+      expect_decoded(s0, {name, ", first line"});
+      expect_decoded(s1, {name, ", second line"});
+      late_wait();
+    end
+  endtask
+
+  // All three, or only the one given (1 to 3)
+  task automatic late_end_cases(int only);
+    if (only == 0 || only == 1) late_mode_change();
+    if (only == 0 || only == 2) late_count_at_end();
+    if (only == 0 || only == 3) late_end_rows();
+  endtask
+
+  task automatic run_late_prefix_end();
+    int only = 0;
+    int lines_before = lines_accepted;
+    int fetches_before = fetch_checked;
+    void'($value$plusargs("case=%d", only));
+    fork
+      late_checker();
+    join_none
+    late_end_cases(only);
+    check_all_slots();
+    check_counters(2);
+    $display("late_prefix_end: case %0d, %0d lines, %0d fetches checked", only, lines_accepted - lines_before,
+             fetch_checked - fetches_before);
+  endtask
+
   task automatic run_late_prefix();
     bytes_t insns [$];
     bytes_t heads [$];
@@ -3305,6 +3496,8 @@ module l1i_tb;
       late_wait();
     end
 
+    late_end_cases(0);
+
     check_all_slots();
     check_counters(2);
     $display("late_prefix: %0d lines, %0d stores, %0d fetches checked (%0d with marks)", lines_accepted - lines_before,
@@ -3350,6 +3543,7 @@ module l1i_tb;
       "regs": run_regs();
       "resets": run_resets();
       "late_prefix": run_late_prefix();
+      "late_prefix_end": run_late_prefix_end();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
