diff -ru a/rtl/cgs_ahb_slave.sv b/rtl/cgs_ahb_slave.sv
--- a/rtl/cgs_ahb_slave.sv
+++ b/rtl/cgs_ahb_slave.sv
@@ -57,7 +57,8 @@
     STATE_HOLD,
     STATE_DONE,
     STATE_ERROR,
-    STATE_ERROR_END
+    STATE_ERROR_END,
+    STATE_REFUSE
   } state_t;
 
   state_t      state;
@@ -80,28 +81,38 @@
   always_comb begin
     state_next = state;
     if (!bus_rst_n)
-      state_next = transfer ? STATE_HOLD : STATE_IDLE;
+      case (state)
+        STATE_REFUSE: state_next = STATE_ERROR;
+        STATE_ERROR:  state_next = STATE_ERROR_END;
+        default:      state_next = transfer ? STATE_REFUSE : STATE_IDLE;
+      endcase
     else
       case (state)
-        STATE_HOLD:  if (ready) state_next = address_size == SIZE_WORD ? STATE_DONE : STATE_ERROR;
-        STATE_ERROR: state_next = STATE_ERROR_END;
-        default:     state_next = transfer ? STATE_HOLD : STATE_IDLE;
+        STATE_HOLD:   if (ready) state_next = address_size == SIZE_WORD ? STATE_DONE : STATE_ERROR;
+        STATE_REFUSE: state_next = STATE_HOLD;
+        STATE_ERROR:  state_next = STATE_ERROR_END;
+        default:      state_next = transfer ? STATE_HOLD : STATE_IDLE;
       endcase
   end
 
-  // The state needs no reset, since the bus reset view sets it each cycle.
-  // A transfer sampled in the last cycle of that view is held, because its
-  // address phase came after the pin had risen.
+  // A transfer sampled in the bus reset view gets one wait state and then
+  // the two-cycle ERROR response. The wait state tells whether the view
+  // still lasts. If it has ended, the transfer was sampled at the view's last
+  // edge, after the pin had risen, and is held as usual.
+  // The state needs no reset, since the view, at least eight cycles long,
+  // brings it from any value to IDLE or REFUSE within three. A four-state
+  // netlist run cannot show this and keeps the state unknown from power-up.
   always_ff @(posedge clk) begin
     state     <= state_next;
     ahb_hresp <= state_next == STATE_ERROR || state_next == STATE_ERROR_END;
   end
 
-  // Ready is forced high while the view sees the reset, so that the master's
-  // IDLE replaces any sampled transfer. It is decoded from the state
+  // Ready is forced high in the view for a transfer held from before it, so
+  // that the master's IDLE replaces it. It is decoded from the state
   // register rather than registered itself, so that a transfer sampled at
   // the edge that ends the view waits in its first data-phase cycle.
-  assign ahb_hreadyout = ~bus_rst_n | (state != STATE_HOLD && state != STATE_ERROR);
+  assign ahb_hreadyout = (~bus_rst_n & state == STATE_HOLD) |
+                         (state != STATE_HOLD && state != STATE_ERROR && state != STATE_REFUSE);
 
   // Address phase, never reset
   assign capture = ahb_hreadyout | ~bus_rst_n;
diff -ru a/rtl/cgs_top.sv b/rtl/cgs_top.sv
--- a/rtl/cgs_top.sv
+++ b/rtl/cgs_top.sv
@@ -128,6 +128,7 @@
   logic                                     top_rst_n;
   logic                                     bus_rst_n;
   logic                                     ready;
+  logic                                     ingress_enable;
   bank_event_t [INPUTS-1:0]                 head_events;
   logic [INPUTS-1:0][BANKS-1:0]             head_valid;
   logic [INPUTS-1:0]                        dropped;
@@ -163,6 +164,10 @@
   // Event ingress and spine
   // ==========================================================================
 
+  // ev<i>_ready is registered, so its enable takes the tree stage ahead of
+  // top_rst_n. Ready is then already low at the edge that applies the reset.
+  assign ingress_enable = ready & bank_rst_n;
+
   for (genvar i = 0; i < INPUTS; i++) begin : g_ingress
     logic [BANKS-1:0] credit_return;
 
@@ -173,7 +178,7 @@
     cgs_ingress u_ingress (
       .clk           (clk),
       .rst_n         (top_rst_n),
-      .enable        (ready),
+      .enable        (ingress_enable),
       .ev_valid      (ev_valid[i]),
       .ev_ready      (ev_ready[i]),
       .ev_data       (ev_data[i]),
