Rounding ECO: directed half-point ties in the top-level bench (case extremes,
with the case folder as the plusarg +cases=DIR, default tests/cases) and a
unit bench reference that rounds half away from zero, with ties leading.

--- a/tb/epn_tb.sv
+++ b/tb/epn_tb.sv
@@ -215,6 +215,10 @@
     logic [6:0]    case_idx  [0:4*LANE_SLOTS];
     logic [13:0]   case_mean [0:4*LANE_SLOTS];
 
+    // Half-point ties of the head means, by channel
+    string         tie_name [0:63];
+    int            tie_mean [0:63];
+
     // Decode order of the current image
     int            order_row    [0:MAX_POSITIONS-1];
     int            order_col    [0:MAX_POSITIONS-1];
@@ -507,8 +511,12 @@
     // ========================================================================
     // Latent sink
     // ========================================================================
+    // After the first wrong channel of a beat only half-point ties are
+    // reported, so that a rounding fault shows on every tie.
     task automatic check_latent(input int beat, input logic [255:0] value);
         int           position;
+        int           channel;
+        logic         reported;
         logic [255:0] expected;
         if (beat >= image_beats) begin
             fail($sformatf("latent beat %0d beyond the %0d beats of the image", beat, image_beats));
@@ -517,13 +525,16 @@
         expected = case_lat[beat][255:0];
         if (value !== expected) begin
             position = beat / 2;
+            reported = 1'b0;
             for (int i = 0; i < 32; i++) begin
-                if (value[8*i +: 8] !== expected[8*i +: 8]) begin
-                    fail($sformatf("latent position %0d (row %0d col %0d %s) channel %0d: got %0d, expected %0d",
+                channel = 32 * (beat % 2) + i;
+                if (value[8*i +: 8] !== expected[8*i +: 8] && (!reported || tie_name[channel] != "")) begin
+                    fail($sformatf("latent position %0d (row %0d col %0d %s) channel %0d%s: got %0d, expected %0d",
                                    position, order_row[position], order_col[position],
-                                   choose(order_anchor[position], "anchor", "non-anchor"),
-                                   32 * (beat % 2) + i, $signed(value[8*i +: 8]), $signed(expected[8*i +: 8])));
-                    break;
+                                   choose(order_anchor[position], "anchor", "non-anchor"), channel,
+                                   choose(tie_name[channel] != "", {" (half-point ", tie_name[channel], ")"}, ""),
+                                   $signed(value[8*i +: 8]), $signed(expected[8*i +: 8])));
+                    reported = 1'b1;
                 end
             end
         end
@@ -1092,7 +1103,9 @@
         static task automatic read_case(input string name);
             string folder;
             int    slots;
-            folder    = {"tests/cases/", name, "/"};
+            if (!$value$plusargs("cases=%s", folder))
+                folder = "tests/cases";
+            folder    = {folder, "/", name, "/"};
             case_name = name;
 
             // Sizes
@@ -1402,11 +1415,52 @@
             if (!(top_mean && bottom_mean && low_index && high_index))
                 fail($sformatf("case extremes misses a crafted value: mean +2048 %b, mean -2048 %b, index 0 %b, index 63 %b",
                                top_mean, bottom_mean, low_index, high_index));
+
+            // Half-point ties in mean steps, and mean_int when the shift
+            // rounds half away from zero. Half up gives one more at -8.5,
+            // -24.5 and -40.5.
+            add_tie( 3, "-8.5 at shift 1",    -1);
+            add_tie( 5, "-8.5 at shift 10",   -1);
+            add_tie(36, "-8.5 at shift 32",   -1);
+            add_tie(52, "-8.5 at shift 43",   -1);
+            add_tie(21, "-24.5 at shift 2",   -2);
+            add_tie(53, "-24.5 at shift 15",  -2);
+            add_tie(37, "-24.5 at shift 20",  -2);
+            add_tie( 6, "-40.5 at shift 1",   -3);
+            add_tie(22, "-40.5 at shift 9",   -3);
+            add_tie(38, "-40.5 at shift 38",  -3);
+            add_tie(54, "+7.5 at shift 1",     1);
+            add_tie( 7, "+23.5 at shift 12",   2);
+            add_tie(23, "+39.5 at shift 26",   3);
+            add_tie(39, "-8.25 at shift 2",    0);
+            add_tie(55, "-8.75 at shift 2",   -1);
+            add_tie(34, "-8 at shift 0",       0);
+            add_tie(18, "+8 at shift 0",       1);
+            add_tie( 8, "-24 at shift 0",     -1);
+            add_tie(40, "+24 at shift 0",      2);
+            add_tie(24, "-40 at shift 0",     -2);
+            add_tie(56, "+40 at shift 0",      3);
+            foreach (tie_name[channel]) begin
+                for (int p = 0; tie_name[channel] != "" && p < case_positions; p++) begin
+                    int slot;
+                    slot = LANE_SLOTS * (channel / 16) + 16 * p + channel % 16;
+                    if ($signed(case_mean[slot][12:0]) != tie_mean[channel]) begin
+                        fail($sformatf("case extremes: half-point %s on channel %0d has mean_int %0d at position %0d, expected %0d",
+                                       tie_name[channel], channel, $signed(case_mean[slot][12:0]), p, tie_mean[channel]));
+                        break;
+                    end
+                end
+            end
             load_memories();
             free_flow();
             run_image();
         endtask
 
+        static task automatic add_tie(input int channel, input string name, input int mean);
+            tie_name[channel] = name;
+            tie_mean[channel] = mean;
+        endtask
+
         static task automatic test_backpressure();
             int waits_before;
             power_on_reset();
--- a/tb/unit/tb_epn_requant.sv
+++ b/tb/unit/tb_epn_requant.sv
@@ -50,8 +50,12 @@
         longint rounded;
         begin
             product = longint'($signed(acc)) * longint'({16'd0, mult});
+            // The shift rounds half away from zero, so a negative tie
+            // takes the larger magnitude.
             if (shift == 0) begin
                 rounded = product;
+            end else if (product < 0) begin
+                rounded = (product + (64'sd1 <<< (shift - 1)) - 64'sd1) >>> shift;
             end else begin
                 rounded = (product + (64'sd1 <<< (shift - 1))) >>> shift;
             end
@@ -85,6 +89,9 @@
     reg  [15:0] expect_value [0:HISTORY-1];
     reg  [1:0]  expect_mode  [0:HISTORY-1];
     reg  [7:0]  expect_tag   [0:HISTORY-1];
+    reg  [31:0] expect_acc   [0:HISTORY-1];
+    reg  [15:0] expect_mult  [0:HISTORY-1];
+    reg  [5:0]  expect_shift [0:HISTORY-1];
 
     integer cycle;
     integer checked;
@@ -113,8 +120,9 @@
                 if (out_value !== expect_value[slot] || out_mode !== expect_mode[slot] || out_tag !== expect_tag[slot]) begin
                     errors = errors + 1;
                     if (errors <= 10) begin
-                        $display("FAIL cycle %0d: value %h mode %0d tag %h, expected %h mode %0d tag %h",
-                                 cycle, out_value, out_mode, out_tag,
+                        $display("FAIL cycle %0d: acc %0d mult %0d shift %0d: value %h mode %0d tag %h, expected %h mode %0d tag %h",
+                                 cycle, $signed(expect_acc[slot]), expect_mult[slot], expect_shift[slot],
+                                 out_value, out_mode, out_tag,
                                  expect_value[slot], expect_mode[slot], expect_tag[slot]);
                     end
                 end
@@ -126,6 +134,9 @@
         expect_value[slot] = reference(in_acc, in_mult, in_shift, in_mode);
         expect_mode[slot]  = in_mode;
         expect_tag[slot]   = in_tag;
+        expect_acc[slot]   = in_acc;
+        expect_mult[slot]  = in_mult;
+        expect_shift[slot] = in_shift;
 
         // A reset edge clears every stage, including the entry just pushed.
         if (!rst_n) begin
@@ -235,6 +246,15 @@
         @(negedge clk);
         rst_n = 1'b1;
 
+        // Half-point ties of the rounding ECO lead, so that they are the
+        // first failures printed
+        for (s = 0; s <= 16; s = (s < 2) ? s + 1 : s + 7) begin
+            for (odd = -5; odd <= 5; odd = odd + 2) begin
+                send(odd, (s == 0) ? 1 : (1 << (s - 1)), s, 1);
+            end
+        end
+        idle(3);
+
         // Directed corners
         for (a = 0; a < 9; a = a + 1) begin
             for (m = 0; m < 5; m = m + 1) begin
