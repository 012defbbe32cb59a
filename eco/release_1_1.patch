diff --git a/model/sce_model_pkg.sv b/model/sce_model_pkg.sv
index 6036929..6de073d 100644
--- a/model/sce_model_pkg.sv
+++ b/model/sce_model_pkg.sv
@@ -68,6 +68,18 @@ package sce_model_pkg;
   endfunction
 
   // register map
+  localparam logic [31:0] REVISION_WORD = {16'h0000, REVISION_VALUE};
+
+  // The register domain answers 0x000 to 0x00F itself, and reads zero where nothing is mapped.
+  function automatic logic [31:0] local_register(logic [11:0] address, logic [31:0] scratch);
+    case (address)
+      A_ID: return ID_VALUE;
+      A_SCRATCH: return scratch;
+      A_REVISION: return REVISION_WORD;
+      default: return 32'h0;
+    endcase
+  endfunction
+
   function automatic logic [11:0] desc_address(int rule);
     return A_DESC_BASE + 12'(rule);
   endfunction
diff --git a/rtl/kalemie_pkg.sv b/rtl/kalemie_pkg.sv
index 73034b4..17c9075 100644
--- a/rtl/kalemie_pkg.sv
+++ b/rtl/kalemie_pkg.sv
@@ -40,6 +40,7 @@ package kalemie_pkg;
   // register map
   localparam logic [11:0] A_ID = 12'h000;
   localparam logic [11:0] A_SCRATCH = 12'h001;
+  localparam logic [11:0] A_REVISION = 12'h002;
   localparam logic [11:0] A_STATUS = 12'h010;
   localparam logic [11:0] A_BIST_CONTROL = 12'h011;
   localparam logic [11:0] A_BIST_FAIL = 12'h012;
@@ -51,6 +52,9 @@ package kalemie_pkg;
   localparam logic [11:0] A_CONTENT_BASE = 12'h800;
   localparam logic [31:0] ID_VALUE = 32'h4B53_4345;
 
+  // layout release, major and minor
+  localparam logic [15:0] REVISION_VALUE = 16'h0101;
+
   // macro index for BIST results
   localparam int MACROS = 14;
   localparam int M_DESC = 8;
diff --git a/rtl/reg_port.sv b/rtl/reg_port.sv
index eb6f87b..0c1aebf 100644
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -1,5 +1,5 @@
 // Register port in the reg_clk domain and the source side of the core crossing.
-// ID and SCRATCH are answered here. Every other address is held in the crossing
+// ID, REVISION and SCRATCH are answered here. Every other address is held in the crossing
 // registers while crossing_req is up and is acknowledged when the core's
 // acknowledge comes back. A new crossing starts only when the core reports itself
 // idle, so the held address and data never change under an access that is still
@@ -86,8 +86,19 @@ module reg_port (
 
   // local registers
   logic [31:0] scratch;
+  logic [15:0] revision;
   logic [31:0] local_rdata;
 
+  // Each revision bit is a tie cell of its own, so that a later layout
+  // release can change it in metal alone.
+  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_revision
+    tie_cell #(
+      .VALUE(REVISION_VALUE[bit_index])
+    ) u_bit (
+      .value(revision[bit_index])
+    );
+  end
+
   always_ff @(posedge reg_clk) begin
     if (!regs_rst_n) begin
       scratch <= '0;
@@ -100,6 +111,7 @@ module reg_port (
     case (reg_addr)
       A_ID: local_rdata = ID_VALUE;
       A_SCRATCH: local_rdata = scratch;
+      A_REVISION: local_rdata = {16'h0000, revision};
       default: local_rdata = '0;
     endcase
   end
diff --git a/rtl/tie_cell.sv b/rtl/tie_cell.sv
new file mode 100644
index 0000000..2dbb567
--- /dev/null
+++ b/rtl/tie_cell.sv
@@ -0,0 +1,18 @@
+// Constant from a tie cell, kept through synthesis and layout
+module tie_cell #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic value
+);
+
+  if (VALUE) begin : g_high
+    TIEHIx1_ASAP7_75t_R u_tie (
+      .H(value)
+    );
+  end else begin : g_low
+    TIELOx1_ASAP7_75t_R u_tie (
+      .L(value)
+    );
+  end
+
+endmodule
diff --git a/tb/models/TIEHIx1_ASAP7_75t_R.v b/tb/models/TIEHIx1_ASAP7_75t_R.v
new file mode 100644
index 0000000..52b854d
--- /dev/null
+++ b/tb/models/TIEHIx1_ASAP7_75t_R.v
@@ -0,0 +1,10 @@
+// Behavioural model of the tie-high cell
+module TIEHIx1_ASAP7_75t_R (
+  H
+);
+
+  output H;
+
+  assign H = 1'b1;
+
+endmodule
diff --git a/tb/models/TIELOx1_ASAP7_75t_R.v b/tb/models/TIELOx1_ASAP7_75t_R.v
new file mode 100644
index 0000000..647c6f1
--- /dev/null
+++ b/tb/models/TIELOx1_ASAP7_75t_R.v
@@ -0,0 +1,10 @@
+// Behavioural model of the tie-low cell
+module TIELOx1_ASAP7_75t_R (
+  L
+);
+
+  output L;
+
+  assign L = 1'b0;
+
+endmodule
diff --git a/tb/tb_kalemie_sce.sv b/tb/tb_kalemie_sce.sv
index cf8dbcd..09b1a2b 100644
--- a/tb/tb_kalemie_sce.sv
+++ b/tb/tb_kalemie_sce.sv
@@ -574,6 +574,12 @@ module tb_kalemie_sce;
       report_error($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, address, value, expected));
   endtask
 
+  // register domain against the model
+  task automatic check_local_registers(string when);
+    for (int address = 0; address < 16; address++)
+      check_read(12'(address), local_register(12'(address), scratch_value), $sformatf("register %s", when));
+  endtask
+
   // Injection changes take effect somewhere inside the register transfer, so traffic near it may go either way.
   task automatic set_inject(logic [31:0] value);
     if (value[0] != inject_value[0])
@@ -1234,7 +1240,7 @@ module tb_kalemie_sce;
 
   task automatic test_rules();
     logic [31:0] value;
-    logic [11:0] unmapped[10] = '{12'h002, 12'h00F, 12'h015, 12'h01F, 12'h029, 12'h100, 12'h3FF, 12'h500, 12'h7FF, 12'hC00};
+    logic [11:0] unmapped[8] = '{12'h015, 12'h01F, 12'h029, 12'h100, 12'h3FF, 12'h500, 12'h7FF, 12'hC00};
     sce_mix mix = new();
     sce_packet packet;
     longint fence_ack;
@@ -1244,6 +1250,8 @@ module tb_kalemie_sce;
     // register basics
     check_read(A_ID, ID_VALUE, "ID");
     check_read(A_SCRATCH, 32'h0, "SCRATCH after reset");
+    check_read(A_REVISION, 32'h0000_0101, "REVISION of release 1.1");
+    check_local_registers("after reset");
     foreach (unmapped[k])
       check_read(unmapped[k], 32'h0, "unmapped address");
     for (int k = 0; k < 6; k++) begin
@@ -1251,9 +1259,17 @@ module tb_kalemie_sce;
       reg_write_word(A_SCRATCH, pattern);
       check_read(A_SCRATCH, pattern, "SCRATCH");
     end
-    reg_write_word(12'h002, 32'hDEAD_BEEF);
-    check_read(12'h002, 32'h0, "unmapped address after a write");
-    check_read(A_SCRATCH, scratch_value, "SCRATCH after an unmapped write");
+
+    // writes that change nothing
+    reg_write_word(A_REVISION, ~REVISION_WORD);
+    check_read(A_REVISION, REVISION_WORD, "REVISION after a write");
+    check_read(A_SCRATCH, scratch_value, "SCRATCH after a REVISION write");
+    for (int address = int'(A_REVISION) + 1; address < 16; address++) begin
+      reg_write_word(12'(address), traffic.rng.next());
+      check_read(12'(address), 32'h0, "unmapped address after a write");
+      check_read(A_SCRATCH, scratch_value, "SCRATCH after an unmapped write");
+    end
+    check_local_registers("after writes to REVISION and unmapped addresses");
     check_read(A_STATUS, 32'h0000_000C, "STATUS");
     check_read(A_BIST_CONTROL, 32'h0, "BIST_CONTROL before any BIST");
     check_read(A_BIST_FAIL, 32'h0, "BIST_FAIL before any BIST");
@@ -1653,6 +1669,7 @@ module tb_kalemie_sce;
         wait_cycles(600);
         reg_read(desc_address(255), previous);
         write_under_reset(255, 32'hA1B2_C3D4, 0, 2, 0, 1);
+        check_read(A_REVISION, REVISION_WORD, "REVISION right after a register reset");
         check_read(A_SCRATCH, 32'h0, "SCRATCH after a register reset");
         check_read(A_ID, ID_VALUE, "ID after a register reset");
         reg_read(desc_address(255), value);
@@ -1676,6 +1693,7 @@ module tb_kalemie_sce;
         join
         check_read(A_SCRATCH, 32'h0, "SCRATCH after both resets");
         check_read(A_ERROR_INJECT, 32'h0, "ERROR_INJECT after both resets");
+        check_read(A_REVISION, REVISION_WORD, "REVISION after both resets");
       end
     join
     drain(20000);
@@ -1686,6 +1704,12 @@ module tb_kalemie_sce;
       begin
         wait_cycles(20);
         check_read(A_ID, ID_VALUE, "ID during a core reset");
+        check_read(A_REVISION, REVISION_WORD, "REVISION during a core reset");
+        reg_write_word(A_REVISION, ~REVISION_WORD);
+        check_read(A_REVISION, REVISION_WORD, "REVISION after a write during a core reset");
+        check_read(A_SCRATCH, scratch_value, "SCRATCH after a REVISION write during a core reset");
+        if (rst_n !== 1'b0)
+          report_error("REVISION not answered during a core reset");
         reg_write_word(A_SCRATCH, 32'h5555_AAAA);
         check_read(A_SCRATCH, 32'h5555_AAAA, "SCRATCH during a core reset");
         reg_write_word(desc_address(253), 32'h0F0F_3C3C);
@@ -1710,21 +1734,24 @@ module tb_kalemie_sce;
       check_read(A_SCRATCH, scratch_value, "SCRATCH across a core reset");
     end
 
-    // register and joint reset sweeps
+    // register and joint reset sweeps, the first access after each reset to the core or to REVISION
     for (int both = 0; both < 2; both++)
-      for (int delay = 0; delay < reg_span; delay++) begin
-        logic [31:0] pattern = {16'(delay), 8'(both), 8'hA5};
-        logic [31:0] follow = ~pattern;
-        reg_read(desc_address(254), previous);
-        write_under_reset(254, pattern, int'(delay * REG_PERIOD_NS / period_ns), delay, both[0], 1);
-        reg_write_word(desc_address(252), follow);
-        check_read(desc_address(252), follow, "descriptor written right after a register reset");
-        reg_read(desc_address(254), value);
-        if (value !== previous && value !== pattern)
-          report_error($sformatf("descriptor 254 reads 0x%08h after a reset in a write of 0x%08h (before 0x%08h)",
-                                 value, pattern, previous));
-        check_read(A_SCRATCH, 32'h0, "SCRATCH after a register reset");
-      end
+      for (int revision_first = 0; revision_first < 2; revision_first++)
+        for (int delay = 0; delay < reg_span; delay++) begin
+          logic [31:0] pattern = {16'(delay), 4'(revision_first), 4'(both), 8'hA5};
+          logic [31:0] follow = ~pattern;
+          reg_read(desc_address(254), previous);
+          write_under_reset(254, pattern, int'(delay * REG_PERIOD_NS / period_ns), delay, both[0], 1);
+          if (revision_first)
+            check_read(A_REVISION, REVISION_WORD, "REVISION right after a register reset");
+          reg_write_word(desc_address(252), follow);
+          check_read(desc_address(252), follow, "descriptor written right after a register reset");
+          reg_read(desc_address(254), value);
+          if (value !== previous && value !== pattern)
+            report_error($sformatf("descriptor 254 reads 0x%08h after a reset in a write of 0x%08h (before 0x%08h)",
+                                   value, pattern, previous));
+          check_read(A_SCRATCH, 32'h0, "SCRATCH after a register reset");
+        end
 
     // traffic afterwards
     ready_mode = READY_RANDOM;
