--- a/model/ccl_model.sv
+++ b/model/ccl_model.sv
@@ -7,6 +7,7 @@
 
   localparam int PIXELS = ROWS * COLUMNS;
   localparam int MAX_ERRORS = 255;
+  localparam bit [15:0] NO_RETURN_CODE = 16'hFFFF;
 
   typedef struct packed {
     bit strong_edge;
@@ -16,8 +17,9 @@
   // ------------------------------------------------------------------------
   // Range word fields
   // ------------------------------------------------------------------------
+  // Release 1.1 reads the all-ones range as no return, whatever return_valid says
   function automatic bit [15:0] stored_range(bit [31:0] word);
-    return word[16] ? word[15:0] : 16'd0;
+    return (word[16] && word[15:0] != NO_RETURN_CODE) ? word[15:0] : 16'd0;
   endfunction
 
   function automatic bit [31:0] range_word(bit [15:0] range, bit valid,
