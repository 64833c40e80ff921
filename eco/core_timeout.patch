--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -2,8 +2,9 @@
 // every crossing to the core. Register accesses finish in the first data cycle,
 // while window accesses, COMMAND writes that must wait and every transfer in
 // the first cycles after hresetn go through a stall state that decides once
-// the data phase is known. Configuration, window requests and status snapshots
-// cross as toggle handshakes, and the core half lives in ahb_regs_core.
+// the data phase is known. A wait on the core ends in ERROR after 512 cycles.
+// Configuration, window requests and status snapshots cross as toggle
+// handshakes, and the core half lives in ahb_regs_core.
 module ahb_regs
   import nueces_pkg::*;
 (
@@ -54,7 +55,7 @@
   // Part and major version, then the revision, which comes from tie cells so that a metal-only change can
   // move it
   localparam logic [23:0] ID_PART = 24'h4E43_01;
-  localparam logic [7:0]  ID_REVISION = 8'h01;
+  localparam logic [7:0]  ID_REVISION = 8'h02;
 
   localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
   localparam logic [1:0] HTRANS_SEQ    = 2'b11;
@@ -193,6 +194,7 @@
 
   // Data phase registers
   phase_t     phase_q;
+  phase_t     phase_next;
   phase_t     phase_d;
   logic       hreadyout_q;
   logic       hresp_q;
@@ -267,73 +269,90 @@
 
   // Next bus phase
   always_comb begin
-    phase_d = phase_q;
+    phase_next = phase_q;
     case (phase_q)
       PHASE_STALL: begin
         if (!hrst_n) begin
-          phase_d = PHASE_STALL;
+          phase_next = PHASE_STALL;
         end else if (xfer_bad_q) begin
-          phase_d = PHASE_ERROR_FIRST;
+          phase_next = PHASE_ERROR_FIRST;
         end else if (xfer_window_q && window_blocked) begin
-          phase_d = PHASE_ERROR_FIRST;
+          phase_next = PHASE_ERROR_FIRST;
         end else if (xfer_window_q && !xfer_low_half_q) begin
-          phase_d = PHASE_WINDOW;
+          phase_next = PHASE_WINDOW;
         end else if (xfer_command_q && command_bits && (core_down || window_closed_sync)) begin
-          phase_d = PHASE_ERROR_FIRST;
+          phase_next = PHASE_ERROR_FIRST;
         end else if (xfer_command_q && command_bits && cfg_pending) begin
-          phase_d = PHASE_STALL;
+          phase_next = PHASE_STALL;
         end else begin
-          phase_d = PHASE_FINISH;
+          phase_next = PHASE_FINISH;
         end
       end
 
       PHASE_WINDOW: begin
         if (win_answered_q) begin
-          phase_d = PHASE_FINISH;
+          phase_next = PHASE_FINISH;
         end else if (core_down || (wait_count_q == '1)) begin
-          phase_d = PHASE_ERROR_FIRST;
+          phase_next = PHASE_ERROR_FIRST;
         end
       end
 
       PHASE_ERROR_FIRST: begin
-        phase_d = PHASE_ERROR_LAST;
+        phase_next = PHASE_ERROR_LAST;
       end
 
       default: begin
         if (!accept) begin
-          phase_d = PHASE_IDLE;
+          phase_next = PHASE_IDLE;
         end else if (!hrst_n) begin
-          phase_d = PHASE_STALL;
+          phase_next = PHASE_STALL;
         end else if (addr_bad) begin
-          phase_d = PHASE_ERROR_FIRST;
+          phase_next = PHASE_ERROR_FIRST;
         end else if (addr_window && window_blocked) begin
-          phase_d = PHASE_ERROR_FIRST;
+          phase_next = PHASE_ERROR_FIRST;
         end else if ((addr_window && !addr_low_half) || (addr_command && !command_clear)) begin
-          phase_d = PHASE_STALL;
+          phase_next = PHASE_STALL;
         end else begin
-          phase_d = PHASE_FINISH;
+          phase_next = PHASE_FINISH;
         end
       end
     endcase
   end
 
   assign finish        = (phase_q == PHASE_FINISH);
-  assign window_start  = (phase_q == PHASE_STALL) && (phase_d == PHASE_WINDOW);
+  assign window_start  = (phase_q == PHASE_STALL) && (phase_next == PHASE_WINDOW);
   assign command_start = finish && xfer_command_q && command_bits;
 
-  // Window wait counter
+  // Wait counter, for window accesses and for COMMAND writes behind a transfer
+  // It counts from the first stall cycle, and again from the first window cycle.
+  logic counting;
+  logic wait_end;
+  logic command_timeout;
+  logic wait_timeout;
+
+  assign counting = (phase_q == PHASE_WINDOW) || ((phase_q == PHASE_STALL) && !window_start);
+  assign wait_end = (wait_count_q == '1);
+
   always_ff @(posedge hclk) begin
-    if (window_start) begin
-      wait_count_q <= '0;
-    end else if (phase_q == PHASE_WINDOW) begin
+    if (counting) begin
       wait_count_q <= wait_count_q + 9'd1;
+    end else begin
+      wait_count_q <= '0;
     end
   end
 
+  // Only a COMMAND write can stay in the stall state for 512 cycles, since the
+  // other stalls end within a few cycles of hrst_n.
+  assign command_timeout = (phase_q == PHASE_STALL) && (phase_next == PHASE_STALL) && wait_end;
+  assign phase_d         = command_timeout ? PHASE_ERROR_FIRST : phase_next;
+
+  // A wait that ends in ERROR in its 512th cycle is a time-out, whatever else ended it
+  assign wait_timeout = counting && wait_end && (phase_d == PHASE_ERROR_FIRST);
+
   // Register file
   logic            ctrl_run_q;
-  logic [2:0]      irq_enable_q;
-  logic [2:0]      irq_status_q;
+  logic [3:0]      irq_enable_q;
+  logic [3:0]      irq_status_q;
   logic [3:0][7:0] offset_q;
   logic [3:0]      set_first_q;
   logic [3:0]      set_last_q;
@@ -375,7 +394,7 @@
     end else begin
       if (register_write) begin
         case (xfer_index_q)
-          REG_IRQ_ENABLE: irq_enable_q <= ahb_hwdata[2:0];
+          REG_IRQ_ENABLE: irq_enable_q <= ahb_hwdata[3:0];
           REG_PROBE_SEQ: begin
             set_first_q <= ahb_hwdata[3:0];
             set_last_q  <= ahb_hwdata[11:8];
@@ -425,16 +444,20 @@
     end
   end
 
-  // Interrupts, a set from the core wins over a clear in the same cycle
+  // Interrupts, a set wins over a clear in the same cycle
+  logic [3:0] irq_set;
+
+  assign irq_set = {wait_timeout, event_pulse_q};
+
   always_ff @(posedge hclk or negedge hrst_n) begin
     if (!hrst_n) begin
       irq_status_q <= '0;
       irq          <= 1'b0;
     end else begin
       if (register_write && (xfer_index_q == REG_IRQ_STATUS)) begin
-        irq_status_q <= (irq_status_q & ~ahb_hwdata[2:0]) | event_pulse_q;
+        irq_status_q <= (irq_status_q & ~ahb_hwdata[3:0]) | irq_set;
       end else begin
-        irq_status_q <= irq_status_q | event_pulse_q;
+        irq_status_q <= irq_status_q | irq_set;
       end
       irq <= |(irq_status_q & irq_enable_q);
     end
@@ -591,8 +614,8 @@
       REG_ID:          register_rdata = {ID_PART, revision};
       REG_CTRL:        register_rdata[0] = ctrl_run_q;
       REG_STATUS:      register_rdata = status_value;
-      REG_IRQ_STATUS:  register_rdata[2:0] = irq_status_q;
-      REG_IRQ_ENABLE:  register_rdata[2:0] = irq_enable_q;
+      REG_IRQ_STATUS:  register_rdata[3:0] = irq_status_q;
+      REG_IRQ_ENABLE:  register_rdata[3:0] = irq_enable_q;
       REG_PULSE_COUNT: register_rdata = pulse_count_q;
       REG_DROP_COUNT:  register_rdata = drop_count_q;
       REG_FLUSH_COUNT: register_rdata = flush_count_q;
