Release 1.3: EVENTS and REVISION in the RTL and the testbench, applied by make eco13-sources
to a copy of rtl/ and tb/ after the 1.1 patch. The frozen 1.0 sources stay as they are.

diff -ruN a/rtl/sfb_counters.sv b/rtl/sfb_counters.sv
--- a/rtl/sfb_counters.sv
+++ b/rtl/sfb_counters.sv
@@ -1,4 +1,4 @@
-// Saturation, underrun and framing error counters
+// Saturation, underrun and framing error counters, and their event flags
 
 module sfb_counters (
   input  logic        clock,
@@ -17,8 +17,12 @@
   logic [COUNTERS-1:0]       event_pulse;
   logic [COUNTERS-1:0]       clear;
   logic [COUNTERS-1:0][15:0] count_q;
+  logic [2:0]                event_kind;
+  logic                      events_clear;
+  logic [2:0]                events_q;
 
   assign event_pulse = {framing_event, underrun_event, saturation_event};
+  assign event_kind  = {framing_event, underrun_event, |saturation_event};
 
   // clear decode
   always_comb begin
@@ -40,6 +44,20 @@
     end
   end
 
+  // Event flags read at index 6. They are set by the same pulses as the counts, also
+  // once a count has stopped, and a clear keeps an event of its own cycle.
+  assign events_clear = read_enable && read_clear && read_index == 3'(COUNTERS);
+
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      events_q <= '0;
+    end else if (events_clear) begin
+      events_q <= event_kind;
+    end else begin
+      events_q <= events_q | event_kind;
+    end
+  end
+
   // read select
   always_comb begin
     read_count = '0;
@@ -48,6 +66,9 @@
         read_count = count_q[index];
       end
     end
+    if (read_index == 3'(COUNTERS)) begin
+      read_count = {13'b0, events_q};
+    end
   end
 
 endmodule
diff -ruN a/rtl/sfb_register_port.sv b/rtl/sfb_register_port.sv
--- a/rtl/sfb_register_port.sv
+++ b/rtl/sfb_register_port.sv
@@ -1,7 +1,7 @@
 // Register side of the block, in the register clock domain. CONTROL, SHIFT,
-// STATUS, CONFIG and OUTPUT are served here in two cycles. Counter and coefficient
-// accesses go to the core through a four-phase handshake, with the address and
-// write data held while the request is high. Core accesses are refused at once
+// STATUS, CONFIG, OUTPUT and REVISION are served here in two cycles. Counter,
+// event and coefficient accesses go to the core through a four-phase handshake,
+// with the address and write data held while the request is high. Core accesses are refused at once
 // while the core is seen in reset, and coefficient accesses while ENABLE is set.
 
 module sfb_register_port #(
@@ -40,12 +40,14 @@
   input  logic        response_refused
 );
 
-  localparam logic [11:0] CONTROL_ADDRESS = 12'h000;
-  localparam logic [11:0] SHIFT_ADDRESS   = 12'h001;
-  localparam logic [11:0] STATUS_ADDRESS  = 12'h002;
-  localparam logic [11:0] CONFIG_ADDRESS  = 12'h003;
-  localparam logic [11:0] OUTPUT_ADDRESS  = 12'h004;
-  localparam logic [10:0] COEFFICIENTS    = 11'(240 * TAPS);
+  localparam logic [11:0] CONTROL_ADDRESS  = 12'h000;
+  localparam logic [11:0] SHIFT_ADDRESS    = 12'h001;
+  localparam logic [11:0] STATUS_ADDRESS   = 12'h002;
+  localparam logic [11:0] CONFIG_ADDRESS   = 12'h003;
+  localparam logic [11:0] OUTPUT_ADDRESS   = 12'h004;
+  localparam logic [11:0] REVISION_ADDRESS = 12'h005;
+  localparam logic [10:0] COEFFICIENTS     = 11'(240 * TAPS);
+  localparam int          REVISION         = 1;
 
   logic        core_reset_synchronized_n;
   logic        core_reset;
@@ -97,7 +99,7 @@
   assign core_reset = ~core_reset_synchronized_n;
 
   // address decode
-  assign counter_address     = reg_addr[11:4] == 8'h01 && reg_addr[2:1] != 2'b11;
+  assign counter_address     = reg_addr[11:4] == 8'h01 && reg_addr[2:0] != 3'b111;
   assign coefficient_address = reg_addr[11] && reg_addr[10:0] < COEFFICIENTS;
   assign core_access         = coefficient_address || (counter_address && !reg_write);
   assign refuse              = core_reset || (coefficient_address && enable_q);
@@ -109,12 +111,13 @@
   // local registers
   always_comb begin
     case (reg_addr)
-      CONTROL_ADDRESS: local_read_data = {31'b0, enable_q};
-      SHIFT_ADDRESS:   local_read_data = {29'b0, shift_q};
-      STATUS_ADDRESS:  local_read_data = {29'b0, core_reset, core_idle_synchronized, refused_q};
-      CONFIG_ADDRESS:  local_read_data = 32'(TAPS);
-      OUTPUT_ADDRESS:  local_read_data = {31'b0, offset_binary_q};
-      default:         local_read_data = '0;
+      CONTROL_ADDRESS:  local_read_data = {31'b0, enable_q};
+      SHIFT_ADDRESS:    local_read_data = {29'b0, shift_q};
+      STATUS_ADDRESS:   local_read_data = {29'b0, core_reset, core_idle_synchronized, refused_q};
+      CONFIG_ADDRESS:   local_read_data = 32'(TAPS);
+      OUTPUT_ADDRESS:   local_read_data = {31'b0, offset_binary_q};
+      REVISION_ADDRESS: local_read_data = 32'(REVISION);
+      default:          local_read_data = '0;
     endcase
   end
 
diff -ruN a/tb/sfb_tb.sv b/tb/sfb_tb.sv
--- a/tb/sfb_tb.sv
+++ b/tb/sfb_tb.sv
@@ -8,6 +8,7 @@
   localparam logic [7:0] OP_READ = 8'h02;
   localparam logic [7:0] OP_COUNT = 8'h03;
   localparam logic [7:0] OP_READ_EITHER = 8'h04;
+  localparam logic [7:0] OP_EVENTS = 8'h05;
   localparam logic [7:0] OP_WAIT_REG = 8'h11;
   localparam logic [7:0] OP_WAIT_CYCLE = 8'h12;
   localparam logic [7:0] OP_WAIT_IDLE = 8'h13;
@@ -28,6 +29,7 @@
   localparam int MAX_SESSIONS = 64;
   localparam longint HISTORY = 1024;
   localparam longint COUNT_SLACK = 8;
+  localparam longint COUNT_LIMIT = 65535;
   localparam int ACCESS_LIMIT = 64;
   localparam int LOCAL_CYCLES = 2;
   localparam int CORE_CYCLES = 16;
@@ -60,6 +62,8 @@
   localparam logic [11:0] OUTPUT = 12'h004;
   localparam logic [11:0] COUNTER = 12'h010;
   localparam logic [11:0] COUNTER_CLEAR = 12'h018;
+  localparam logic [11:0] EVENTS = 12'h016;
+  localparam logic [11:0] EVENTS_CLEAR = 12'h01E;
 
   // Clocks
   real core_period = 0.8138;
@@ -147,6 +151,9 @@
   longint last_cycle;
   longint ready_free_until = 0;
   int rows;
+  longint loop_first;
+  longint loop_last;
+  longint loop_period;
   longint counter_clear_cycle = -1;
   longint watch_from = -1;
   longint watch_until = -1;
@@ -234,6 +241,9 @@
     block = int'(program_memory[session_table + number][31:0]);
     header = program_memory[block];
     rows = int'(header[23:0]);
+    loop_first = longint'(header[87:64]);
+    loop_last = longint'(header[111:88]);
+    loop_period = longint'(header[119:112]);
     first_beats = int'(header[39:24]);
     delay_expected[number] = int'(header[63:48]);
     blackout = header[41] ? BLACKOUT_CYCLES : 0;
@@ -253,8 +263,17 @@
     player = PLAYER_START;
   endtask
 
+  // Where a session's rows repeat, rows loop_first + 1 to loop_first +
+  // loop_period are stored once for every row up to loop_last, and the rows
+  // after loop_last follow them.
   function automatic logic [127:0] row_word(input longint offset);
-    return program_memory[block + 1 + first_beats + int'(offset) - 1];
+    longint stored;
+    stored = offset;
+    if (loop_period != 0 && offset > loop_first + loop_period && offset <= loop_last)
+      stored = loop_first + 1 + (offset - loop_first - 1) % loop_period;
+    else if (loop_period != 0 && offset > loop_last)
+      stored = loop_first + loop_period + offset - loop_last;
+    return program_memory[block + 1 + first_beats + int'(stored) - 1];
   endfunction
 
   task automatic drive_row(input logic [127:0] word);
@@ -774,8 +793,12 @@
     high = history[counter][int'((done + COUNT_SLACK) % HISTORY)] - base_low[counter];
     if (low < 0)
       low = 0;
-    if (high > 65535 || low > 65535)
-      fail("count limit reached, which the cases avoid");
+    if (clear && high > COUNT_LIMIT)
+      fail("read-and-clear of a count that may have stopped, which the cases avoid");
+    if (low > COUNT_LIMIT)
+      low = COUNT_LIMIT;
+    if (high > COUNT_LIMIT)
+      high = COUNT_LIMIT;
     if (rdata[31:16] != '0 || longint'(rdata) < low || longint'(rdata) > high)
       fail($sformatf("counter %03h read %0d, model %0d to %0d", address, rdata, low, high));
     if (clear) begin
@@ -786,6 +809,53 @@
       $display("FIGURE underruns %0d", rdata);
   endtask
 
+  // EVENTS reads
+  //
+  // The cases give the flags that the model expects. A clearing read that
+  // may meet an event in the cycle in which it samples the flags has those
+  // flags open, and the next clearing read must then return each of them
+  // exactly where the first did not. A read in a session must end by cycle
+  // L + deadline, so that no event the case has not allowed for reaches it.
+  logic [2:0] events_cleared = '0;
+  int events_seen_first = 0;
+  int events_seen_next = 0;
+
+  task automatic read_events(input logic [127:0] word);
+    logic [31:0] rdata;
+    longint first;
+    longint done;
+    logic [11:0] address;
+    logic [2:0] expected;
+    logic [2:0] open;
+    logic [2:0] paired;
+    longint deadline;
+    string outcome;
+
+    expected = word[2:0];
+    open = word[6:4];
+    paired = word[10:8];
+    deadline = longint'(word[95:64]);
+    address = word[3] ? EVENTS_CLEAR : EVENTS;
+    access(1'b0, address, 32'h0, 1'b0, 1'b0, rdata, first, done);
+    if (deadline != 0 && (player != PLAYER_ROWS || done > last_cycle + deadline))
+      fail($sformatf("EVENTS read at %03h ended in cycle L+%0d, after its deadline L+%0d", address,
+                     done - last_cycle, deadline));
+    if (rdata[31:3] != '0 || (rdata[2:0] & ~open & ~paired) != (expected & ~open & ~paired))
+      fail($sformatf("EVENTS read at %03h gave %08h, model %0d with flags %03b open", address, rdata, expected,
+                     open));
+    if (((rdata[2:0] ^ events_cleared) & paired) != paired) begin
+      outcome = ((rdata[2:0] & events_cleared & paired) != '0) ? "twice" : "by neither read";
+      fail($sformatf("EVENTS read at %03h gave %03b after %03b: an event was seen %s", address, rdata[2:0],
+                     events_cleared, outcome));
+    end else if (paired != '0 && (events_cleared & paired) != '0) begin
+      events_seen_first++;
+    end else if (paired != '0) begin
+      events_seen_next++;
+    end
+    if (word[3])
+      events_cleared = rdata[2:0];
+  endtask
+
   // Timing of the program
   task automatic wait_core(input longint cycles);
     repeat (int'(cycles)) @(core_tick);
@@ -856,6 +926,9 @@
     block = int'(program_memory[session_table + number][31:0]);
     header = program_memory[block];
     rows = int'(header[23:0]);
+    loop_first = longint'(header[87:64]);
+    loop_last = longint'(header[111:88]);
+    loop_period = longint'(header[119:112]);
     if (int'(header[39:24]) != first_beats)
       fail("session variants differ in their first vector");
     delay_expected[number] = delay_expected[previous];
@@ -1204,13 +1277,14 @@
       code = word[127:120];
       if (trace)
         $display("%0t cycle %0d: operation %02h %h", $realtime, cycle, code, word[119:0]);
-      if (code != OP_WRITE && code != OP_READ && code != OP_COUNT && code != OP_READ_EITHER)
+      if (code != OP_WRITE && code != OP_READ && code != OP_COUNT && code != OP_READ_EITHER && code != OP_EVENTS)
         release_request();
       case (code)
         OP_WRITE: write_register(word[43:32], word[31:0], word[44], word[45], word[48:46]);
         OP_READ: read_register(word[43:32], word[31:0], word[95:64], word[44], word[45]);
         OP_COUNT: read_counter(int'(word[2:0]), word[3], word[4], word[44]);
         OP_READ_EITHER: read_either(word[43:32], word[31:0], word[95:64]);
+        OP_EVENTS: read_events(word);
         OP_WAIT_REG: repeat (int'(word[31:0])) @(reg_tick);
         OP_WAIT_CYCLE: wait_session_cycle(longint'(word[31:0]));
         OP_WAIT_IDLE: wait_idle();
@@ -1237,6 +1311,41 @@
     end
   endtask
 
+  // Programs of a run
+  //
+  // The registers run goes on with the events program once its own has
+  // passed, so that the bench stays within twelve runs. Both resets come in
+  // between, and the events program starts from the state of a fresh run.
+  function automatic string next_program(input string name);
+    return (name == "registers") ? "events" : "";
+  endfunction
+
+  task automatic load_program(input string name);
+    string path;
+    path = $sformatf("tests/cases/%s/taps%0d.hex", name, taps);
+    for (int word = 0; word < PROGRAM_WORDS; word++)
+      program_memory[word] = '0;
+    $readmemh(path, program_memory);
+    if (program_memory[0][31:0] !== MAGIC || program_memory[0][39:32] !== 8'(taps)) begin
+      fail($sformatf("cannot read %s", path));
+      $finish;
+    end
+    beat_table = int'(program_memory[0][127:96]);
+    session_count = int'(program_memory[1][63:32]);
+    session_table = int'(program_memory[1][95:64]);
+    events_cleared = '0;
+  endtask
+
+  // core reset, then register reset, then the reads of a fresh run
+  task automatic reset_between_programs();
+    core_reset({64'h0, 32'd48, NOW});
+    reg_reset({64'h0, 32'd8, NOW});
+    repeat (RESET_EXIT_CYCLES + 8) @(reg_tick);
+    read_register(STATUS, 32'h2, 32'h7, 1'b0, 1'b1);
+    read_register(CONFIG, 32'(taps), 32'hFFFF_FFFF, 1'b0, 1'b1);
+    release_request();
+  endtask
+
   function automatic real phase_of(input string name);
     int sum = 0;
     for (int index = 0; index < name.len(); index++)
@@ -1255,7 +1364,8 @@
     logic [31:0] rdata;
     longint first;
     longint done;
-    string path;
+    string program_name;
+    int enables;
     longint checked;
 
     for (int counter = 0; counter < 6; counter++) begin
@@ -1316,32 +1426,38 @@
       fail($sformatf("CONFIG.TAPS is %0d", taps));
       $finish;
     end
-    path = $sformatf("tests/cases/%s/taps%0d.hex", test_name, taps);
-    program_memory[0] = '0;
-    $readmemh(path, program_memory);
-    if (program_memory[0][31:0] !== MAGIC || program_memory[0][39:32] !== 8'(taps)) begin
-      fail($sformatf("cannot read %s", path));
-      $finish;
-    end
-    beat_table = int'(program_memory[0][127:96]);
-    session_count = int'(program_memory[1][63:32]);
-    session_table = int'(program_memory[1][95:64]);
-
-    run_program();
-    release_request();
-    wait_done();
-    wait_core(64);
 
+    program_name = test_name;
+    enables = 0;
     checked = 0;
-    for (int number = 0; number < session_count && number < MAX_SESSIONS; number++)
-      checked += rows_checked[number];
+    forever begin
+      load_program(program_name);
+      run_program();
+      release_request();
+      wait_done();
+      wait_core(64);
+      enables += session_count;
+      for (int number = 0; number < session_count && number < MAX_SESSIONS; number++)
+        checked += rows_checked[number];
+
+      if (errors != 0 || next_program(program_name) == "")
+        break;
+      $display("program %s passed in core cycle %0d, %s follows", program_name, cycle,
+               next_program(program_name));
+      program_name = next_program(program_name);
+      reset_between_programs();
+    end
+
     $display("STATUS read against known states: %0d for CORE_RESET, %0d for CORE_IDLE, %0d after an enable",
              status_checks[PIN_STATE], status_checks[IDLE_STATE], start_probes);
     if (output_writes[0] + output_writes[1] > 0)
       $display("OUTPUT writes: %0d taken (%0d clear of a core edge), %0d refused", output_writes[1],
                output_clear_writes, output_writes[0]);
+    if (events_seen_first + events_seen_next > 0)
+      $display("events met by a clearing read: %0d returned by it, %0d left to the next", events_seen_first,
+               events_seen_next);
     if (errors == 0) begin
-      $display("%0d enables, %0d cycles of model rows, %0d core cycles in all", session_count, checked, cycle);
+      $display("%0d enables, %0d cycles of model rows, %0d core cycles in all", enables, checked, cycle);
       $display("BENCH PASS");
     end else begin
       $display("BENCH FAIL: %0d errors", errors);
