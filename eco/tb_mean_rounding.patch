Mean-rounding ECO: the top-level bench marks errors at a mean tie, and at a
non-anchor next to one, and checks the crafted ties of case extremes against
mean_int after both ECOs. The unit bench reference rounds half away from
zero, with negative ties leading.

--- a/tb/epn_tb.sv
+++ b/tb/epn_tb.sv
@@ -213,7 +213,7 @@
     logic [16:0]   case_slot [0:4*LANE_SLOTS];
     logic [38:0]   case_res  [0:4*LANE_SLOTS];
     logic [6:0]    case_idx  [0:4*LANE_SLOTS];
-    logic [13:0]   case_mean [0:4*LANE_SLOTS];
+    logic [16:0]   case_mean [0:4*LANE_SLOTS];
 
     // Half-point ties of the head means, by channel
     string         tie_name [0:63];
@@ -330,6 +330,42 @@
         return no;
     endfunction
 
+    // Mean ties. A mean file sets bit 15 where the head mean lies half way
+    // between two integers, and such a mean_int rounds away from zero.
+    function automatic int lane_slot(input int position, input int channel);
+        return LANE_SLOTS * (channel / 16) + 16 * position + channel % 16;
+    endfunction
+
+    function automatic string mean_tie(input int position, input int channel);
+        int mean_int;
+        if (!case_mean[lane_slot(position, channel)][15])
+            return "";
+        mean_int = int'($signed(case_mean[lane_slot(position, channel)][12:0]));
+        if (mean_int < 0)
+            return $sformatf(" (mean tie -%0d.5)", -mean_int - 1);
+        return $sformatf(" (mean tie +%0d.5)", mean_int - 1);
+    endfunction
+
+    // The context of a non-anchor reads the latents of its edge neighbours,
+    // so a wrong latent at a tie there can change any of its outputs.
+    function automatic string next_to_mean_tie(input int position);
+        int rows;
+        int cols;
+        if (order_anchor[position])
+            return "";
+        for (int p = 0; p < case_positions; p++) begin
+            rows = order_row[p] - order_row[position];
+            cols = order_col[p] - order_col[position];
+            if (rows * rows + cols * cols == 1) begin
+                for (int channel = 0; channel < 64; channel++) begin
+                    if (case_mean[lane_slot(p, channel)][15])
+                        return $sformatf(" (next to a mean tie at row %0d col %0d)", order_row[p], order_col[p]);
+                end
+            end
+        end
+        return "";
+    endfunction
+
     function automatic string response_name(input logic error);
         if (error === 1'b1)
             return "ERROR";
@@ -476,9 +512,9 @@
         if (value !== expected) begin
             position = index / 16;
             channel  = 16 * lane + index % 16;
-            fail($sformatf("lane %0d result %0d (position %0d row %0d col %0d channel %0d, index %0d mean %0d): got symbol %0d start %0d freq %0d, expected symbol %0d start %0d freq %0d",
+            fail($sformatf("lane %0d result %0d (position %0d row %0d col %0d channel %0d, index %0d mean %0d)%s: got symbol %0d start %0d freq %0d, expected symbol %0d start %0d freq %0d",
                            lane, index, position, order_row[position], order_col[position], channel,
-                           case_idx[slot][5:0], $signed(case_mean[slot][12:0]),
+                           case_idx[slot][5:0], $signed(case_mean[slot][12:0]), next_to_mean_tie(position),
                            value[37:32], value[31:16], value[15:0],
                            expected[37:32], expected[31:16], expected[15:0]));
         end
@@ -511,12 +547,13 @@
     // ========================================================================
     // Latent sink
     // ========================================================================
-    // After the first wrong channel of a beat only half-point ties are
-    // reported, so that a rounding fault shows on every tie.
+    // After the first wrong channel of a beat only ties are reported, so
+    // that a rounding fault shows on every tie.
     task automatic check_latent(input int beat, input logic [255:0] value);
         int           position;
         int           channel;
         logic         reported;
+        string        tie;
         logic [255:0] expected;
         if (beat >= image_beats) begin
             fail($sformatf("latent beat %0d beyond the %0d beats of the image", beat, image_beats));
@@ -528,11 +565,13 @@
             reported = 1'b0;
             for (int i = 0; i < 32; i++) begin
                 channel = 32 * (beat % 2) + i;
-                if (value[8*i +: 8] !== expected[8*i +: 8] && (!reported || tie_name[channel] != "")) begin
-                    fail($sformatf("latent position %0d (row %0d col %0d %s) channel %0d%s: got %0d, expected %0d",
+                tie     = mean_tie(position, channel);
+                if (value[8*i +: 8] !== expected[8*i +: 8] && (!reported || tie_name[channel] != "" || tie != "")) begin
+                    fail($sformatf("latent position %0d (row %0d col %0d %s) channel %0d%s%s: got %0d, expected %0d",
                                    position, order_row[position], order_col[position],
                                    choose(order_anchor[position], "anchor", "non-anchor"), channel,
                                    choose(tie_name[channel] != "", {" (half-point ", tie_name[channel], ")"}, ""),
+                                   choose(tie != "", tie, next_to_mean_tie(position)),
                                    $signed(value[8*i +: 8]), $signed(expected[8*i +: 8])));
                     reported = 1'b1;
                 end
@@ -1416,9 +1455,11 @@
                 fail($sformatf("case extremes misses a crafted value: mean +2048 %b, mean -2048 %b, index 0 %b, index 63 %b",
                                top_mean, bottom_mean, low_index, high_index));
 
-            // Half-point ties in mean steps, and mean_int when the shift
-            // rounds half away from zero. Half up gives one more at -8.5,
-            // -24.5 and -40.5.
+            // Ties of the shift and of the mean rounding in mean steps, and
+            // mean_int after both rounding ECOs. Release 1.0 gives one more
+            // at -8.25, -7.5, -8, -24, -40 and -32760, and the frozen design
+            // also at -8.5, -24.5 and -40.5. The ends saturate every latent,
+            // so only the unit bench sees -32760.
             add_tie( 3, "-8.5 at shift 1",    -1);
             add_tie( 5, "-8.5 at shift 10",   -1);
             add_tie(36, "-8.5 at shift 32",   -1);
@@ -1432,14 +1473,19 @@
             add_tie(54, "+7.5 at shift 1",     1);
             add_tie( 7, "+23.5 at shift 12",   2);
             add_tie(23, "+39.5 at shift 26",   3);
-            add_tie(39, "-8.25 at shift 2",    0);
+            add_tie(39, "-8.25 at shift 2",   -1);
             add_tie(55, "-8.75 at shift 2",   -1);
-            add_tie(34, "-8 at shift 0",       0);
+            add_tie(25, "-7.5 at shift 1",    -1);
+            add_tie( 9, "-7 at shift 0",       0);
+            add_tie(34, "-8 at shift 0",      -1);
             add_tie(18, "+8 at shift 0",       1);
-            add_tie( 8, "-24 at shift 0",     -1);
+            add_tie( 8, "-24 at shift 0",     -2);
             add_tie(40, "+24 at shift 0",      2);
-            add_tie(24, "-40 at shift 0",     -2);
+            add_tie(24, "-40 at shift 0",     -3);
             add_tie(56, "+40 at shift 0",      3);
+            add_tie(41, "-32760 at shift 0",  -2048);
+            add_tie(57, "-32759 at shift 0",  -2047);
+            add_tie(16, "+32760 at shift 0",   2048);
             foreach (tie_name[channel]) begin
                 for (int p = 0; tie_name[channel] != "" && p < case_positions; p++) begin
                     int slot;
--- a/tb/unit/tb_epn_mean_round.sv
+++ b/tb/unit/tb_epn_mean_round.sv
@@ -13,14 +13,17 @@
         .mean_int (mean_int)
     );
 
+    // A negative tie rounds away from zero, so a negative mean takes a bias
+    // of 7.
     function automatic longint reference(input longint value);
         begin
-            return (value + 8) >>> 4;
+            return (value + ((value < 0) ? 7 : 8)) >>> 4;
         end
     endfunction
 
     integer errors;
     integer checked;
+    integer off_tie;
 
     task automatic check(input int value, input int expected);
         begin
@@ -29,6 +32,8 @@
             checked = checked + 1;
             if (mean_int !== 13'(expected)) begin
                 errors = errors + 1;
+                if ((value & 15) != 8)
+                    off_tie = off_tie + 1;
                 if (errors <= 10) begin
                     $display("FAIL mean %0d: mean_int %0d, expected %0d", value, $signed(mean_int), expected);
                 end
@@ -41,20 +46,28 @@
     initial begin
         errors  = 0;
         checked = 0;
+        off_tie = 0;
 
-        // Range ends and ties
-        check(32759, 2047);
+        // Negative ties lead, so that they are the first failures printed
+        check(-8, -1);
+        check(-24, -2);
+        check(-40, -3);
+        check(-32760, -2048);
+
+        // Positive ties, neighbours and range ends
+        check(8, 1);
+        check(24, 2);
         check(32760, 2048);
-        check(32767, 2048);
-        check(-32768, -2048);
-        check(-32761, -2048);
-        check(-32760, -2047);
         check(7, 0);
-        check(8, 1);
-        check(-8, 0);
+        check(-7, 0);
         check(-9, -1);
-        check(-24, -1);
+        check(-23, -1);
         check(-25, -2);
+        check(32759, 2047);
+        check(32767, 2048);
+        check(-32759, -2047);
+        check(-32761, -2048);
+        check(-32768, -2048);
 
         // Every mean against the reference
         for (value = -32768; value < 32768; value = value + 1) begin
@@ -65,7 +78,7 @@
             $display("PASS tb_epn_mean_round: %0d values checked", checked);
             $finish;
         end else begin
-            $display("FAIL tb_epn_mean_round: %0d errors in %0d values", errors, checked);
+            $display("FAIL tb_epn_mean_round: %0d errors in %0d values, %0d of them off a tie", errors, checked, off_tie);
             $fatal(1);
         end
     end
