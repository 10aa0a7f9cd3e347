Release 1.1: OUTPUT.OFFSET_BINARY in the RTL and the testbench, applied by make eco-sources
to a copy of rtl/ and tb/. The frozen 1.0 sources stay as they are.

diff -ruN a/rtl/sfb.sv b/rtl/sfb.sv
--- a/rtl/sfb.sv
+++ b/rtl/sfb.sv
@@ -57,6 +57,7 @@
   // register side
   logic        register_enable;
   logic [2:0]  register_shift;
+  logic        register_offset_binary;
   logic        request;
   logic        request_write;
   logic [11:0] request_address;
@@ -81,6 +82,7 @@
     .core_idle          (core_idle),
     .enable             (register_enable),
     .shift              (register_shift),
+    .offset_binary      (register_offset_binary),
     .request            (request),
     .request_write      (request_write),
     .request_address    (request_address),
@@ -93,6 +95,7 @@
   // core access
   logic        enable;
   logic [2:0]  shift;
+  logic        offset_binary;
   logic        coefficient_request;
   logic        coefficient_write;
   logic [10:0] coefficient_index;
@@ -110,6 +113,7 @@
     .reset                  (core_reset),
     .register_enable        (register_enable),
     .register_shift         (register_shift),
+    .register_offset_binary (register_offset_binary),
     .request                (request),
     .request_write          (request_write),
     .request_address        (request_address),
@@ -120,6 +124,7 @@
     .enable                 (enable),
     .core_idle              (core_idle),
     .shift                  (shift),
+    .offset_binary          (offset_binary),
     .coefficient_request    (coefficient_request),
     .coefficient_write      (coefficient_write),
     .coefficient_index      (coefficient_index),
@@ -374,6 +379,7 @@
     .coefficient_operand (coefficient_operand[0]),
     .live                (live[0]),
     .shift               (shift),
+    .offset_binary       (offset_binary),
     .sample              (sample[0]),
     .saturated           (saturated[0])
   );
@@ -388,6 +394,7 @@
     .coefficient_operand (coefficient_operand[1]),
     .live                (live[1]),
     .shift               (shift),
+    .offset_binary       (offset_binary),
     .sample              (sample[1]),
     .saturated           (saturated[1])
   );
@@ -402,6 +409,7 @@
     .coefficient_operand (coefficient_operand[2]),
     .live                (live[2]),
     .shift               (shift),
+    .offset_binary       (offset_binary),
     .sample              (sample[2]),
     .saturated           (saturated[2])
   );
@@ -416,6 +424,7 @@
     .coefficient_operand (coefficient_operand[3]),
     .live                (live[3]),
     .shift               (shift),
+    .offset_binary       (offset_binary),
     .sample              (sample[3]),
     .saturated           (saturated[3])
   );
diff -ruN a/rtl/sfb_core_access.sv b/rtl/sfb_core_access.sv
--- a/rtl/sfb_core_access.sv
+++ b/rtl/sfb_core_access.sv
@@ -2,7 +2,8 @@
 // two-flop synchronizers, and the register side holds the address and write data
 // while the request is high. Counter reads and coefficient accesses are served
 // here, and the response is held while the acknowledge is high. SHIFT is copied
-// once, in the cycle in which the synchronized ENABLE takes the core out of idle.
+// once, in the cycle in which the synchronized ENABLE takes the core out of idle,
+// and OUTPUT.OFFSET_BINARY is copied in every idle cycle.
 
 module sfb_core_access (
   input  logic        clock,
@@ -11,6 +12,7 @@
   // register side
   input  logic        register_enable,
   input  logic [2:0]  register_shift,
+  input  logic        register_offset_binary,
   input  logic        request,
   input  logic        request_write,
   input  logic [11:0] request_address,
@@ -23,6 +25,7 @@
   output logic        enable,
   input  logic        core_idle,
   output logic [2:0]  shift,
+  output logic        offset_binary,
 
   // coefficient store
   output logic        coefficient_request,
@@ -58,6 +61,8 @@
   logic [15:0] response_data_q;
   logic        response_refused_q;
   logic [2:0]  shift_q;
+  logic        offset_binary_synchronized;
+  logic        offset_binary_q;
 
   // crossings in
   sfb_synchronizer u_enable_sync (
@@ -84,6 +89,25 @@
 
   assign shift = shift_q;
 
+  // The format copy follows OUTPUT only while idle, so a hop and its drain keep one
+  // format even when a register reset clears OUTPUT under them.
+  sfb_synchronizer u_offset_binary_sync (
+    .clock        (clock),
+    .reset        (reset),
+    .data         (register_offset_binary),
+    .synchronized (offset_binary_synchronized)
+  );
+
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      offset_binary_q <= 1'b0;
+    end else if (core_idle) begin
+      offset_binary_q <= offset_binary_synchronized;
+    end
+  end
+
+  assign offset_binary = offset_binary_q;
+
   // request capture
   always_ff @(posedge clock) begin
     if (state_q == WAIT_REQUEST && request_synchronized) begin
diff -ruN a/rtl/sfb_mac_lane.sv b/rtl/sfb_mac_lane.sv
--- a/rtl/sfb_mac_lane.sv
+++ b/rtl/sfb_mac_lane.sv
@@ -12,6 +12,7 @@
   input  logic [TAPS-1:0][11:0] coefficient_operand,
   input  logic                  live,
   input  logic [2:0]            shift,
+  input  logic                  offset_binary,
   output logic [13:0]           sample,
   output logic                  saturated
 );
@@ -26,6 +27,8 @@
   logic [13:0]           rounded_q;
   logic                  negative_q;
   logic                  overflow_q;
+  logic [13:0]           sample_next;
+  logic                  invert_sign;
   logic [13:0]           sample_q;
   logic                  saturated_q;
 
@@ -82,19 +85,31 @@
   // Saturation
   // The DAC output register clears with the core reset as well as for every sample that is not live,
   // so the port reads zero from the first edge in reset.
-  always_ff @(posedge clock) begin
+  always_comb begin
     if (reset || !live_q[5]) begin
-      sample_q <= '0;
-      saturated_q <= 1'b0;
+      sample_next = '0;
     end else if (overflow_q) begin
-      sample_q <= negative_q ? 14'h2000 : 14'h1fff;
-      saturated_q <= 1'b1;
+      sample_next = negative_q ? 14'h2000 : 14'h1fff;
     end else begin
-      sample_q <= rounded_q;
+      sample_next = rounded_q;
+    end
+  end
+
+  always_ff @(posedge clock) begin
+    if (reset || !live_q[5]) begin
       saturated_q <= 1'b0;
+    end else begin
+      saturated_q <= overflow_q;
     end
   end
 
+  // Offset binary inverts the sign bit, the zero of idle too, but never in reset.
+  assign invert_sign = offset_binary && !reset;
+
+  always_ff @(posedge clock) begin
+    sample_q <= sample_next ^ {invert_sign, 13'b0};
+  end
+
   assign sample = sample_q;
   assign saturated = saturated_q;
 
diff -ruN a/rtl/sfb_register_port.sv b/rtl/sfb_register_port.sv
--- a/rtl/sfb_register_port.sv
+++ b/rtl/sfb_register_port.sv
@@ -1,5 +1,5 @@
 // Register side of the block, in the register clock domain. CONTROL, SHIFT,
-// STATUS and CONFIG are served here in two cycles. Counter and coefficient
+// STATUS, CONFIG and OUTPUT are served here in two cycles. Counter and coefficient
 // accesses go to the core through a four-phase handshake, with the address and
 // write data held while the request is high. Core accesses are refused at once
 // while the core is seen in reset, and coefficient accesses while ENABLE is set.
@@ -28,6 +28,7 @@
   // to the core
   output logic        enable,
   output logic [2:0]  shift,
+  output logic        offset_binary,
   output logic        request,
   output logic        request_write,
   output logic [11:0] request_address,
@@ -43,6 +44,7 @@
   localparam logic [11:0] SHIFT_ADDRESS   = 12'h001;
   localparam logic [11:0] STATUS_ADDRESS  = 12'h002;
   localparam logic [11:0] CONFIG_ADDRESS  = 12'h003;
+  localparam logic [11:0] OUTPUT_ADDRESS  = 12'h004;
   localparam logic [10:0] COEFFICIENTS    = 11'(240 * TAPS);
 
   logic        core_reset_synchronized_n;
@@ -61,6 +63,7 @@
   logic [31:0] read_data_q;
   logic        enable_q;
   logic [2:0]  shift_q;
+  logic        offset_binary_q;
   logic        refused_q;
   logic        request_q;
   logic        request_write_q;
@@ -110,6 +113,7 @@
       SHIFT_ADDRESS:   local_read_data = {29'b0, shift_q};
       STATUS_ADDRESS:  local_read_data = {29'b0, core_reset, core_idle_synchronized, refused_q};
       CONFIG_ADDRESS:  local_read_data = 32'(TAPS);
+      OUTPUT_ADDRESS:  local_read_data = {31'b0, offset_binary_q};
       default:         local_read_data = '0;
     endcase
   end
@@ -130,6 +134,7 @@
       read_data_q   <= '0;
       enable_q      <= 1'b0;
       shift_q       <= '0;
+      offset_binary_q <= 1'b0;
       refused_q     <= 1'b0;
       request_q     <= 1'b0;
     end else begin
@@ -166,6 +171,10 @@
           refused_q <= 1'b1;
         end else if (reg_addr == SHIFT_ADDRESS) begin
           shift_q <= reg_wdata[2:0];
+        end else if (reg_addr == OUTPUT_ADDRESS && (enable_q || !core_idle_synchronized)) begin
+          refused_q <= 1'b1;
+        end else if (reg_addr == OUTPUT_ADDRESS) begin
+          offset_binary_q <= reg_wdata[0];
         end else if (reg_addr == STATUS_ADDRESS && reg_wdata[0]) begin
           refused_q <= 1'b0;
         end
@@ -188,6 +197,7 @@
 
   assign enable             = enable_q;
   assign shift              = shift_q;
+  assign offset_binary      = offset_binary_q;
   assign request            = request_q;
   assign request_write      = request_write_q;
   assign request_address    = request_address_q;
diff -ruN a/tb/reset_x_tb.sv b/tb/reset_x_tb.sv
--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -9,11 +9,17 @@
   localparam int SETTLE_CYCLES = 4;
   localparam int AFTER_CYCLES = 64;
   localparam int REPORT_LIMIT = 10;
+  localparam int ACK_LIMIT = 8;
+  localparam logic [11:0] OUTPUT = 12'h004;
 
   logic core_clk = 1'b0;
   logic reg_clk = 1'b0;
   logic core_rst_n = 1'b0;
   logic reg_rst_n = 1'b0;
+  logic reg_req = 1'b0;
+  logic reg_write = 1'b0;
+  logic [11:0] reg_addr = '0;
+  logic [31:0] reg_wdata = '0;
   logic tf_ready;
   logic [55:0] dac_data;
   logic reg_ack;
@@ -30,10 +36,10 @@
     .dac_data   (dac_data),
     .reg_clk    (reg_clk),
     .reg_rst_n  (reg_rst_n),
-    .reg_req    (1'b0),
-    .reg_write  (1'b0),
-    .reg_addr   (12'b0),
-    .reg_wdata  (32'b0),
+    .reg_req    (reg_req),
+    .reg_write  (reg_write),
+    .reg_addr   (reg_addr),
+    .reg_wdata  (reg_wdata),
     .reg_ack    (reg_ack),
     .reg_rdata  (reg_rdata),
     .scan_en    (1'b0),
@@ -51,6 +57,8 @@
   int faults = 0;
   int core_checks = 0;
   int reg_checks = 0;
+  int zero_checks = 0;
+  bit zero_expected = 1'b1;
 
   task automatic fault(input string message);
     faults++;
@@ -70,7 +78,8 @@
       core_checks++;
       if ($isunknown(tf_ready)) fault($sformatf("tf_ready is %b", tf_ready));
       if ($isunknown(dac_data)) fault($sformatf("dac_data is %h", dac_data));
-      else if (dac_data != '0) fault($sformatf("dac_data is %h, not 0", dac_data));
+      else if (zero_expected && dac_data != '0) fault($sformatf("dac_data is %h, not 0", dac_data));
+      if (zero_expected) zero_checks++;
     end
   end
 
@@ -82,6 +91,23 @@
     end
   end
 
+  // a local write, acknowledged in its second cycle
+  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
+    int waited = 0;
+    reg_req = 1'b1;
+    reg_write = 1'b1;
+    reg_addr = address;
+    reg_wdata = data;
+    do begin
+      @(posedge reg_clk);
+      waited++;
+    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
+    if (reg_ack !== 1'b1) fault($sformatf("no reg_ack for the write of %03h", address));
+    @(negedge reg_clk);
+    reg_req = 1'b0;
+    reg_write = 1'b0;
+  endtask
+
   // Both resets are low from the start and held for eight register clock cycles, then
   // the block idles with both clocks running.
   initial begin
@@ -91,15 +117,32 @@
     core_rst_n = 1'b1;
     reg_rst_n = 1'b1;
     repeat (AFTER_CYCLES) @(posedge reg_clk);
+
+    // A core reset alone with OUTPUT.OFFSET_BINARY at 1. dac_data leaves the
+    // offset zero, so it is held to 0 only from the third core edge after the
+    // pin is sampled low until the release.
+    @(negedge reg_clk);
+    zero_expected = 1'b0;
+    write_register(OUTPUT, 32'h1);
+    repeat (RESET_CYCLES) @(posedge reg_clk);
+    #(REG_PERIOD / 4);
+    core_rst_n = 1'b0;
+    repeat (3) @(posedge core_clk);
+    zero_expected = 1'b1;
+    repeat (RESET_CYCLES) @(posedge reg_clk);
+    #(REG_PERIOD / 4);
+    zero_expected = 1'b0;
+    core_rst_n = 1'b1;
+    repeat (AFTER_CYCLES) @(posedge reg_clk);
     #(REG_PERIOD / 2);
     done = 1'b1;
-    if (faults > 0 || core_checks == 0 || reg_checks == 0) begin
+    if (faults > 0 || core_checks == 0 || reg_checks == 0 || zero_checks == 0) begin
       $display("reset_x FAIL: %s, %0d unknown or nonzero outputs in %0d core and %0d register clock strobes",
                design_name, faults, core_checks, reg_checks);
       $fatal(1);
     end
-    $display("reset_x PASS: %s, tf_ready, reg_ack, reg_rdata and dac_data known and dac_data 0 in %0d core and %0d register clock strobes, from the fourth edge in reset to %0d register cycles after it",
-             design_name, core_checks, reg_checks, AFTER_CYCLES);
+    $display("reset_x PASS: %s, tf_ready, reg_ack, reg_rdata and dac_data known in %0d core and %0d register clock strobes, from the fourth edge in reset to %0d register cycles after a second core reset with OUTPUT at 1, and dac_data 0 in %0d of them, in and after the first reset and in the second",
+             design_name, core_checks, reg_checks, AFTER_CYCLES, zero_checks);
     $finish;
   end
 
diff -ruN a/tb/sfb_tb.sv b/tb/sfb_tb.sv
--- a/tb/sfb_tb.sv
+++ b/tb/sfb_tb.sv
@@ -49,9 +49,15 @@
   localparam real NEVER = 1.0e12;
   localparam int PIN_STATE = 0;
   localparam int IDLE_STATE = 1;
+  // After a stop with OUTPUT changed under it, the idle zero takes the new
+  // format at most DRAIN_SWITCH cycles after the last sample. From the start
+  // state the return to idle is not timed, so START_SWITCH only bounds it.
+  localparam longint DRAIN_SWITCH = 19;
+  localparam longint START_SWITCH = 64;
 
   localparam logic [11:0] STATUS = 12'h002;
   localparam logic [11:0] CONFIG = 12'h003;
+  localparam logic [11:0] OUTPUT = 12'h004;
   localparam logic [11:0] COUNTER = 12'h010;
   localparam logic [11:0] COUNTER_CLEAR = 12'h018;
 
@@ -161,6 +167,67 @@
   longint history [6][int'(HISTORY)];
   realtime edge_times [int'(HISTORY)];
 
+  // Idle zero
+  //
+  // Outside the rows of a session dac_data carries the zero of the core's
+  // format: 0 in two's complement and in reset, 8192 in each lane in offset
+  // binary. A change of format is expected as a span: the old zero before
+  // zero_either_from, either zero up to zero_new_from, and the new one from
+  // then on, with no return to the old one once the new one was seen.
+  bit output_register = 1'b0;
+  bit session_format = 1'b0;
+  bit zero_old = 1'b0;
+  bit zero_new = 1'b0;
+  longint zero_either_from = 0;
+  longint zero_new_from = 0;
+  bit zero_switched = 1'b0;
+  bit core_in_reset = 1'b0;
+  bit start_watch = 1'b0;
+  bit [1:0] output_flags = 2'b00;
+  int output_writes [2] = '{0, 0};
+  int output_clear_writes = 0;
+
+  function automatic logic [55:0] zero_word(input bit offset_binary);
+    return offset_binary ? {4{14'h2000}} : 56'h0;
+  endfunction
+
+  function automatic bit zero_now();
+    return (cycle >= zero_new_from || zero_switched) ? zero_new : zero_old;
+  endfunction
+
+  task automatic schedule_zero(input bit value, input longint either_from, input longint new_from);
+    if (cycle + 1 >= zero_either_from && cycle + 1 < zero_new_from && !zero_switched && zero_old != zero_new)
+      fail("a change of the idle zero begins before the previous one has ended");
+    zero_old = zero_now();
+    zero_new = value;
+    zero_either_from = either_from;
+    zero_new_from = new_from;
+    zero_switched = 1'b0;
+  endtask
+
+  // The hop and its drain leave in the session's format. A register reset
+  // during it has cleared OUTPUT, and the core takes that in idle: the first
+  // zero after the last sample is still the old one.
+  task automatic session_ended();
+    if (core_in_reset)
+      return;
+    zero_old = session_format;
+    zero_new = output_register;
+    zero_switched = 1'b0;
+    zero_either_from = cycle + 2;
+    zero_new_from = (output_register == session_format) ? cycle + 1 : cycle + DRAIN_SWITCH;
+  endtask
+
+  function automatic longint first_edge_after(input realtime at);
+    longint number;
+    if (at >= core_edge_time)
+      return cycle + longint'($floor((at - core_edge_time) / core_step)) + 1;
+    number = cycle;
+    while (number > 1 && time_of(number - 1) > at)
+      number--;
+    return number;
+  endfunction
+
   task automatic begin_session(input int number);
     logic [127:0] header;
     session = number;
@@ -170,6 +237,10 @@
     first_beats = int'(header[39:24]);
     delay_expected[number] = int'(header[63:48]);
     blackout = header[41] ? BLACKOUT_CYCLES : 0;
+    session_format = header[42];
+    if (session_format != output_register)
+      fail($sformatf("session %0d is in format %0d, OUTPUT.OFFSET_BINARY is %0d", number, session_format,
+                     output_register));
     entry = 0;
     gap_left = (first_beats > 0) ? int'(program_memory[block + 1][47:32]) : 0;
 
@@ -200,6 +271,7 @@
     logic [5:0] events;
     logic [127:0] word;
     logic [1:0] ready_rule;
+    bit zero_either;
 
     cycle = cycle + 1;
     if (cycle > 1)
@@ -208,7 +280,8 @@
     edge_times[int'(cycle % HISTORY)] = $realtime;
     ready = tf_ready;
     transfer = tf_valid && tf_ready;
-    expected = '0;
+    expected = zero_word(zero_now());
+    zero_either = cycle >= zero_either_from && cycle < zero_new_from && !zero_switched;
     events = '0;
     ready_rule = (cycle <= ready_free_until) ? 2'd2 : 2'd0;
 
@@ -260,7 +333,7 @@
           final_tail_last[session] = cycle;
           tail_lasts[session]++;
         end
-        if (delay_expected[session] != 0 && delay_seen[session] < 0 && dac_data != '0)
+        if (delay_expected[session] != 0 && delay_seen[session] < 0 && dac_data != zero_word(session_format))
           delay_seen[session] = cycle - last_cycle;
       end
 
@@ -273,9 +346,20 @@
 
     // Output and flow control against the model
     if (checking) begin
-      if (dac_data !== expected)
+      if (player != PLAYER_ROWS && zero_either && dac_data === zero_word(zero_new)) begin
+        zero_switched = 1'b1;
+        if (zero_new != zero_old)
+          $display("idle zero %0d taken in cycle %0d, span %0d to %0d", zero_new, cycle, zero_either_from,
+                   zero_new_from - 1);
+      end else if (player != PLAYER_ROWS && zero_either && dac_data === zero_word(zero_old)) begin
+        // the old zero is still allowed here
+      end else if (dac_data !== expected && player == PLAYER_ROWS) begin
         fail($sformatf("dac_data %014h, model %014h (session %0d, cycle L+%0d)",
                        dac_data, expected, session, cycle - last_cycle));
+      end else if (dac_data !== expected) begin
+        fail($sformatf("dac_data %014h, idle zero %014h (session %0d, cycle L+%0d)",
+                       dac_data, expected, session, cycle - last_cycle));
+      end
       if (ready_rule != 2'd2 && tf_ready !== ready_rule[0])
         fail($sformatf("tf_ready %b, model %b (session %0d, cycle L+%0d)",
                        tf_ready, ready_rule[0], session, cycle - last_cycle));
@@ -292,6 +376,15 @@
       end
     end
 
+    // The core leaves the start state where tf_ready falls, and the copy of
+    // OUTPUT can follow only once the core is idle, so the old zero stays
+    // for two more cycles.
+    if (start_watch && tf_ready === 1'b0) begin
+      start_watch = 1'b0;
+      $display("tf_ready fell in cycle %0d after the register reset in the start state", cycle);
+      schedule_zero(output_register, cycle + 3, cycle + START_SWITCH);
+    end
+
     // Expected counts
     for (int counter = 0; counter < 6; counter++) begin
       total[counter] += events[counter];
@@ -325,6 +418,7 @@
           drive_row(row_word(cycle - last_cycle + 1));
         end else begin
           player = PLAYER_IDLE;
+          session_ended();
           if (queued >= 0) begin
             begin_session(queued);
             queued = -1;
@@ -470,6 +564,36 @@
     enable_set = value;
   endtask
 
+  // An OUTPUT write takes effect at this register edge. Counting core edges
+  // after it, the fourth still carries the old zero and the sixth the new.
+  // An edge within EDGE_GUARD of the register edge may count either way.
+  task automatic note_output(input bit value, input bit taken, input realtime effect);
+    int idle;
+    longint early;
+    longint late;
+    // a core with rows still to play is not idle
+    idle = state_at(IDLE_STATE, effect - 2.0 * reg_period);
+    if (idle < 0 && player == PLAYER_ROWS && effect - 2.0 * reg_period < time_of(last_cycle + longint'(rows)))
+      idle = 0;
+    if (taken)
+      $display("OUTPUT write taken at core cycle %0d: ENABLE %0d, core idle %0d", cycle, enable_set, idle);
+    else
+      $display("OUTPUT write refused at core cycle %0d: ENABLE %0d, core idle %0d", cycle, enable_set, idle);
+    output_writes[taken]++;
+    if (!taken && !enable_set && idle != 0)
+      fail("an OUTPUT write is expected to be refused while neither ENABLE nor a busy core refuses it");
+    if (!taken)
+      return;
+    if (enable_set || idle != 1 || player != PLAYER_IDLE || queued >= 0 || core_in_reset)
+      fail("an OUTPUT write is expected to be taken while the core is not known to be idle");
+    output_register = value;
+    early = first_edge_after(effect - EDGE_GUARD);
+    late = first_edge_after(effect + EDGE_GUARD);
+    if (early == late)
+      output_clear_writes++;
+    schedule_zero(value, early + 4, late + 5);
+  endtask
+
   task automatic check_status(input logic [31:0] rdata, input realtime sample);
     int pin;
     int idle;
@@ -517,9 +641,13 @@
 
   // The core leaves reset at the end of cycle M+2 and sees ENABLE two cycles
   // later, M being the first core edge to sample the pin high.
+  // The copy of OUTPUT comes through a synchronizer that the core reset
+  // clears, so dac_data is 0 up to M+5 and OUTPUT's zero from M+6.
   task automatic release_core_reset();
     clear_of_core_edge();
     core_rst_n = 1'b1;
+    core_in_reset = 1'b0;
+    schedule_zero(output_register, cycle + 7, cycle + 7);
     add_change(PIN_STATE, $realtime - EDGE_GUARD, $realtime + EDGE_GUARD, 1'b1);
     if (enable_set)
       add_change(IDLE_STATE, time_of(cycle + 5) - EDGE_GUARD, time_of(cycle + 5) + EDGE_GUARD, 1'b0);
@@ -571,6 +699,8 @@
         fail($sformatf("no reg_ack for %s of %03h", write ? "write" : "read", address));
         $finish;
       end
+      if (waited == 1 && write && address == OUTPUT && output_flags[0])
+        note_output(data[0], output_flags[1], reg_edge_time);
     end while (!ack_taken);
     access_open = 1'b0;
     drop_request_later();
@@ -586,13 +716,22 @@
       fail($sformatf("access to %03h took %0d cycles", address, waited));
   endtask
 
+  // flags: an OUTPUT write with a known outcome, its outcome (taken), and
+  // no STATUS read after an enable, so that the next access meets the enable
   task automatic write_register(input logic [11:0] address, input logic [31:0] data,
-                                input bit immediate = 1'b0, input bit local_check = 1'b0);
+                                input bit immediate = 1'b0, input bit local_check = 1'b0,
+                                input logic [2:0] flags = 3'b000);
     logic [31:0] rdata;
     longint first;
     longint done;
+    if (flags[0] && (immediate || address != OUTPUT))
+      fail("an OUTPUT write with a known outcome must be a local write to OUTPUT that waits for its edge");
+    output_flags = flags[1:0];
     access(1'b1, address, data, immediate, local_check, rdata, first, done);
-    if (start_effect >= 0.0)
+    output_flags = 2'b00;
+    if (start_effect >= 0.0 && flags[2])
+      start_effect = -1.0;
+    else if (start_effect >= 0.0)
       probe_start();
   endtask
 
@@ -919,7 +1058,10 @@
     asserted = cycle;
     counter_clear_cycle = cycle + 3;
 
-    // sampled low at the next edge N, and the core is reset, so idle, at N+2
+    // Sampled low at the next edge N, and the core is reset, so idle, at
+    // N+2. dac_data is 0 from N+3 in both formats.
+    schedule_zero(1'b0, asserted + 4, asserted + 4);
+    core_in_reset = 1'b1;
     add_change(PIN_STATE, $realtime - EDGE_GUARD, $realtime + EDGE_GUARD, 1'b0);
     add_change(IDLE_STATE, $realtime, time_of(cycle + 3) + EDGE_GUARD, 1'b1);
 
@@ -987,6 +1129,18 @@
       add_change(IDLE_STATE, $realtime, NEVER, 1'b1);
     enable_set = 1'b0;
 
+    // OUTPUT returns to 0. A running core holds its copy to the end of its
+    // drain, and one in the start state until tf_ready has fallen; the
+    // interface gives no bound for a core that is idle already.
+    if (word[65]) begin
+      if (tf_ready !== 1'b1)
+        fail("register reset in the start state with tf_ready low");
+      start_watch = 1'b1;
+    end else if (output_register && player == PLAYER_IDLE && queued < 0) begin
+      fail("register reset with OFFSET_BINARY at 1 and no session running, which the testbench does not time");
+    end
+    output_register = 1'b0;
+
     // The register side may still finish the write within two cycles of
     // seeing its reset; after that the requester gives up.
     if (word[64]) begin
@@ -1053,7 +1207,7 @@
       if (code != OP_WRITE && code != OP_READ && code != OP_COUNT && code != OP_READ_EITHER)
         release_request();
       case (code)
-        OP_WRITE: write_register(word[43:32], word[31:0], word[44], word[45]);
+        OP_WRITE: write_register(word[43:32], word[31:0], word[44], word[45], word[48:46]);
         OP_READ: read_register(word[43:32], word[31:0], word[95:64], word[44], word[45]);
         OP_COUNT: read_counter(int'(word[2:0]), word[3], word[4], word[44]);
         OP_READ_EITHER: read_either(word[43:32], word[31:0], word[95:64]);
@@ -1183,6 +1337,9 @@
       checked += rows_checked[number];
     $display("STATUS read against known states: %0d for CORE_RESET, %0d for CORE_IDLE, %0d after an enable",
              status_checks[PIN_STATE], status_checks[IDLE_STATE], start_probes);
+    if (output_writes[0] + output_writes[1] > 0)
+      $display("OUTPUT writes: %0d taken (%0d clear of a core edge), %0d refused", output_writes[1],
+               output_clear_writes, output_writes[0]);
     if (errors == 0) begin
       $display("%0d enables, %0d cycles of model rows, %0d core cycles in all", session_count, checked, cycle);
       $display("BENCH PASS");
