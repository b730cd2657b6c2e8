Release 1.2, RTL: CONTROL resets to 0x0000_0102 (MARGIN 2 line rows,
CHROMA_VSUB 1), so that a fetch issued before firmware writes CONTROL waits
for its interpolation margin (Tarnow-MCC specification, section 13). The
only RTL change of release 1.2; make applies it to a copy of rtl/
(flow/eco_func.mk), and rtl/ stays release 1.1's.

diff --git a/rtl/top/mcc_config.sv b/rtl/top/mcc_config.sv
index 8c47a9f..c446953 100644
--- a/rtl/top/mcc_config.sv
+++ b/rtl/top/mcc_config.sv
@@ -118,9 +118,12 @@ module mcc_config (
     logic [26:0] slot_base_low_q  [16];
     logic [7:0]  slot_base_high_q [16];
 
+    // CONTROL resets to MARGIN 2 and CHROMA_VSUB 1, so that a fetch issued
+    // before firmware writes CONTROL still waits for its interpolation
+    // margin (Interface specification, section 3)
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            cfg_margin      <= 4'd0;
+            cfg_margin      <= 4'd2;
             cfg_chroma_vsub <= 1'b1;
             pitch           <= '0;
             plane_offset    <= '0;
