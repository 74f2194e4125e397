--- a/constraints/tl1_seq.func.sdc
+++ b/constraints/tl1_seq.func.sdc
@@ -70,7 +70,7 @@
 seq_inputs fill_done $input_outside 54
 
 # response register
-seq_outputs {commit_lane_en* commit_valid commit_lane_valid*} $output_outside
+seq_outputs {commit_lane_en* commit_lane_err* commit_valid commit_lane_valid*} $output_outside
 
 # counters and status in the register file
 seq_outputs {event_fault event_race event_replay stopped} $output_outside
