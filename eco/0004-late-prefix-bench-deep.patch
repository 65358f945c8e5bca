diff --git a/tb/l1i_tb.sv b/tb/l1i_tb.sv
index 44e7d3b..60a4914 100644
--- a/tb/l1i_tb.sv
+++ b/tb/l1i_tb.sv
@@ -24,9 +24,10 @@
 //             slices 6 and 7
 //   queued_fetch  fetches of slots with a queued re-predecode, compared from the cycle of
 //             the carry table update
-//   late_prefix  the two-byte late prefix at every byte in both maps and every mode, split at
-//             the line end with and without successor, in sequential streams, and written
-//             and removed by stores, with class and branch compared at every finished byte.
+//   late_prefix  the two-byte late prefix at every byte in both maps and every mode, every
+//             opcode of both maps behind it at window bytes 12 and 13, split at the line end
+//             with and without successor, in sequential streams, and written and removed by
+//             stores, with class and branch compared at every finished byte.
 //             The decode run ends with these cases, because sign-off takes twelve runs at most.
 
 `timescale 1ns/1ps
@@ -3071,6 +3072,41 @@ module l1i_tb;
     end
   endtask
 
+  // Every opcode of both maps behind a late prefix that follows three or four prefixes, so that the
+  // opcode is window byte 12 or 13, which no other encoding reaches within one pass. A line holds
+  // three of them, at positions 6 or 7 of slices 0, 2 and 4 or of slices 1, 3 and 5, each followed
+  // by C0 and NOPs. Lines are compared in groups of eight, before their table entries are replaced.
+  task automatic late_deep();
+    bit [8:0] slots [$];
+    for (int first = 0; first < 3 * 512; first += 3) begin
+      bit [511:0] line = nop_line();
+      int group = first / 3;
+      for (int k = 0; k < 3; k++) begin
+        int item = first + k;
+        int placement = item / 512;
+        bit [7:0] opcode = 8'(item);
+        bit map1 = item % 512 >= 256;
+        bytes_t insn;
+        repeat (placement == 1 ? 3 : 4) insn.push_back(8'h2E);
+        insn.push_back(8'hD5);
+        insn.push_back({map1, 3'd0, opcode[0], 3'd0});
+        insn.push_back(opcode);
+        insn.push_back(8'hC0);
+        line = put(line, 8 * (2 * k + group % 2) + (placement == 0 ? 6 : 7), insn);
+      end
+      slots.push_back(fresh_slot());
+      send_line(slots[$], fresh_addr(), 2'(2 + group % 2), line);
+      if (slots.size() == 8 || first + 3 >= 3 * 512) begin
+        settle(40);
+        foreach (slots[i]) begin
+          expect_decoded(slots[i], $sformatf("late prefix deep in the window, line %0d", group - slots.size() + 1 + i));
+        end
+        late_wait();
+        slots.delete();
+      end
+    end
+  endtask
+
   // A store to a resident slot, landed with the re-predecodes that it queues
   task automatic late_store(bit [8:0] slot, bit [45:0] addr, int chunk, bit [7:0] byte_en, bit [63:0] data,
                             bit [1:0] mode);
@@ -3158,6 +3194,8 @@ module l1i_tb;
     expect_decoded(s2, "successor re-predecoded in phase 5");
     late_wait();
 
+    late_deep();
+
     // Sequential streams, back to back and with gaps
     for (int k = 0; k < 5; k++) begin
       bit [1:0] mode = k < 2 ? 2'd2 : k == 4 ? 2'd3 : 2'(k - 2);
