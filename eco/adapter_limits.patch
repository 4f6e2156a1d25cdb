# ============================================================================
# adapter_limits.patch : trim ceiling, floor sign, correlation range, lane reset
# ============================================================================

--- a/rtl/fir_mac_lane.sv
+++ b/rtl/fir_mac_lane.sv
@@ -86,9 +86,17 @@
     logic signed [SUM_BITS-1:0]                   sum_total;
     logic        [SUM_BITS-47:0]                  sum_top;
 
+    // The lane's gate stays open during reset, as every gate in front of
+    // registers with a reset does. A two-state simulator sees no edge on a
+    // reset held from time zero, so a closed gate would leave the slot
+    // counters at their start values.
+    logic resetting;
+
+    assign resetting = !rst_n;
+
     clock_gate u_lane_gate (
         .clk       (clk),
-        .enable    (lane_enable),
+        .enable    (lane_enable || resetting),
         .scan_en   (scan_en),
         .gated_clk (lane_clk)
     );
--- a/rtl/gain_adapter.sv
+++ b/rtl/gain_adapter.sv
@@ -109,6 +109,8 @@
     logic        collecting;
     logic [39:0] sum_base;
     logic [39:0] addend;
+    logic [39:0] sum_raw;
+    logic        sum_overflow;
     logic [39:0] sum_new;
     logic        flag_new;
     logic [8:0]  count_plus;
@@ -147,10 +149,14 @@
 
     assign collecting = active_in || starting;
 
-    // Sum of the field times the delayed tone
-    assign sum_base = starting ? 40'd0 : ring_sum[0];
-    assign addend   = {{8{field_value[31]}}, field_value} ^ {40{!tone_positive}};
-    assign sum_new  = sum_base + addend + {39'd0, !tone_positive};
+    // Sum of the field times the delayed tone. A window of 256 frames can
+    // reach +2^39, one past the 40-bit range, so a sum that carries into the
+    // sign from two positive terms saturates.
+    assign sum_base     = starting ? 40'd0 : ring_sum[0];
+    assign addend       = {{8{field_value[31]}}, field_value} ^ {40{!tone_positive}};
+    assign sum_raw      = sum_base + addend + {39'd0, !tone_positive};
+    assign sum_overflow = !sum_base[39] && !addend[39] && sum_raw[39];
+    assign sum_new      = sum_overflow ? 40'h7F_FFFF_FFFF : sum_raw;
     assign flag_new = (!starting && ring_flag[0]) || field_flag;
 
     assign count_plus    = (starting ? 9'd0 : ring_count[0]) + 9'd1;
@@ -283,7 +289,9 @@
         end
     end
 
-    // Stage 2: both sides of the floor test and error against the target
+    // Stage 2: both sides of the floor test and error against the target.
+    // A correlation of 0 or more passes the negative side outright, since
+    // its 33-bit sum with a floor above 2^31 can wrap negative.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             compare_valid       <= 1'b0;
@@ -296,7 +304,7 @@
             compare_axis        <= result_axis;
             compare_flag        <= result_flag;
             under_floor         <= $signed({result_value[31], result_value}) < $signed({1'b0, adapt_floor});
-            over_negative_floor <= $signed({result_value[31], result_value}) + $signed({1'b0, adapt_floor}) > 33'sd0;
+            over_negative_floor <= !result_value[31] || $signed({result_value[31], result_value}) + $signed({1'b0, adapt_floor}) > 33'sd0;
         end
     end
 
--- a/rtl/trim_registers.sv
+++ b/rtl/trim_registers.sv
@@ -200,11 +200,12 @@
     // The floor is applied before the ceiling, so TRIM_MAX wins when the
     // two limits cross. Both limits are tested on the sum side by side,
     // since floor, ceiling and clamp test in a row missed the period at the
-    // slow corner. Any result other than the sum is a clamp.
+    // slow corner. Any result other than the sum is a clamp. A step up past
+    // 0xFFFF sets bit 16, which lies above every ceiling.
     assign step_sum       = request_up ? {2'b00, step_current} + {6'd0, adapt_step} : {2'b00, step_current} - {6'd0, adapt_step};
     assign limits_crossed = trim_min > trim_max;
     assign step_below     = $signed(step_sum) < $signed({2'b00, trim_min});
-    assign sum_above      = step_sum[15:0] > trim_max;
+    assign sum_above      = step_sum[16] || step_sum[15:0] > trim_max;
     assign step_result    = step_below ? (limits_crossed ? trim_max : trim_min)
                                        : (sum_above ? trim_max : step_sum[15:0]);
     assign step_clamp     = step_below ? (!limits_crossed || {2'b00, trim_max} != step_sum)
