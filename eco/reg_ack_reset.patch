diff --git a/rtl/reg_port.sv b/rtl/reg_port.sv
index 0c1aebf..715a18d 100644
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -43,13 +43,14 @@ module reg_port (
   );
 
   // access decode
+  logic ack_held;
   logic port_idle;
   logic local_access;
   logic local_done;
   logic crossing_start;
   logic crossing_done;
 
-  assign port_idle = !crossing_req && !reg_ack;
+  assign port_idle = !crossing_req && !ack_held;
   assign local_access = reg_addr[11:4] == 8'h00;
   assign local_done = port_idle && reg_req && local_access;
   assign crossing_start = port_idle && reg_req && !local_access && idle_seen;
@@ -59,7 +60,7 @@ module reg_port (
   always_ff @(posedge reg_clk) begin
     if (!regs_rst_n) begin
       crossing_req <= 1'b0;
-      reg_ack <= 1'b0;
+      ack_held <= 1'b0;
     end else begin
       if (crossing_start) begin
         crossing_req <= 1'b1;
@@ -68,13 +69,17 @@ module reg_port (
       end
 
       if (local_done || crossing_done) begin
-        reg_ack <= 1'b1;
+        ack_held <= 1'b1;
       end else if (!reg_req) begin
-        reg_ack <= 1'b0;
+        ack_held <= 1'b0;
       end
     end
   end
 
+  // The synchronous clear reaches ack_held one edge after the domain enters reset, so the port
+  // takes the acknowledge through the domain reset and is low from the first cycle of it.
+  assign reg_ack = ack_held && regs_rst_n;
+
   // crossing hold registers
   always_ff @(posedge reg_clk) begin
     if (crossing_start) begin
diff --git a/tb/tb_kalemie_sce.sv b/tb/tb_kalemie_sce.sv
index 09b1a2b..91f4c56 100644
--- a/tb/tb_kalemie_sce.sv
+++ b/tb/tb_kalemie_sce.sv
@@ -1621,6 +1621,69 @@ module tb_kalemie_sce;
     join
   endtask
 
+  // Register reset in one cycle of an access. The pins are driven here rather than by register_reset,
+  // so that reg_req can stay high through the reset or rise after reg_rst_n falls. lead counts the
+  // reg_clk cycles from the rise of reg_req to the fall of reg_rst_n, and is negative when the request
+  // rises after the fall. Edge 1 is the first reg_clk edge after the fall, and reg_ack must be low at
+  // edge 3 and at every later edge of the reset.
+  task automatic ack_in_register_reset(logic [11:0] address, int lead, bit hold_request, int length);
+    int fall_at = lead > 0 ? lead : 0;
+    int request_at = lead < 0 ? -lead : 0;
+    int drop_at = (fall_at > request_at ? fall_at : request_at) + 1;
+    longint fall = 0;
+    int waited = 0;
+    while (reg_port_busy)
+      @(posedge reg_clk);
+    reg_port_busy = 1;
+    reg_write = 0;
+    reg_addr = address;
+
+    for (int step = 0; step <= fall_at + length; step++) begin
+      @(posedge reg_clk);
+      #(REG_DRIVE_NS);
+      if (step == request_at)
+        reg_req = 1;
+      if (step == drop_at && !hold_request)
+        reg_req = 0;
+      if (step == fall_at) begin
+        reg_rst_n = 0;
+        fall = reg_cycle;
+        reg_rst_fall = reg_cycle;
+        register_resets++;
+      end
+      if (step == fall_at + length) begin
+        reg_rst_n = 1;
+        reg_rst_rise = reg_cycle;
+        scratch_value = 0;
+      end
+      #(REG_SAMPLE_NS);
+      if (reg_cycle >= fall + 2 && reg_rst_n === 1'b0 && reg_ack !== 1'b0)
+        report_error($sformatf("reg_ack %b at edge %0d after reg_rst_n fell, in a %s read of 0x%03h with lead %0d%s",
+                               reg_ack, reg_cycle - fall + 1, address[11:4] == 8'h00 ? "local" : "core", address,
+                               lead, hold_request ? " and reg_req held" : ""));
+    end
+
+    // A request held through the reset is served afterwards
+    if (hold_request) begin
+      while (reg_ack !== 1'b1) begin
+        @(posedge reg_clk);
+        #(REG_DRIVE_NS + REG_SAMPLE_NS);
+        if (++waited > REG_TIMEOUT) begin
+          report_error($sformatf("read of 0x%03h held through a register reset not acknowledged", address));
+          break;
+        end
+      end
+      @(posedge reg_clk);
+      #(REG_DRIVE_NS);
+      reg_req = 0;
+    end
+    while (reg_ack !== 1'b0) begin
+      @(posedge reg_clk);
+      #(REG_DRIVE_NS + REG_SAMPLE_NS);
+    end
+    reg_port_busy = 0;
+  endtask
+
   task automatic test_resets();
     sce_mix mix = new();
     logic [31:0] value;
@@ -1753,6 +1816,15 @@ module tb_kalemie_sce;
           check_read(A_SCRATCH, 32'h0, "SCRATCH after a register reset");
         end
 
+    // reg_ack through a register reset in each cycle of a local and of a core access
+    for (int core_access = 0; core_access < 2; core_access++)
+      for (int hold = 0; hold < 2; hold++)
+        for (int lead = -2; lead <= reg_span; lead++)
+          ack_in_register_reset(core_access ? A_CNT_BASE + 12'd2 : A_ID, lead, hold[0], 8);
+    check_read(A_SCRATCH, 32'h0, "SCRATCH after the reg_ack resets");
+    reg_write_word(desc_address(252), 32'h3C3C_0F0F);
+    check_read(desc_address(252), 32'h3C3C_0F0F, "descriptor after the reg_ack resets");
+
     // traffic afterwards
     ready_mode = READY_RANDOM;
     feed_random(mix, cycle + 1500);
