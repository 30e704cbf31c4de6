--- a/rtl/part/epn_requant.v
+++ b/rtl/part/epn_requant.v
@@ -73,9 +73,13 @@
     // ------------------------------------------------------------------------
     // Rounding increment
     // ------------------------------------------------------------------------
-    // Round half up adds half of the last kept bit. Shifts of 48 and more
-    // are cleared after the shifter, so their increment is not needed.
-    wire [46:0] round_increment = (product_shift == 6'd0) ? 47'd0 : (47'd1 << (product_shift - 6'd1));
+    // Round half away from zero adds half of the last kept bit, less one
+    // for a negative product, so that a negative tie shifts down to the
+    // larger magnitude. Shifts of 48 and more are cleared after the
+    // shifter, so their increment is not needed.
+    wire [46:0] round_half      = (product_shift == 6'd0) ? 47'd0 : (47'd1 << (product_shift - 6'd1));
+    wire        round_negative  = product[47] && (product_shift != 6'd0);
+    wire [46:0] round_increment = round_half - {46'd0, round_negative};
 
     reg               rounded_valid;
     reg signed [48:0] rounded;
