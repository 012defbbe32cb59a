diff --git a/rtl/kalemie_pkg.sv b/rtl/kalemie_pkg.sv
index 0b21c34..6f5faf1 100644
--- a/rtl/kalemie_pkg.sv
+++ b/rtl/kalemie_pkg.sv
@@ -53,7 +53,7 @@ package kalemie_pkg;
   localparam logic [31:0] ID_VALUE = 32'h4B53_4345;
 
   // layout release, major and minor
-  localparam logic [15:0] REVISION_VALUE = 16'h0102;
+  localparam logic [15:0] REVISION_VALUE = 16'h0200;
 
   // macro index for BIST results
   localparam int MACROS = 14;
diff --git a/tb/tb_kalemie_sce.sv b/tb/tb_kalemie_sce.sv
index 55e058b..e9c53ee 100644
--- a/tb/tb_kalemie_sce.sv
+++ b/tb/tb_kalemie_sce.sv
@@ -1250,7 +1250,7 @@ module tb_kalemie_sce;
     // register basics
     check_read(A_ID, ID_VALUE, "ID");
     check_read(A_SCRATCH, 32'h0, "SCRATCH after reset");
-    check_read(A_REVISION, 32'h0000_0102, "REVISION of release 1.2");
+    check_read(A_REVISION, 32'h0000_0200, "REVISION of release 2.0");
     check_local_registers("after reset");
     foreach (unmapped[k])
       check_read(unmapped[k], 32'h0, "unmapped address");
