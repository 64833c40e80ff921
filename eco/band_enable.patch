Band enable (release 1.1) on the 1.0 sources: the BAND_ENABLE register and its path to fusion, ID 0x4E430101,
no flush on a withdrawn stop request, the applied band enable among the held handshake data in the
constraints, and the model and bench for all of it. eco/eco.mk applies it to a copy with patch -p1.

diff --git a/constraints/func.sdc b/constraints/func.sdc
index 8b9fc9c..b4c13da 100644
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -144,7 +144,7 @@ set_false_path -hold -from [get_clocks hclk] -to $core_syncs
 
 # The applied configuration and the window request get a core period and no hold check, because they are
 # held while their toggle is pending and the core copies them only behind the synchronized toggle.
-set bus_held [get_cells {u_ahb_regs.applied_q* u_ahb_regs.cfg_load_flag_q* u_ahb_regs.cfg_clear_flag_q*
+set bus_held [get_cells {u_ahb_regs.applied_q* u_ahb_regs.applied_band_enable_q* u_ahb_regs.cfg_load_flag_q* u_ahb_regs.cfg_clear_flag_q*
   u_ahb_regs.hold_*_q* u_ahb_regs.state_low_q*}]
 set_max_delay $core_period -ignore_clock_latency -from $bus_held -to [get_clocks core_clk]
 set_false_path -hold -from $bus_held -to [get_clocks core_clk]
diff --git a/model/nueces_model_pkg.sv b/model/nueces_model_pkg.sv
index a69bd9f..4e8b270 100644
--- a/model/nueces_model_pkg.sv
+++ b/model/nueces_model_pkg.sv
@@ -32,6 +32,7 @@ package nueces_model_pkg;
     logic [3:0]      set_last;
     logic [2:0]      alpha;
     logic [3:0]      beta;
+    logic [3:0]      enable;
   } settings_t;
 
   typedef struct {
@@ -103,6 +104,7 @@ package nueces_model_pkg;
     value = '0;
     value.alpha = 3'd3;
     value.beta = 4'd4;
+    value.enable = 4'hf;
     return value;
   endfunction
 
@@ -124,6 +126,7 @@ package nueces_model_pkg;
       input  int          band_select,
       input  int          alpha,
       input  int          beta,
+      input  logic [3:0]  enable,
       output logic [31:0] fused_word,
       output logic [63:0] next_lo,
       output logic [63:0] next_hi);
@@ -155,14 +158,19 @@ package nueces_model_pkg;
     previous.im = signed_field(state_hi, 32, 16);
     stored_amplitude = longint'(state_hi[31:0]);
 
-    // rotation and sum
+    // rotation and sum over the enabled bands
     all_zero = 1'b1;
     for (int k = 0; k < BANDS; k++)
-      if (phasor[k].re != 0 || phasor[k].im != 0) all_zero = 1'b0;
+      if (enable[k] && (phasor[k].re != 0 || phasor[k].im != 0)) all_zero = 1'b0;
     sum.re = 0;
     sum.im = 0;
     for (int k = 0; k < BANDS; k++) begin
       complex_t q;
+      if (!enable[k]) begin
+        rotation[k].re = 0;
+        rotation[k].im = 0;
+        continue;
+      end
       q = phasor[k];
       if (all_zero) begin
         q.re = 64;
@@ -186,9 +194,9 @@ package nueces_model_pkg;
     estimate.re = saturate(product.re >>> shift, 8);
     estimate.im = saturate(product.im >>> shift, 8);
 
-    // phasor update, skipped while p is zero
+    // phasor update, skipped while p is zero or band j is left out
     new_lo = state_lo;
-    if (previous.re != 0 || previous.im != 0) begin
+    if (enable[band_select] && (previous.re != 0 || previous.im != 0)) begin
       logic [7:0] re_byte;
       logic [7:0] im_byte;
       updated.re = phasor[band_select].re + ((estimate.re - phasor[band_select].re) >>> alpha);
@@ -286,18 +294,20 @@ package nueces_model_pkg;
     int          probe;
     int          alpha;
     int          beta;
+    logic [3:0]  enable;
     logic [31:0] trace [BANDS][BINS];
     int          written [BANDS];
     longint      ready_time [BINS];
     int          emitted;
     bit          matched;
 
-    function new(int segment, int index, int probe, int alpha, int beta);
+    function new(int segment, int index, int probe, int alpha, int beta, logic [3:0] enable);
       this.segment = segment;
       this.index = index;
       this.probe = probe;
       this.alpha = alpha;
       this.beta = beta;
+      this.enable = enable;
       for (int k = 0; k < BANDS; k++) written[k] = 0;
       for (int n = 0; n < BINS; n++) ready_time[n] = NEVER;
       emitted = 0;
@@ -504,14 +514,20 @@ package nueces_model_pkg;
     // A pulse keeps the loop gains that were active when its first bin was
     // written. Which bin of a pulse in flight takes a LOOP_GAIN change is not
     // fixed, so the testbench changes the gains only while no segment runs.
+    // The band set is fixed per pulse instead. A pulse is created after its
+    // own marker and before the next one, so it takes the set active at its
+    // marker, however late fusion starts it.
     function nueces_pulse pulse_of(int index);
       nueces_pulse pulse;
       int probe;
+      logic [3:0] bands;
       if (current.exists(index)) return current[index];
       // Computed apart, because Verilator 5.046 passes a wrong value when a
-      // function result goes straight into new().
+      // function result goes straight into new(). A struct member passed
+      // straight in arrives with the bits above it as well.
       probe = probe_set(active, index);
-      pulse = new(segment, index, probe, int'(active.alpha), int'(active.beta));
+      bands = active.enable;
+      pulse = new(segment, index, probe, int'(active.alpha), int'(active.beta), bands);
       current[index] = pulse;
       pulses.push_back(pulse);
       return pulse;
@@ -586,7 +602,7 @@ package nueces_model_pkg;
       logic [63:0] old_hi;
       for (int k = 0; k < BANDS; k++) band_word[k] = pulse.trace[k][bin];
       state_for(pulse, bin, old_lo, old_hi);
-      fuse_bin(band_word, old_lo, old_hi, pulse.index % 4, pulse.alpha, pulse.beta, word, lo, hi);
+      fuse_bin(band_word, old_lo, old_hi, pulse.index % 4, pulse.alpha, pulse.beta, pulse.enable, word, lo, hi);
     endfunction
 
     function logic [31:0] fuse(nueces_pulse pulse, int bin);
@@ -673,12 +689,12 @@ package nueces_model_pkg;
 
       // hand-worked loop: cleared state, then one estimate against p = (2000, 0)
       for (int k = 0; k < BANDS; k++) band_word[k] = {16'sd1000, 16'sd0};
-      fuse_bin(band_word, CLEARED_LO, CLEARED_HI, 0, 3, 4, word, lo, hi);
+      fuse_bin(band_word, CLEARED_LO, CLEARED_HI, 0, 3, 4, 4'hf, word, lo, hi);
       if (word != {16'sd2000, 16'sd0} || lo != CLEARED_LO || hi != {16'sd2000, 16'sd0, 32'd8192000}) begin
         failures++;
         if (report == "") $sformat(report, "fusion from a cleared state: %h %h %h", word, lo, hi);
       end
-      fuse_bin(band_word, CLEARED_LO, hi, 1, 3, 4, word, lo, hi);
+      fuse_bin(band_word, CLEARED_LO, hi, 1, 3, 4, 4'hf, word, lo, hi);
       if (lo != 64'h4000_4700_4000_4000 || hi[31:0] != 32'd15872000) begin
         failures++;
         if (report == "") $sformat(report, "fusion estimate: %h %h", lo, hi);
@@ -686,11 +702,41 @@ package nueces_model_pkg;
 
       // all-zero phasors sum unrotated, and a saturating sum clips
       for (int k = 0; k < BANDS; k++) band_word[k] = {16'sh7fff, -16'sd32768};
-      fuse_bin(band_word, 64'h0, {16'sd100, 16'sd0, 32'd0}, 2, 0, 0, word, lo, hi);
+      fuse_bin(band_word, 64'h0, {16'sd100, 16'sd0, 32'd0}, 2, 0, 0, 4'hf, word, lo, hi);
       if (word != {16'sh7fff, 16'sh8000} || lo[31:16] != 16'h7f80 || hi[31:0] != 32'(49151 * 65536)) begin
         failures++;
         if (report == "") $sformat(report, "fusion saturation: %h %h %h", word, lo, hi);
       end
+
+      // band 0 left out: three bands summed, and its phasor stays put
+      for (int k = 0; k < BANDS; k++) band_word[k] = {16'sd1000, 16'sd0};
+      fuse_bin(band_word, CLEARED_LO, {16'sd2000, 16'sd0, 32'd0}, 0, 3, 4, 4'b1110, word, lo, hi);
+      if (word != {16'sd1500, 16'sd0} || lo != CLEARED_LO) begin
+        failures++;
+        if (report == "") $sformat(report, "band 0 left out: %h %h", word, lo);
+      end
+
+      // bands 1 and 2 at zero and enabled alone are summed unrotated, while
+      // the disabled bands hold (32, 0)
+      fuse_bin(band_word, 64'h2000_0000_0000_2000, CLEARED_HI, 0, 3, 4, 4'b0110, word, lo, hi);
+      if (word != {16'sd1000, 16'sd0}) begin
+        failures++;
+        if (report == "") $sformat(report, "all-zero rule over the enabled bands: %h", word);
+      end
+
+      // band 3 at zero but left out: no unrotated sum for the other three
+      fuse_bin(band_word, 64'h2000_2000_2000_0000, CLEARED_HI, 0, 3, 4, 4'b0111, word, lo, hi);
+      if (word != {16'sd750, 16'sd0}) begin
+        failures++;
+        if (report == "") $sformat(report, "disabled band at zero: %h", word);
+      end
+
+      // no band: zero word, p' = 0, A decays and no phasor moves
+      fuse_bin(band_word, CLEARED_LO, {16'sd2000, 16'sd0, 32'd8192000}, 1, 3, 4, 4'b0000, word, lo, hi);
+      if (word != 32'h0 || lo != CLEARED_LO || hi != {32'h0, 32'd7680000}) begin
+        failures++;
+        if (report == "") $sformat(report, "empty band set: %h %h %h", word, lo, hi);
+      end
       return failures;
     endfunction
 
diff --git a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
index 1294971..8b71995 100644
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -29,6 +29,7 @@ module ahb_regs
   input  logic        rst_n,
   input  logic        bus_rst_core_n,
   output config_t     cfg_out,
+  output logic [3:0]  band_enable_out,
   output logic        cfg_load,
   output logic        clear_req,
   output logic        run,
@@ -50,7 +51,7 @@ module ahb_regs
   input  logic        flush_event
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4E43_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4E43_0101;
 
   localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
   localparam logic [1:0] HTRANS_SEQ    = 2'b11;
@@ -68,9 +69,11 @@ module ahb_regs
   localparam logic [4:0] REG_OFFSET3     = 5'd19;
   localparam logic [4:0] REG_PROBE_SEQ   = 5'd20;
   localparam logic [4:0] REG_LOOP_GAIN   = 5'd21;
+  localparam logic [4:0] REG_BAND_ENABLE = 5'd22;
 
   localparam logic [2:0] ALPHA_RESET = 3'd3;
   localparam logic [3:0] BETA_RESET  = 4'd4;
+  localparam logic [3:0] BANDS_RESET = 4'hF;
 
   typedef enum logic [2:0] {
     PHASE_IDLE,
@@ -159,7 +162,7 @@ module ahb_regs
   assign addr_index    = ahb_haddr[6:2];
   assign addr_register = (ahb_haddr[15:7] == '0)
                          && ((addr_index <= REG_FLUSH_COUNT)
-                             || ((addr_index >= REG_OFFSET0) && (addr_index <= REG_LOOP_GAIN)));
+                             || ((addr_index >= REG_OFFSET0) && (addr_index <= REG_BAND_ENABLE)));
   assign addr_replica  = (ahb_haddr[15:12] == 4'h1);
   assign addr_trace    = (ahb_haddr[15:13] == 3'b001);
   assign addr_state    = (ahb_haddr[15:13] == 3'b010);
@@ -333,7 +336,9 @@ module ahb_regs
   logic [3:0]      set_last_q;
   logic [2:0]      alpha_q;
   logic [3:0]      beta_q;
+  logic [3:0]      band_enable_q;
   config_t         applied_q;
+  logic [3:0]      applied_band_enable_q;
   logic [31:0]     state_low_q;
   logic [2:0]      event_pulse_q;
   logic            register_write;
@@ -356,13 +361,14 @@ module ahb_regs
 
   always_ff @(posedge hclk or negedge hrst_n) begin
     if (!hrst_n) begin
-      irq_enable_q <= '0;
-      offset_q     <= '0;
-      set_first_q  <= '0;
-      set_last_q   <= '0;
-      alpha_q      <= ALPHA_RESET;
-      beta_q       <= BETA_RESET;
-      state_low_q  <= '0;
+      irq_enable_q  <= '0;
+      offset_q      <= '0;
+      set_first_q   <= '0;
+      set_last_q    <= '0;
+      alpha_q       <= ALPHA_RESET;
+      beta_q        <= BETA_RESET;
+      band_enable_q <= BANDS_RESET;
+      state_low_q   <= '0;
     end else begin
       if (register_write) begin
         case (xfer_index_q)
@@ -375,6 +381,7 @@ module ahb_regs
             alpha_q <= ahb_hwdata[2:0];
             beta_q  <= ahb_hwdata[11:8];
           end
+          REG_BAND_ENABLE: band_enable_q <= ahb_hwdata[3:0];
           default: begin
             if ((xfer_index_q >= REG_OFFSET0) && (xfer_index_q <= REG_OFFSET3)) begin
               offset_q[xfer_index_q[1:0]] <= ahb_hwdata[7:0];
@@ -406,6 +413,15 @@ module ahb_regs
     end
   end
 
+  // Applied band enable, kept out of config_t so that the configuration flops keep their layout
+  always_ff @(posedge hclk or negedge hrst_n) begin
+    if (!hrst_n) begin
+      applied_band_enable_q <= BANDS_RESET;
+    end else if (command_start && ahb_hwdata[0]) begin
+      applied_band_enable_q <= band_enable_q;
+    end
+  end
+
   // Interrupts, a set from the core wins over a clear in the same cycle
   always_ff @(posedge hclk or negedge hrst_n) begin
     if (!hrst_n) begin
@@ -580,6 +596,7 @@ module ahb_regs
         register_rdata[2:0]  = alpha_q;
         register_rdata[11:8] = beta_q;
       end
+      REG_BAND_ENABLE: register_rdata[3:0] = band_enable_q;
       default: begin
         if ((xfer_index_q >= REG_OFFSET0) && (xfer_index_q <= REG_OFFSET3)) begin
           register_rdata[7:0] = offset_q[xfer_index_q[1:0]];
@@ -603,6 +620,7 @@ module ahb_regs
     .ctrl_run         (ctrl_run_q),
     .cfg_request      (cfg_request_q),
     .cfg_applied      (applied_q),
+    .cfg_band_enable  (applied_band_enable_q),
     .cfg_load_flag    (cfg_load_flag_q),
     .cfg_clear_flag   (cfg_clear_flag_q),
     .cfg_ack          (cfg_ack_core),
@@ -625,6 +643,7 @@ module ahb_regs
     .snap_events      (snap_events),
     .snap_cfg_ack     (snap_cfg_ack),
     .cfg_out          (cfg_out),
+    .band_enable_out  (band_enable_out),
     .cfg_load         (cfg_load),
     .clear_req        (clear_req),
     .run              (run),
@@ -650,7 +669,8 @@ module ahb_regs
 
   a_cfg_stable: assert property (@(posedge hclk) disable iff (!hrst_n)
     ($past(cfg_pending) !== 1'b1) || (cfg_pending !== 1'b1)
-    || ($past({applied_q, cfg_load_flag_q, cfg_clear_flag_q}) === {applied_q, cfg_load_flag_q, cfg_clear_flag_q}));
+    || ($past({applied_q, applied_band_enable_q, cfg_load_flag_q, cfg_clear_flag_q})
+        === {applied_q, applied_band_enable_q, cfg_load_flag_q, cfg_clear_flag_q}));
 
   a_win_single: assert property (@(posedge hclk) disable iff (!hrst_n)
     !((window_start === 1'b1) && (win_pending === 1'b1)));
diff --git a/rtl/ahb_regs_core.sv b/rtl/ahb_regs_core.sv
index 4d2819f..04e11e9 100644
--- a/rtl/ahb_regs_core.sv
+++ b/rtl/ahb_regs_core.sv
@@ -12,6 +12,7 @@ module ahb_regs_core
   input  logic        ctrl_run,
   input  logic        cfg_request,
   input  config_t     cfg_applied,
+  input  logic [3:0]  cfg_band_enable,
   input  logic        cfg_load_flag,
   input  logic        cfg_clear_flag,
   output logic        cfg_ack,
@@ -35,6 +36,7 @@ module ahb_regs_core
   output logic        snap_cfg_ack,
 
   output config_t     cfg_out,
+  output logic [3:0]  band_enable_out,
   output logic        cfg_load,
   output logic        clear_req,
   output logic        run,
@@ -109,7 +111,8 @@ module ahb_regs_core
 
   always_ff @(posedge clk) begin
     if (cfg_arrived_q && cfg_load_flag) begin
-      cfg_out <= cfg_applied;
+      cfg_out         <= cfg_applied;
+      band_enable_out <= cfg_band_enable;
     end
   end
 
diff --git a/rtl/chan.sv b/rtl/chan.sv
index f6458df..b8f6a43 100644
--- a/rtl/chan.sv
+++ b/rtl/chan.sv
@@ -19,9 +19,13 @@ module chan
   input  logic             flush_req,
 
   input  config_t          cfg_in,
+  input  logic [3:0]       band_enable_in,
   input  logic             cfg_load,
   output config_t          cfg,
   output logic             cfg_ready,
+  output logic [3:0]       band_enable,
+  output logic [3:0]       band_enable_previous,
+  output logic             frame_parity,
 
   output logic             band_valid,
   output logic [3:0][31:0] band_data,
@@ -84,6 +88,10 @@ module chan
 
   config_t    active_q;
   config_t    pending_q;
+  logic [3:0] active_band_enable_q;
+  logic [3:0] pending_band_enable_q;
+  logic [3:0] previous_band_enable_q;
+  logic       frame_parity_q;
   logic       pending_valid_q;
   logic       cfg_ready_q;
   logic       activate;
@@ -180,15 +188,17 @@ module chan
 
   always_ff @(posedge clk) begin
     if (cfg_load) begin
-      pending_q <= cfg_in;
+      pending_q             <= cfg_in;
+      pending_band_enable_q <= band_enable_in;
     end
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      active_q        <= '0;
-      pending_valid_q <= 1'b0;
-      cfg_ready_q     <= 1'b0;
+      active_q             <= '0;
+      active_band_enable_q <= 4'hF;
+      pending_valid_q      <= 1'b0;
+      cfg_ready_q          <= 1'b0;
     end else begin
       if (cfg_load) begin
         pending_valid_q <= 1'b1;
@@ -197,14 +207,38 @@ module chan
       end
 
       if (activate) begin
-        active_q    <= pending_q;
-        cfg_ready_q <= 1'b1;
+        active_q             <= pending_q;
+        active_band_enable_q <= pending_band_enable_q;
+        cfg_ready_q          <= 1'b1;
       end
     end
   end
 
-  assign cfg       = active_q;
-  assign cfg_ready = cfg_ready_q;
+  // Band enable before the last marker, and the frame parity
+  // Fusion can reach bin 0 of a pulse after the next marker, so it needs the value that was active
+  // before that marker too. The parity is 0 from the segment's first marker, like pulse 0.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      previous_band_enable_q <= 4'hF;
+      frame_parity_q         <= 1'b0;
+    end else begin
+      if (at_marker) begin
+        previous_band_enable_q <= active_band_enable_q;
+      end
+
+      if (restart_here || search_hit) begin
+        frame_parity_q <= 1'b0;
+      end else if (at_marker) begin
+        frame_parity_q <= !frame_parity_q;
+      end
+    end
+  end
+
+  assign cfg                  = active_q;
+  assign cfg_ready            = cfg_ready_q;
+  assign band_enable          = active_band_enable_q;
+  assign band_enable_previous = previous_band_enable_q;
+  assign frame_parity         = frame_parity_q;
 
   // Flush, one cycle after the event, together with a configuration that it brings
   always_ff @(posedge clk or negedge rst_n) begin
diff --git a/rtl/clkctl.sv b/rtl/clkctl.sv
index bef9f56..0e48d51 100644
--- a/rtl/clkctl.sv
+++ b/rtl/clkctl.sv
@@ -2,7 +2,8 @@
 // closes the RAM windows, stops new slots and fusion loops, waits for the core
 // to drain and for the bus side to acknowledge the closing, masks the output
 // valid, shuts the root gate and then acknowledges. When the request falls the
-// gate opens first and the core resumes one cycle later with a flush.
+// gate opens first and the core resumes one cycle later, with a flush only if
+// the stop was acknowledged.
 module clkctl (
   input  logic       clk,
   input  logic       rst_n,
@@ -110,8 +111,9 @@ module clkctl (
           end
         end
 
-        // Once the gate has shut, an early fall of the request goes through
-        // the normal restart, flush included, and the acknowledge never rises.
+        // A fall seen here abandons the stop before the acknowledge. The gate
+        // reopens through OPENING, which leaves out the flush because the drain
+        // only stopped reading the FIFO.
         STEP_SHUT: begin
           if (!stop_sync) begin
             gate_q <= 1'b1;
@@ -133,7 +135,7 @@ module clkctl (
           mask_q   <= 1'b1;
           ack_q    <= 1'b0;
           closed_q <= 1'b0;
-          flush_q  <= 1'b1;
+          flush_q  <= ack_q;
           step_q   <= STEP_RUNNING;
         end
 
diff --git a/rtl/fuse.sv b/rtl/fuse.sv
index 8d07d7b..ffcb770 100644
--- a/rtl/fuse.sv
+++ b/rtl/fuse.sv
@@ -10,6 +10,9 @@ module fuse (
   input  logic             flush,
   input  logic [2:0]       cfg_alpha,
   input  logic [3:0]       cfg_beta,
+  input  logic [3:0]       band_enable,
+  input  logic [3:0]       band_enable_previous,
+  input  logic             frame_parity,
   input  logic             fuse_enable,
 
   input  logic [3:0][12:0] wr_count,
@@ -103,6 +106,8 @@ module fuse (
   logic [8:0]       loop_bin;
   logic [1:0]       loop_j;
   logic [3:0]       loop_beta;
+  logic             pulse_start;
+  logic [3:0]       band_set;
 
   assign position_bin  = position[8:0];
   assign position_step = position + 13'd1;
@@ -209,6 +214,20 @@ module fuse (
     end
   end
 
+  // band set of the pulse
+  // A stall can hold bin 0 back past the next marker. The frame parity then
+  // differs from the pulse's, and the value from before that marker is the
+  // one that became active at the pulse's own marker.
+  assign pulse_start = start && (position_bin == 9'd0);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      band_set <= 4'hF;
+    end else if (pulse_start) begin
+      band_set <= (frame_parity == position[9]) ? band_enable : band_enable_previous;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       drop_event <= 1'b0;
@@ -343,15 +362,26 @@ module fuse (
     end
   end
 
+  // A band outside the set neither starts nor prevents the all-zero rule
+  logic [3:0] phasor_idle;
+
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      phasor_idle[k] = !band_set[k] || (lo_rdata[63 - 16*k -: 16] == '0);
+    end
+  end
+
   assign previous_i    = hi_rdata[63:48];
   assign previous_q    = hi_rdata[47:32];
   assign amplitude     = hi_rdata[31:0];
-  assign phasors_zero  = (lo_rdata == '0);
+  assign phasors_zero  = (phasor_idle == 4'hF);
   assign previous_zero = (hi_rdata[63:32] == '0);
 
   // stage 3: band words, and band j for the estimate
   // A trace window read may follow the loop read by one cycle, so the words
-  // are taken in this stage only.
+  // are taken in this stage only. A band outside the set enters as zero,
+  // which zeroes its rotation and its unrotated term alike. The mask sits
+  // here rather than on the state words, which feed the multipliers directly.
   logic signed [15:0] band_i [4];
   logic signed [15:0] band_q [4];
   logic signed [15:0] reference_i;
@@ -360,8 +390,8 @@ module fuse (
   always_ff @(posedge clk) begin
     if (stage[3]) begin
       for (int k = 0; k < 4; k++) begin
-        band_i[k] <= tr_rd_data[k][31:16];
-        band_q[k] <= tr_rd_data[k][15:0];
+        band_i[k] <= band_set[k] ? tr_rd_data[k][31:16] : '0;
+        band_q[k] <= band_set[k] ? tr_rd_data[k][15:0] : '0;
       end
       reference_i <= tr_rd_data[loop_j][31:16];
       reference_q <= tr_rd_data[loop_j][15:0];
@@ -565,7 +595,7 @@ module fuse (
   assign moved_q      = 8'(stored_q + step_q);
 
   always_ff @(posedge clk) begin
-    if (previous_zero) begin
+    if (previous_zero || !band_set[loop_j]) begin
       phasor_next <= {stored_i, stored_q};
     end else begin
       phasor_next <= {moved_i, moved_q};
@@ -697,6 +727,9 @@ module fuse (
       tr_wr_req[k] |-> (wr_count[k][8:0] == tr_wr_addr[k]) || (wr_count[k][8:0] == tr_wr_addr[k] + 9'd1));
   end
 
+  // the band set changes only when a pulse starts
+  assert property (@(posedge clk) disable iff (!rst_n) !pulse_start |=> $stable(band_set));
+
   // the bands restart their counts with the segment
   assert property (@(posedge clk) disable iff (!rst_n) $past(flush) |-> (wr_active == '0));
 
diff --git a/rtl/nueces_csc.sv b/rtl/nueces_csc.sv
index 2322072..35a3444 100644
--- a/rtl/nueces_csc.sv
+++ b/rtl/nueces_csc.sv
@@ -231,6 +231,7 @@ module nueces_csc (
 
   // Registers and windows
   config_t     cfg_pending;
+  logic [3:0]  band_enable_pending;
   logic        cfg_load;
   logic        clear_req;
   logic        run;
@@ -271,6 +272,7 @@ module nueces_csc (
     .rst_n           (core_rst_sync_n),
     .bus_rst_core_n  (bus_rst_core_n),
     .cfg_out         (cfg_pending),
+    .band_enable_out (band_enable_pending),
     .cfg_load        (cfg_load),
     .clear_req       (clear_req),
     .run             (run),
@@ -306,32 +308,39 @@ module nueces_csc (
 
   // Channelizer
   logic             flush;
+  logic [3:0]       band_enable;
+  logic [3:0]       band_enable_previous;
+  logic             frame_parity;
   logic             band_valid;
   logic [3:0][31:0] band_data;
   logic [8:0]       band_slot;
   logic             band_first;
 
   chan u_chan (
-    .clk         (core_gclk),
-    .rst_n       (core_rst_sync_n),
-    .fifo_count  (fifo_count),
-    .fifo_data   (fifo_data),
-    .fifo_pop    (fifo_pop),
-    .run         (run),
-    .slot_enable (slot_enable),
-    .flush_req   (restart_flush | clear_req | fifo_restart),
-    .cfg_in      (cfg_pending),
-    .cfg_load    (cfg_load),
-    .cfg         (cfg),
-    .cfg_ready   (cfg_ready),
-    .band_valid  (band_valid),
-    .band_data   (band_data),
-    .band_slot   (band_slot),
-    .band_first  (band_first),
-    .flush       (flush),
-    .synced      (synced),
-    .flush_event (flush_event),
-    .busy        (chan_busy)
+    .clk                  (core_gclk),
+    .rst_n                (core_rst_sync_n),
+    .fifo_count           (fifo_count),
+    .fifo_data            (fifo_data),
+    .fifo_pop             (fifo_pop),
+    .run                  (run),
+    .slot_enable          (slot_enable),
+    .flush_req            (restart_flush | clear_req | fifo_restart),
+    .cfg_in               (cfg_pending),
+    .band_enable_in       (band_enable_pending),
+    .cfg_load             (cfg_load),
+    .cfg                  (cfg),
+    .cfg_ready            (cfg_ready),
+    .band_enable          (band_enable),
+    .band_enable_previous (band_enable_previous),
+    .frame_parity         (frame_parity),
+    .band_valid           (band_valid),
+    .band_data            (band_data),
+    .band_slot            (band_slot),
+    .band_first           (band_first),
+    .flush                (flush),
+    .synced               (synced),
+    .flush_event          (flush_event),
+    .busy                 (chan_busy)
   );
 
   // Bands: correlator, replica and trace RAMs
@@ -587,51 +596,54 @@ module nueces_csc (
   assign stw_req = win_req & (win_target[3:1] == 3'b100);
 
   fuse u_fuse (
-    .clk          (core_gclk),
-    .rst_n        (core_rst_sync_n),
-    .flush        (flush),
-    .cfg_alpha    (cfg.alpha),
-    .cfg_beta     (cfg.beta),
-    .fuse_enable  (fuse_enable),
-    .wr_count     (wr_count),
-    .wr_active    (wr_active),
-    .tr_wr_req    (tr_wr_req),
-    .tr_wr_addr   (tr_wr_addr),
-    .tr_rd_req    (tr_rd_req),
-    .tr_rd_addr   (tr_rd_addr),
-    .tr_rd_data   (tr_rd_data),
-    .lo_req       (lo_req),
-    .lo_write     (lo_write),
-    .lo_addr      (lo_addr),
-    .lo_wdata     (lo_wdata),
-    .lo_rdata     (lo_rdata),
-    .hi_req       (hi_req),
-    .hi_write     (hi_write),
-    .hi_addr      (hi_addr),
-    .hi_wdata     (hi_wdata),
-    .hi_rdata     (hi_rdata),
-    .trw_req      (trw_req),
-    .trw_band     (win_target[1:0]),
-    .trw_addr     (win_addr),
-    .trw_done     (trw_done),
-    .trw_rdata    (trw_rdata),
-    .stw_req      (stw_req),
-    .stw_hi       (win_target[0]),
-    .stw_write    (win_write),
-    .stw_addr     (win_addr),
-    .stw_wdata    (win_wdata),
-    .stw_done     (stw_done),
-    .stw_rdata    (stw_rdata),
-    .clear_req    (clear_req),
-    .clear_busy   (clear_busy),
-    .out_space    (out_space),
-    .out_valid    (out_valid),
-    .out_data     (out_data),
-    .out_first    (out_first),
-    .out_last     (out_last),
-    .pulse_done   (pulse_done),
-    .drop_event   (drop_event),
-    .busy         (fuse_busy)
+    .clk                  (core_gclk),
+    .rst_n                (core_rst_sync_n),
+    .flush                (flush),
+    .cfg_alpha            (cfg.alpha),
+    .cfg_beta             (cfg.beta),
+    .band_enable          (band_enable),
+    .band_enable_previous (band_enable_previous),
+    .frame_parity         (frame_parity),
+    .fuse_enable          (fuse_enable),
+    .wr_count             (wr_count),
+    .wr_active            (wr_active),
+    .tr_wr_req            (tr_wr_req),
+    .tr_wr_addr           (tr_wr_addr),
+    .tr_rd_req            (tr_rd_req),
+    .tr_rd_addr           (tr_rd_addr),
+    .tr_rd_data           (tr_rd_data),
+    .lo_req               (lo_req),
+    .lo_write             (lo_write),
+    .lo_addr              (lo_addr),
+    .lo_wdata             (lo_wdata),
+    .lo_rdata             (lo_rdata),
+    .hi_req               (hi_req),
+    .hi_write             (hi_write),
+    .hi_addr              (hi_addr),
+    .hi_wdata             (hi_wdata),
+    .hi_rdata             (hi_rdata),
+    .trw_req              (trw_req),
+    .trw_band             (win_target[1:0]),
+    .trw_addr             (win_addr),
+    .trw_done             (trw_done),
+    .trw_rdata            (trw_rdata),
+    .stw_req              (stw_req),
+    .stw_hi               (win_target[0]),
+    .stw_write            (win_write),
+    .stw_addr             (win_addr),
+    .stw_wdata            (win_wdata),
+    .stw_done             (stw_done),
+    .stw_rdata            (stw_rdata),
+    .clear_req            (clear_req),
+    .clear_busy           (clear_busy),
+    .out_space            (out_space),
+    .out_valid            (out_valid),
+    .out_data             (out_data),
+    .out_first            (out_first),
+    .out_last             (out_last),
+    .pulse_done           (pulse_done),
+    .drop_event           (drop_event),
+    .busy                 (fuse_busy)
   );
 
   sram_state u_state_lo (
diff --git a/signoff/pending b/signoff/pending
--- a/signoff/pending
+++ b/signoff/pending
@@ -1,8 +0,0 @@
-nueces_csc:bench:run/test=stop,seed=3    a stop request withdrawn half a cycle before the drain's last word is taken ends the segment with a flush though core_stop_ack never rose (FLUSH_COUNT +1 at 2222419.4 ns); the 1.0 clock controller restarts on the request's fall in the cycle after the root gate shut; fixed in the band-enable ECO
-nueces_csc:bench:run/test=stop,seed=11   the same withdrawal case (FLUSH_COUNT +1 at 2214119.3 ns)
-nueces_csc:coverage:run   coverage runs the bench, whose two stop runs fail on the withdrawn-stop miss above, so it can't be measured on the 1.0 RTL
-nueces_csc:mutants:run    the mutant draw needs the bench to pass without mutants; the two stop runs fail on the withdrawn-stop miss above
-nueces_csc:gatesim:synth/test=stop,seed=3    the withdrawn-stop miss above, on the synthesized netlist (the same FLUSH_COUNT +1 at 2222419.4 ns)
-nueces_csc:gatesim:synth/test=stop,seed=11   the withdrawn-stop miss above, on the synthesized netlist (FLUSH_COUNT +1 at 2214119.3 ns)
-nueces_csc:gatesim:final/test=stop,seed=3    the withdrawn-stop miss above, on the final netlist (FLUSH_COUNT +1 at 2222419.4 ns)
-nueces_csc:gatesim:final/test=stop,seed=11   the withdrawn-stop miss above, on the final netlist (FLUSH_COUNT +1 at 2214119.3 ns)
diff --git a/tb/nueces_tb.sv b/tb/nueces_tb.sv
index f6d87cc..385c9c0 100644
--- a/tb/nueces_tb.sv
+++ b/tb/nueces_tb.sv
@@ -23,11 +23,12 @@ module nueces_tb;
   localparam logic [15:0] BAND_OFFSET0 = 16'h0040;
   localparam logic [15:0] PROBE_SEQ = 16'h0050;
   localparam logic [15:0] LOOP_GAIN = 16'h0054;
+  localparam logic [15:0] BAND_ENABLE = 16'h0058;
   localparam logic [15:0] REPLICA_WINDOW = 16'h1000;
   localparam logic [15:0] TRACE_WINDOW = 16'h2000;
   localparam logic [15:0] STATE_LO_WINDOW = 16'h4000;
   localparam logic [15:0] STATE_HI_WINDOW = 16'h5000;
-  localparam logic [31:0] ID_VALUE = 32'h4e43_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4e43_0101;
 
   localparam int APPLY_BUSY = 0;
   localparam int CLEAR_BUSY = 1;
@@ -255,10 +256,15 @@ module nueces_tb;
   int  open_bins = -1;
   int  complete_segment = 0;
   int  complete_count = 0;
+  logic [3:0] complete_bands = 4'hf;
   longint segment_marker [int];
   bit  watch_amplitude = 0;
   bit  watch_bin [BINS];
   real pulse_amplitude [$];
+  int  first_word_segment = 0;
+  int  first_word_index = -1;
+  longint first_word_markers = 0;
+  int  first_word_position = 0;
 
   function automatic real word_amplitude(logic [31:0] word);
     longint re;
@@ -316,10 +322,17 @@ module nueces_tb;
     if (fus_valid === 1'b1 && fus_ready) begin
       scoreboard.take(fus_data, fus_first, fus_last, core_cycles);
       if (scoreboard.errors > 0) fail(scoreboard.first_error);
+      if (fus_first && scoreboard.open != null) begin
+        first_word_segment = scoreboard.open.segment;
+        first_word_index = scoreboard.open.index;
+        first_word_markers = markers;
+        first_word_position = frame_position;
+      end
       open_bins = scoreboard.open != null ? scoreboard.open.emitted : -1;
       if (!segment_marker.exists(scoreboard.last_segment)) segment_marker[scoreboard.last_segment] = markers;
       complete_segment = scoreboard.last_complete_segment;
       complete_count = scoreboard.complete_pulses;
+      if (scoreboard.last_complete != null) complete_bands = scoreboard.last_complete.enable;
       while (pulse_amplitude.size() < scoreboard.first_cycle.size()) pulse_amplitude.push_back(0.0);
       if (watch_amplitude && pulse_amplitude.size() > 0) begin
         int bin;
@@ -674,9 +687,15 @@ module nueces_tb;
     value.set_last = 4'(set_last);
     value.alpha = 3'(alpha);
     value.beta = 4'(beta);
+    value.enable = 4'hf;
     return value;
   endfunction
 
+  // A band set other than 0xF and 0, fixed by the seed
+  function automatic logic [3:0] partial_bands(int shift);
+    return 4'(1 + (seed + shift) % 14);
+  endfunction
+
   function automatic settings_t random_settings(int set_first, int set_last);
     return make_settings(rng.range(0, 255), rng.range(0, 255), rng.range(0, 255), rng.range(0, 255),
                          set_first, set_last, rng.range(1, 4), rng.range(2, 6));
@@ -748,14 +767,21 @@ module nueces_tb;
       for (int k = 0; k < BANDS; k++) reg_write(BAND_OFFSET0 + 16'(4 * k), 32'(settings.offset[k]));
       reg_write(PROBE_SEQ, {20'h0, settings.set_last, 4'h0, settings.set_first});
       reg_write(LOOP_GAIN, {20'h0, settings.beta, 5'h0, settings.alpha});
+      reg_write(BAND_ENABLE, {28'h0, settings.enable});
       staged = settings;
     endtask
 
+    static task automatic set_bands(logic [3:0] bands);
+      reg_write(BAND_ENABLE, {28'h0, bands});
+      staged.enable = bands;
+    endtask
+
     static task automatic check_registers(string when);
       for (int k = 0; k < BANDS; k++)
         reg_expect(BAND_OFFSET0 + 16'(4 * k), 32'(staged.offset[k]), when);
       reg_expect(PROBE_SEQ, {20'h0, staged.set_last, 4'h0, staged.set_first}, when);
       reg_expect(LOOP_GAIN, {20'h0, staged.beta, 5'h0, staged.alpha}, when);
+      reg_expect(BAND_ENABLE, {28'h0, staged.enable}, when);
       reg_expect(CTRL, {31'h0, run_bit}, when);
       reg_expect(IRQ_ENABLE, {29'h0, irq_enable_bits}, when);
     endtask
@@ -1206,7 +1232,7 @@ module nueces_tb;
     static task automatic check_after_restart(string when, output string registers, output int bin_count);
       int bin_list [$];
       check_registers(when);
-      registers = "CTRL, IRQ_ENABLE, BAND_OFFSET0-3, PROBE_SEQ and LOOP_GAIN";
+      registers = "CTRL, IRQ_ENABLE, BAND_OFFSET0-3, PROBE_SEQ, LOOP_GAIN and BAND_ENABLE";
       wait_output_quiet();
       repeat (8) bin_list.push_back(rng.range(300, BINS - 1));
       check_state(bin_list, when);
@@ -1797,9 +1823,13 @@ module nueces_tb;
 
     static task automatic test_stop();
       int bin_list [$];
+      settings_t settings;
       default_return();
       ready_percent = 70;
-      bring_up(random_settings(1, 2), 1, 2, 100);
+      settings = random_settings(1, 2);
+      settings.enable = partial_bands(0);
+      bring_up(settings, 1, 2, 100);
+      note($sformatf("BAND_ENABLE %h through the stops", settings.enable));
       set_irq_enable(3'b010);
       traffic_start();
       fork
@@ -1852,11 +1882,16 @@ module nueces_tb;
 
       default_return();
       ready_percent = 80;
-      bring_up(random_settings(3, 5), 3, 5, 100);
+      next_settings = random_settings(3, 5);
+      next_settings.enable = partial_bands(0);
+      bring_up(next_settings, 3, 5, 100);
+      // probe set 0 is what the reset values select
+      load_probe_set(0, 100);
       wait_markers(1);
 
       // core reset alone at its minimum length; staged registers differ from the applied copy
       next_settings = random_settings(4, 5);
+      next_settings.enable = partial_bands(5);
       write_settings(next_settings);
       wait_position(1150, 1400);
       segment_before = model.segment;
@@ -1962,13 +1997,16 @@ module nueces_tb;
       run_bit = 0;
       first_cycle_read(CTRL, result);
       if (result.error || result.data !== 32'h0) fail("CTRL not cleared by a bus reset");
+      check_registers("after all resets");
       wait_status(CORE_READY, 1, 2000, "all resets");
       resolve_unseen("all resets");
       for (int k = 0; k < BANDS; k++) begin
         reg_read(replica_address(k, 16 * loaded_sets[1] + 2), value);
         if (value !== {16'h0, model.replica[k][16 * loaded_sets[1] + 2]}) fail("replica RAM lost in a reset");
       end
-      write_settings(random_settings(3, 4));
+      next_settings = random_settings(3, 4);
+      next_settings.enable = partial_bands(9);
+      write_settings(next_settings);
       apply_settings();
       wait_status(APPLY_BUSY, 0, 2000, "APPLY after all resets");
       start_run();
@@ -2008,6 +2046,17 @@ module nueces_tb;
           fail($sformatf("the fused stream did not run on through a bus reset (%0d words in the two frames after it)",
                          scoreboard.words - words_before));
       end
+
+      // The bus reset also reset the applied copy, so a core reset now loads
+      // the reset values and fuses all four bands.
+      wait_position(1150, 1400);
+      segment_before = model.segment;
+      note("core reset after a bus reset");
+      core_reset(RESET_PERIODS * core_period);
+      wait_status(CORE_READY, 1, 2000, "core reset after a bus reset");
+      resolve_unseen("core reset after a bus reset");
+      check_registers("after a core reset following a bus reset");
+      expect_complete_after(segment_before, 3, "a core reset after a bus reset");
       write_settings(next_settings);
       apply_settings();
       reg_write(CTRL, 32'h1);
@@ -2068,6 +2117,7 @@ module nueces_tb;
         for (int which = 0; which < 2; which++) begin
           settings_t settings;
           settings = random_settings(6, 7);
+          settings.enable = partial_bands(delay);
           write_settings(settings);
           fork
             begin
@@ -2098,7 +2148,7 @@ module nueces_tb;
             fail($sformatf("first read after a bus reset %0d cycles into APPLY", delay));
           wait_status(CORE_READY, 1, 2000, "reset during APPLY");
           wait_status(APPLY_BUSY, 0, 2000, "reset during APPLY");
-          if (which == 1) check_registers("after a bus reset during APPLY");
+          check_registers(which == 1 ? "after a bus reset during APPLY" : "after a core reset during APPLY");
         end
       note($sformatf("APPLY under a core or a bus reset in each of 24 cycles: %0d OKAY, %0d ERROR, %0d cut by the bus reset",
                      answered[0], answered[1], answered[2]));
@@ -2282,12 +2332,93 @@ module nueces_tb;
       note($sformatf("third light pulse after STATE_CLEAR and dark: amplitude %0.0f, settled value %0.0f",
                      amplitude, ideal));
       if (amplitude < 0.5 * ideal) fail("fused output did not recover after STATE_CLEAR and a dark period");
+      band_enable_steps();
+      all_zero_rule();
       stop_and_drain();
       add_random_bins(bin_list, 8);
       check_state(bin_list, "after the band fades");
       correlator_saturation();
     endtask
 
+    // Each value is applied in mid-frame and so governs exactly one pulse:
+    // every band left out in turn, every band alone, then two pulses with no
+    // band at all. None of it may start a segment or cut a pulse.
+    static task automatic band_enable_steps();
+      logic [3:0] band_sets [$];
+      int partial_before;
+      longint limit;
+
+      for (int k = 0; k < BANDS; k++) band_sets.push_back(4'hf & ~(4'b1 << k));
+      for (int k = 0; k < BANDS; k++) band_sets.push_back(4'b1 << k);
+      band_sets.push_back(4'h0);
+      counters_snapshot();
+      partial_before = scoreboard.partial_pulses;
+      foreach (band_sets[position]) begin
+        wait_position(700, 1000);
+        note($sformatf("BAND_ENABLE %h", band_sets[position]));
+        set_bands(band_sets[position]);
+        apply_settings();
+        wait_markers(1);
+      end
+
+      // no band: the pulse is emitted whole with zero words, and p' = 0 is
+      // written, which the state reads ahead of the second such pulse see
+      limit = markers + 2;
+      wait (complete_bands == 4'h0 || markers > limit);
+      if (complete_bands != 4'h0)
+        fail($sformatf("no complete pulse with BAND_ENABLE = 0; the last was %s, BAND_ENABLE %h, %0d words since",
+                       scoreboard.name_of(scoreboard.last_complete), scoreboard.last_complete.enable,
+                       scoreboard.open != null ? scoreboard.open.emitted : -1));
+      if (last_amplitude() != 0.0)
+        fail($sformatf("fused amplitude %0.0f with BAND_ENABLE = 0", last_amplitude()));
+      for (int i = 0; i < 6; i++) begin
+        int bin_list [$];
+        wait (open_bins >= 0);
+        bin_list.push_back((open_bins + rng.range(100, 300)) % BINS);
+        check_state(bin_list, "state read with BAND_ENABLE = 0");
+      end
+
+      wait_position(700, 1000);
+      note("BAND_ENABLE f again");
+      set_bands(4'hf);
+      apply_settings();
+      wait_markers(1);
+      wait_more_complete(2, 2, "after all bands were enabled again");
+      if (scoreboard.last_complete.enable != 4'hf) fail("no complete pulse after all bands were enabled again");
+      note($sformatf("first pulse with all bands again: amplitude %0.0f", last_amplitude()));
+      if (last_amplitude() <= 0.0) fail("fused output stays zero after all bands were enabled again");
+
+      counters_check(0, 0, 0, 0, "BAND_ENABLE changes");
+      if (scoreboard.partial_pulses != partial_before) fail("a BAND_ENABLE change cut a pulse");
+    endtask
+
+    // The all-zero rule looks at the enabled bands only. At the watched bins
+    // the phasors are written through the state window before a segment
+    // starts: bands 1 and 2 at (0, 0) and alone enabled, so they are summed
+    // unrotated, then band 3 at (0, 0) but disabled, so the rule stays off.
+    // Pulse 0 of each segment fuses with the written words, because band 0
+    // is either left out or takes no update while p is zero.
+    static task automatic all_zero_rule();
+      logic [63:0] phasors [2];
+      logic [3:0]  band_sets [2];
+      phasors[0] = 64'h3a10_0000_0000_c4f0;
+      phasors[1] = 64'h3a10_2cd8_e522_0000;
+      band_sets[0] = 4'b0110;
+      band_sets[1] = 4'b0111;
+      for (int test_case = 0; test_case < 2; test_case++) begin
+        int segment_before;
+        stop_and_drain();
+        for (int bin = 0; bin < BINS; bin++)
+          if (watch_bin[bin]) state_write(0, bin, phasors[test_case]);
+        set_bands(band_sets[test_case]);
+        apply_settings();
+        segment_before = model.segment;
+        note($sformatf("phasors %h at the watched bins, BAND_ENABLE %h", phasors[test_case], band_sets[test_case]));
+        start_run();
+        expect_complete_after(segment_before, 3, "written phasors");
+      end
+    endtask
+
     // Band 0 alone, with a run of reflectors that clips the ADC at -2048 for
     // longer than the filter and the taps reach. Every tap is -128 - j128, so
     // the trace word's I part exceeds 32767 by a few counts and must clip.
@@ -2359,6 +2490,55 @@ module nueces_tb;
       wait_markers(2);
     endtask
 
+    // BAND_ENABLE alone changed at APPLY, once plainly and once while a
+    // fus_ready stall holds fusion back, so that bin 0 of pulse f is fused
+    // after marker f + 1, when the new value is already active. Equal offsets
+    // of 200 give W = 512. The stall starts at slot 150 of frame f, with
+    // fusion near bin 460 of pulse f - 1, and lasts 432 slots; fusion then
+    // gains a bin a slot and reaches bin 0 of pulse f (written at slot 210)
+    // near slot 608, about 100 slots after marker f + 1 and well before the
+    // writers come back to bin 0 at slot 722.
+    static task automatic band_enable_changes();
+      settings_t settings;
+      int segment_before;
+      int partial_before;
+      int pulse_index;
+      longint marker_count;
+      longint limit;
+
+      settings = make_settings(200, 200, 200, 200, 6, 9, 3, 4);
+      change_settings(settings, "equal offsets of 200");
+      counters_snapshot();
+      segment_before = model.segment;
+      partial_before = scoreboard.partial_pulses;
+      settings.enable = 4'b1011;
+      change_settings(settings, "band 2 left out");
+
+      wait_position(596, 604);
+      pulse_index = model.slot_index / BINS;
+      marker_count = markers;
+      stall_cycles = 432 * SLOT_CYCLES;
+      wait_position(700, 1000);
+      note($sformatf("BAND_ENABLE 5 at APPLY while fusion is held back on pulse %0d", pulse_index));
+      set_bands(4'b0101);
+      apply_settings();
+      limit = markers + 2;
+      wait ((first_word_segment == segment_before && first_word_index >= pulse_index) || markers > limit);
+      if (first_word_segment != segment_before || first_word_index != pulse_index)
+        fail($sformatf("pulse %0d was not emitted after the stall", pulse_index));
+      if (first_word_markers != marker_count + 1)
+        fail($sformatf("bin 0 of pulse %0d was taken %0d markers after its own, not one", pulse_index,
+                       first_word_markers - marker_count));
+      note($sformatf("bin 0 of pulse %0d taken at frame sample %0d after marker %0d", pulse_index,
+                     first_word_position, pulse_index + 1));
+      wait_markers(2);
+
+      settings.enable = 4'hf;
+      change_settings(settings, "all bands again");
+      counters_check(0, 0, 0, 0, "BAND_ENABLE changes at APPLY");
+      if (scoreboard.partial_pulses != partial_before) fail("a BAND_ENABLE change at APPLY cut a pulse");
+    endtask
+
     static task automatic test_apply();
       int bin_list [$];
       settings_t settings;
@@ -2378,6 +2558,7 @@ module nueces_tb;
       apply_settings();
       wait_markers(2);
       if (scoreboard.partial_pulses != partial_before) fail("an APPLY without a change cut a pulse");
+      band_enable_changes();
 
       stop_and_drain();
       write_settings(make_settings(17, 17, 250, 1, 2, 1, 5, 7));
@@ -2572,6 +2753,7 @@ module nueces_tb;
       reg_expect(ID_REGISTER, ID_VALUE, "ID");
       reg_expect(CTRL, 32'h0, "CTRL reset");
       reg_expect(LOOP_GAIN, 32'h0403, "LOOP_GAIN reset");
+      reg_expect(BAND_ENABLE, 32'hf, "BAND_ENABLE reset");
       reg_expect(PROBE_SEQ, 32'h0, "PROBE_SEQ reset");
       reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
       for (int k = 0; k < BANDS; k++) reg_expect(BAND_OFFSET0 + 16'(4 * k), 32'h0, "BAND_OFFSET reset");
@@ -2581,6 +2763,10 @@ module nueces_tb;
       reg_expect(LOOP_GAIN, 32'h0f07, "LOOP_GAIN unused bits");
       reg_write(PROBE_SEQ, 32'hffff_ffff);
       reg_expect(PROBE_SEQ, 32'h0f0f, "PROBE_SEQ unused bits");
+      reg_write(BAND_ENABLE, 32'hffff_fff0);
+      reg_expect(BAND_ENABLE, 32'h0, "BAND_ENABLE unused bits");
+      reg_write(BAND_ENABLE, 32'hffff_ffff);
+      reg_expect(BAND_ENABLE, 32'hf, "BAND_ENABLE unused bits");
       reg_write(BAND_OFFSET0 + 16'd8, 32'hffff_ffff);
       reg_expect(BAND_OFFSET0 + 16'd8, 32'h00ff, "BAND_OFFSET unused bits");
       reg_write(IRQ_ENABLE, 32'hffff_ffff);
@@ -2601,7 +2787,7 @@ module nueces_tb;
       expect_error(trace_address(1, 9) + 16'd3, 0, 3'd2, 2, "misaligned window read");
       expect_error(16'h0024, 0, 3'd2, 2, "unmapped register");
       expect_error(16'h003c, 1, 3'd2, 2, "unmapped register");
-      expect_error(16'h0058, 0, 3'd2, 2, "unmapped register");
+      expect_error(16'h005c, 0, 3'd2, 2, "unmapped register");
       expect_error(16'h0ffc, 0, 3'd2, 2, "unmapped register");
       expect_error(16'h6000, 0, 3'd2, 2, "unmapped window");
       expect_error(16'hfffc, 1, 3'd2, 2, "unmapped window");
@@ -2773,7 +2959,7 @@ module nueces_tb;
 
     if (model.self_test(report) != 0) fail($sformatf("model self-test: %s", report));
 
-    limit_us = 3000.0;
+    limit_us = 4000.0;
     fork
       begin
         #(limit_us * 1000.0);
