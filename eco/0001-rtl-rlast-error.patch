--- a/rtl/top/mcc_axi_master.sv
+++ b/rtl/top/mcc_axi_master.sv
@@ -36,7 +36,8 @@
     output logic                 rready,
     input  logic [255:0]         rdata,
     input  logic [4:0]           rid,
-    input  logic [1:0]           rresp
+    input  logic [1:0]           rresp,
+    input  logic                 rlast
 );
 
     localparam int FILL_ENTRIES = 6;
@@ -372,7 +373,9 @@
     always_ff @(posedge clk) begin
         fill_bank_q <= rid[4:3];
         fill_entry  <= rid[2:0];
-        fill_err    <= rresp != 2'b00;
+        // Every read is one beat with rlast high; a beat without it is
+        // taken as an error response, whatever its rresp (release 3.1)
+        fill_err    <= rresp != 2'b00 || !rlast;
         fill_data   <= rdata;
     end
 
--- a/rtl/top/mcc_top.sv
+++ b/rtl/top/mcc_top.sv
@@ -504,7 +504,8 @@
         .rready       (rready_q),
         .rdata        (axi_rdata),
         .rid          (axi_rid),
-        .rresp        (axi_rresp)
+        .rresp        (axi_rresp),
+        .rlast        (axi_rlast)
     );
 
     assign axi_arlen   = 8'd0;
@@ -602,6 +603,6 @@
     // started in its first selected cycle.
     logic unused;
 
-    assign unused = ^{scan_in[11:10], axi_rlast, apb_penable, apb_paddr[1:0], apb_pstrb, apb_pprot};
+    assign unused = ^{scan_in[11:10], apb_penable, apb_paddr[1:0], apb_pstrb, apb_pprot};
 
 endmodule
