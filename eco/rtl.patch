diff -ruN a/rtl/combine.sv b/rtl/combine.sv
--- a/rtl/combine.sv
+++ b/rtl/combine.sv
@@ -1,8 +1,9 @@
 // Sums equal indices of the root stream and compacts the survivors
 // Each root tuple is reduced by a segmented prefix sum over two stages, then its last run waits in a carry register
 // until the next tuple shows whether that index continues. The continue flag is compared a stage ahead, so the
-// carry loop holds only one 32-bit add and the select. Survivors leave compacted to the low lanes, and the tuple
-// of end markers flushes the carry with out_step_end.
+// carry loop holds only one 35-bit add and the select. Sums stay exact until they leave and are clamped there to the
+// signed 32-bit range, so neither the result nor the overflow flag depends on merge order. Survivors leave compacted
+// to the low lanes, and the tuple of end markers flushes the carry with out_step_end.
 module combine #(
     parameter int ROOT_WIDTH = 4
 ) (
@@ -13,14 +14,18 @@
     output logic                     root_room,
     output logic                     out_valid,
     output logic [2:0]               out_count,
-    output logic [ROOT_WIDTH*64-1:0] out_entries,
+    output logic [ROOT_WIDTH*64-1:0] out_clamped,
     output logic                     out_step_end,
     input  logic                     out_room,
+    output logic                     error_overflow,
     output logic                     busy
 );
 
     localparam int W = ROOT_WIDTH;
 
+    // Eight peers' values lie between -2^34 and 2^34 - 8
+    localparam int SUM_WIDTH = 35;
+
     logic advance;
 
     logic              skid_valid;
@@ -31,11 +36,11 @@
 
     logic [W-1:0]      stage1_end;
     logic [31:0]       stage1_index [W];
-    logic [31:0]       stage1_value [W];
+    logic [SUM_WIDTH-1:0] stage1_value [W];
     logic [W-1:0]      stage1_lane_valid;
     logic [W-1:0]      stage1_run_start;
     logic [W-1:0]      stage1_span_start;
-    logic [31:0]       stage1_partial [W];
+    logic [SUM_WIDTH-1:0] stage1_partial [W];
     logic [31:0]       stage1_last_index;
 
     logic              stage2_valid;
@@ -44,15 +49,15 @@
     logic [W-1:0]      stage2_run_start;
     logic [W-1:0]      stage2_span_start;
     logic [31:0]       stage2_index [W];
-    logic [31:0]       stage2_partial [W];
+    logic [SUM_WIDTH-1:0] stage2_partial [W];
     logic [31:0]       stage2_last_index;
 
-    logic [31:0]       stage2_total [W];
+    logic [SUM_WIDTH-1:0] stage2_total [W];
     logic [W-1:0]      stage2_run_end;
     logic [W-1:0]      stage2_last_lane;
     logic [W-1:0]      stage2_first_end;
-    logic [31:0]       stage2_first_sum;
-    logic [31:0]       stage2_last_sum;
+    logic [SUM_WIDTH-1:0] stage2_first_sum;
+    logic [SUM_WIDTH-1:0] stage2_last_sum;
     logic              stage2_single;
     logic [31:0]       stage2_compare_index;
     logic              stage2_compare_valid;
@@ -61,32 +66,56 @@
     logic              stage3_valid;
     logic              stage3_all_end;
     logic [31:0]       stage3_index [W];
-    logic [31:0]       stage3_total [W];
+    logic [SUM_WIDTH-1:0] stage3_total [W];
     logic [W-1:0]      stage3_emit;
     logic [W-1:0]      stage3_first_end;
-    logic [31:0]       stage3_first_sum;
-    logic [31:0]       stage3_last_sum;
+    logic [SUM_WIDTH-1:0] stage3_first_sum;
+    logic [SUM_WIDTH-1:0] stage3_last_sum;
     logic [31:0]       stage3_last_index;
     logic              stage3_single;
     logic              stage3_continues;
 
     logic              carry_valid;
     logic [31:0]       carry_index;
-    logic [31:0]       carry_sum;
-    logic [31:0]       carry_total;
+    logic [SUM_WIDTH-1:0] carry_sum;
+    logic [SUM_WIDTH-1:0] carry_total;
 
     logic [W-1:0]      slot_valid;
-    logic [63:0]       slot_entry [W];
+    logic [31:0]       slot_index [W];
+    logic [SUM_WIDTH-1:0] slot_sum [W];
+    logic [31:0]       ended_value [W-1];
+    logic [W-2:0]      ended_overflow;
     logic [2:0]        slot_position [W];
     logic [2:0]        emit_count;
     logic [W*64-1:0]   compacted;
+    logic [SUM_WIDTH-1:32] compacted_high;
+    logic              compacted_overflow;
 
     logic              out_pending;
+    logic [W*64-1:0]   out_entries;
+    logic [SUM_WIDTH-1:32] out_high;
+    logic              out_overflow;
+    logic [SUM_WIDTH-1:0] out_first_sum;
 
     // Pipeline moves when the output register is free or leaves this cycle
     assign advance = ~out_pending | out_room;
     assign out_valid = out_pending & out_room;
 
+    // Clamp to the signed 32-bit range
+    function automatic logic overflows(logic [SUM_WIDTH-1:31] high);
+        return high != '0 && high != '1;
+    endfunction
+
+    function automatic logic [31:0] saturate(logic [SUM_WIDTH-1:0] sum);
+        if (!overflows(sum[SUM_WIDTH-1:31])) begin
+            return sum[31:0];
+        end else if (sum[SUM_WIDTH-1]) begin
+            return 32'h8000_0000;
+        end else begin
+            return 32'h7FFF_FFFF;
+        end
+    endfunction
+
     // Input and skid registers
     // The room flag is registered, so a tuple can arrive while the pipeline stalls and waits in the skid.
     assign stage1_load = advance | ~stage1_valid;
@@ -125,7 +154,7 @@
         for (int i = 0; i < W; i++) begin
             stage1_end[i] = stage1_tuple[i*65+64];
             stage1_index[i] = stage1_tuple[i*65+32 +: 32];
-            stage1_value[i] = stage1_tuple[i*65 +: 32];
+            stage1_value[i] = SUM_WIDTH'(signed'(stage1_tuple[i*65 +: 32]));
         end
     end
 
@@ -215,8 +244,8 @@
         stage2_first_sum = '0;
         stage2_last_sum = '0;
         for (int i = 0; i < W; i++) begin
-            stage2_first_sum = stage2_first_sum | (stage2_first_end[i] ? stage2_total[i] : 32'd0);
-            stage2_last_sum = stage2_last_sum | (stage2_last_lane[i] ? stage2_total[i] : 32'd0);
+            stage2_first_sum = stage2_first_sum | (stage2_first_end[i] ? stage2_total[i] : '0);
+            stage2_last_sum = stage2_last_sum | (stage2_last_lane[i] ? stage2_total[i] : '0);
         end
     end
 
@@ -280,17 +309,27 @@
     // The highest lane always ends the last run, which stays in the carry, so W slots cover every case.
     always_comb begin
         slot_valid[0] = carry_valid & (stage3_all_end | ~stage3_continues);
-        slot_entry[0] = {carry_index, carry_sum};
+        slot_index[0] = carry_index;
+        slot_sum[0] = carry_sum;
         for (int i = 1; i < W; i++) begin
             slot_valid[i] = ~stage3_all_end & stage3_emit[i-1];
+            slot_index[i] = stage3_index[i-1];
             if (stage3_first_end[i-1] && stage3_continues) begin
-                slot_entry[i] = {stage3_index[i-1], carry_total};
+                slot_sum[i] = carry_total;
             end else begin
-                slot_entry[i] = {stage3_index[i-1], stage3_total[i-1]};
+                slot_sum[i] = stage3_total[i-1];
             end
         end
     end
 
+    // Clamp of the runs that ended inside the tuple
+    always_comb begin
+        for (int i = 0; i < W - 1; i++) begin
+            ended_value[i] = saturate(stage3_total[i]);
+            ended_overflow[i] = overflows(stage3_total[i][SUM_WIDTH-1:31]);
+        end
+    end
+
     // Compaction to the low lanes
     always_comb begin
         emit_count = '0;
@@ -300,17 +339,35 @@
         end
     end
 
+    // Only the first run of a tuple adds to the carry, and the carry is not sent in that cycle, so the carry's new
+    // sum always leaves in lane 0. Lane 0 keeps the exact sum through the output register and is clamped after it,
+    // to keep the clamp off the path from the carry add. The other lanes take runs that ended inside the tuple.
     always_comb begin
         compacted = '0;
-        for (int p = 0; p < W; p++) begin
+        compacted_high = '0;
+        compacted_overflow = 1'b0;
+        for (int i = 0; i < W; i++) begin
+            if (slot_valid[i] && slot_position[i] == 3'd0) begin
+                compacted[63:0] = compacted[63:0] | {slot_index[i], slot_sum[i][31:0]};
+                compacted_high = compacted_high | slot_sum[i][SUM_WIDTH-1:32];
+            end
+        end
+        for (int p = 1; p < W; p++) begin
             for (int i = p; i < W; i++) begin
                 if (slot_valid[i] && slot_position[i] == 3'(p)) begin
-                    compacted[p*64 +: 64] = compacted[p*64 +: 64] | slot_entry[i];
+                    compacted[p*64 +: 64] = compacted[p*64 +: 64] | {slot_index[i], ended_value[i-1]};
+                    compacted_overflow = compacted_overflow | ended_overflow[i-1];
                 end
             end
         end
     end
 
+    // Carry's new sum in lane 0 only
+    for (genvar i = 1; i < W; i++) begin : gen_carry_lane_check
+        carry_in_lane_0: assert property (@(posedge clk) disable iff (!rst_n || $time == 0)
+            !(slot_valid[i] && stage3_first_end[i-1] && stage3_continues && slot_position[i] != 3'd0));
+    end
+
     // Output register
     always_ff @(posedge clk) begin
         if (!rst_n) begin
@@ -325,9 +382,20 @@
             out_count <= emit_count;
             out_entries <= compacted;
             out_step_end <= stage3_valid & stage3_all_end;
+            out_high <= compacted_high;
+            out_overflow <= compacted_overflow;
         end
     end
 
+    // Lane 0 clamp
+    // The output register keeps the name that it had before saturation, so the clamped entries leave on a port of
+    // their own.
+    assign out_first_sum = {out_high, out_entries[31:0]};
+    assign out_clamped = {out_entries[W*64-1:32], saturate(out_first_sum)};
+
+    // Overflow, reported as the clamped entry is transferred
+    assign error_overflow = out_valid & (out_overflow | overflows(out_first_sum[SUM_WIDTH-1:31]));
+
     assign busy = skid_valid | stage1_valid | stage2_valid | stage3_valid | carry_valid | out_pending;
 
 endmodule
diff -ruN a/rtl/core_registers.sv b/rtl/core_registers.sv
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -18,6 +18,7 @@
     input  logic        error_length,
     input  logic        error_order,
     input  logic        error_format,
+    input  logic        error_overflow,
     input  logic [2:0]  accepted,
     input  logic        step_done,
     input  logic        dense_done,
@@ -99,7 +100,7 @@
     assign read_answer = perform && !captured_write;
 
     // Event registers
-    logic [3:0] error_event;
+    logic [4:0] error_event;
     logic [2:0] entries_event;
     logic       step_event;
     logic       dense_event;
@@ -108,14 +109,14 @@
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            error_event <= 4'd0;
+            error_event <= 5'd0;
             entries_event <= 3'd0;
             step_event <= 1'b0;
             dense_event <= 1'b0;
             sparse_event <= 3'd0;
             engine_idle <= 1'b1;
         end else begin
-            error_event <= {error_format, error_order, error_length, error_credit};
+            error_event <= {error_overflow, error_format, error_order, error_length, error_credit};
             entries_event <= accepted;
             step_event <= step_done;
             dense_event <= dense_done;
@@ -124,15 +125,17 @@
         end
     end
 
-    // Errors, bit 3 of the register is reserved
-    logic [3:0] errors;
-    logic [3:0] error_clear;
+    // Errors
+    // The overflow takes vector bit 4 but reads at register bit 3, so that release 1.0's error flops keep their
+    // names in the closed layout.
+    logic [4:0] errors;
+    logic [4:0] error_clear;
 
-    assign error_clear = write_errors ? {captured_data[4], captured_data[2:0]} : 4'd0;
+    assign error_clear = write_errors ? {captured_data[3], captured_data[4], captured_data[2:0]} : 5'd0;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            errors <= 4'd0;
+            errors <= 5'd0;
         end else begin
             errors <= (errors & ~error_clear) | error_event;
         end
@@ -194,7 +197,7 @@
     always_comb begin
         case (captured_register)
             REGISTER_STATUS: read_value = {status_steps, 14'd0, engine_idle, 1'b0};
-            REGISTER_ERRORS: read_value = {27'd0, errors[3], 1'b0, errors[2:0]};
+            REGISTER_ERRORS: read_value = {27'd0, errors[3], errors[4], errors[2:0]};
             REGISTER_STEPS: read_value = steps_count;
             REGISTER_DENSE: read_value = dense_count;
             REGISTER_SPARSE: read_value = sparse_count;
diff -ruN a/rtl/sardonyx_are.sv b/rtl/sardonyx_are.sv
--- a/rtl/sardonyx_are.sv
+++ b/rtl/sardonyx_are.sv
@@ -195,6 +195,7 @@
     logic       error_length;
     logic       error_order;
     logic       error_format;
+    logic       error_overflow;
     logic [2:0] accepted;
     logic       step_done;
     logic       dense_done;
@@ -217,6 +218,7 @@
         .error_length    (error_length),
         .error_order     (error_order),
         .error_format    (error_format),
+        .error_overflow  (error_overflow),
         .accepted        (accepted),
         .step_done       (step_done),
         .dense_done      (dense_done),
@@ -671,9 +673,10 @@
         .root_room   (root_room),
         .out_valid   (out_valid),
         .out_count   (out_count),
-        .out_entries (out_entries),
+        .out_clamped (out_entries),
         .out_step_end(out_step_end),
         .out_room    (out_room),
+        .error_overflow(error_overflow),
         .busy        (combine_busy)
     );
 
