diff --git a/rtl/pfc_viterbi_lane.v b/rtl/pfc_viterbi_lane.v
index 8031c11..701c570 100644
--- a/rtl/pfc_viterbi_lane.v
+++ b/rtl/pfc_viterbi_lane.v
@@ -166,12 +166,14 @@ module pfc_viterbi_lane (
   end
 
   // SURVIVOR MEMORY
+  // The traceback's last step uses no survivor word, so its read is held off.
   wire [63:0] survivor_word;
+  wire        reading = (trace_start | tracing) & ~trace_end;
 
   pfc_regfile_64x64 u_survivor_memory (
       .clock(lane_clock),
       .test_enable(scan_en),
-      .read_enable(trace_start | tracing),
+      .read_enable(reading),
       .read_address(row - 6'd1),
       .read_data(survivor_word),
       .write_enable(stage2_valid),
