Release 1.2, bench: the test control_reset (Tarnow-MCC specification,
section 12) and the bench's register model with CONTROL's new reset value.
make applies it to a copy of tb/ (flow/eco_func.mk), and tb/ stays release
1.1's. eco-test-first runs control_reset on release 1.1's RTL, where it
must fail.

diff --git a/tb/mcc_tb.sv b/tb/mcc_tb.sv
index 95cf82d..ffdee26 100644
--- a/tb/mcc_tb.sv
+++ b/tb/mcc_tb.sv
@@ -32,6 +32,8 @@ module mcc_tb;
     localparam logic [11:0] REG_ERROR_CLEAR   = 12'h024;
     localparam logic [11:0] REG_SLOT_BASE     = 12'h100;
 
+    localparam logic [31:0] CONTROL_RESET     = 32'h0000_0102;
+
     localparam logic [31:0] MASK_CONTROL      = 32'h0000_010F;
     localparam logic [31:0] MASK_PITCH        = 32'h00FF_FFE0;
     localparam logic [31:0] MASK_OFFSET       = 32'hFFFF_FFE0;
@@ -282,8 +284,8 @@ module mcc_tb;
     logic [27:0] model_error_line;
 
     function automatic void reset_models();
-        model_margin = 4'd0;
-        model_vsub   = 1'b1;
+        model_margin = CONTROL_RESET[3:0];
+        model_vsub   = CONTROL_RESET[8];
         model_pitch  = '0;
         for (int i = 0; i < 4; i++) begin
             model_plane_offset[i] = '0;
@@ -1374,6 +1376,11 @@ module mcc_tb;
     endtask
 
     task automatic configure_standard(input int margin = 2, input bit vsub = 1'b1);
+        configure_addresses();
+        set_control(margin, vsub);
+    endtask
+
+    task automatic configure_addresses();
         apb_write(REG_PITCH, 32'h0001_0000);
         apb_write(REG_PLANE1_OFFSET, 32'h0800_0000);
         apb_write(REG_PLANE2_OFFSET, 32'h0C00_0000);
@@ -1382,7 +1389,6 @@ module mcc_tb;
             apb_write(REG_SLOT_BASE + 12'(8 * s), 32'h0000_2000 * s);
             apb_write(REG_SLOT_BASE + 12'(8 * s + 4), 32'(buffer_of(s)));
         end
-        set_control(margin, vsub);
     endtask
 
     task automatic set_control(input int margin, input bit vsub);
@@ -2688,7 +2694,7 @@ module mcc_tb;
     task automatic check_reset_values();
         apb_check(REG_ID, ID_VALUE);
         apb_check(REG_STATUS, 32'h0000_0000);
-        apb_check(REG_CONTROL, 32'h0000_0100);
+        apb_check(REG_CONTROL, CONTROL_RESET);
         apb_check(REG_PITCH, 32'h0000_0000);
         apb_check(REG_PLANE1_OFFSET, 32'h0000_0000);
         apb_check(REG_PLANE2_OFFSET, 32'h0000_0000);
@@ -2850,7 +2856,7 @@ module mcc_tb;
         fetch_and_wait(2, 2, 0, 5, 5);
 
         // register writes cut by a core reset
-        write_cut_by_core_reset(REG_CONTROL, 32'h0000_0100);
+        write_cut_by_core_reset(REG_CONTROL, CONTROL_RESET);
         write_cut_by_core_reset(REG_PITCH, 32'h0000_0000);
         write_cut_by_core_reset(REG_SLOT_BASE, 32'h0000_0000);
         write_cut_by_core_reset(REG_SLOT_BASE + 12'h004, 32'h0000_0000);
@@ -3099,8 +3105,9 @@ module mcc_tb;
         logic [11:0] address;
         string       outcome;
 
+        // MARGIN 3 is not the reset value, so CONTROL shows whether it was kept
         start_run();
-        configure_standard();
+        configure_standard(3);
         open_slots(0, 3);
 
         traffic_rate        = 40;
@@ -3177,7 +3184,7 @@ module mcc_tb;
         apb_check(REG_SLOT_BASE + 12'(8 * 13), 32'h0000_1240);
 
         // core registers kept
-        apb_check(REG_CONTROL, 32'h0000_0102);
+        apb_check(REG_CONTROL, 32'h0000_0103);
         apb_check(REG_PITCH, 32'h0001_0000);
         apb_check(REG_PLANE1_OFFSET, 32'h0800_0000);
         apb_check(REG_PLANE2_OFFSET, 32'h0C00_0000);
@@ -3318,6 +3325,120 @@ module mcc_tb;
         apb_check(REG_STATUS, 32'h0000_0000);
     endtask
 
+    // =========================================================================
+    // Test: control_reset
+    // =========================================================================
+
+    localparam int RESET_MARGIN     = 2;
+    localparam int GATE_HOLD_CYCLES = 40;
+    localparam int PROGRESS_TO_HIT  = 12;
+
+    // Row that a fetch needs while CONTROL holds its reset value
+    function automatic logic [12:0] reset_need(input int plane, input int line_y);
+        if (plane == 0) begin
+            return 13'(line_y + RESET_MARGIN);
+        end
+        return 13'(2 * line_y + 1 + RESET_MARGIN);
+    endfunction
+
+    task automatic wait_progress_taken(input int port);
+        while (progress_fifo[port].size() != 0) begin
+            @(posedge clk);
+        end
+    endtask
+
+    // A fetch offered after a reset and before any CONTROL write is held at
+    // progress 0 and at progress equal to its need, and passes at one row
+    // more as a miss. Progress is then set back to the need, so that a second
+    // fetch of the cached line is held again and is answered as a hit after
+    // the write of one row more.
+    task automatic reset_margin_gate(input string reset_kind, input int slot, input int plane,
+                                     input int line_y, input int line_x, input int pipe, input int port);
+        logic [12:0] need;
+        logic [39:0] address;
+        logic [11:0] tag;
+        int          earlier;
+        longint      latency;
+
+        need = reset_need(plane, line_y);
+        if (need_row(plane, line_y) != need) begin
+            fail($sformatf("bench: plane %0d line_y %0d needs row %0d in the model, not %0d as at the reset value",
+                           plane, line_y, need_row(plane, line_y), need));
+        end
+        address = line_address(slot, plane, line_y, line_x);
+        earlier = reads_of(address);
+
+        // miss, held at progress 0 and at the need
+        fetch(pipe, slot, plane, line_y, line_x);
+        tag = last_tag[pipe];
+        expect_no_answer(pipe, tag, GATE_HOLD_CYCLES);
+        progress(port, slot, int'(need));
+        wait_progress_taken(port);
+        expect_no_answer(pipe, tag, GATE_HOLD_CYCLES);
+        expect_reads(address, earlier, 0, $sformatf("%s, plane %0d held at progress %0d", reset_kind, plane, need));
+        progress(port, slot, int'(need) + 1);
+        wait_idle();
+        expect_reads(address, earlier, 1, $sformatf("%s, plane %0d opened at progress %0d", reset_kind, plane, need + 1));
+
+        // hit, held at the need again
+        progress(port, slot, int'(need));
+        wait_progress_taken(port);
+        fetch(pipe, slot, plane, line_y, line_x);
+        tag = last_tag[pipe];
+        expect_no_answer(pipe, tag, GATE_HOLD_CYCLES);
+        progress(port, slot, int'(need) + 1);
+        while (pending[pipe][tag] || progress_fifo[port].size() != 0) begin
+            @(posedge clk);
+        end
+        latency = answer_cycle[pipe][tag] - 1 - progress_cycle[port];
+        if (latency > longint'(PROGRESS_TO_HIT)) begin
+            fail($sformatf("%s: plane %0d line_y %0d answered %0d cycles after the progress that opened it, more than %0d",
+                           reset_kind, plane, line_y, latency, PROGRESS_TO_HIT));
+        end
+        expect_reads(address, earlier, 1, $sformatf("%s, plane %0d gated hit", reset_kind, plane));
+        $display("note: after %s, plane %0d line_y %0d held at progress %0d, answered %0d cycles after progress %0d",
+                 reset_kind, plane, line_y, need, latency, need + 1);
+        wait_idle();
+    endtask
+
+    task automatic control_reset_round(input string reset_kind, input int round);
+        logic [31:0] data;
+
+        apb_read(REG_CONTROL, data);
+        if (data !== CONTROL_RESET) begin
+            fail($sformatf("CONTROL reads 0x%08h after %s, expected 0x%08h", data, reset_kind, CONTROL_RESET));
+        end
+
+        // no CONTROL write before the fetches
+        configure_addresses();
+        reset_margin_gate(reset_kind, 4 + round, 0, 38 + round, 6 + round, round % 4, (round + 1) % 4);
+        reset_margin_gate(reset_kind, 8 + round, 1 + round % 3, 19 + round, 9 + round, (round + 2) % 4, (round + 3) % 4);
+    endtask
+
+    task automatic test_control_reset();
+        start_run();
+        control_reset_round("rst_n and presetn", 0);
+
+        // rst_n alone, from another CONTROL value
+        set_control(15, 1'b0);
+        apb_check(REG_CONTROL, 32'h0000_000F);
+        assert_core_reset();
+        wait_cycles(40);
+        @(negedge clk);
+        rst_n = 1'b1;
+        wait_core_ready();
+        control_reset_round("rst_n alone", 1);
+
+        // presetn alone keeps CONTROL
+        set_control(15, 1'b0);
+        apb_reset_pulse(2);
+        apb_check(REG_CONTROL, 32'h0000_000F);
+
+        // both resets again, from another CONTROL value
+        restart_run();
+        control_reset_round("rst_n and presetn", 2);
+    endtask
+
     // =========================================================================
     // Test: victim
     // =========================================================================
@@ -4010,10 +4131,11 @@ module mcc_tb;
 
     // Each test runs in its own process, which keeps the generated code of
     // every process small enough to compile quickly.
-    localparam int    TEST_COUNT = 14;
+    localparam int    TEST_COUNT = 15;
     localparam string TEST_NAMES [TEST_COUNT] = '{"workload", "miss", "watermark", "release", "axi_error", "core_reset",
                                                   "apb_reset", "registers", "victim", "starve", "random",
-                                                  "core_reset_traffic", "core_reset_first", "fill_retire"};
+                                                  "core_reset_traffic", "core_reset_first", "fill_retire",
+                                                  "control_reset"};
 
     int    selected_test = -1;
     bit    test_done     = 1'b0;
@@ -4105,6 +4227,12 @@ module mcc_tb;
         test_done = 1'b1;
     end
 
+    initial begin : run_control_reset
+        wait (selected_test == 14);
+        test_control_reset();
+        test_done = 1'b1;
+    end
+
     initial begin
         failed             = 1'b0;
         trace              = $test$plusargs("trace");
