// Core half of the register crossings, on the gated core clock. It delivers
// configuration transfers as cfg_load and clear_req pulses, forwards window
// requests to the RAM owners and returns their answers, and keeps the event
// counters, whose snapshots it sends to the bus side one after another.
module ahb_regs_core
  import nueces_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                bus_rst_core_n,

  input  logic                ctrl_run,
  input  logic                cfg_request,
  input  config_t             cfg_applied,
  input  logic [3:0]          cfg_band_enable,
  input  logic                cfg_load_flag,
  input  logic                cfg_clear_flag,
  output logic                cfg_ack,
  output logic                reload_needed,
  input  logic                win_request,
  input  logic [3:0]          hold_target,
  input  logic                hold_write,
  input  logic [BIN_BITS-1:0] hold_addr,
  input  logic                hold_high,
  input  logic [31:0]         hold_data,
  input  logic [31:0]         state_low,
  output logic                win_ack,
  output logic [31:0]         win_answer,
  input  logic                status_ack,
  output logic                status_request,
  output logic [31:0]         snap_pulse_count,
  output logic [31:0]         snap_drop_count,
  output logic [31:0]         snap_flush_count,
  output logic [3:0]          snap_flags,
  output logic [2:0]          snap_events,
  output logic                snap_cfg_ack,
  output logic                core_up,
  input  logic                stop_seen,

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

  // The bus reset clears the handshake toggles of both halves, and the core reset leaves them, so that a
  // request the bus side sent before it saw a core reset is served once the core has left reset. Either
  // reset clears the counters and a window answer still owed.
  logic half_rst_n;

  assign half_rst_n = rst_n & bus_rst_core_n;

  // Synchronizers
  logic cfg_request_sync;
  logic win_request_sync;
  logic status_ack_sync;

  sync_2ff #(.WIDTH(3)) u_toggle_sync (
    .clk   (clk),
    .rst_n (bus_rst_core_n),
    .d     ({cfg_request, win_request, status_ack}),
    .q     ({cfg_request_sync, win_request_sync, status_ack_sync})
  );

  sync_2ff #(.WIDTH(1)) u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctrl_run),
    .q     (run)
  );

  // Out of reset in core_clk, for the bus side
  // The flag waits two cycles after the reset, until the stop request has
  // passed its synchronizer, and rises only while no stop is requested. A core
  // reset during a stop then keeps the windows closed through the new stop that
  // the request still high brings, until the restart.
  // A window request that the reset met is served first, and the flag waits
  // three idle cycles after it, so that its acknowledge reaches hclk no later
  // than the flag and the window is free once CORE_READY is seen.
  logic [1:0] started_q;
  logic       core_up_q;
  logic       window_idle;
  logic [2:0] window_quiet_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q      <= 2'b00;
      window_quiet_q <= 3'b111;
      core_up_q      <= 1'b0;
    end else begin
      started_q      <= {started_q[0], 1'b1};
      window_quiet_q <= {window_quiet_q[1:0], window_idle};
      if (started_q[1] && !stop_seen && (&window_quiet_q)) begin
        core_up_q <= 1'b1;
      end
    end
  end

  assign core_up = core_up_q;

  // Configuration delivery
  // The bus reset clears the handshake at any time, so the pending level passes a synchronizer of its own
  // before a delivery starts, and the flops that start it take the core reset alone. A delivery that has
  // started then loads the applied copy whole, and one that has not never starts.
  logic cfg_waiting;
  logic cfg_live;
  logic win_new;
  logic win_live;
  logic cfg_live_last_q;
  logic cfg_arrived_q;
  logic cfg_ack_q;
  logic cfg_load_q;
  logic clear_req_q;
  logic clear_hold_q;
  logic reload_needed_q;

  assign cfg_waiting = cfg_request_sync != cfg_ack_q;

  sync_2ff #(.WIDTH(2)) u_live_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({cfg_waiting, win_new}),
    .q     ({cfg_live, win_live})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_live_last_q <= 1'b0;
      cfg_arrived_q   <= 1'b0;
      clear_hold_q    <= 1'b0;
    end else begin
      cfg_live_last_q <= cfg_live;
      cfg_arrived_q   <= cfg_live && !cfg_live_last_q;

      // Cover the cycles before fusion raises clear_busy
      if (cfg_arrived_q && cfg_clear_flag) begin
        clear_hold_q <= 1'b1;
      end else if (clear_busy && !clear_req_q) begin
        clear_hold_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge bus_rst_core_n) begin
    if (!bus_rst_core_n) begin
      cfg_ack_q <= 1'b0;
    end else if (cfg_arrived_q) begin
      cfg_ack_q <= !cfg_ack_q;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_arrived_q && cfg_load_flag) begin
      cfg_out         <= cfg_applied;
      band_enable_out <= cfg_band_enable;
    end
  end

  // The pulses to the core units take the core reset only, because a bus reset
  // must not cut a pulse short in units that keep running. Their inputs come
  // from the delivery flops, so a bus reset never makes up a transfer that the
  // bus side did not send.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_load_q  <= 1'b0;
      clear_req_q <= 1'b0;
    end else begin
      cfg_load_q  <= cfg_arrived_q && cfg_load_flag;
      clear_req_q <= cfg_arrived_q && cfg_clear_flag;
    end
  end

  // Only a core reset loses the active configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_needed_q <= 1'b1;
    end else if (cfg_arrived_q && cfg_load_flag) begin
      reload_needed_q <= 1'b0;
    end
  end

  assign cfg_ack       = cfg_ack_q;
  assign cfg_load      = cfg_load_q;
  assign clear_req     = clear_req_q;
  assign reload_needed = reload_needed_q;

  // Window forwarding
  // A request that is neither issued nor answered passes the same synchronizer before it waits for the RAM
  // owner, for the same reason as a configuration delivery. A bus reset drops a request that is still
  // waiting, and one that has gone out lands whole.
  logic win_live_last_q;
  logic win_waiting_q;
  logic win_owed_q;
  logic win_ack_q;
  logic win_issue;
  logic unit_busy_q;
  logic win_req_q;
  logic win_high_q;

  assign win_new     = (win_request_sync != win_ack_q) && !win_owed_q;
  assign window_idle = !win_new && !win_live && !win_waiting_q && !win_owed_q;
  assign win_issue = win_waiting_q && !unit_busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_live_last_q <= 1'b0;
      win_waiting_q   <= 1'b0;
    end else begin
      win_live_last_q <= win_live;

      if (win_live && !win_live_last_q) begin
        win_waiting_q <= 1'b1;
      end else if (win_issue || !win_live) begin
        win_waiting_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge half_rst_n) begin
    if (!half_rst_n) begin
      win_owed_q <= 1'b0;
    end else if (win_issue) begin
      win_owed_q <= 1'b1;
    end else if (win_done) begin
      win_owed_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge bus_rst_core_n) begin
    if (!bus_rst_core_n) begin
      win_ack_q <= 1'b0;
    end else if (win_done && win_owed_q) begin
      win_ack_q <= !win_ack_q;
    end
  end

  // The RAM owner's access survives a bus reset, so its busy flag and the
  // request pulse take the core reset only. An answer that arrives after a bus
  // reset is dropped, and no new request goes out before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_busy_q <= 1'b0;
      win_req_q   <= 1'b0;
    end else begin
      win_req_q <= win_issue;
      if (win_issue) begin
        unit_busy_q <= 1'b1;
      end else if (win_done) begin
        unit_busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (win_issue) begin
      win_target <= hold_target;
      win_write  <= hold_write;
      win_addr   <= hold_addr;
      win_high_q <= hold_high;
      win_wdata  <= {hold_data, hold_target[3] ? state_low : hold_data};
    end
  end

  always_ff @(posedge clk) begin
    if (win_done && win_owed_q) begin
      if (win_target[3]) begin
        win_answer <= win_high_q ? win_rdata[63:32] : win_rdata[31:0];
      end else if (win_target[2]) begin
        win_answer <= win_rdata[31:0];
      end else begin
        win_answer <= {16'd0, win_rdata[15:0]};
      end
    end
  end

  assign win_req = win_req_q;
  assign win_ack = win_ack_q;

  // Event counters and snapshots
  logic [31:0] pulse_count_q;
  logic [31:0] drop_count_q;
  logic [31:0] flush_count_q;
  logic [2:0]  events_q;
  logic [2:0]  events_now;
  logic        adc_hold_q;
  logic        status_request_q;
  logic        snapshot_take;

  assign events_now    = {flush_event, adc_hold && !adc_hold_q, drop_event};
  assign snapshot_take = (status_request_q == status_ack_sync);

  // adc_hold leaves reset at 1, so the previous value does too and a reset
  // alone raises no ADC_LOSS
  always_ff @(posedge clk or negedge half_rst_n) begin
    if (!half_rst_n) begin
      pulse_count_q <= '0;
      drop_count_q  <= '0;
      flush_count_q <= '0;
      events_q      <= '0;
      adc_hold_q    <= 1'b1;
    end else begin
      adc_hold_q <= adc_hold;

      if (pulse_done) begin
        pulse_count_q <= pulse_count_q + 32'd1;
      end
      if (drop_event) begin
        drop_count_q <= drop_count_q + 32'd1;
      end
      if (flush_event) begin
        flush_count_q <= flush_count_q + 32'd1;
      end

      if (snapshot_take) begin
        events_q <= events_now;
      end else begin
        events_q <= events_q | events_now;
      end
    end
  end

  always_ff @(posedge clk or negedge bus_rst_core_n) begin
    if (!bus_rst_core_n) begin
      status_request_q <= 1'b0;
    end else if (snapshot_take) begin
      status_request_q <= !status_request_q;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_take) begin
      snap_pulse_count <= pulse_count_q;
      snap_drop_count  <= drop_count_q;
      snap_flush_count <= flush_count_q;
      snap_flags       <= {synced, adc_hold, cfg_ready, clear_busy || clear_hold_q};
      snap_events      <= events_q;
      snap_cfg_ack     <= cfg_ack_q;
    end
  end

  assign status_request = status_request_q;

  // Handshake rules, checked once the signals are known after reset
  a_unit_single: assert property (@(posedge clk) disable iff (!rst_n)
    !((win_issue === 1'b1) && (unit_busy_q === 1'b1)));

  a_unit_answer: assert property (@(posedge clk) disable iff (!rst_n)
    (win_done !== 1'b1) || (unit_busy_q === 1'b1));

  a_unit_stable: assert property (@(posedge clk) disable iff (!rst_n)
    ($past(unit_busy_q && !win_done) !== 1'b1)
    || ($past({win_target, win_write, win_addr, win_wdata}) === {win_target, win_write, win_addr, win_wdata}));

  a_status_stable: assert property (@(posedge clk) disable iff (!rst_n)
    ($past(snapshot_take) !== 1'b0)
    || ($past({snap_pulse_count, snap_drop_count, snap_flush_count, snap_flags, snap_events, snap_cfg_ack})
        === {snap_pulse_count, snap_drop_count, snap_flush_count, snap_flags, snap_events, snap_cfg_ack}));

  a_cfg_pulse: assert property (@(posedge clk) disable iff (!rst_n)
    ($past(cfg_arrived_q) !== 1'b1) || (cfg_arrived_q !== 1'b1));

endmodule
