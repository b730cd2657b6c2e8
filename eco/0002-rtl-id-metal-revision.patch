--- a/rtl/top/mcc_apb_slave.sv
+++ b/rtl/top/mcc_apb_slave.sv
@@ -26,7 +26,8 @@
     input  logic        core_running
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h4D43_4301;
+    // Low byte: the layout revision, 0x02 for release 3.1's metal-only ECO
+    localparam logic [31:0] ID_VALUE = 32'h4D43_4302;
 
     // =========================================================================
     // Synchronizers
