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
@@ -1294,6 +1405,7 @@
         OP_STOP_AIMED: stop_aimed(word);
         OP_CORE_RESET: core_reset(word);
         OP_REG_RESET: reg_reset(word);
+        OP_WITHDRAWN: withdrawn_access(word);
         OP_FIGURE_TIME: begin
           if (word[0])
             $display("FIGURE stream_end_ns %0.1f", $realtime);
@@ -1317,6 +1429,9 @@
   // passed, so that the bench stays within twelve runs. Both resets come in
   // between, and the events program starts from the state of a fresh run.
   function automatic string next_program(input string name);
+    // The register_reset run goes on with the withdrawn accesses.
+    if (name == "register_reset")
+      return "withdrawn_access";
     return (name == "registers") ? "events" : "";
   endfunction
 
