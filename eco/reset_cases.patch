--- a/tb/sfb_tb.sv
+++ b/tb/sfb_tb.sv
@@ -1235,6 +1235,117 @@
     join_none
   endtask
 
+  // Withdrawn coefficient access
+  //
+  // The access is raised in the register cycle after reg_rst_n is first
+  // sampled low. The register side takes it at the edge that ends that cycle
+  // and drops it at the next one, as it enters reset, while the coefficient
+  // store is still busy with it. The core then finishes it without an
+  // acknowledge. The first access after the reset must be transferred in
+  // time and return its own data, which a stale acknowledge or response of
+  // the dropped access would not give.
+  localparam logic [7:0] OP_WITHDRAWN = 8'h32;
+
+  task automatic withdrawn_access(input logic [127:0] word);
+    logic [11:0] address;
+    bit write;
+    logic [31:0] data;
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    int hold;
+    logic [11:0] other;
+    bit other_write;
+    logic [31:0] other_value;
+    int index;
+    int tap;
+    int rest;
+    longint released;
+    longint transfer;
+    logic [31:0] rdata;
+    longint first;
+    longint done;
+    string outcome;
+    string kind;
+    string first_kind;
+
+    address = word[11:0];
+    write = word[12];
+    data = word[47:16];
+    old_value = {{20{word[59]}}, word[59:48]};
+    new_value = {{20{data[11]}}, data[11:0]};
+    hold = int'(word[63:60]);
+    other = word[75:64];
+    other_write = word[76];
+    other_value = {{20{word[91]}}, word[91:80]};
+    if (enable_set || output_register || player != PLAYER_IDLE || queued >= 0)
+      fail("withdrawn access with ENABLE or OUTPUT set or a session open");
+
+    // The acknowledge of the previous core access must have fallen, or the
+    // register side would hold this request back instead of taking it.
+    repeat (4) @(reg_tick);
+    @(negedge reg_clk);
+    reg_rst_n = 1'b0;
+    reg_reset_low = reg_cycle + 1;
+
+    // one register cycle of reg_req, sampled at edge N+1
+    @(negedge reg_clk);
+    request_number++;
+    reg_req = 1'b1;
+    reg_write = write;
+    reg_addr = address;
+    reg_wdata = write ? data : 32'h0;
+    access_is_write = write;
+    access_open = 1'b1;
+    @(reg_tick);
+    if (ack_taken)
+      fail("withdrawn access acknowledged in the cycle of its request");
+    @(negedge reg_clk);
+    reg_req = 1'b0;
+    access_open = 1'b0;
+
+    repeat (hold - 2) @(negedge reg_clk);
+    reg_rst_n = 1'b1;
+    released = reg_cycle + 1;
+    reg_reset_high = released;
+    fork
+      begin
+        repeat (RESET_EXIT_CYCLES + 1) @(reg_tick);
+        reg_reset_low = -1;
+        reg_reset_high = -1;
+      end
+    join_none
+
+    // the first access that the register side can take
+    access(other_write, other, other_value, 1'b1, 1'b0, rdata, first, done);
+    transfer = reg_cycle;
+    if (!other_write && rdata !== other_value)
+      fail($sformatf("first read after a withdrawn access gave %08h, expected %08h", rdata, other_value));
+    if (other_write)
+      read_register(other, other_value, 32'hFFFF_FFFF);
+
+    // A dropped write may have landed.
+    outcome = "";
+    if (write) begin
+      access(1'b0, address, 32'h0, 1'b0, 1'b0, rdata, first, done);
+      if (rdata === new_value)
+        outcome = ", read back new";
+      else if (rdata === old_value)
+        outcome = ", read back old";
+      else
+        fail($sformatf("withdrawn write of %03h read back %08h, neither old %08h nor new %08h", address, rdata,
+                       old_value, new_value));
+    end
+
+    index = int'(address[10:0]);
+    tap = index / 240;
+    rest = index % 240;
+    kind = write ? "write" : "read";
+    first_kind = other_write ? "write" : "read";
+    $display("withdrawn %s of coefficient %0d (SRAM %0d, word %0d, field %0d): no reg_ack%s; first %s after the reset, of coefficient %0d, transferred in register cycle M+%0d",
+             kind, index, (rest / 2) % 2, rest / 4, (rest % 2) * taps + tap, outcome, first_kind, int'(other[10:0]),
+             transfer - released);
+  endtask
+
   task automatic figure_rate(input int number);
     real rate;
     if (tail_lasts[number] < 2) begin
@@ -1262,6 +1373,308 @@
     $display("input to output delay %0d cycles in %0d enables", delay, compared);
   endtask
 
+  // Reset cases of release 4.1
+  localparam logic [7:0] OP_REG_RESET_QUIET = 8'h34;
+  localparam logic [7:0] OP_CORE_RESET_OUTPUT = 8'h35;
+  localparam logic [7:0] OP_CORE_RESET_EVENTS = 8'h36;
+  localparam logic [7:0] OP_REG_RESET_EVENTS = 8'h37;
+  // A stop from the start state has no hop to drain, so the core is idle
+  // within the 16 cycles that a stop may take after its last hop.
+  localparam longint START_DRAIN = 16;
+  localparam int GIVE_UP_CYCLES = 3;
+
+  // Register reset with the core idle, or waiting in its start state. The
+  // register side's registers take their reset values at E, the edge that
+  // ends register cycle N+2. In idle the idle zero follows OUTPUT's 0 as
+  // after a write at E. In the start state tf_ready falls where the core sees
+  // ENABLE low, in cycle F, the first core edge more than two cycles after E.
+  task automatic reset_registers_quiet(input logic [127:0] word);
+    int hold;
+    bit in_start;
+    longint asserted;
+    longint early;
+    longint late;
+    longint fall;
+
+    hold = int'(word[31:0]);
+    in_start = word[32];
+    if (in_start) begin
+      if (player != PLAYER_START || queued >= 0 || tf_ready !== 1'b1 || !enable_set)
+        fail("register reset in the start state, but the core is not known to wait there");
+      start_stop();
+      fall_cycle = -1;
+      watch_boundary = -1;
+      watch_from = cycle + 1;
+      watch_until = cycle + START_STOP_CYCLES;
+    end else if (player != PLAYER_IDLE || queued >= 0 || enable_set || core_in_reset
+                 || state_at(IDLE_STATE, $realtime) != 1) begin
+      fail("register reset in idle, but the core is not known to be idle");
+    end
+
+    @(negedge reg_clk);
+    reg_rst_n = 1'b0;
+    asserted = reg_cycle;
+    reg_reset_low = reg_cycle + 1;
+    enable_set = 1'b0;
+    output_register = 1'b0;
+
+    while (reg_cycle < reg_reset_low + 2)
+      @(reg_tick);
+    early = first_edge_after(reg_edge_time - EDGE_GUARD);
+    late = first_edge_after(reg_edge_time + EDGE_GUARD);
+    if (!in_start) begin
+      schedule_zero(1'b0, early + 4, late + 5);
+      $display("register reset in idle: OUTPUT cleared at the edge before core cycle %0d", early);
+    end else begin
+      while (fall_cycle < 0 && cycle <= late + 2)
+        @(core_tick);
+      fall = fall_cycle;
+      if (fall < 0) begin
+        fail($sformatf("tf_ready did not fall by cycle %0d after the register reset in the start state", late + 2));
+      end else begin
+        if (fall < early + 2 || fall > late + 2)
+          fail($sformatf("tf_ready fell in cycle %0d after the register reset in the start state, not in %0d",
+                         fall, early + 2));
+        schedule_zero(1'b0, fall + 3, fall + START_DRAIN + 2);
+        add_change(IDLE_STATE, time_of(fall) - EDGE_GUARD, time_of(fall + START_DRAIN - 1) + EDGE_GUARD, 1'b1);
+        $display("register reset in the start state: tf_ready fell in cycle %0d, %0d after E", fall, fall - early + 1);
+      end
+      fork
+        begin
+          while (cycle <= watch_until)
+            @(core_tick);
+          watch_from = -1;
+        end
+      join_none
+    end
+
+    while (reg_cycle < asserted + hold)
+      @(reg_tick);
+    @(negedge reg_clk);
+    reg_rst_n = 1'b1;
+    reg_reset_high = reg_cycle + 1;
+    fork
+      begin
+        repeat (RESET_EXIT_CYCLES + 1) @(reg_tick);
+        reg_reset_low = -1;
+        reg_reset_high = -1;
+      end
+    join_none
+  endtask
+
+  // Core reset with an OUTPUT write during it, taken while ENABLE is 0
+  // since CORE_IDLE reads 1 in reset. The core's synchronizer and copy are
+  // held in reset, so OUTPUT's zero leaves from M+6 as release_core_reset
+  // has it. With ENABLE set the core starts again, in the session given.
+  task automatic core_reset_output(input logic [127:0] word);
+    logic [31:0] data;
+    longint hold;
+    bit taken;
+    longint asserted;
+    logic [31:0] rdata;
+    longint first;
+    longint done;
+
+    data = word[31:0];
+    hold = longint'(word[63:32]);
+    taken = word[64];
+    if (taken == enable_set)
+      fail("an OUTPUT write in a core reset is taken exactly while ENABLE is 0");
+    if (player != PLAYER_IDLE || queued >= 0 || core_in_reset)
+      fail("core reset for an OUTPUT write with a session running");
+
+    @(core_tick);
+    core_rst_n <= 1'b0;
+    asserted = cycle;
+    counter_clear_cycle = cycle + 3;
+    schedule_zero(1'b0, asserted + 4, asserted + 4);
+    core_in_reset = 1'b1;
+    add_change(PIN_STATE, $realtime - EDGE_GUARD, $realtime + EDGE_GUARD, 1'b0);
+    add_change(IDLE_STATE, $realtime, time_of(cycle + 3) + EDGE_GUARD, 1'b1);
+
+    repeat (int'(word[79:72])) @(reg_tick);
+    access(1'b1, OUTPUT, data, 1'b0, 1'b1, rdata, first, done);
+    output_writes[taken]++;
+    if (taken)
+      output_register = data[0];
+    if (taken)
+      $display("OUTPUT write of %0d taken in the core reset", data[0]);
+    else
+      $display("OUTPUT write of %0d refused in the core reset, ENABLE 1", data[0]);
+    if (word[89]) begin
+      read_register(OUTPUT, {31'h0, output_register}, 32'hFFFF_FFFF, 1'b0, 1'b1);
+      read_register(STATUS, {29'h0, 3'b110 | {2'b00, !taken}}, 32'h7, 1'b0, 1'b1);
+    end
+    release_request();
+
+    while (cycle < asserted + hold)
+      @(core_tick);
+    @(negedge reg_clk);
+    release_core_reset();
+    if (word[88])
+      start_session(int'(word[87:80]));
+  endtask
+
+  // Core reset with an EVENTS read outstanding, started `advance` core
+  // cycles before core_rst_n falls. The core is idle, so the flags are
+  // known. The read is served with them or refused once CORE_RESET is seen.
+  task automatic core_reset_events(input logic [127:0] word);
+    logic [11:0] address;
+    logic [2:0] flags;
+    longint hold;
+    longint asserted;
+    int waited;
+    logic [31:0] status;
+    longint first;
+    longint done;
+
+    hold = longint'(word[31:0]);
+    address = word[43:32];
+    flags = word[50:48];
+    if (player != PLAYER_IDLE || queued >= 0 || core_in_reset || enable_set)
+      fail("core reset for an outstanding EVENTS read without the core idle");
+
+    @(reg_tick);
+    fork
+      outstanding_read(address);
+    join_none
+    @(negedge reg_clk);
+    repeat (int'(word[63:56])) @(core_tick);
+    core_rst_n <= 1'b0;
+    asserted = cycle;
+    counter_clear_cycle = cycle + 3;
+    schedule_zero(1'b0, asserted + 4, asserted + 4);
+    core_in_reset = 1'b1;
+    add_change(PIN_STATE, $realtime - EDGE_GUARD, $realtime + EDGE_GUARD, 1'b0);
+    add_change(IDLE_STATE, $realtime, time_of(cycle + 3) + EDGE_GUARD, 1'b1);
+
+    waited = 0;
+    while (!outstanding_done) begin
+      @(reg_tick);
+      if (++waited > ACCESS_LIMIT) begin
+        fail("EVENTS read outstanding across a core reset never ended");
+        $finish;
+      end
+    end
+    access(1'b0, STATUS, 32'h0, 1'b0, 1'b1, status, first, done);
+    if (status[0] && (outstanding_rdata != '0 || !status[2]))
+      fail($sformatf("refused EVENTS read at %03h across a core reset returned %08h, STATUS %08h", address,
+                     outstanding_rdata, status));
+    else if (!status[0] && outstanding_rdata !== {29'h0, flags})
+      fail($sformatf("EVENTS read at %03h served across a core reset returned %08h, flags %03b before it",
+                     address, outstanding_rdata, flags));
+    if (status[0])
+      $display("EVENTS read at %03h, %0d core cycles ahead of the core reset, refused", address, word[63:56]);
+    else
+      $display("EVENTS read at %03h, %0d core cycles ahead of the core reset, served", address, word[63:56]);
+
+    // refused while CORE_RESET is set, at either address
+    read_register(address ^ 12'h008, 32'h0, 32'hFFFF_FFFF);
+    read_register(STATUS, 32'h7, 32'h7, 1'b0, 1'b1);
+    write_register(STATUS, 32'h1, 1'b0, 1'b1);
+    read_register(STATUS, 32'h6, 32'h7, 1'b0, 1'b1);
+    release_request();
+
+    while (cycle < asserted + hold)
+      @(core_tick);
+    @(negedge reg_clk);
+    release_core_reset();
+  endtask
+
+  // Register reset with an EVENTS read outstanding, requested `advance`
+  // register cycles before reg_rst_n falls, in idle. An acknowledge in
+  // cycle N or N+1 serves it; later it is dropped, and the requester gives
+  // up after cycle N+2. A dropped read at 0x01E may have cleared the flags
+  // or not. The next access, at once, must get its own response.
+  task automatic reg_reset_events(input logic [127:0] word);
+    logic [11:0] address;
+    logic [2:0] flags;
+    int hold;
+    int advance;
+    longint asserted;
+    bit served;
+    logic [31:0] rdata;
+    logic [31:0] after;
+    longint first;
+    longint done;
+    string outcome;
+
+    hold = int'(word[31:0]);
+    address = word[43:32];
+    flags = word[50:48];
+    advance = int'(word[63:56]);
+    if (player != PLAYER_IDLE || queued >= 0 || core_in_reset || enable_set || output_register)
+      fail("register reset for an outstanding EVENTS read without the core idle in two's complement");
+
+    @(negedge reg_clk);
+    request_number++;
+    reg_req = 1'b1;
+    reg_write = 1'b0;
+    reg_addr = address;
+    reg_wdata = '0;
+    access_is_write = 1'b0;
+    access_open = 1'b1;
+    served = 1'b0;
+    rdata = '0;
+    asserted = -1;
+    for (int step = 0; step < advance + GIVE_UP_CYCLES; step++) begin
+      if (step == advance) begin
+        reg_rst_n = 1'b0;
+        asserted = reg_cycle;
+        reg_reset_low = reg_cycle + 1;
+      end
+      @(reg_tick);
+      if (access_open && ack_taken) begin
+        served = 1'b1;
+        rdata = rdata_taken;
+        access_open = 1'b0;
+      end
+      @(negedge reg_clk);
+      if (!access_open)
+        reg_req = 1'b0;
+    end
+    reg_req = 1'b0;
+    access_open = 1'b0;
+    if (served && (rdata[31:3] != '0 || rdata[2:0] !== flags))
+      fail($sformatf("EVENTS read at %03h served before the register reset returned %08h, flags %03b", address,
+                     rdata, flags));
+
+    while (reg_cycle < asserted + hold)
+      @(reg_tick);
+    @(negedge reg_clk);
+    reg_rst_n = 1'b1;
+    reg_reset_high = reg_cycle + 1;
+    fork
+      begin
+        repeat (RESET_EXIT_CYCLES + 1) @(reg_tick);
+        reg_reset_low = -1;
+        reg_reset_high = -1;
+      end
+    join_none
+
+    // The flags are read at the same address: a plain read leaves them,
+    // and a second clearing read finds them cleared by the first if that was
+    // served or taken by the core.
+    access(1'b0, address, 32'h0, 1'b1, 1'b0, after, first, done);
+    release_request();
+    if (address == EVENTS && after !== {29'h0, flags})
+      fail($sformatf("EVENTS read %08h after a register reset, flags %03b before it", after, flags));
+    else if (address == EVENTS_CLEAR && served && after != '0)
+      fail($sformatf("EVENTS read at 01e %08h after one served before the register reset", after));
+    else if (address == EVENTS_CLEAR && after != '0 && after !== {29'h0, flags})
+      fail($sformatf("EVENTS read at 01e %08h after one dropped by the register reset, flags %03b before it",
+                     after, flags));
+    if (served)
+      outcome = "served";
+    else if (address == EVENTS)
+      outcome = "dropped";
+    else if (after == '0)
+      outcome = "dropped after the core took its clear";
+    else
+      outcome = "dropped before the core took it";
+    $display("EVENTS read at %03h, %0d register cycles ahead of the register reset, %s", address, advance, outcome);
+  endtask
+
   // Program
   task automatic run_program();
     int address;
@@ -1294,6 +1707,7 @@
         OP_STOP_AIMED: stop_aimed(word);
         OP_CORE_RESET: core_reset(word);
         OP_REG_RESET: reg_reset(word);
+        OP_WITHDRAWN: withdrawn_access(word);
         OP_FIGURE_TIME: begin
           if (word[0])
             $display("FIGURE stream_end_ns %0.1f", $realtime);
@@ -1302,6 +1716,10 @@
         end
         OP_FIGURE_RATE: figure_rate(int'(word[31:0]));
         OP_CHECK_DELAYS: check_delays();
+        OP_REG_RESET_QUIET: reset_registers_quiet(word);
+        OP_CORE_RESET_OUTPUT: core_reset_output(word);
+        OP_CORE_RESET_EVENTS: core_reset_events(word);
+        OP_REG_RESET_EVENTS: reg_reset_events(word);
         OP_END: return;
         default: begin
           fail($sformatf("unknown operation %02h at word %0d", code, address - 1));
@@ -1317,6 +1735,14 @@
   // passed, so that the bench stays within twelve runs. Both resets come in
   // between, and the events program starts from the state of a fresh run.
   function automatic string next_program(input string name);
+    // The reset cases follow the register_reset, output_format and events
+    // programs in their runs.
+    if (name == "register_reset")
+      return "withdrawn_access";
+    if (name == "output_format")
+      return "output_resets";
+    if (name == "events")
+      return "events_resets";
     return (name == "registers") ? "events" : "";
   endfunction
 
