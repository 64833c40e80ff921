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
--- a/tb/nueces_tb.sv
+++ b/tb/nueces_tb.sv
@@ -28,7 +28,7 @@
   localparam logic [15:0] TRACE_WINDOW = 16'h2000;
   localparam logic [15:0] STATE_LO_WINDOW = 16'h4000;
   localparam logic [15:0] STATE_HI_WINDOW = 16'h5000;
-  localparam logic [31:0] ID_VALUE = 32'h4e43_0101;
+  localparam logic [31:0] ID_VALUE = 32'h4e43_0102;
 
   localparam int APPLY_BUSY = 0;
   localparam int CLEAR_BUSY = 1;
@@ -40,6 +40,7 @@
   localparam int IRQ_DROP = 0;
   localparam int IRQ_ADC_LOSS = 1;
   localparam int IRQ_FLUSH = 2;
+  localparam int IRQ_CORE_TIMEOUT = 3;
 
   localparam real HCLK_PERIOD = 16.667;
 
@@ -121,6 +122,7 @@
   nueces_model      model;
   nueces_random     rng;
   nueces_random     ready_rng;
+  nueces_random     fault_rng;
   nueces_stimulus   stimulus;
   nueces_scoreboard scoreboard;
 
@@ -358,11 +360,17 @@
   // -------------------------------------------------------------------------
   // AHB-Lite master
 
+  // cycles counts the data phase, waits its cycles with HREADYOUT low and
+  // HRESP low, error_waits those with HREADYOUT low and HRESP high, and
+  // irq_cycle the first data cycle that saw irq high (0 for none).
   typedef struct {
     logic [31:0] data;
     bit          error;
     int          cycles;
     bit          interrupted;
+    int          waits;
+    int          error_waits;
+    int          irq_cycle;
   } ahb_result_t;
 
   typedef struct {
@@ -396,6 +404,9 @@
     result.error = 0;
     result.cycles = 0;
     result.interrupted = 0;
+    result.waits = 0;
+    result.error_waits = 0;
+    result.irq_cycle = 0;
 
     // address phase, taken at the rising edge after a cycle with HREADY high
     if (hclk) @(negedge hclk);
@@ -422,6 +433,7 @@
         result.interrupted = 1;
         break;
       end
+      if (irq === 1'b1 && result.irq_cycle == 0) result.irq_cycle = result.cycles;
       if (ahb_hreadyout === 1'b1) begin
         result.data = ahb_hrdata;
         result.error = ahb_hresp === 1'b1;
@@ -431,6 +443,8 @@
         break;
       end
       error_seen = ahb_hresp === 1'b1;
+      if (error_seen) result.error_waits++;
+      else result.waits++;
       @(negedge hclk);
       result.cycles++;
       if (result.cycles > 2000) fail($sformatf("AHB transfer at %h hangs the bus", request.address));
@@ -539,7 +553,7 @@
   settings_t   staged;
   settings_t   applied;
   logic        run_bit = 0;
-  logic [2:0]  irq_enable_bits = '0;
+  logic [3:0]  irq_enable_bits = '0;
   int          loaded_sets [$];
 
   function automatic logic [15:0] replica_address(int band, int word);
@@ -661,6 +675,16 @@
   localparam int  ACK_FALL_CYCLES = 8;
   localparam int  RESUME_CYCLES = 100;
 
+  // Waits on the core: hclk wait states before the ERROR of a time-out
+  localparam int  WINDOW_TIMEOUT_WAITS = 513;
+  localparam int  COMMAND_TIMEOUT_WAITS = 512;
+
+  // What happens inside a chosen data cycle of a transfer
+  localparam int  AT_CORE_RESET = 0;
+  localparam int  AT_BUS_RESET = 1;
+  localparam int  AT_BOTH_RESETS = 2;
+  localparam int  AT_CLOCK_RUN = 3;
+
   // Core cycles from the request to the cycle before the consumer releases
   // the held word. The rest of the drain is over by then, and the request
   // still falls within the no-loss time.
@@ -776,6 +800,91 @@
         fail($sformatf("%s: ERROR at %h took %0d cycles", what, address, result.cycles));
     endtask
 
+    // core_clk stopped without the stop handshake. It is held low, so that it
+    // always restarts with a rising edge.
+    static task automatic stop_core_clock();
+      @(negedge core_clk);
+      core_hold = 1;
+      repeat (4) @(posedge hclk);
+    endtask
+
+    static task automatic run_core_clock();
+      core_resume_delay = 0.0;
+      core_hold = 0;
+    endtask
+
+    // The ERROR of a time-out: exactly the given wait states, then the two
+    // ERROR cycles, and irq one cycle after the ERROR began if CORE_TIMEOUT is
+    // enabled, never if it is not.
+    static function void check_timeout(ahb_result_t result, int waits, string what);
+      if (!result.error)
+        fail($sformatf("%s: answered OKAY after %0d wait states, expected ERROR after %0d", what, result.waits, waits));
+      if (result.waits != waits) fail($sformatf("%s: ERROR after %0d wait states, expected %0d", what, result.waits, waits));
+      if (result.error_waits != 1)
+        fail($sformatf("%s: ERROR response with %0d cycles of HREADYOUT low, expected 1", what, result.error_waits));
+      if (irq_enable_bits[IRQ_CORE_TIMEOUT] && result.irq_cycle != result.cycles)
+        fail($sformatf("%s: irq rose in data cycle %0d, expected %0d, one cycle after the ERROR began", what,
+                       result.irq_cycle, result.cycles));
+      if (!irq_enable_bits[IRQ_CORE_TIMEOUT] && result.irq_cycle != 0)
+        fail($sformatf("%s: irq rose in data cycle %0d with IRQ_ENABLE.CORE_TIMEOUT at 0", what, result.irq_cycle));
+    endfunction
+
+    // An ERROR that ends a wait early: no CORE_TIMEOUT, so no irq either
+    static function void check_early_error(ahb_result_t result, int waits, string what);
+      if (!result.error) fail($sformatf("%s: answered OKAY, expected ERROR", what));
+      if (result.waits != waits) fail($sformatf("%s: ERROR after %0d wait states, expected %0d", what, result.waits, waits));
+      if (result.error_waits != 1)
+        fail($sformatf("%s: ERROR response with %0d cycles of HREADYOUT low, expected 1", what, result.error_waits));
+      if (result.irq_cycle != 0) fail($sformatf("%s: irq rose in data cycle %0d", what, result.irq_cycle));
+    endfunction
+
+    static task automatic check_timeout_bit(bit expected, string what);
+      logic [31:0] value;
+      reg_read(IRQ_STATUS, value);
+      if (value[IRQ_CORE_TIMEOUT] != expected)
+        fail($sformatf("%s: IRQ_STATUS.CORE_TIMEOUT is %0b, expected %0b", what, value[IRQ_CORE_TIMEOUT], expected));
+    endtask
+
+    // A configuration transfer that the stopped core cannot acknowledge. After
+    // a core reset the register file may already be sending the applied copy.
+    static task automatic hold_transfer();
+      logic [31:0] status;
+      reg_read(STATUS, status);
+      if (!status[APPLY_BUSY]) begin
+        reg_write(COMMAND, 32'h1);
+        reg_read(STATUS, status);
+      end
+      if (!status[APPLY_BUSY]) fail("STATUS.APPLY_BUSY is 0 after an APPLY with core_clk stopped");
+    endtask
+
+    // One transfer, with a reset or the clock restart placed the given time
+    // into its data cycle number cycle (the first is 1)
+    static task automatic transfer_at(logic [15:0] address, bit write, logic [31:0] data, int kind, int cycle,
+                                      real offset, output ahb_result_t result);
+      fork
+        ahb_transfer(address, write, data, 3'd2, result);
+        begin
+          @(posedge hclk iff (ahb_hsel === 1'b1 && ahb_htrans == 2'b10 && ahb_hready === 1'b1));
+          repeat (cycle - 1) @(posedge hclk);
+          #(offset);
+          case (kind)
+            AT_CORE_RESET: core_reset(RESET_PERIODS * core_period);
+            AT_BUS_RESET: bus_reset(RESET_PERIODS * HCLK_PERIOD);
+            AT_BOTH_RESETS:
+              fork
+                core_reset(RESET_PERIODS * core_period);
+                bus_reset(RESET_PERIODS * HCLK_PERIOD);
+              join
+            default: run_core_clock();
+          endcase
+        end
+      join
+    endtask
+
+    static function real cycle_offset();
+      return real'(fault_rng.range(1000, 15000)) / 1000.0;
+    endfunction
+
     static task automatic write_settings(settings_t settings);
       for (int k = 0; k < BANDS; k++) reg_write(BAND_OFFSET0 + 16'(4 * k), 32'(settings.offset[k]));
       reg_write(PROBE_SEQ, {20'h0, settings.set_last, 4'h0, settings.set_first});
@@ -796,7 +905,7 @@
       reg_expect(LOOP_GAIN, {20'h0, staged.beta, 5'h0, staged.alpha}, when);
       reg_expect(BAND_ENABLE, {28'h0, staged.enable}, when);
       reg_expect(CTRL, {31'h0, run_bit}, when);
-      reg_expect(IRQ_ENABLE, {29'h0, irq_enable_bits}, when);
+      reg_expect(IRQ_ENABLE, {28'h0, irq_enable_bits}, when);
     endtask
 
     static task automatic wait_status(int bit_index, bit value, int max_cycles, string what);
@@ -867,8 +976,8 @@
       model.set_run(value);
     endtask
 
-    static task automatic set_irq_enable(logic [2:0] bits);
-      reg_write(IRQ_ENABLE, {29'h0, bits});
+    static task automatic set_irq_enable(logic [3:0] bits);
+      reg_write(IRQ_ENABLE, {28'h0, bits});
       irq_enable_bits = bits;
     endtask
 
@@ -947,14 +1056,21 @@
     // After the output FIFO was lost, some bins may have been written back
     // without reaching the port. Each state word must then be either untouched
     // or exactly the loop's result, the written ones in order from the first.
+    // A word whose loop result equals its old value tells nothing, so each RAM
+    // gives a range of counts, from after its last written bin to its first
+    // unwritten one, and the two ranges must come within one bin.
     static task automatic resolve_unseen(string when);
       nueces_pulse pulse;
       int from_bin;
       int fused [2];
+      int written_to [2];
+      int unwritten_from [2];
+      int checked;
       pulse = scoreboard.unseen(from_bin);
       if (pulse == null) return;
-      fused[0] = 0;
-      fused[1] = 0;
+      written_to = '{0, 0};
+      unwritten_from = '{-1, -1};
+      checked = 0;
       for (int bin = from_bin; bin < from_bin + 16 && bin < BINS; bin++) begin
         logic [31:0] word;
         logic [63:0] old_word [2];
@@ -968,18 +1084,27 @@
           state_read(high[0], bin, value, error);
           if (error) fail($sformatf("%s: state window read of bin %0d answered ERROR", when, bin));
           if (value === new_word[high] && value !== old_word[high]) begin
-            if (bin != from_bin + fused[high])
+            if (unwritten_from[high] >= 0)
               fail($sformatf("%s: %s bin %0d written back after an unwritten bin", when, scoreboard.name_of(pulse), bin));
-            fused[high]++;
+            written_to[high] = checked + 1;
+          end
+          else if (value === old_word[high] && value !== new_word[high]) begin
+            if (unwritten_from[high] < 0) unwritten_from[high] = checked;
           end
           else if (value !== old_word[high])
             fail($sformatf("%s: state_%s bin %0d of %s reads %h, neither %h nor %h", when, high ? "hi" : "lo",
                            bin, scoreboard.name_of(pulse), value, old_word[high], new_word[high]));
           model.state_write(high[0], bin, value);
         end
+        checked++;
       end
-      if (fused[0] - fused[1] > 1 || fused[1] - fused[0] > 1)
+      for (int high = 0; high < 2; high++)
+        if (unwritten_from[high] < 0) unwritten_from[high] = checked;
+      if (written_to[0] > unwritten_from[1] + 1 || written_to[1] > unwritten_from[0] + 1)
         fail($sformatf("%s: state_lo and state_hi disagree on the bins written back", when));
+      // state_lo's count, as near to state_hi's as its range allows
+      fused[0] = written_to[0] > written_to[1] ? written_to[0] : written_to[1];
+      if (fused[0] > unwritten_from[0]) fused[0] = unwritten_from[0];
       if (scoreboard.open == pulse) scoreboard.forget_open(from_bin + fused[0]);
       else if (fused[0] > 0) begin
         pulse.emitted = fused[0];
@@ -1318,9 +1443,13 @@
       wait (in_flight_done);
       if (in_flight_cycles > 515) fail($sformatf("a window access during the stop took %0d hclk cycles", in_flight_cycles));
 
+      // Window traffic after a core reset inside the last stop waits on the
+      // stopped clock and may time out, so that bit is cleared first.
+      reg_write(IRQ_STATUS, 32'h8);
       expect_error(trace_address(rng.range(0, 3), rng.range(0, BINS - 1)), 0, 3'd2, 3, "window read during a stop");
       expect_error(replica_address(rng.range(0, 3), 5), 1, 3'd2, 3, "window write during a stop");
       expect_error(COMMAND, 1, 3'd2, 3, "APPLY during a stop");
+      check_timeout_bit(0, "ERRORs during a stop");
       reg_read(STATUS, status);
       if (!status[WINDOW_CLOSED]) fail("STATUS.WINDOW_CLOSED is 0 during a stop");
       if (status[APPLY_BUSY]) fail("an APPLY transfer is still open while core_stop_ack is high");
@@ -1963,6 +2092,7 @@
       repeat (8) @(posedge hclk);
       expect_error(state_address(0, 7), 0, 3'd2, 3, "window read during a core reset");
       expect_error(COMMAND, 1, 3'd2, 3, "APPLY during a core reset");
+      check_timeout_bit(0, "ERRORs during a core reset");
       reg_expect(CTRL, {31'h0, run_bit}, "CTRL during a core reset");
       wait_status(CORE_READY, 0, 100, "core reset");
       #1000;
@@ -2110,6 +2240,103 @@
       stop_and_drain();
       add_random_bins(bin_list, 16);
       check_state(bin_list, "after the resets");
+      clock_loss_resets();
+    endtask
+
+    // core_clk stops without the stop handshake while RUN is 0, and the core
+    // never answers. Core and bus resets end the waits, alone and together, and
+    // a register read follows in the first hclk cycle after each reset.
+    static task automatic clock_loss_resets();
+      ahb_result_t result;
+      int band;
+      int word;
+      int cycle;
+
+      band = fault_rng.range(0, BANDS - 1);
+      word = 16 * loaded_sets[0] + fault_rng.range(0, TAPS - 1);
+      reg_write(IRQ_STATUS, 32'hf);
+      set_irq_enable(4'b1000);
+      note("core_clk stopped without the stop handshake");
+      stop_core_clock();
+
+      // A core reset in the 511th counted cycle of a COMMAND wait ends it
+      // early. One in the 512th meets the time-out, which still sets the bit.
+      for (int late = 0; late < 2; late++) begin
+        hold_transfer();
+        transfer_at(COMMAND, 1, 32'h1, AT_CORE_RESET, 511 + late, cycle_offset(), result);
+        if (late) begin
+          check_timeout(result, COMMAND_TIMEOUT_WAITS, "APPLY with a core reset in the 512th counted cycle");
+          check_timeout_bit(1, "APPLY with a core reset in the 512th counted cycle");
+          reg_write(IRQ_STATUS, 32'h8);
+        end
+        else begin
+          check_early_error(result, 511, "APPLY with a core reset in the 511th counted cycle");
+          check_timeout_bit(0, "APPLY with a core reset in the 511th counted cycle");
+        end
+        repeat (8) @(posedge hclk);
+      end
+
+      // the same for a window read, whose count starts a cycle later
+      for (int late = 0; late < 2; late++) begin
+        transfer_at(replica_address(band, word), 0, 32'h0, AT_CORE_RESET, 512 + late, cycle_offset(), result);
+        if (late) begin
+          check_timeout(result, WINDOW_TIMEOUT_WAITS, "replica read with a core reset in the 512th counted cycle");
+          check_timeout_bit(1, "replica read with a core reset in the 512th counted cycle");
+        end
+        else begin
+          check_early_error(result, 512, "replica read with a core reset in the 511th counted cycle");
+          check_timeout_bit(0, "replica read with a core reset in the 511th counted cycle");
+        end
+        repeat (8) @(posedge hclk);
+      end
+
+      // the core reset alone leaves CORE_TIMEOUT and its enable
+      note("core reset with CORE_TIMEOUT set");
+      core_reset(RESET_PERIODS * core_period);
+      first_cycle_read(IRQ_STATUS, result);
+      if (result.error || !result.data[IRQ_CORE_TIMEOUT])
+        fail($sformatf("IRQ_STATUS reads %h in the first cycle after a core reset, CORE_TIMEOUT lost", result.data));
+      reg_expect(IRQ_ENABLE, 32'h8, "IRQ_ENABLE after a core reset");
+      if (irq !== 1'b1) fail("irq fell in a core reset with CORE_TIMEOUT set and enabled");
+
+      // the bus reset alone in the middle of a window wait clears both
+      repeat (8) @(posedge hclk);
+      cycle = fault_rng.range(40, 480);
+      note($sformatf("bus reset in data cycle %0d of a replica read with CORE_TIMEOUT set", cycle));
+      transfer_at(replica_address(band, word), 0, 32'h0, AT_BUS_RESET, cycle, cycle_offset(), result);
+      first_cycle_read(IRQ_STATUS, result);
+      if (result.error || result.data !== 32'h0)
+        fail($sformatf("IRQ_STATUS reads %h in the first cycle after a bus reset in a wait, expected 0", result.data));
+      if (result.waits > 3) fail($sformatf("first read after a bus reset took %0d wait states", result.waits));
+      reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a bus reset in a wait");
+      if (irq !== 1'b0) fail("irq high after a bus reset");
+
+      // CORE_TIMEOUT set again, then core and bus reset together at their
+      // minimum lengths in the middle of a COMMAND wait
+      set_irq_enable(4'b1000);
+      ahb_transfer(replica_address(band, word), 0, 32'h0, 3'd2, result);
+      check_timeout(result, WINDOW_TIMEOUT_WAITS, "replica read after a bus reset with core_clk stopped");
+      hold_transfer();
+      cycle = fault_rng.range(40, 480);
+      note($sformatf("core and bus reset in data cycle %0d of an APPLY wait with CORE_TIMEOUT set", cycle));
+      transfer_at(COMMAND, 1, 32'h1, AT_BOTH_RESETS, cycle, cycle_offset(), result);
+      model.set_run(0);
+      run_bit = 0;
+      first_cycle_read(IRQ_STATUS, result);
+      if (result.error || result.data !== 32'h0)
+        fail($sformatf("IRQ_STATUS reads %h in the first cycle after both resets, expected 0", result.data));
+      if (result.waits > 3) fail($sformatf("first read after both resets took %0d wait states", result.waits));
+      reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after both resets");
+      reg_expect(CTRL, 32'h0, "CTRL after both resets");
+      if (irq !== 1'b0) fail("irq high after both resets");
+
+      note("core_clk runs again");
+      run_core_clock();
+      wait_status(CORE_READY, 1, 2000, "core_clk back after the time-outs");
+      wait_status(APPLY_BUSY, 0, 200, "core_clk back after the time-outs");
+      reg_expect(replica_address(band, word), {16'h0, model.replica[band][word]}, "replica read after core_clk returned");
+      check_timeout_bit(0, "core_clk restart after the resets");
+      check_registers("after the time-outs and resets");
     endtask
 
     // A core reset falls within the core cycle after an edge, 0.3 ns after it
@@ -2764,6 +2991,188 @@
       if (scan_error != "") fail(scan_error);
     endtask
 
+    // core_clk stops without the stop handshake, with RUN at 0 and the output
+    // drained. A replica read, an APPLY and a STATE_CLEAR behind an APPLY that
+    // the stopped core cannot acknowledge all time out. Once the clock runs
+    // again, only that first APPLY may reach the core: the segment that
+    // follows must fuse with its offsets, and the state RAMs are not cleared.
+    static task automatic clock_loss_windows();
+      ahb_result_t result;
+      logic [31:0] value;
+      logic [15:0] old_word;
+      settings_t first;
+      settings_t second;
+      int band;
+      int word;
+      int bin_list [$];
+      int started;
+      bit busy_fell;
+
+      band = fault_rng.range(0, BANDS - 1);
+      do word = 16 * 2 + fault_rng.range(0, TAPS - 1);
+      while (model.replica[band][word] == 16'h1);
+      old_word = model.replica[band][word];
+      reg_write(IRQ_STATUS, 32'hf);
+      set_irq_enable(4'b0111);
+      note("core_clk stopped without the stop handshake");
+      stop_core_clock();
+
+      // window read, CORE_TIMEOUT not enabled
+      ahb_transfer(replica_address(band, word), 0, 32'h0, 3'd2, result);
+      check_timeout(result, WINDOW_TIMEOUT_WAITS, "replica read with core_clk stopped");
+      check_timeout_bit(1, "replica read with core_clk stopped");
+      if (irq !== 1'b0) fail("irq high after a window time-out with IRQ_ENABLE.CORE_TIMEOUT at 0");
+      reg_write(IRQ_STATUS, 32'h8);
+      check_timeout_bit(0, "IRQ_STATUS written with 8");
+
+      // the abandoned read blocks the window
+      expect_error(replica_address(band, word), 0, 3'd2, 2, "window read behind an abandoned read");
+      expect_error(replica_address(band, word), 1, 3'd2, 2, "window write behind an abandoned read");
+      check_timeout_bit(0, "ERRORs behind an abandoned window read");
+
+      // APPLY behind a transfer that the stopped core never acknowledges
+      first = make_settings(fault_rng.range(0, 255), fault_rng.range(0, 255), fault_rng.range(0, 255),
+                            fault_rng.range(0, 255), 2, 3, 3, 4);
+      second = first;
+      for (int k = 0; k < BANDS; k++) second.offset[k] = first.offset[k] + 8'(fault_rng.range(20, 230));
+      second.beta = 4'd6;
+      write_settings(first);
+      ahb_transfer(COMMAND, 1, 32'h1, 3'd2, result);
+      if (result.error || result.cycles != 1)
+        fail($sformatf("APPLY with no transfer pending took %0d cycles (ERROR %0b) with core_clk stopped",
+                       result.cycles, result.error));
+      applied = staged;
+      model.apply(staged);
+      reg_read(STATUS, value);
+      if (!value[APPLY_BUSY]) fail("STATUS.APPLY_BUSY is 0 with a transfer that the stopped core cannot acknowledge");
+      write_settings(second);
+      set_irq_enable(4'b1000);
+      ahb_transfer(COMMAND, 1, 32'h1, 3'd2, result);
+      check_timeout(result, COMMAND_TIMEOUT_WAITS, "APPLY behind a pending transfer");
+      reg_write(IRQ_STATUS, 32'h8);
+      repeat (2) @(posedge hclk);
+      if (irq !== 1'b0) fail("irq stays high after CORE_TIMEOUT was cleared in the first transfer after the ERROR");
+      check_timeout_bit(0, "IRQ_STATUS written with 8 straight after the ERROR");
+
+      // STATE_CLEAR behind it, CORE_TIMEOUT not enabled
+      set_irq_enable(4'b0111);
+      ahb_transfer(COMMAND, 1, 32'h2, 3'd2, result);
+      check_timeout(result, COMMAND_TIMEOUT_WAITS, "STATE_CLEAR behind a pending transfer");
+      check_timeout_bit(1, "STATE_CLEAR behind a pending transfer");
+      if (irq !== 1'b0) fail("irq high after a COMMAND time-out with IRQ_ENABLE.CORE_TIMEOUT at 0");
+      reg_write(IRQ_STATUS, 32'h8);
+      reg_read(STATUS, value);
+      if (!value[APPLY_BUSY] || value[CLEAR_BUSY])
+        fail($sformatf("STATUS reads %h after the timed-out commands, expected APPLY_BUSY 1 and CLEAR_BUSY 0", value));
+
+      note("core_clk runs again");
+      run_core_clock();
+      started = int'(hclk_cycles);
+      busy_fell = 0;
+      while (int'(hclk_cycles) - started < 120) begin
+        reg_read(STATUS, value);
+        if (value[CLEAR_BUSY]) fail("STATUS.CLEAR_BUSY rose after core_clk returned: the timed-out STATE_CLEAR was carried out");
+        if (value[APPLY_BUSY] && busy_fell)
+          fail("STATUS.APPLY_BUSY rose again after core_clk returned: the timed-out APPLY was carried out");
+        if (!value[APPLY_BUSY]) busy_fell = 1;
+      end
+      if (!busy_fell) fail("STATUS.APPLY_BUSY still 1 120 hclk cycles after core_clk returned");
+
+      // the abandoned read has been answered, and the refused write did not land
+      reg_expect(replica_address(band, word), {16'h0, old_word}, "replica word after a refused window write");
+      check_registers("after the time-outs");
+      check_timeout_bit(0, "core_clk restart");
+      bin_list.push_back(stimulus.reflector_bin[$]);
+      add_random_bins(bin_list, 4);
+      check_state(bin_list, "after a timed-out STATE_CLEAR");
+      set_irq_enable(4'b0100);
+    endtask
+
+    // The core's answer swept over the end of a wait. core_clk is stopped, a
+    // replica read or a STATE_CLEAR behind a pending APPLY waits, and the clock
+    // restarts in steps of 0.3 hclk periods around the cycle that makes the
+    // answer arrive in the 512th counted cycle, found from one early restart.
+    // The answer must win there (OKAY, no CORE_TIMEOUT), and be too late after.
+    static task automatic answer_sweep(bit command);
+      ahb_result_t result;
+      logic [31:0] value;
+      logic [15:0] address;
+      string what;
+      int limit;
+      int latency;
+      int answered_last;
+      int timeouts;
+      int band;
+      int word;
+      string outcomes;
+
+      limit = command ? COMMAND_TIMEOUT_WAITS : WINDOW_TIMEOUT_WAITS;
+      outcomes = "";
+      what = command ? "STATE_CLEAR behind a pending APPLY" : "replica read";
+      answered_last = 0;
+      timeouts = 0;
+      latency = 0;
+      reg_write(IRQ_STATUS, 32'hf);
+      set_irq_enable(4'b1000);
+      for (int attempt = -1; attempt < 9; attempt++) begin
+        int cycle;
+        real offset;
+        band = fault_rng.range(0, BANDS - 1);
+        word = 16 * 2 + fault_rng.range(0, TAPS - 1);
+        address = command ? COMMAND : replica_address(band, word);
+        stop_core_clock();
+        if (command) apply_settings();
+        if (attempt < 0) begin
+          cycle = 64;
+          offset = 0.2 * HCLK_PERIOD;
+        end
+        else begin
+          cycle = limit - latency - 1 + attempt / 3;
+          offset = (0.2 + 0.3 * real'(attempt % 3)) * HCLK_PERIOD;
+        end
+        transfer_at(address, command, command ? 32'h2 : 32'h0, AT_CLOCK_RUN, cycle, offset, result);
+        outcomes = {outcomes, $sformatf(" %0d+%0.1f:%s/%0d", cycle, offset, result.error ? "ERROR" : "OKAY", result.waits)};
+
+        if (!result.error) begin
+          if (result.waits > limit) fail($sformatf("%s: OKAY after %0d wait states, more than %0d", what, result.waits, limit));
+          if (result.irq_cycle != 0) fail($sformatf("%s answered by the core: irq rose", what));
+          if (command) begin
+            reg_read(STATUS, value);
+            if (!value[CLEAR_BUSY])
+              fail($sformatf("%s: OKAY after %0d wait states but no clear started", what, result.waits));
+            model.state_clear();
+            wait_status(CLEAR_BUSY, 0, 4000, "STATE_CLEAR in the answer sweep");
+          end
+          else if (result.data !== {16'h0, model.replica[band][word]})
+            fail($sformatf("%s: replica %0d word %0d reads %h after %0d wait states, model %h", what, band, word,
+                           result.data, result.waits, model.replica[band][word]));
+          check_timeout_bit(0, $sformatf("%s answered after %0d wait states", what, result.waits));
+          if (attempt < 0) latency = result.waits - cycle;
+          if (result.waits == limit) answered_last++;
+        end
+        else begin
+          if (attempt < 0) fail($sformatf("%s: ERROR with core_clk restarted in data cycle 64", what));
+          check_timeout(result, limit, $sformatf("%s, core_clk restarted in data cycle %0d", what, cycle));
+          if (command) begin
+            reg_read(STATUS, value);
+            if (value[CLEAR_BUSY]) fail($sformatf("%s: ERROR, but a clear started", what));
+          end
+          check_timeout_bit(1, what);
+          reg_write(IRQ_STATUS, 32'h8);
+          timeouts++;
+          repeat (40) @(posedge hclk);
+          if (!command) reg_expect(replica_address(band, word), {16'h0, model.replica[band][word]},
+                                   "replica read after an abandoned one was answered");
+        end
+        wait_status(APPLY_BUSY, 0, 200, "answer sweep");
+      end
+      note($sformatf("%s with the answer swept over the end of the wait: %0d answered in the 512th counted cycle, %0d timed out (restart cycle+ns:answer/wait states%s)",
+                     what, answered_last, timeouts, outcomes));
+      if (answered_last == 0) fail($sformatf("%s: no restart made the answer arrive in the 512th counted cycle", what));
+      if (timeouts == 0) fail($sformatf("%s: no restart came late enough for a time-out", what));
+      set_irq_enable(4'b0100);
+    endtask
+
     static task automatic test_windows();
       logic [31:0] value;
       int bin_list [$];
@@ -2797,7 +3206,7 @@
       reg_write(BAND_OFFSET0 + 16'd8, 32'hffff_ffff);
       reg_expect(BAND_OFFSET0 + 16'd8, 32'h00ff, "BAND_OFFSET unused bits");
       reg_write(IRQ_ENABLE, 32'hffff_ffff);
-      reg_expect(IRQ_ENABLE, 32'h7, "IRQ_ENABLE unused bits");
+      reg_expect(IRQ_ENABLE, 32'hf, "IRQ_ENABLE unused bits");
       reg_expect(COMMAND, 32'h0, "COMMAND reads 0");
       for (int i = 0; i < 4; i++) begin
         ahb_result_t result;
@@ -2821,6 +3230,7 @@
       expect_error(trace_address(0, 0), 1, 3'd2, 2, "trace window write");
       expect_error(trace_address(3, 511), 1, 3'd2, 2, "trace window write");
       reg_expect(CTRL, 32'h0, "CTRL after refused writes");
+      check_timeout_bit(0, "ERRORs for bad sizes, alignments and addresses");
       reg_write(IRQ_ENABLE, 32'h0);
 
       // replica words through the window, every band
@@ -2923,6 +3333,7 @@
 
       // full phasors at the strong reflector drive the fused sum into saturation
       state_write(0, stimulus.reflector_bin[$], 64'h7f00_7f00_7f00_7f00);
+      clock_loss_windows();
 
       // STATE_CLEAR while streaming
       segment_before = model.segment;
@@ -2965,6 +3376,11 @@
       stop_and_drain();
       add_random_bins(bin_list, 16);
       check_state(bin_list, "after the window run");
+      answer_sweep(0);
+      answer_sweep(1);
+      bin_list.delete();
+      add_random_bins(bin_list, 8);
+      check_state(bin_list, "after the answer sweeps");
     endtask
 
   endclass
@@ -2981,6 +3397,7 @@
     model = new();
     rng = new(seed);
     ready_rng = new(seed + 1000);
+    fault_rng = new(seed + 2000);
     stimulus = new(rng, model);
     scoreboard = new(model);
 
--- a/tb/xprop_tb.sv
+++ b/tb/xprop_tb.sv
@@ -66,8 +66,10 @@
   endtask
 
   // Control outputs
+  // In operation scan_out carries the last register of each chain, which on a netlist may be a datapath
+  // register without reset, so it is no control output here.
   always @(negedge core_clk) begin
-    if (checking && $isunknown({fus_valid, fus_first, fus_last, core_stop_ack, scan_out})) begin
+    if (checking && $isunknown({fus_valid, fus_first, fus_last, core_stop_ack})) begin
       errors++;
       if (errors < 10) $display("unknown core-side control output at %t", $time);
     end
