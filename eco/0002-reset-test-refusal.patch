diff -ru a/tb/cgs_tb_bench.sv b/tb/cgs_tb_bench.sv
--- a/tb/cgs_tb_bench.sv
+++ b/tb/cgs_tb_bench.sv
@@ -1014,6 +1014,11 @@
       bus.ahb_hwdata = ahb_data_busy ? ahb_data_request.wdata : '0;
     endfunction
 
+    // Address phase sampled in the slave's reset view, at F+2 to R
+    function bit sampled_in_view(longint at);
+      return at >= reset_fall + RESET_VIEW && (!released || at <= reset_release);
+    endfunction
+
     function void ahb_complete();
       int          id;
       bit          performed;
@@ -1023,6 +1028,13 @@
       ahb_result_two_cycle[id] = ahb_error_first;
       ahb_result_cycle[id]     = cycle;
       performed = ahb_data_request.sel && ahb_data_request.trans[1] && ahb_data_request.size == HSIZE_WORD;
+      if (ahb_data_request.sel && ahb_data_request.trans[1] && sampled_in_view(ahb_address_cycle[id])) begin
+        if (bus.ahb_hresp !== 1'b1 || !ahb_error_first)
+          fail($sformatf("AHB %s of 0x%08h sampled in the reset view at edge F+%0d completed without the two-cycle ERROR response",
+                         ahb_data_request.write ? "write" : "read", ahb_data_request.addr,
+                         ahb_address_cycle[id] - reset_fall));
+        return;
+      end
       // A data phase that ends in the slave's reset view has no effect
       if (!released || cycle <= reset_release + 1)
         return;
@@ -1087,11 +1099,12 @@
           fail($sformatf("gnt%0d_valid is %b while the block is in reset or initialising", index,
                          bus.gnt_valid[index]));
       end
-      if ((!released || cycle <= reset_release + 1) && bus.ahb_hreadyout !== 1'b1)
-        fail($sformatf("ahb_hreadyout is %b while the slave sees the reset (rst_n low from edge %0d)",
+      // Outside a refused transfer's response the slave answers OKAY at once
+      if ((!released || cycle <= reset_release + 1) && !ahb_data_busy && bus.ahb_hreadyout !== 1'b1)
+        fail($sformatf("ahb_hreadyout is %b with no transfer while the slave sees the reset (rst_n low from edge %0d)",
                        bus.ahb_hreadyout, reset_fall));
-      if ((!released || cycle <= reset_release + 1) && bus.ahb_hresp !== 1'b0)
-        fail($sformatf("ahb_hresp is %b while the slave sees the reset (rst_n low from edge %0d)",
+      if ((!released || cycle <= reset_release + 1) && !ahb_data_busy && bus.ahb_hresp !== 1'b0)
+        fail($sformatf("ahb_hresp is %b with no transfer while the slave sees the reset (rst_n low from edge %0d)",
                        bus.ahb_hresp, reset_fall));
     endfunction
 
@@ -1109,6 +1122,11 @@
         clear_model();
       end
 
+      // No event is taken from the edge that applies the internal reset
+      if (!judge && cycle >= reset_fall + RESET_APPLIED && bus.ev_ready !== 8'h00)
+        fail($sformatf("ev_ready is %b (ev_valid %b) at edge F+%0d, with the internal reset applied",
+                       bus.ev_ready, bus.ev_valid, cycle - reset_fall));
+
       // Reset and initialisation
       if (judge && waiting_ready) begin
         if (released && bus.ev_ready === 8'hFF) begin
@@ -1147,8 +1165,8 @@
           end
         end
       end
-      if (judge)
-        ahb_sample();
+      // The master follows the bus through a reset, as one that is not reset would
+      ahb_sample();
     endfunction
 
     // The engine runs in its own process. Test code runs an eighth of a
@@ -2293,6 +2311,18 @@
     // Test: reset
     // =======================================================================
 
+    task expect_refused(int id, string name);
+      if (!ahb_result_error[id] || !ahb_result_two_cycle[id])
+        fail($sformatf("%s: response error %0b two-cycle %0b, expected the ERROR response",
+                       name, ahb_result_error[id], ahb_result_two_cycle[id]));
+    endtask
+
+    task expect_okay_at_once(int id, string name);
+      if (ahb_result_error[id] || ahb_result_cycle[id] != ahb_address_cycle[id] + 1)
+        fail($sformatf("%s: response error %0b after %0d cycles, expected OKAY after one",
+                       name, ahb_result_error[id], ahb_result_cycle[id] - ahb_address_cycle[id]));
+    endtask
+
     task test_reset();
       int          status_id;
       int          id_read;
@@ -2361,7 +2391,7 @@
       if (ahb_result_data[read_id][9:0] !== 10'(RESET_CREDIT_SIZE))
         fail($sformatf("write cut by a reset: CREDIT_SIZE reads %0d", ahb_result_data[read_id][9:0]));
 
-      // A write during the reset completes with no effect
+      // A write during the reset is refused with ERROR and has no effect
       wait_ready();
       assert_reset();
       wait_cycles(RESET_ACTS - 1);
@@ -2369,9 +2399,51 @@
       wait_cycles(RESET_LENGTH - RESET_ACTS + 1);
       release_reset();
       ahb_wait(write_id);
+      expect_refused(write_id, "write during the reset");
       wait_ready();
       expect_register(REG_POOL_CAPACITY, RESET_CAPACITY, "POOL_CAPACITY after a write in reset");
 
+      // Long reset with a master that is not reset. Every NONSEQ and SEQ
+      // transfer of the reset view is refused, IDLE and BUSY are answered
+      // OKAY at once, and an event first offered at F+5 is not taken. A write
+      // sampled at R is refused and the one behind it is held and performed.
+      begin
+        int busy_id;
+        int sequential_id;
+        int idle_id;
+        int held_id;
+        assert_reset();
+        wait_cycles(RESET_APPLIED);
+        send(1, demand_word(9, 2, 1));
+        wait_cycles(RESET_ACTS - RESET_APPLIED);
+        ahb_pipelined = 1'b1;
+        write_id      = ahb_issue(1'b1, 1'b1, REG_POOL_CAPACITY, 55, HSIZE_WORD, HTRANS_NONSEQ);
+        read_id       = ahb_issue(1'b1, 1'b0, REG_CREDIT_SIZE, '0, HSIZE_WORD, HTRANS_NONSEQ);
+        busy_id       = ahb_issue(1'b1, 1'b0, REG_POOL_CAPACITY, '0, HSIZE_WORD, HTRANS_BUSY);
+        sequential_id = ahb_issue(1'b1, 1'b0, REG_POOL_CAPACITY, '0, HSIZE_WORD, HTRANS_SEQ);
+        idle_id       = ahb_issue(1'b1, 1'b0, REG_ID, '0, HSIZE_WORD, HTRANS_IDLE);
+        ahb_wait(idle_id);
+        expect_refused(write_id, "NONSEQ write in the reset view");
+        expect_refused(read_id, "NONSEQ read in the reset view");
+        expect_refused(sequential_id, "SEQ read in the reset view");
+        expect_okay_at_once(busy_id, "BUSY in the reset view");
+        expect_okay_at_once(idle_id, "IDLE in the reset view");
+        wait_cycles(int'(reset_fall + RESET_LONG - cycle));
+        release_reset();
+        write_id = ahb_issue(1'b1, 1'b1, REG_WEIGHTS, 32'h1111_1111, HSIZE_WORD, HTRANS_NONSEQ);
+        held_id  = ahb_issue(1'b1, 1'b1, REG_TIMEOUT, 66, HSIZE_WORD, HTRANS_NONSEQ);
+        ahb_wait(held_id);
+        ahb_pipelined = 1'b0;
+        expect_refused(write_id, "write sampled at R");
+        if (ahb_result_error[held_id] || ahb_result_cycle[held_id] < reset_release + RESET_RELEASE + INIT_CYCLES)
+          fail($sformatf("write behind the one sampled at R: error %0b, completed %0d cycles after the reset",
+                         ahb_result_error[held_id], ahb_result_cycle[held_id] - reset_release));
+        wait_ready();
+        expect_register(REG_POOL_CAPACITY, RESET_CAPACITY, "POOL_CAPACITY after a refused write");
+        expect_register(REG_WEIGHTS, RESET_WEIGHTS, "WEIGHTS after a refused write");
+        expect_register(REG_TIMEOUT, 66, "TIMEOUT written behind a refused write");
+      end
+
       // Reset in mid-traffic, with events offered and grants held through it
       traffic        = TRAFFIC_WORKLOAD;
       demand_enable  = 1'b1;
diff -ru a/tb/cgs_tb_pkg.sv b/tb/cgs_tb_pkg.sv
--- a/tb/cgs_tb_pkg.sv
+++ b/tb/cgs_tb_pkg.sv
@@ -43,6 +43,9 @@
 
   // Timing of the reset, in cycles from the first edge that samples the pin
   localparam int RESET_LENGTH      = 8;
+  localparam int RESET_LONG        = 24;
+  localparam int RESET_VIEW        = 2;
+  localparam int RESET_APPLIED     = 5;
   localparam int RESET_ACTS        = 7;
   localparam int RESET_RELEASE     = 5;
   localparam int INIT_CYCLES       = 128;
