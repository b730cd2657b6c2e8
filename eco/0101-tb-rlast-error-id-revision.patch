--- a/tb/mcc_axi_memory.sv
+++ b/tb/mcc_axi_memory.sv
@@ -36,8 +36,9 @@
     int unsigned error_per_mille;
     bit          reorder;
     logic [7:0]  version [256];
-    bit          error_address [logic [39:0]];
-    bit          hold_address  [logic [39:0]];
+    bit          error_address    [logic [39:0]];
+    bit          last_low_address [logic [39:0]];
+    bit          hold_address     [logic [39:0]];
 
     logic        failed;
     logic [31:0] random_state;
@@ -80,9 +81,11 @@
     endfunction
 
     // An error response carries the inverted line, so that the data of an
-    // error read is told apart from a good read of the same address.
+    // error read is told apart from a good read of the same address. A beat
+    // sent with rlast low is an error whatever its rresp, so it carries the
+    // inverted line too.
     function automatic logic [255:0] expected_line(input logic [39:0] address);
-        if (is_error(address)) begin
+        if (is_error(address) || last_low_address.exists(address)) begin
             return ~line_content(address);
         end
         return line_content(address);
@@ -118,6 +121,7 @@
         logic [4:0]   id;
         logic [63:0]  due;
         logic         error;
+        logic         last_low;
         logic [255:0] data;
     } read_t;
 
@@ -236,11 +240,12 @@
                 if (check_enable && id_in_use(arid)) begin
                     fail($sformatf("arid %0d issued while a read of that ID is outstanding", arid));
                 end
-                entry.address = araddr;
-                entry.id      = arid;
-                entry.due     = 64'(cycle + latency_min + random_below(latency_max - latency_min + 1) + id_delay[arid]);
-                entry.error   = is_error(araddr);
-                entry.data    = entry.error ? ~line_content(araddr) : line_content(araddr);
+                entry.address  = araddr;
+                entry.id       = arid;
+                entry.due      = 64'(cycle + latency_min + random_below(latency_max - latency_min + 1) + id_delay[arid]);
+                entry.error    = is_error(araddr);
+                entry.last_low = last_low_address.exists(araddr);
+                entry.data     = (entry.error || entry.last_low) ? ~line_content(araddr) : line_content(araddr);
                 reads.push_back(entry);
             end
 
@@ -275,6 +280,6 @@
     assign rdata  = beat_driven.data;
     assign rid    = beat_driven.id;
     assign rresp  = beat_driven.error ? 2'b10 : 2'b00;
-    assign rlast  = 1'b1;
+    assign rlast  = ~beat_driven.last_low;
 
 endmodule
--- a/tb/mcc_tb.sv
+++ b/tb/mcc_tb.sv
@@ -18,7 +18,7 @@
     localparam int          FILL_ENTRIES     = 6;
     localparam int          APB_WAIT_LIMIT   = 64;
     localparam int          CUT_DELAYS       = 12;
-    localparam logic [31:0] ID_VALUE         = 32'h4D43_4301;
+    localparam logic [31:0] ID_VALUE         = 32'h4D43_4302;
     localparam int          ALL_ROWS         = 'hFFF;
 
     localparam logic [11:0] REG_ID            = 12'h000;
@@ -786,7 +786,7 @@
             r_total = r_total + 1;
             bank_reads[axi_rid[4:3]] = bank_reads[axi_rid[4:3]] - 1;
             r_cycle_of[id_address[axi_rid]] = cycle;
-            if (axi_rresp != 2'b00) begin
+            if (axi_rresp != 2'b00 || axi_rlast !== 1'b1) begin
                 r_error_total = r_error_total + 1;
                 if (!model_fill_error) begin
                     model_fill_error = 1'b1;
@@ -1353,6 +1353,7 @@
         u_memory.set_default();
         u_memory.hold_address.delete();
         u_memory.error_address.delete();
+        u_memory.last_low_address.delete();
         response_bound = 3000;
         offer_noise    = 1'b0;
         traffic_rate   = 0;
@@ -2659,6 +2660,220 @@
     endtask
 
     // =========================================================================
+    // Test: rlast_error
+    // =========================================================================
+
+    function automatic logic [31:0] line_field(input int slot, input int plane, input int line_y, input int line_x);
+        return {4'd0, 4'(slot), 2'(plane), 11'(line_y), 11'(line_x)};
+    endfunction
+
+    task automatic expect_register(input logic [11:0] address, input string name, input logic [31:0] value,
+                                   input string when);
+        logic [31:0] data;
+        apb_read(address, data);
+        if (data !== value) begin
+            fail($sformatf("%s reads 0x%08h %s, expected 0x%08h", name, data, when, value));
+        end
+    endtask
+
+    task automatic expect_error_line(input logic [31:0] field, input string when);
+        expect_register(REG_STATUS, "STATUS", 32'h0000_0002, when);
+        expect_register(REG_ERROR_LINE, "ERROR_LINE", field, when);
+    endtask
+
+    task automatic expect_miss(input int p, input int slot, input int plane, input int line_y, input int line_x,
+                               input string what);
+        logic [39:0] address;
+        int          earlier;
+        address = line_address(slot, plane, line_y, line_x);
+        earlier = reads_of(address);
+        fetch_and_wait(p, slot, plane, line_y, line_x);
+        expect_reads(address, earlier, 1, what);
+    endtask
+
+    // An idle hit is answered at the fixed latency, with no read
+    task automatic expect_hit(input int p, input int slot, input int plane, input int line_y, input int line_x,
+                              input string what);
+        logic [39:0] address;
+        logic [11:0] tag;
+        int          earlier;
+        longint      latency;
+        address = line_address(slot, plane, line_y, line_x);
+        earlier = reads_of(address);
+        fetch_and_wait(p, slot, plane, line_y, line_x);
+        tag     = last_tag[p];
+        latency = answer_cycle[p][tag] - 1 - accept_cycle[p][tag];
+        expect_reads(address, earlier, 0, what);
+        if (latency != longint'(HIT_LATENCY)) begin
+            fail($sformatf("%s: answered after %0d cycles, expected a hit at %0d", what, latency, HIT_LATENCY));
+        end
+    endtask
+
+    task automatic test_rlast_error();
+        logic [39:0] okay_line;
+        logic [39:0] slverr_line;
+        logic [39:0] good_line;
+        logic [31:0] okay_field;
+        logic [31:0] slverr_field;
+        int          good_earlier;
+        logic [39:0] lines [7];
+        logic [39:0] mixed [48];
+        bit          broken [48];
+        int          earlier_of [48];
+        int          earlier;
+        int          line_y;
+        int          held;
+        int          waited;
+
+        start_run();
+        configure_standard();
+        open_slots(0, 3);
+        u_memory.latency_min = 30;
+        u_memory.latency_max = 30;
+        check_error_status();
+
+        // rlast low with OKAY, three waiters, and a good read of the same set
+        // in flight beside it
+        okay_line  = line_address(1, 0, 5, 9);
+        okay_field = line_field(1, 0, 5, 9);
+        good_line  = line_address(1, 0, 5, 41);
+        u_memory.last_low_address[okay_line] = 1'b1;
+        earlier      = reads_of(okay_line);
+        good_earlier = reads_of(good_line);
+        fetch(0, 1, 0, 5, 9);
+        fetch(1, 1, 0, 5, 9);
+        fetch(3, 1, 0, 5, 41);
+        wait_cycles(3);
+        fetch(2, 1, 0, 5, 9);
+        wait_idle();
+        expect_reads(okay_line, earlier, 1, "rlast 0 and OKAY with three waiters");
+        expect_reads(good_line, good_earlier, 1, "good read of the same set");
+        expect_error_line(okay_field, "after a beat with rlast 0 and OKAY");
+
+        // the good line is cached, the line read with rlast low is not
+        expect_hit(3, 1, 0, 5, 41, "line read with rlast 1 and OKAY");
+        expect_miss(0, 1, 0, 5, 9, "refetch of a line read with rlast 0 and OKAY");
+        expect_error_line(okay_field, "after a second beat with rlast 0 and OKAY");
+
+        // rlast low with SLVERR, a later error that keeps the first line
+        slverr_line  = line_address(2, 1, 11, 6);
+        slverr_field = line_field(2, 1, 11, 6);
+        u_memory.error_address[slverr_line]    = 1'b1;
+        u_memory.last_low_address[slverr_line] = 1'b1;
+        earlier = reads_of(slverr_line);
+        fetch(1, 2, 1, 11, 6);
+        fetch(2, 2, 1, 11, 6);
+        wait_idle();
+        expect_reads(slverr_line, earlier, 1, "rlast 0 and SLVERR with two waiters");
+        expect_error_line(okay_field, "after a later beat with rlast 0 and SLVERR");
+        expect_miss(3, 2, 1, 11, 6, "refetch of a line read with rlast 0 and SLVERR");
+
+        // once the memory sends rlast high, the line is read once and cached
+        u_memory.last_low_address.delete(okay_line);
+        expect_miss(1, 1, 0, 5, 9, "fetch after the memory sends rlast 1 again");
+        expect_hit(2, 1, 0, 5, 9, "line read again with rlast 1 and OKAY");
+        expect_error_line(okay_field, "after good reads");
+
+        // ERROR_CLEAR acts on bit 0 only
+        apb_write(REG_ERROR_CLEAR, 32'hFFFF_FFFE);
+        expect_error_line(okay_field, "after ERROR_CLEAR with bit 0 low");
+        apb_write(REG_ERROR_CLEAR, 32'h0000_0001);
+        expect_register(REG_STATUS, "STATUS", 32'h0000_0000, "after ERROR_CLEAR");
+        expect_register(REG_ERROR_LINE, "ERROR_LINE", 32'h0000_0000, "after ERROR_CLEAR");
+        check_error_status();
+
+        // rlast low with SLVERR as the first error after the clear
+        expect_miss(0, 2, 1, 11, 6, "rlast 0 and SLVERR after ERROR_CLEAR");
+        expect_error_line(slverr_field, "after a beat with rlast 0 and SLVERR");
+        check_error_status();
+        apb_write(REG_ERROR_CLEAR, 32'h0000_0001);
+        u_memory.error_address.delete(slverr_line);
+        u_memory.last_low_address.delete(slverr_line);
+
+        // A beat with rlast low for an entry that later misses of its bank
+        // wait behind. Seven misses take the six entries and wait for one,
+        // the beat is held until the seventh has been issued, and the freed
+        // entry must not install the line.
+        u_memory.latency_min = 20;
+        u_memory.latency_max = 20;
+        for (int b = 0; b < 4; b++) begin
+            line_y = 128 + 8 * b + b;
+            held   = (2 * b + 1) % FILL_ENTRIES;
+            for (int k = 0; k < 7; k++) begin
+                lines[k] = line_address(b, 0, line_y, x_in_bank(b, line_y, k));
+            end
+            u_memory.last_low_address[lines[held]] = 1'b1;
+            u_memory.hold_address[lines[held]]     = 1'b1;
+            if (b % 2 == 1) begin
+                u_memory.error_address[lines[held]] = 1'b1;
+            end
+            earlier = reads_of(lines[6]);
+            for (int k = 0; k < 7; k++) begin
+                fetch(b, b, 0, line_y, x_in_bank(b, line_y, k));
+            end
+            waited = 0;
+            while (reads_of(lines[6]) == earlier) begin
+                @(posedge clk);
+                waited = waited + 1;
+                if (waited > 2000) begin
+                    fail($sformatf("bank %0d: the seventh miss was never read", b));
+                end
+            end
+            u_memory.hold_address.delete(lines[held]);
+            wait_idle();
+            expect_error_line(line_field(b, 0, line_y, x_in_bank(b, line_y, held)),
+                              $sformatf("after a held beat with rlast 0 in bank %0d", b));
+            check_error_status();
+            apb_write(REG_ERROR_CLEAR, 32'h0000_0001);
+            expect_miss(b, b, 0, line_y, x_in_bank(b, line_y, held),
+                        $sformatf("bank %0d: refetch of the held line read with rlast 0", b));
+            expect_hit(b, b, 0, line_y, x_in_bank(b, line_y, 6), $sformatf("bank %0d: the seventh line, read with rlast 1", b));
+            apb_write(REG_ERROR_CLEAR, 32'h0000_0001);
+            u_memory.last_low_address.delete(lines[held]);
+            u_memory.error_address.delete(lines[held]);
+        end
+
+        // beats with rlast low among good reads, out of order: every line
+        // read with rlast low misses again, every other one hits
+        u_memory.latency_min = 5;
+        u_memory.latency_max = 120;
+        u_memory.reorder     = 1'b1;
+        for (int i = 0; i < 48; i++) begin
+            line_y    = 160 + i;
+            mixed[i]  = line_address(i % 4, i / 12, line_y, x_in_bank(i % 4, line_y, i / 4));
+            broken[i] = (i % 6 == 2);
+            if (broken[i]) begin
+                u_memory.last_low_address[mixed[i]] = 1'b1;
+            end
+            if (i % 12 == 8) begin
+                u_memory.error_address[mixed[i]] = 1'b1;
+            end
+        end
+        for (int i = 0; i < 48; i++) begin
+            line_y = 160 + i;
+            fetch(i % 4, i % 4, i / 12, line_y, x_in_bank(i % 4, line_y, i / 4));
+        end
+        wait_idle();
+        check_error_status();
+        for (int i = 0; i < 48; i++) begin
+            earlier_of[i] = reads_of(mixed[i]);
+        end
+        for (int i = 0; i < 48; i++) begin
+            line_y = 160 + i;
+            fetch((i + 1) % 4, i % 4, i / 12, line_y, x_in_bank(i % 4, line_y, i / 4));
+        end
+        wait_idle();
+        for (int i = 0; i < 48; i++) begin
+            expect_reads(mixed[i], earlier_of[i], broken[i] ? 1 : 0,
+                         $sformatf("refetch %0d of a line read with rlast %0d", i, broken[i] ? 0 : 1));
+        end
+        check_error_status();
+        apb_write(REG_ERROR_CLEAR, 32'h0000_0001);
+        check_error_status();
+        $display("note: %0d error responses in %0d reads", r_error_total, r_total);
+    endtask
+
+    // =========================================================================
     // Test: core_reset
     // =========================================================================
 
@@ -3440,6 +3655,51 @@
     endtask
 
     // =========================================================================
+    // Test: id_revision
+    // =========================================================================
+
+    function automatic string hex_word(input logic [31:0] value);
+        string text;
+        text = $sformatf("%08h", value);
+        return text.toupper();
+    endfunction
+
+    task automatic expect_id(input string when);
+        logic [31:0] data;
+        apb_read(REG_ID, data);
+        if (data !== ID_VALUE) begin
+            fail($sformatf("ID reads 0x%s %s, expected 0x%s", hex_word(data), when, hex_word(ID_VALUE)));
+        end
+    endtask
+
+    task automatic test_id_revision();
+        logic [31:0] data;
+        bit          error;
+
+        start_run();
+        expect_id("after reset");
+
+        // a write is ignored without pslverr
+        apb_transfer(1'b1, REG_ID, 32'hFFFF_FFFF, data, error);
+        if (error) begin
+            fail("write to ID ended with pslverr");
+        end
+        expect_id("after a write of 0xFFFFFFFF");
+
+        // ID is in the pclk domain, so rst_n alone leaves it readable
+        assert_core_reset();
+        repeat (4) @(posedge pclk);
+        expect_id("during a core reset");
+        @(negedge clk);
+        rst_n = 1'b1;
+        wait_core_ready();
+        expect_id("after rst_n alone");
+
+        apb_reset_pulse(2);
+        expect_id("after presetn alone");
+    endtask
+
+    // =========================================================================
     // Test: victim
     // =========================================================================
 
@@ -4131,11 +4391,11 @@
 
     // Each test runs in its own process, which keeps the generated code of
     // every process small enough to compile quickly.
-    localparam int    TEST_COUNT = 15;
+    localparam int    TEST_COUNT = 17;
     localparam string TEST_NAMES [TEST_COUNT] = '{"workload", "miss", "watermark", "release", "axi_error", "core_reset",
                                                   "apb_reset", "registers", "victim", "starve", "random",
                                                   "core_reset_traffic", "core_reset_first", "fill_retire",
-                                                  "control_reset"};
+                                                  "control_reset", "rlast_error", "id_revision"};
 
     int    selected_test = -1;
     bit    test_done     = 1'b0;
@@ -4233,6 +4493,18 @@
         test_done = 1'b1;
     end
 
+    initial begin : run_rlast_error
+        wait (selected_test == 15);
+        test_rlast_error();
+        test_done = 1'b1;
+    end
+
+    initial begin : run_id_revision
+        wait (selected_test == 16);
+        test_id_revision();
+        test_done = 1'b1;
+    end
+
     initial begin
         failed             = 1'b0;
         trace              = $test$plusargs("trace");
