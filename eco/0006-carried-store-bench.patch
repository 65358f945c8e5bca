diff --git a/tb/l1i_tb.sv b/tb/l1i_tb.sv
--- a/tb/l1i_tb.sv
+++ b/tb/l1i_tb.sv
@@ -3765,7 +3765,8 @@
     // Stores at the line end of X move the first start of its resident successor: D5 at byte 63
     // to 4, D5 80 at bytes 62 and 63 to 1 (map 1 opcode 08), payload 08 to 6 (map 0 opcode 08
     // with disp32), and NOPs over the pair back to 0. Last, the payload at byte 0 of a paired
-    // successor is overwritten below its first start, so that line is written with mark-valid clear.
+    // successor is overwritten below its first start, so that line is written with mark-valid clear,
+    // and the line before it, whose last instruction took the payload, reads as untracked.
     x = fresh_addr(2);
     a = fresh_addr(2);
     s0 = fresh_slot();
@@ -3820,10 +3821,11 @@
         for (int p = 0; p <= first; p++) expect_byte(s1, p, p == first, -1, -1, {name, ", successor"});
         expect_decoded(s0, name);
         expect_decoded(s1, {name, ", successor"});
-      end else begin
-        expect_decoded(s2, {name, ", first line"});
       end
       late_wait();
+
+      // The checker refuses a slot that the model holds as untracked, so it is fetched here
+      if (step == 4) expect_mark_valid(s2, 8'h00, {name, ", first line"});
     end
 
     late_end_cases(0);
