--- a/tb/vte_tb_pkg.svh
+++ b/tb/vte_tb_pkg.svh
@@ -114,7 +114,7 @@
         end
     endfunction
 
-    // Sync items start between 9 and 17 of the core's words apart, so that 8 to 16
+    // Sync items start between 5 and 16 of the core's words apart, so that 4 to 15
     // words lie between. The first sync after a loss starts a new count.
     function void check_sync_spacing(int c, event_t e);
       int gap;
@@ -129,11 +129,11 @@
       gap = e.core_word - sync_word[c];
       if (e.kind == EVENT_SYNC) begin
         sync_gaps[gap] = sync_gaps.exists(gap) ? sync_gaps[gap] + 1 : 1;
-        if (gap < 9 || gap > 17)
+        if (gap < 5 || gap > 16)
           fail($sformatf("%s core %0d: sync item in core word %0d, %0d words after the sync item of word %0d", name, c,
                          e.core_word, gap - 1, sync_word[c]));
         sync_word[c] = e.core_word;
-      end else if (gap > 17) begin
+      end else if (gap > 16) begin
         fail($sformatf("%s core %0d: item in core word %0d, no sync item since core word %0d", name, c, e.core_word,
                        sync_word[c]));
         sync_word[c] = -1;
--- a/tb/vte_tb_tests.svh
+++ b/tb/vte_tb_tests.svh
@@ -78,10 +78,10 @@
     if (low < 0) low = gap;
     high = gap;
     total += sb.sync_gaps[gap];
-    if (gap > 17) over += sb.sync_gaps[gap];
+    if (gap > 16) over += sb.sync_gaps[gap];
     histogram = {histogram, $sformatf(" %0d:%0d", gap, sb.sync_gaps[gap])};
   end
-  $display("sync distances in core words (%s): %0d intervals, min %0d, max %0d, %0d above 17, histogram%s", sb.name,
+  $display("sync distances in core words (%s): %0d intervals, min %0d, max %0d, %0d above 16, histogram%s", sb.name,
            total, low, high, over, histogram);
 endtask
 
