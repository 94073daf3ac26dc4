--- a/rtl/ccl_range_input.sv
+++ b/rtl/ccl_range_input.sv
@@ -63,10 +63,11 @@
     end
   end
 
+  // The all-ones range is a no-return code from release 1.1 on
   always_ff @(posedge clk) begin
     if (rng_ready) begin
       capture_range   <= rng_data[15:0];
-      capture_return  <= rng_data[16];
+      capture_return  <= rng_data[16] & ~&rng_data[15:0];
       capture_start   <= rng_data[17];
       capture_row_end <= rng_data[18];
     end
