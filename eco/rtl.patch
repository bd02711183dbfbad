--- a/rtl/vte_word_assembler.sv
+++ b/rtl/vte_word_assembler.sv
@@ -193,7 +193,7 @@
       since_sync_q   <= since_sync_d;
       word_valid_q   <= word_valid_d;
       stall_q        <= fill_d > 10'(STALL_FILL);
-      sync_request_q <= since_sync_d >= 6'sd8;
+      sync_request_q <= since_sync_d >= 6'sd4;
     end
   end
 
