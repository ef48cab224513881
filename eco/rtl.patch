--- a/rtl/rake_combiner.sv
+++ b/rtl/rake_combiner.sv
@@ -833,6 +833,18 @@
     end
   end
 
+  // symmetric soft symbols
+  // A value of -32768 in a symbol beat leaves as -32767. Headers take the other arm of
+  // the entry select, and the write-back reads read_word itself.
+  function automatic logic [63:0] symmetric(input logic [63:0] word);
+    symmetric = word;
+    for (int value = 0; value < 4; value++) begin
+      if (word[16*value+15] && word[16*value+1 +: 14] == 14'd0) begin
+        symmetric[16*value] = 1'b1;
+      end
+    end
+  endfunction
+
   // beat queue ahead of the port
   // Occupancy comes from wrap-bit pointers, so sym_tready only steps the read
   // pointer and the output register.
@@ -869,7 +881,7 @@
     );
 
     always_ff @(posedge entry_clk) begin
-      data <= commit ? header : read_word;
+      data <= commit ? header : symmetric(read_word);
       last <= ~commit & token_last[3];
     end
 
