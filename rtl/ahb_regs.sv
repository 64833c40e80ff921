// AHB-Lite slave with the register file, the RAM windows and the hclk half of
// every crossing to the core. Register accesses finish in the first data cycle,
// while window accesses, COMMAND writes that must wait and every transfer in
// the first cycles after hresetn go through a stall state that decides once
// the data phase is known. A wait on the core ends in ERROR after 512 cycles.
// Configuration, window requests and status snapshots cross as toggle
// handshakes, and the core half lives in ahb_regs_core.
module ahb_regs
  import nueces_pkg::*;
(
  input  logic                hclk,
  input  logic                hresetn,
  input  logic                hrst_n,
  input  logic                core_rst_hclk_n,
  input  logic                run_rst_n,
  input  logic                ahb_hsel,
  input  logic [15:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp,
  output logic                irq,
  input  logic                window_closed,
  input  logic                stop_seen,
  output logic                close_ack,

  input  logic                clk,
  input  logic                rst_n,
  input  logic                bus_rst_core_n,
  output config_t             cfg_out,
  output logic [3:0]          band_enable_out,
  output logic                cfg_load,
  output logic                clear_req,
  output logic                run,

  output logic                win_req,
  output logic [3:0]          win_target,
  output logic                win_write,
  output logic [BIN_BITS-1:0] win_addr,
  output logic [63:0]         win_wdata,
  input  logic                win_done,
  input  logic [63:0]         win_rdata,

  input  logic                cfg_ready,
  input  logic                clear_busy,
  input  logic                synced,
  input  logic                adc_hold,
  input  logic                pulse_done,
  input  logic                drop_event,
  input  logic                flush_event
);

  // Block code and part, then the revision, which comes from tie cells so that a metal-only change can
  // move it
  localparam logic [23:0] ID_PART     = {16'h4E43, PART_CODE};
  localparam logic [7:0]  ID_REVISION = 8'h03;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  localparam logic [4:0] REG_ID          = 5'd0;
  localparam logic [4:0] REG_CTRL        = 5'd1;
  localparam logic [4:0] REG_COMMAND     = 5'd2;
  localparam logic [4:0] REG_STATUS      = 5'd3;
  localparam logic [4:0] REG_IRQ_STATUS  = 5'd4;
  localparam logic [4:0] REG_IRQ_ENABLE  = 5'd5;
  localparam logic [4:0] REG_PULSE_COUNT = 5'd6;
  localparam logic [4:0] REG_DROP_COUNT  = 5'd7;
  localparam logic [4:0] REG_FLUSH_COUNT = 5'd8;
  localparam logic [4:0] REG_BIN_COUNT   = 5'd9;
  localparam logic [4:0] REG_OFFSET0     = 5'd16;
  localparam logic [4:0] REG_OFFSET3     = 5'd19;
  localparam logic [4:0] REG_PROBE_SEQ   = 5'd20;
  localparam logic [4:0] REG_LOOP_GAIN   = 5'd21;
  localparam logic [4:0] REG_BAND_ENABLE = 5'd22;

  // Window map
  // The trace and state windows hold a word for every bin, so they grow with BINS, and the state
  // windows start where the last trace window ends.
  localparam logic [16:0] TRACE_BASE = 17'h2000;
  localparam logic [16:0] STATE_BASE = TRACE_BASE + 17'(16 * BINS);
  localparam logic [16:0] WINDOW_END = STATE_BASE + 17'(16 * BINS);

  localparam logic [2:0] ALPHA_RESET = 3'd3;
  localparam logic [3:0] BETA_RESET  = 4'd4;
  localparam logic [3:0] BANDS_RESET = 4'hF;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_FINISH,
    PHASE_STALL,
    PHASE_WINDOW,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_LAST
  } phase_t;

  // Crossing signals between the halves
  logic        cfg_request_q;
  logic        cfg_load_flag_q;
  logic        cfg_clear_flag_q;
  logic        cfg_ack_core;
  logic        reload_needed_core;
  logic        win_request_q;
  logic        win_ack_core;
  logic [31:0] win_answer_core;
  logic        status_request_core;
  logic        status_ack_q;
  logic [31:0] snap_pulse_count;
  logic [31:0] snap_drop_count;
  logic [31:0] snap_flush_count;
  logic [3:0]  snap_flags;
  logic [2:0]  snap_events;
  logic        snap_cfg_ack;
  logic        core_up_core;

  // Level and toggle synchronizers
  logic window_closed_sync;
  logic core_up;
  logic core_down;
  logic cfg_ack_sync;
  logic reload_sync;
  logic win_ack_sync;
  logic status_request_sync;

  // The level synchronizer leaves reset with the front end, so it holds a valid
  // level by the time the register file does.
  sync_2ff #(.WIDTH(1)) u_level_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (window_closed),
    .q     (window_closed_sync)
  );

  // The bus side learns of a core reset from the core's out-of-reset flag alone. The reset empties the
  // first stage at once, so core_up falls at the next hclk edge, and the second stage, which the bus reset
  // alone clears, is the one flop that samples it. That flop has a whole hclk period to settle before the
  // bus state machine and the master sample what it drives. core_up rises two cycles after the core has
  // taken a core_clk edge out of reset, and a core reset during a stop keeps it low until core_clk runs.
  sync_2ff_clear u_core_up_sync (
    .clk     (hclk),
    .rst_n   (hresetn),
    .clear_n (core_rst_hclk_n),
    .d       (core_up_core),
    .q       (core_up)
  );

  // The core's toggles do not move with a core reset, so whatever changes here after one reaches hclk no
  // earlier than core_down.
  sync_2ff #(.WIDTH(4)) u_toggle_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     ({cfg_ack_core, reload_needed_core, win_ack_core, status_request_core}),
    .q     ({cfg_ack_sync, reload_sync, win_ack_sync, status_request_sync})
  );

  assign core_down = !core_up;

  // Address phase decode
  logic                accept;
  logic [4:0]          addr_index;
  logic                addr_register;
  logic                addr_replica;
  logic                addr_trace;
  logic                addr_state;
  logic                addr_window;
  logic                addr_low_half;
  logic                addr_bad;
  logic                addr_command;
  logic [3:0]          addr_target;
  logic [15:0]         trace_offset;
  logic [15:0]         state_offset;
  logic [BIN_BITS-1:0] addr_word;

  assign accept        = ahb_hsel && ahb_hready && ((ahb_htrans == HTRANS_NONSEQ) || (ahb_htrans == HTRANS_SEQ));
  assign addr_index    = ahb_haddr[6:2];
  assign addr_register = (ahb_haddr[15:7] == '0)
                         && ((addr_index <= REG_BIN_COUNT)
                             || ((addr_index >= REG_OFFSET0) && (addr_index <= REG_BAND_ENABLE)));
  assign addr_replica  = (ahb_haddr[15:12] == 4'h1);
  assign addr_trace    = ({1'b0, ahb_haddr} >= TRACE_BASE) && ({1'b0, ahb_haddr} < STATE_BASE);
  assign addr_state    = ({1'b0, ahb_haddr} >= STATE_BASE) && ({1'b0, ahb_haddr} < WINDOW_END);
  assign addr_window   = addr_replica || addr_trace || addr_state;
  assign addr_low_half = addr_state && ahb_hwrite && !ahb_haddr[2];
  assign addr_command  = addr_register && (addr_index == REG_COMMAND) && ahb_hwrite;

  assign addr_bad = (ahb_hsize != 3'd2)
                    || (ahb_haddr[1:0] != 2'b00)
                    || !(addr_register || addr_window)
                    || (addr_trace && ahb_hwrite);

  assign trace_offset = ahb_haddr - TRACE_BASE[15:0];
  assign state_offset = ahb_haddr - STATE_BASE[15:0];

  always_comb begin
    if (addr_replica) begin
      addr_target = {2'b00, ahb_haddr[11:10]};
      addr_word   = BIN_BITS'(ahb_haddr[9:2]);
    end else if (addr_trace) begin
      addr_target = {2'b01, trace_offset[BIN_BITS+3:BIN_BITS+2]};
      addr_word   = trace_offset[BIN_BITS+1:2];
    end else begin
      addr_target = {3'b100, state_offset[BIN_BITS+3]};
      addr_word   = state_offset[BIN_BITS+2:3];
    end
  end

  // Data phase registers
  phase_t              phase_q;
  phase_t              phase_now;
  phase_t              phase_next;
  phase_t              phase_d;
  logic                hreadyout_q;
  logic                hresp_q;
  logic                core_wait_q;
  logic                xfer_write_q;
  logic                xfer_bad_q;
  logic                xfer_window_q;
  logic                xfer_low_half_q;
  logic                xfer_command_q;
  logic [4:0]          xfer_index_q;
  logic [3:0]          xfer_target_q;
  logic [BIN_BITS-1:0] xfer_word_q;
  logic                xfer_high_q;

  // core_wait_q marks a stall that goes on with the register file out of reset, which only a COMMAND write
  // behind a pending transfer makes.
  // finish_q is the FINISH phase in a flop of its own. The loads of the applied copy and of the held low
  // half take it in place of a decode of phase_q, which can pass through FINISH while the bus reset clears
  // the phase bits one by one. A flop that the reset can only clear can end a load but never start one.
  logic finish_q;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase_q     <= PHASE_IDLE;
      finish_q    <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
      core_wait_q <= 1'b0;
    end else begin
      phase_q     <= phase_d;
      finish_q    <= (phase_d == PHASE_FINISH);
      hreadyout_q <= (phase_d == PHASE_IDLE) || (phase_d == PHASE_FINISH) || (phase_d == PHASE_ERROR_LAST);
      hresp_q     <= (phase_d == PHASE_ERROR_FIRST) || (phase_d == PHASE_ERROR_LAST);
      core_wait_q <= (phase_now == PHASE_STALL) && (phase_d == PHASE_STALL) && hrst_n;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      xfer_write_q    <= 1'b0;
      xfer_bad_q      <= 1'b0;
      xfer_window_q   <= 1'b0;
      xfer_low_half_q <= 1'b0;
      xfer_command_q  <= 1'b0;
      xfer_index_q    <= '0;
      xfer_target_q   <= '0;
      xfer_word_q     <= '0;
      xfer_high_q     <= 1'b0;
    end else if (hreadyout_q && accept) begin
      xfer_write_q    <= ahb_hwrite;
      xfer_bad_q      <= addr_bad;
      xfer_window_q   <= addr_window;
      xfer_low_half_q <= addr_low_half;
      xfer_command_q  <= addr_command;
      xfer_index_q    <= addr_index;
      xfer_target_q   <= addr_target;
      xfer_word_q     <= addr_word;
      xfer_high_q     <= ahb_haddr[2];
    end
  end

  // A core reset that reaches hclk during a wait on the core makes that same cycle the first ERROR cycle, so
  // the wait ends at the first hclk edge after core_rst_n falls. HREADYOUT is already low for the wait, and
  // only HRESP rises.
  logic abort;

  assign abort         = core_down && ((phase_q == PHASE_WINDOW) || ((phase_q == PHASE_STALL) && core_wait_q));
  assign phase_now     = abort ? PHASE_ERROR_FIRST : phase_q;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q || abort;

  // Handshake state seen by the front end
  logic       cfg_pending;
  logic       win_pending;
  logic       win_answered_q;
  logic [8:0] wait_count_q;
  logic       command_bits;
  logic       command_busy;
  logic       command_clear;
  logic       window_blocked;
  logic       finish;
  logic       window_start;
  logic       command_start;

  assign cfg_pending    = cfg_request_q != cfg_ack_sync;
  assign win_pending    = win_request_q != win_ack_sync;
  assign command_bits   = |ahb_hwdata[1:0];
  assign command_busy   = xfer_command_q && ((phase_now == PHASE_FINISH) || (phase_now == PHASE_STALL));
  assign command_clear  = !core_down && !window_closed_sync && !cfg_pending && !command_busy;
  assign window_blocked = core_down || window_closed_sync || win_pending;

  // Next bus phase
  always_comb begin
    phase_next = phase_now;
    case (phase_now)
      PHASE_STALL: begin
        if (!hrst_n) begin
          phase_next = PHASE_STALL;
        end else if (xfer_bad_q) begin
          phase_next = PHASE_ERROR_FIRST;
        end else if (xfer_window_q && window_blocked) begin
          phase_next = PHASE_ERROR_FIRST;
        end else if (xfer_window_q && !xfer_low_half_q) begin
          phase_next = PHASE_WINDOW;
        end else if (xfer_command_q && command_bits && (core_down || window_closed_sync)) begin
          phase_next = PHASE_ERROR_FIRST;
        end else if (xfer_command_q && command_bits && cfg_pending) begin
          phase_next = PHASE_STALL;
        end else begin
          phase_next = PHASE_FINISH;
        end
      end

      PHASE_WINDOW: begin
        if (win_answered_q) begin
          phase_next = PHASE_FINISH;
        end else if (wait_count_q == '1) begin
          phase_next = PHASE_ERROR_FIRST;
        end
      end

      PHASE_ERROR_FIRST: begin
        phase_next = PHASE_ERROR_LAST;
      end

      default: begin
        if (!accept) begin
          phase_next = PHASE_IDLE;
        end else if (!hrst_n) begin
          phase_next = PHASE_STALL;
        end else if (addr_bad) begin
          phase_next = PHASE_ERROR_FIRST;
        end else if (addr_window && window_blocked) begin
          phase_next = PHASE_ERROR_FIRST;
        end else if ((addr_window && !addr_low_half) || (addr_command && !command_clear)) begin
          phase_next = PHASE_STALL;
        end else begin
          phase_next = PHASE_FINISH;
        end
      end
    endcase
  end

  assign finish        = finish_q;
  assign window_start  = (phase_now == PHASE_STALL) && (phase_next == PHASE_WINDOW);
  assign command_start = finish && xfer_command_q && command_bits;

  // Wait counter, for window accesses and for COMMAND writes behind a transfer
  // It counts from the first stall cycle, and again from the first window cycle.
  logic counting;
  logic wait_end;
  logic command_timeout;
  logic wait_timeout;

  assign counting = (phase_now == PHASE_WINDOW) || ((phase_now == PHASE_STALL) && !window_start);
  assign wait_end = (wait_count_q == '1);

  always_ff @(posedge hclk) begin
    if (counting) begin
      wait_count_q <= wait_count_q + 9'd1;
    end else begin
      wait_count_q <= '0;
    end
  end

  // Only a COMMAND write can stay in the stall state for 512 cycles, since the
  // other stalls end within a few cycles of hrst_n.
  assign command_timeout = (phase_now == PHASE_STALL) && (phase_next == PHASE_STALL) && wait_end;
  assign phase_d         = command_timeout ? PHASE_ERROR_FIRST : phase_next;

  // A wait that ends in ERROR in its 512th cycle is a time-out, whatever else ended it
  assign wait_timeout = counting && wait_end && (phase_d == PHASE_ERROR_FIRST);

  // Register file
  logic            ctrl_run_q;
  logic [3:0]      irq_enable_q;
  logic [3:0]      irq_status_q;
  logic [3:0][7:0] offset_q;
  logic [3:0]      set_first_q;
  logic [3:0]      set_last_q;
  logic [2:0]      alpha_q;
  logic [3:0]      beta_q;
  logic [3:0]      band_enable_q;
  config_t         applied_q;
  logic [3:0]      applied_band_enable_q;
  logic [31:0]     state_low_q;
  logic [2:0]      event_pulse_q;
  logic            register_write;

  assign register_write = finish && xfer_write_q && !xfer_window_q;

  // RUN takes a reset of its own that asserts only while hresetn and core_rst_n are low together, so that
  // either reset alone leaves the core streaming or restarts it by itself.
  always_ff @(posedge hclk or negedge run_rst_n) begin
    if (!run_rst_n) begin
      ctrl_run_q <= 1'b0;
    end else if (register_write && xfer_index_q == REG_CTRL) begin
      ctrl_run_q <= ahb_hwdata[0];
    end
  end

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      irq_enable_q  <= '0;
      offset_q      <= '0;
      set_first_q   <= '0;
      set_last_q    <= '0;
      alpha_q       <= ALPHA_RESET;
      beta_q        <= BETA_RESET;
      band_enable_q <= BANDS_RESET;
    end else begin
      if (register_write) begin
        case (xfer_index_q)
          REG_IRQ_ENABLE: irq_enable_q <= ahb_hwdata[3:0];
          REG_PROBE_SEQ: begin
            set_first_q <= ahb_hwdata[3:0];
            set_last_q  <= ahb_hwdata[11:8];
          end
          REG_LOOP_GAIN: begin
            alpha_q <= ahb_hwdata[2:0];
            beta_q  <= ahb_hwdata[11:8];
          end
          REG_BAND_ENABLE: band_enable_q <= ahb_hwdata[3:0];
          default: begin
            if ((xfer_index_q >= REG_OFFSET0) && (xfer_index_q <= REG_OFFSET3)) begin
              offset_q[xfer_index_q[1:0]] <= ahb_hwdata[7:0];
            end
          end
        endcase
      end
    end
  end

  // Bus reset of the data that core_clk flops copy
  // The applied copy, the transfer flags and the held low half of a state write take no asynchronous reset,
  // because the core may be loading them when hresetn falls. The bus reset clears them on its third hclk
  // edge instead, when the core has dropped the request and a delivery it had already begun has landed.
  // hresetn lasts at least two hclk periods and hrst_n releases two edges after it, so that edge always
  // comes while the register file is still held.
  logic bus_reset_seen;
  logic data_clear;

  sync_2ff #(.WIDTH(1)) u_bus_reset_seen_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (!hrst_n),
    .q     (bus_reset_seen)
  );

  assign data_clear = bus_reset_seen && !hrst_n;

  always_ff @(posedge hclk) begin
    if (data_clear) begin
      state_low_q <= '0;
    end else if (finish && xfer_low_half_q) begin
      state_low_q <= ahb_hwdata;
    end
  end

  // Applied copy, the data of every configuration transfer
  always_ff @(posedge hclk) begin
    if (data_clear) begin
      applied_q.band_offset <= '0;
      applied_q.set_first   <= '0;
      applied_q.set_last    <= '0;
      applied_q.alpha       <= ALPHA_RESET;
      applied_q.beta        <= BETA_RESET;
    end else if (command_start && ahb_hwdata[0]) begin
      applied_q.band_offset <= offset_q;
      applied_q.set_first   <= set_first_q;
      applied_q.set_last    <= set_last_q;
      applied_q.alpha       <= alpha_q;
      applied_q.beta        <= beta_q;
    end
  end

  // Applied band enable, kept out of config_t so that the configuration flops keep their layout
  always_ff @(posedge hclk) begin
    if (data_clear) begin
      applied_band_enable_q <= BANDS_RESET;
    end else if (command_start && ahb_hwdata[0]) begin
      applied_band_enable_q <= band_enable_q;
    end
  end

  // Interrupts, a set wins over a clear in the same cycle
  logic [3:0] irq_set;

  assign irq_set = {wait_timeout, event_pulse_q};

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      irq_status_q <= '0;
      irq          <= 1'b0;
    end else begin
      if (register_write && (xfer_index_q == REG_IRQ_STATUS)) begin
        irq_status_q <= (irq_status_q & ~ahb_hwdata[3:0]) | irq_set;
      end else begin
        irq_status_q <= irq_status_q | irq_set;
      end
      irq <= |(irq_status_q & irq_enable_q);
    end
  end

  // Configuration transfer, hclk half
  logic reload_start;
  logic cfg_start;
  logic cfg_idle_q;
  logic clear_pending_q;
  logic status_arrival;

  // The reload level falls in the core edge that toggles the acknowledge, but the
  // two synchronizers may resolve one cycle apart. Waiting one idle cycle keeps a
  // stale reload level from sending the applied copy twice.
  // The reload also waits for the core, so APPLY_BUSY stays 0 while a stopped
  // core is held in reset.
  assign reload_start = reload_sync && !core_down && !cfg_pending && cfg_idle_q && !window_closed_sync
                        && !command_busy && !(accept && addr_command);
  assign cfg_start    = command_start || reload_start;

  // Only the bus reset clears the handshake. A transfer that the bus side started before it saw a core
  // reset stays pending and reaches the core once it has left reset, so an APPLY or STATE_CLEAR answered
  // OKAY just before hclk saw the reset is still carried out.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      cfg_request_q   <= 1'b0;
      cfg_idle_q      <= 1'b0;
      clear_pending_q <= 1'b0;
    end else begin
      cfg_idle_q <= !cfg_pending;

      if (cfg_start) begin
        cfg_request_q <= !cfg_request_q;
      end

      // CLEAR_BUSY stays set until a snapshot taken after the clear reached the core. Snapshots that arrive
      // while the core is down are dropped, so a clear delivered after a core reset stays shown until the
      // snapshot that also shows its sweep.
      if (command_start && ahb_hwdata[1]) begin
        clear_pending_q <= 1'b1;
      end else if (status_arrival && !core_down && (snap_cfg_ack == cfg_request_q)) begin
        clear_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (data_clear) begin
      cfg_load_flag_q  <= 1'b0;
      cfg_clear_flag_q <= 1'b0;
    end else if (cfg_start) begin
      cfg_load_flag_q  <= !command_start || ahb_hwdata[0];
      cfg_clear_flag_q <= command_start && ahb_hwdata[1];
    end
  end

  // Window request, hclk half
  logic [3:0]          hold_target_q;
  logic                hold_write_q;
  logic [BIN_BITS-1:0] hold_addr_q;
  logic                hold_high_q;
  logic [31:0]         hold_data_q;
  logic                win_ack_seen_q;
  logic [31:0]         window_rdata_q;

  always_ff @(posedge hclk) begin
    if (window_start) begin
      hold_target_q <= xfer_target_q;
      hold_write_q  <= xfer_write_q;
      hold_addr_q   <= xfer_word_q;
      hold_high_q   <= xfer_high_q;
      hold_data_q   <= ahb_hwdata;
    end
  end

  // A request that a core reset meets stays pending, and the core serves it once it has left reset. The
  // access itself has ended in ERROR by then, so the window stays blocked until that late answer comes.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      win_request_q  <= 1'b0;
      win_ack_seen_q <= 1'b0;
      win_answered_q <= 1'b0;
    end else begin
      if (window_start) begin
        win_request_q <= !win_request_q;
      end
      win_ack_seen_q <= win_ack_sync;
      win_answered_q <= win_ack_sync != win_ack_seen_q;
    end
  end

  always_ff @(posedge hclk) begin
    if ((phase_now == PHASE_WINDOW) && win_answered_q) begin
      window_rdata_q <= win_answer_core;
    end
  end

  // Status snapshots, hclk half
  logic [31:0] pulse_count_q;
  logic [31:0] drop_count_q;
  logic [31:0] flush_count_q;
  logic        core_clear_busy_q;
  logic        core_ready_q;
  logic        core_adc_hold_q;
  logic        core_synced_q;

  assign status_arrival = status_request_sync != status_ack_q;

  // While the core is down its snapshots are acknowledged and dropped, so the counters hold and a snapshot
  // that the reset tore never reaches STATUS or IRQ_STATUS.
  logic status_take;

  assign status_take = status_arrival && !core_down;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      status_ack_q      <= 1'b0;
      event_pulse_q     <= '0;
      pulse_count_q     <= '0;
      drop_count_q      <= '0;
      flush_count_q     <= '0;
      core_clear_busy_q <= 1'b0;
      core_ready_q      <= 1'b0;
      core_adc_hold_q   <= 1'b0;
      core_synced_q     <= 1'b0;
    end else begin
      event_pulse_q <= status_take ? snap_events : 3'b000;

      if (status_arrival) begin
        status_ack_q <= !status_ack_q;
      end

      if (status_take) begin
        pulse_count_q     <= snap_pulse_count;
        drop_count_q      <= snap_drop_count;
        flush_count_q     <= snap_flush_count;
        core_clear_busy_q <= snap_flags[0];
        core_ready_q      <= snap_flags[1];
        core_adc_hold_q   <= snap_flags[2];
        core_synced_q     <= snap_flags[3];
      end
    end
  end

  // Window closing acknowledge, held until the window reopens
  // It stays out of the core's reset: after a core reset during a stop the core takes the request still
  // high as a new stop, which waits for this acknowledge before the core can come up.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      close_ack <= 1'b0;
    end else begin
      close_ack <= window_closed_sync
                   && (close_ack || (!cfg_pending && !win_pending && !command_busy));
    end
  end

  // Read data
  logic [31:0] status_value;
  logic [7:0]  revision;
  logic [31:0] register_rdata;

  revision_ties #(.VALUE(ID_REVISION)) u_revision (
    .revision (revision)
  );

  // The core's flags read 0 while the core is down, whatever the last snapshot held.
  assign status_value = {26'd0,
                         core_synced_q && !core_down,
                         window_closed_sync,
                         core_adc_hold_q && !core_down,
                         core_ready_q && !core_down,
                         (core_clear_busy_q && !core_down) || clear_pending_q,
                         cfg_pending};

  always_comb begin
    register_rdata = '0;
    case (xfer_index_q)
      REG_ID:          register_rdata = {ID_PART, revision};
      REG_CTRL:        register_rdata[0] = ctrl_run_q;
      REG_STATUS:      register_rdata = status_value;
      REG_IRQ_STATUS:  register_rdata[3:0] = irq_status_q;
      REG_IRQ_ENABLE:  register_rdata[3:0] = irq_enable_q;
      REG_PULSE_COUNT: register_rdata = pulse_count_q;
      REG_DROP_COUNT:  register_rdata = drop_count_q;
      REG_FLUSH_COUNT: register_rdata = flush_count_q;
      REG_BIN_COUNT:   register_rdata = 32'(BINS);
      REG_PROBE_SEQ: begin
        register_rdata[3:0]  = set_first_q;
        register_rdata[11:8] = set_last_q;
      end
      REG_LOOP_GAIN: begin
        register_rdata[2:0]  = alpha_q;
        register_rdata[11:8] = beta_q;
      end
      REG_BAND_ENABLE: register_rdata[3:0] = band_enable_q;
      default: begin
        if ((xfer_index_q >= REG_OFFSET0) && (xfer_index_q <= REG_OFFSET3)) begin
          register_rdata[7:0] = offset_q[xfer_index_q[1:0]];
        end
      end
    endcase
  end

  always_comb begin
    ahb_hrdata = '0;
    if (finish && !xfer_write_q) begin
      ahb_hrdata = xfer_window_q ? window_rdata_q : register_rdata;
    end
  end

  // Core half
  ahb_regs_core u_core (
    .clk              (clk),
    .rst_n            (rst_n),
    .bus_rst_core_n   (bus_rst_core_n),
    .ctrl_run         (ctrl_run_q),
    .cfg_request      (cfg_request_q),
    .cfg_applied      (applied_q),
    .cfg_band_enable  (applied_band_enable_q),
    .cfg_load_flag    (cfg_load_flag_q),
    .cfg_clear_flag   (cfg_clear_flag_q),
    .cfg_ack          (cfg_ack_core),
    .reload_needed    (reload_needed_core),
    .win_request      (win_request_q),
    .hold_target      (hold_target_q),
    .hold_write       (hold_write_q),
    .hold_addr        (hold_addr_q),
    .hold_high        (hold_high_q),
    .hold_data        (hold_data_q),
    .state_low        (state_low_q),
    .win_ack          (win_ack_core),
    .win_answer       (win_answer_core),
    .status_ack       (status_ack_q),
    .status_request   (status_request_core),
    .snap_pulse_count (snap_pulse_count),
    .snap_drop_count  (snap_drop_count),
    .snap_flush_count (snap_flush_count),
    .snap_flags       (snap_flags),
    .snap_events      (snap_events),
    .snap_cfg_ack     (snap_cfg_ack),
    .core_up          (core_up_core),
    .stop_seen        (stop_seen),
    .cfg_out          (cfg_out),
    .band_enable_out  (band_enable_out),
    .cfg_load         (cfg_load),
    .clear_req        (clear_req),
    .run              (run),
    .win_req          (win_req),
    .win_target       (win_target),
    .win_write        (win_write),
    .win_addr         (win_addr),
    .win_wdata        (win_wdata),
    .win_done         (win_done),
    .win_rdata        (win_rdata),
    .cfg_ready        (cfg_ready),
    .clear_busy       (clear_busy),
    .synced           (synced),
    .adc_hold         (adc_hold),
    .pulse_done       (pulse_done),
    .drop_event       (drop_event),
    .flush_event      (flush_event)
  );

  // Handshake rules, checked once the signals are known after reset
  a_cfg_single: assert property (@(posedge hclk) disable iff (!hrst_n)
    !((cfg_start === 1'b1) && (cfg_pending === 1'b1)));

  a_cfg_stable: assert property (@(posedge hclk) disable iff (!hrst_n)
    ($past(cfg_pending) !== 1'b1) || (cfg_pending !== 1'b1)
    || ($past({applied_q, applied_band_enable_q, cfg_load_flag_q, cfg_clear_flag_q})
        === {applied_q, applied_band_enable_q, cfg_load_flag_q, cfg_clear_flag_q}));

  a_win_single: assert property (@(posedge hclk) disable iff (!hrst_n)
    !((window_start === 1'b1) && (win_pending === 1'b1)));

  a_win_stable: assert property (@(posedge hclk) disable iff (!hrst_n)
    ($past(win_pending) !== 1'b1) || (win_pending !== 1'b1)
    || ($past({hold_target_q, hold_write_q, hold_addr_q, hold_high_q, hold_data_q, state_low_q})
        === {hold_target_q, hold_write_q, hold_addr_q, hold_high_q, hold_data_q, state_low_q}));

  a_finish_flop: assert property (@(posedge hclk) disable iff (!hrst_n)
    (finish_q === (phase_q == PHASE_FINISH)) && (finish_q === (phase_now == PHASE_FINISH)));

  a_cfg_exclusive: assert property (@(posedge hclk) disable iff (!hrst_n)
    !((command_start === 1'b1) && (reload_start === 1'b1)));

  a_close_ack_idle: assert property (@(posedge hclk) disable iff (!hrst_n)
    (close_ack !== 1'b1) || ((cfg_pending === 1'b0) && (win_pending === 1'b0)));

  a_close_ack_quiet: assert property (@(posedge hclk) disable iff (!hrst_n)
    !((close_ack === 1'b1) && (window_closed_sync === 1'b1))
    || ((cfg_start !== 1'b1) && (window_start !== 1'b1)));

endmodule
