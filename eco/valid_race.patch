--- a/tb/sfb_tb.sv
+++ b/tb/sfb_tb.sv
@@ -137,6 +137,9 @@
   typedef enum logic [1:0] {PLAYER_IDLE, PLAYER_START, PLAYER_ROWS} player_t;
 
   bit checking = 1'b0;
+  // set while the mid-cycle check holds tf_valid inverted, so that a read
+  // of the driven value can undo it
+  bit valid_inverted = 1'b0;
   event core_tick;
   player_t player = PLAYER_IDLE;
   int session = -1;
@@ -255,7 +258,7 @@
     gap_left = (first_beats > 0) ? int'(program_memory[block + 1][47:32]) : 0;
 
     // a beat still held from the previous session is this vector's first
-    offered = tf_valid && first_beats > 0;
+    offered = (tf_valid ^ valid_inverted) && first_beats > 0;
     ready_seen = 1'b0;
     delay_seen[number] = -1;
     tail_lasts[number] = 0;
@@ -460,10 +463,12 @@
       held = tf_valid;
       ready_before = tf_ready;
       tf_valid = !held;
+      valid_inverted = 1'b1;
       #0.01;
       if (tf_ready !== ready_before)
         fail("tf_ready follows tf_valid within a cycle");
       tf_valid = held;
+      valid_inverted = 1'b0;
     end
   end
 
