--- a/tb/sfb_tb.sv
+++ b/tb/sfb_tb.sv
@@ -1680,6 +1680,198 @@
     $display("EVENTS read at %03h, %0d register cycles ahead of the register reset, %s", address, advance, outcome);
   endtask
 
+  // Stops from the start state
+  //
+  // ENABLE is cleared while the core waits in its start state with no vector
+  // offered. The core sees it low in cycle F, at the first core edge more
+  // than two cycles after the write's edge E, and tf_ready is high up to F
+  // and low from F on. The core is idle in one of cycles F+1 to
+  // F+START_DRAIN. A STATUS read whose first cycle ends at register edge
+  // E+k+2 shows the core's state at edge E+k, so E is chosen among the coming
+  // register edges such that some edge E+k falls inside cycle F+START_DRAIN:
+  // a core idle in that cycle reads idle there, and one idle a cycle later
+  // still reads busy. Where the two clocks leave no register edge in that
+  // cycle, the aim moves to the cycle after it, which bounds the return to
+  // idle one cycle more loosely.
+  localparam logic [7:0] OP_START_STOP_TIMED = 8'h23;
+  localparam logic [7:0] OP_START_STOP_SUMMARY = 8'h24;
+  localparam int START_EDGES = 16;
+  localparam int START_SAMPLES = 8;
+
+  int start_stops = 0;
+  int start_stops_at_end = 0;
+  longint start_idle_first = 0;
+  longint start_idle_last = 1 << 30;
+
+  // The core cycle, counted from F, in which `at` falls, and how far into
+  // that cycle, from 0 to 1
+  function automatic longint cycle_from_fall(input realtime at, input realtime fall_time, output real place);
+    real cycles;
+    longint number;
+    cycles = (at - fall_time) / core_step;
+    number = longint'($ceil(cycles));
+    place = cycles - real'(number - 1);
+    return number;
+  endfunction
+
+  function automatic string after_fall(input longint number);
+    if (number == 0)
+      return "F";
+    return $sformatf("F%s%0d", number < 0 ? "-" : "+", number < 0 ? -number : number);
+  endfunction
+
+  task automatic stop_in_start(input logic [127:0] word);
+    int spacing;
+    real preferred;
+    realtime opened;
+    realtime edge_time;
+    realtime fall_time;
+    real edges;
+    real margin;
+    real place;
+    real best_place;
+    longint fall;
+    longint relative;
+    int best = -1;
+    int best_sample = 0;
+    int best_aim = 0;
+    longint best_fall = 0;
+    realtime best_effect = 0.0;
+    realtime best_fall_time = 0.0;
+    longint stop_edge;
+    longint busy_until;
+    longint idle_from;
+    int first_idle;
+    bit known;
+    string reads;
+    logic [31:0] rdata;
+    longint first;
+    longint done;
+
+    spacing = int'(word[3:0]);
+    preferred = real'(word[15:8]) / 256.0;
+    if (spacing < 2)
+      fail("STATUS reads after a stop from the start state must be two register cycles apart at least");
+    if (player != PLAYER_START || queued >= 0 || first_beats != 0 || !enable_set || core_in_reset
+        || tf_ready !== 1'b1)
+      fail("stop from the start state, but the core is not known to wait there with tf_ready high");
+
+    // the write's edge, for a sample in the span's last cycle or else the next
+    @(negedge reg_clk);
+    opened = $realtime;
+    for (int aim = int'(START_DRAIN); aim <= int'(START_DRAIN) + 1 && best < 0; aim++) begin
+      for (int edge_number = 0; edge_number < START_EDGES; edge_number++) begin
+        edge_time = opened + reg_period * (real'(edge_number) + 0.5);
+        edges = (edge_time - core_edge_time) / core_step;
+        margin = (edges - $floor(edges)) * core_step;
+        if (margin < EDGE_GUARD || core_step - margin < EDGE_GUARD)
+          continue;
+        fall = cycle + longint'($floor(edges)) + 3;
+        fall_time = core_edge_time + real'(fall - cycle) * core_step;
+        for (int sample = 0; sample < START_SAMPLES; sample++) begin
+          relative = cycle_from_fall(edge_time + reg_period * real'(sample), fall_time, place);
+          if (relative != longint'(aim) || place * core_step < 2.0 * EDGE_GUARD
+              || (1.0 - place) * core_step < 2.0 * EDGE_GUARD)
+            continue;
+          if (best < 0 || (place > preferred ? place - preferred : preferred - place)
+                          < (best_place > preferred ? best_place - preferred : preferred - best_place)) begin
+            best = edge_number;
+            best_sample = sample;
+            best_aim = aim;
+            best_place = place;
+            best_fall = fall;
+            best_effect = edge_time;
+            best_fall_time = fall_time;
+          end
+        end
+      end
+    end
+    if (best < 0) begin
+      fail("no register edge for a stop from the start state");
+      return;
+    end
+
+    // tf_ready is held to its fall in F, and must be low after it
+    player = PLAYER_IDLE;
+    ready_free_until = best_fall + 2;
+    fall_cycle = -1;
+    watch_boundary = -1;
+    watch_from = cycle + 1;
+    watch_until = best_fall + 2;
+    repeat (best) @(negedge reg_clk);
+    access(1'b1, 12'h000, 32'h0, 1'b1, 1'b0, rdata, first, done);
+    stop_edge = reg_cycle - 1;
+    if (reg_edge_time - reg_period - best_effect > EDGE_GUARD || best_effect - reg_edge_time + reg_period > EDGE_GUARD)
+      fail($sformatf("ENABLE cleared at %0.3f ns, aimed at %0.3f ns", reg_edge_time - reg_period, best_effect));
+    add_change(IDLE_STATE, best_effect, best_effect, 1'b0);
+    add_change(IDLE_STATE, time_of(best_fall) - EDGE_GUARD, time_of(best_fall + START_DRAIN - 1) + EDGE_GUARD, 1'b1);
+    while (cycle <= watch_until)
+      @(core_tick);
+    watch_from = -1;
+    if (fall_cycle < 0)
+      fail($sformatf("tf_ready did not fall by cycle %0d after ENABLE was cleared in the start state", best_fall + 2));
+    else if (fall_cycle != best_fall)
+      fail($sformatf("tf_ready fell in cycle %0d after ENABLE was cleared in the start state, not in F = %0d",
+                     fall_cycle, best_fall));
+
+    // The aimed read, reads `spacing` register cycles apart before it and
+    // one after it. A read at E+k+2 samples the core's state at edge E+k.
+    busy_until = -(1 << 30);
+    idle_from = 1 << 30;
+    first_idle = -1;
+    reads = "";
+    for (int sample = 0; sample <= best_sample + 2; sample++) begin
+      if (sample != best_sample + 2 && (sample > best_sample || (best_sample - sample) % spacing != 0))
+        continue;
+      while (reg_cycle < stop_edge + longint'(sample) + 1)
+        @(reg_tick);
+      @(negedge reg_clk);
+      access(1'b0, STATUS, 32'h0, 1'b1, 1'b0, rdata, first, done);
+      known = status_known[1];
+      relative = cycle_from_fall(best_effect + reg_period * real'(sample), best_fall_time, place);
+      if (status_sample - best_effect - reg_period * real'(sample + 2) > EDGE_GUARD
+          || best_effect + reg_period * real'(sample + 2) - status_sample > EDGE_GUARD)
+        fail($sformatf("STATUS read at %0.3f ns, not at register edge E+%0d", status_sample, sample + 2));
+      if (sample >= best_sample && !known)
+        fail($sformatf("core state not known at the STATUS read at E+%0d", sample + 2));
+      if (rdata[1]) begin
+        if (relative < idle_from)
+          idle_from = relative;
+        if (first_idle < 0)
+          first_idle = sample + 2;
+      end else begin
+        if (relative > idle_from)
+          fail($sformatf("STATUS.CORE_IDLE read 0 at E+%0d after 1 at an earlier read", sample + 2));
+        if (relative > busy_until)
+          busy_until = relative;
+      end
+      reads = {reads, $sformatf(" E+%0d (%s) %0d", sample + 2, after_fall(relative), rdata[1])};
+    end
+    release_request();
+
+    start_stops++;
+    if (best_aim == int'(START_DRAIN))
+      start_stops_at_end++;
+    if (busy_until + 1 > start_idle_first)
+      start_idle_first = busy_until + 1;
+    if (idle_from < start_idle_last)
+      start_idle_last = idle_from;
+    $display("stop %0d from the start state: ENABLE cleared at E, register edge %0d (%0.3f ns), F = %0d (%0.2f cycles after E), tf_ready fell in %0d; STATUS.CORE_IDLE at%s",
+             start_stops, stop_edge, best_effect, best_fall, (best_fall_time - best_effect) / core_step, fall_cycle,
+             reads);
+    $display("stop %0d from the start state: the read at E+%0d samples the core at edge E+%0d, %0.2f into cycle %s; first idle read at E+%0d; idle first in one of cycles %s to %s",
+             start_stops, best_sample + 2, best_sample, best_place, after_fall(longint'(best_aim)), first_idle,
+             after_fall(busy_until + 1), after_fall(idle_from));
+  endtask
+
+  task automatic start_stop_summary();
+    if (start_stops == 0)
+      fail("no stop from the start state was made");
+    $display("stops from the start state: %0d, %0d with a STATUS sample in cycle %s and %0d in the cycle after; idle first in one of cycles %s to %s in every stop",
+             start_stops, start_stops_at_end, after_fall(START_DRAIN), start_stops - start_stops_at_end,
+             after_fall(start_idle_first), after_fall(start_idle_last));
+  endtask
+
   // Program
   task automatic run_program();
     int address;
@@ -1725,6 +1917,8 @@
         OP_CORE_RESET_OUTPUT: core_reset_output(word);
         OP_CORE_RESET_EVENTS: core_reset_events(word);
         OP_REG_RESET_EVENTS: reg_reset_events(word);
+        OP_START_STOP_TIMED: stop_in_start(word);
+        OP_START_STOP_SUMMARY: start_stop_summary();
         OP_END: return;
         default: begin
           fail($sformatf("unknown operation %02h at word %0d", code, address - 1));
@@ -1748,6 +1942,9 @@
       return "output_resets";
     if (name == "events")
       return "events_resets";
+    // The stops from the start state follow output_resets in its run.
+    if (name == "output_resets")
+      return "start_stops";
     return (name == "registers") ? "events" : "";
   endfunction
 
