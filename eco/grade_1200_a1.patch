diff --git a/model/sce_model_pkg.sv b/model/sce_model_pkg.sv
index 6de073d..80df26e 100644
--- a/model/sce_model_pkg.sv
+++ b/model/sce_model_pkg.sv
@@ -68,7 +68,7 @@ package sce_model_pkg;
   endfunction
 
   // register map
-  localparam logic [31:0] REVISION_WORD = {16'h0000, REVISION_VALUE};
+  localparam logic [31:0] REVISION_WORD = {8'h00, SPEED_GRADE, REVISION_VALUE};
 
   // The register domain answers 0x000 to 0x00F itself, and reads zero where nothing is mapped.
   function automatic logic [31:0] local_register(logic [11:0] address, logic [31:0] scratch);
diff --git a/rtl/kalemie_pkg.sv b/rtl/kalemie_pkg.sv
index 17c9075..2c099a8 100644
--- a/rtl/kalemie_pkg.sv
+++ b/rtl/kalemie_pkg.sv
@@ -55,6 +55,9 @@ package kalemie_pkg;
   // layout release, major and minor
   localparam logic [15:0] REVISION_VALUE = 16'h0101;
 
+  // speed grade: 0 for 1.125 GHz, 1 for 1.2 GHz
+  localparam logic [7:0] SPEED_GRADE = 8'h01;
+
   // macro index for BIST results
   localparam int MACROS = 14;
   localparam int M_DESC = 8;
diff --git a/rtl/reg_port.sv b/rtl/reg_port.sv
index 0c1aebf..c19cb23 100644
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -111,7 +111,7 @@ module reg_port (
     case (reg_addr)
       A_ID: local_rdata = ID_VALUE;
       A_SCRATCH: local_rdata = scratch;
-      A_REVISION: local_rdata = {16'h0000, revision};
+      A_REVISION: local_rdata = {8'h00, SPEED_GRADE, revision};
       default: local_rdata = '0;
     endcase
   end
diff --git a/tb/tb_kalemie_sce.sv b/tb/tb_kalemie_sce.sv
index 09b1a2b..c8dd097 100644
--- a/tb/tb_kalemie_sce.sv
+++ b/tb/tb_kalemie_sce.sv
@@ -1250,7 +1250,7 @@ module tb_kalemie_sce;
     // register basics
     check_read(A_ID, ID_VALUE, "ID");
     check_read(A_SCRATCH, 32'h0, "SCRATCH after reset");
-    check_read(A_REVISION, 32'h0000_0101, "REVISION of release 1.1");
+    check_read(A_REVISION, 32'h0001_0101, "REVISION of the 1.2 GHz grade, stepping A1");
     check_local_registers("after reset");
     foreach (unmapped[k])
       check_read(unmapped[k], 32'h0, "unmapped address");
