`ifdef NUECES_LONG
module nueces_csc_long (
`else
module nueces_csc (
`endif
  // ADC, west
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  input  logic        adc_frame,

  // AHB-Lite, north
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  // core clock and fused stream, east
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_stop_req,
  output logic        core_stop_ack,
  output logic [31:0] fus_data,
  output logic        fus_first,
  output logic        fus_last,
  output logic        fus_valid,
  input  logic        fus_ready,

  // test, south
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);


  import nueces_pkg::*;

  // Clock roots
  logic core_clk_root;
  logic core_gclk;
  logic core_fclk;
  logic adc_clk_root;
  logic hclk_root;
  logic gate_enable;

  clock_mux u_core_clk_mux (
    .clk0   (core_clk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (core_clk_root)
  );

  clock_gate u_core_root_gate (
    .clk         (core_clk_root),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gclk        (core_gclk)
  );

  // The ungated sinks go through a second gate cell so that the tree builder sees two like branches.
  clock_gate u_core_free_gate (
    .clk         (core_clk_root),
    .enable      (1'b1),
    .test_enable (test_mode),
    .gclk        (core_fclk)
  );

  clock_mux u_adc_clk_mux (
    .clk0   (adc_clk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (adc_clk_root)
  );

  clock_mux u_hclk_mux (
    .clk0   (hclk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (hclk_root)
  );

  // Resets
  logic core_rst_sync_n;
  logic adc_hold;
  logic adc_source_n;
  logic adc_rst_sync_n;
  logic adc_hb_rst_n;
  logic fifo_rd_rst_n;
  logic bus_rst_sync_n;
  logic core_rst_hclk_n;
  logic run_rst_n;
  logic bus_rst_core_n;

  reset_sync u_core_rst_sync (
    .clk        (core_fclk),
    .arst_n     (core_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (core_rst_n),
    .rst_n      (core_rst_sync_n)
  );

  // The clock-loss hold is a scan flop, so test mode keeps it off the synchronizers' own resets.
  assign adc_source_n = adc_rst_n & core_rst_sync_n & (~adc_hold | test_mode);

  reset_sync u_adc_rst_sync (
    .clk        (adc_clk_root),
    .arst_n     (adc_source_n),
    .test_mode  (test_mode),
    .test_rst_n (adc_rst_n),
    .rst_n      (adc_rst_sync_n)
  );

  // The heartbeat takes the core reset alone. An adc reset would stop it for at least two adc_clk periods,
  // which the clock-loss monitor takes for a lost adc_clk.
  reset_sync u_adc_hb_rst_sync (
    .clk        (adc_clk_root),
    .arst_n     (core_rst_sync_n),
    .test_mode  (test_mode),
    .test_rst_n (adc_rst_n),
    .rst_n      (adc_hb_rst_n)
  );

  // The FIFO read side clears synchronously, so its synchronizer runs on the gated clock: the reset
  // then releases only after the read side has taken it, also when it asserts during a stop.
  reset_sync u_fifo_rd_rst_sync (
    .clk        (core_gclk),
    .arst_n     (adc_source_n),
    .test_mode  (test_mode),
    .test_rst_n (core_rst_n),
    .rst_n      (fifo_rd_rst_n)
  );

  reset_sync u_bus_rst_sync (
    .clk        (hclk_root),
    .arst_n     (hresetn),
    .test_mode  (test_mode),
    .test_rst_n (hresetn),
    .rst_n      (bus_rst_sync_n)
  );

  reset_sync u_core_rst_hclk_sync (
    .clk        (hclk_root),
    .arst_n     (core_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (hresetn),
    .rst_n      (core_rst_hclk_n)
  );

  // CTRL.RUN is cleared only while core_rst_n and hresetn are low together, so its synchronizer takes the
  // two pins themselves and not their synchronized copies, which release two hclk edges late.
  reset_sync_both u_run_rst_sync (
    .clk        (hclk_root),
    .arst_a_n   (hresetn),
    .arst_b_n   (core_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (hresetn),
    .rst_n      (run_rst_n)
  );

  reset_sync u_bus_rst_core_sync (
    .clk        (core_fclk),
    .arst_n     (hresetn),
    .test_mode  (test_mode),
    .test_rst_n (core_rst_n),
    .rst_n      (bus_rst_core_n)
  );

  // ADC side
  logic        fifo_wr_en;
  logic [25:0] fifo_wr_data;
  logic        heartbeat;
  logic        fifo_pop;
  logic [4:0]  fifo_count;
  logic [25:0] fifo_data;

  adc_capture u_adc_capture (
    .clk       (adc_clk_root),
    .rst_n     (adc_rst_sync_n),
    .hb_rst_n  (adc_hb_rst_n),
    .adc_i     (adc_i),
    .adc_q     (adc_q),
    .adc_frame (adc_frame),
    .wr_en     (fifo_wr_en),
    .wr_data   (fifo_wr_data),
    .heartbeat (heartbeat)
  );

  adc_fifo u_adc_fifo (
    .wr_clk   (adc_clk_root),
    .wr_rst_n (adc_rst_sync_n),
    .wr_en    (fifo_wr_en),
    .wr_data  (fifo_wr_data),
    .rd_clk   (core_gclk),
    .rd_rst_n (fifo_rd_rst_n),
    .rd_pop   (fifo_pop),
    .rd_count (fifo_count),
    .rd_data  (fifo_data)
  );

  clk_monitor u_clk_monitor (
    .clk       (core_fclk),
    .rst_n     (core_rst_sync_n),
    .gate_open (gate_enable),
    .heartbeat (heartbeat),
    .adc_hold  (adc_hold)
  );

  // Clock control
  logic       slot_enable;
  logic       fuse_enable;
  logic       restart_flush;
  logic       valid_mask;
  logic       window_closed;
  logic       stop_seen;
  logic       close_ack;
  logic       chan_busy;
  logic [3:0] corr_busy;
  logic       fuse_busy;
  logic       fus_valid_raw;

  clkctl u_clkctl (
    .clk           (core_fclk),
    .rst_n         (core_rst_sync_n),
    .core_stop_req (core_stop_req),
    .core_stop_ack (core_stop_ack),
    .gate_enable   (gate_enable),
    .valid_mask    (valid_mask),
    .window_closed (window_closed),
    .stop_seen     (stop_seen),
    .close_ack     (close_ack),
    .slot_enable   (slot_enable),
    .fuse_enable   (fuse_enable),
    .restart_flush (restart_flush),
    .chan_busy     (chan_busy),
    .corr_busy     (corr_busy),
    .fuse_busy     (fuse_busy),
    .fus_valid_raw (fus_valid_raw),
    .fus_ready     (fus_ready)
  );

  // Registers and windows
  config_t             cfg_pending;
  logic [3:0]          band_enable_pending;
  logic                cfg_load;
  logic                clear_req;
  logic                run;
  config_t             cfg;
  logic                cfg_ready;
  logic                clear_busy;
  logic                synced;
  logic                pulse_done;
  logic                drop_event;
  logic                flush_event;
  logic                win_req;
  logic [3:0]          win_target;
  logic                win_write;
  logic [BIN_BITS-1:0] win_addr;
  logic [63:0]         win_wdata;
  logic                win_done;
  logic [63:0]         win_rdata;

  ahb_regs u_ahb_regs (
    .hclk            (hclk_root),
    .hresetn         (hresetn),
    .hrst_n          (bus_rst_sync_n),
    .core_rst_hclk_n (core_rst_hclk_n),
    .run_rst_n       (run_rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .irq             (irq),
    .window_closed   (window_closed),
    .stop_seen       (stop_seen),
    .close_ack       (close_ack),
    .clk             (core_gclk),
    .rst_n           (core_rst_sync_n),
    .bus_rst_core_n  (bus_rst_core_n),
    .cfg_out         (cfg_pending),
    .band_enable_out (band_enable_pending),
    .cfg_load        (cfg_load),
    .clear_req       (clear_req),
    .run             (run),
    .win_req         (win_req),
    .win_target      (win_target),
    .win_write       (win_write),
    .win_addr        (win_addr),
    .win_wdata       (win_wdata),
    .win_done        (win_done),
    .win_rdata       (win_rdata),
    .cfg_ready       (cfg_ready),
    .clear_busy      (clear_busy),
    .synced          (synced),
    .adc_hold        (adc_hold),
    .pulse_done      (pulse_done),
    .drop_event      (drop_event),
    .flush_event     (flush_event)
  );

  // A reset of the FIFO read side ends the segment, also when it hits in mid-slot. Like the read
  // side, the flag clears synchronously, so the channelizer sees it change only at clock edges.
  logic fifo_live_q;
  logic fifo_restart;

  always_ff @(posedge core_gclk) begin
    if (!fifo_rd_rst_n) begin
      fifo_live_q <= 1'b0;
    end else begin
      fifo_live_q <= 1'b1;
    end
  end

  assign fifo_restart = !fifo_live_q;

  // Channelizer
  logic                flush;
  logic [3:0]          band_enable;
  logic [3:0]          band_enable_previous;
  logic                frame_parity;
  logic                band_valid;
  logic [3:0][31:0]    band_data;
  logic [BIN_BITS-1:0] band_slot;
  logic                band_first;

  chan u_chan (
    .clk                  (core_gclk),
    .rst_n                (core_rst_sync_n),
    .test_mode            (test_mode),
    .fifo_count           (fifo_count),
    .fifo_data            (fifo_data),
    .fifo_pop             (fifo_pop),
    .run                  (run),
    .slot_enable          (slot_enable),
    .flush_req            (restart_flush | clear_req | fifo_restart),
    .cfg_in               (cfg_pending),
    .band_enable_in       (band_enable_pending),
    .cfg_load             (cfg_load),
    .cfg                  (cfg),
    .cfg_ready            (cfg_ready),
    .band_enable          (band_enable),
    .band_enable_previous (band_enable_previous),
    .frame_parity         (frame_parity),
    .band_valid           (band_valid),
    .band_data            (band_data),
    .band_slot            (band_slot),
    .band_first           (band_first),
    .flush                (flush),
    .synced               (synced),
    .flush_event          (flush_event),
    .busy                 (chan_busy)
  );

  // Bands: correlator, replica and trace RAMs
  logic [3:0]                 rep_req;
  logic [3:0]                 rep_write;
  logic [3:0][7:0]            rep_addr;
  logic [3:0][15:0]           rep_wdata;
  logic [3:0][15:0]           rep_rdata;
  logic [3:0]                 tr_wr_req;
  logic [3:0][BIN_BITS-1:0]   tr_wr_addr;
  logic [3:0][31:0]           tr_wr_data;
  logic [3:0]                 tr_rd_req;
  logic [3:0][BIN_BITS-1:0]   tr_rd_addr;
  logic [3:0][31:0]           tr_rd_data;
  logic [3:0][COUNT_BITS-1:0] wr_count;
  logic [3:0]                 wr_active;
  logic [3:0]                 rep_win_req;
  logic [3:0]                 rep_win_done;
  logic [3:0][63:0]           rep_win_rdata;

  for (genvar band = 0; band < 4; band++) begin : g_win
    assign rep_win_req[band] = win_req & (win_target == 4'(band));
  end

  corr u_corr_0 (
    .clk           (core_gclk),
    .rst_n         (core_rst_sync_n),
    .test_mode     (test_mode),
    .flush         (flush),
    .cfg_offset    (cfg.band_offset[0]),
    .cfg_set_first (cfg.set_first),
    .cfg_set_last  (cfg.set_last),
    .in_valid      (band_valid),
    .in_data       (band_data[0]),
    .in_slot       (band_slot),
    .in_first      (band_first),
    .rep_req       (rep_req[0]),
    .rep_write     (rep_write[0]),
    .rep_addr      (rep_addr[0]),
    .rep_wdata     (rep_wdata[0]),
    .rep_rdata     (rep_rdata[0]),
    .win_req       (rep_win_req[0]),
    .win_write     (win_write),
    .win_addr      (win_addr),
    .win_wdata     (win_wdata),
    .win_done      (rep_win_done[0]),
    .win_rdata     (rep_win_rdata[0]),
    .tr_wr_req     (tr_wr_req[0]),
    .tr_wr_addr    (tr_wr_addr[0]),
    .tr_wr_data    (tr_wr_data[0]),
    .wr_count      (wr_count[0]),
    .wr_active     (wr_active[0]),
    .busy          (corr_busy[0])
  );

  sram_replica u_replica_0 (
    .clk       (core_gclk),
    .rst_n     (core_rst_sync_n),
    .test_mode (test_mode),
    .req       (rep_req[0]),
    .write     (rep_write[0]),
    .addr      (rep_addr[0]),
    .wdata     (rep_wdata[0]),
    .rdata     (rep_rdata[0])
  );

  sram_trace u_trace_0 (
    .clk       (core_gclk),
    .rst_n     (core_rst_sync_n),
    .test_mode (test_mode),
    .wr_req    (tr_wr_req[0]),
    .wr_addr   (tr_wr_addr[0]),
    .wr_data   (tr_wr_data[0]),
    .rd_req    (tr_rd_req[0]),
    .rd_addr   (tr_rd_addr[0]),
    .rd_data   (tr_rd_data[0])
  );

  corr u_corr_1 (
    .clk           (core_gclk),
    .rst_n         (core_rst_sync_n),
    .test_mode     (test_mode),
    .flush         (flush),
    .cfg_offset    (cfg.band_offset[1]),
    .cfg_set_first (cfg.set_first),
    .cfg_set_last  (cfg.set_last),
    .in_valid      (band_valid),
    .in_data       (band_data[1]),
    .in_slot       (band_slot),
    .in_first      (band_first),
    .rep_req       (rep_req[1]),
    .rep_write     (rep_write[1]),
    .rep_addr      (rep_addr[1]),
    .rep_wdata     (rep_wdata[1]),
    .rep_rdata     (rep_rdata[1]),
    .win_req       (rep_win_req[1]),
    .win_write     (win_write),
    .win_addr      (win_addr),
    .win_wdata     (win_wdata),
    .win_done      (rep_win_done[1]),
    .win_rdata     (rep_win_rdata[1]),
    .tr_wr_req     (tr_wr_req[1]),
    .tr_wr_addr    (tr_wr_addr[1]),
    .tr_wr_data    (tr_wr_data[1]),
    .wr_count      (wr_count[1]),
    .wr_active     (wr_active[1]),
    .busy          (corr_busy[1])
  );

  sram_replica u_replica_1 (
    .clk       (core_gclk),
    .rst_n     (core_rst_sync_n),
    .test_mode (test_mode),
    .req       (rep_req[1]),
    .write     (rep_write[1]),
    .addr      (rep_addr[1]),
    .wdata     (rep_wdata[1]),
    .rdata     (rep_rdata[1])
  );

  sram_trace u_trace_1 (
    .clk       (core_gclk),
    .rst_n     (core_rst_sync_n),
    .test_mode (test_mode),
    .wr_req    (tr_wr_req[1]),
    .wr_addr   (tr_wr_addr[1]),
    .wr_data   (tr_wr_data[1]),
    .rd_req    (tr_rd_req[1]),
    .rd_addr   (tr_rd_addr[1]),
    .rd_data   (tr_rd_data[1])
  );

  corr u_corr_2 (
    .clk           (core_gclk),
    .rst_n         (core_rst_sync_n),
    .test_mode     (test_mode),
    .flush         (flush),
    .cfg_offset    (cfg.band_offset[2]),
    .cfg_set_first (cfg.set_first),
    .cfg_set_last  (cfg.set_last),
    .in_valid      (band_valid),
    .in_data       (band_data[2]),
    .in_slot       (band_slot),
    .in_first      (band_first),
    .rep_req       (rep_req[2]),
    .rep_write     (rep_write[2]),
    .rep_addr      (rep_addr[2]),
    .rep_wdata     (rep_wdata[2]),
    .rep_rdata     (rep_rdata[2]),
    .win_req       (rep_win_req[2]),
    .win_write     (win_write),
    .win_addr      (win_addr),
    .win_wdata     (win_wdata),
    .win_done      (rep_win_done[2]),
    .win_rdata     (rep_win_rdata[2]),
    .tr_wr_req     (tr_wr_req[2]),
    .tr_wr_addr    (tr_wr_addr[2]),
    .tr_wr_data    (tr_wr_data[2]),
    .wr_count      (wr_count[2]),
    .wr_active     (wr_active[2]),
    .busy          (corr_busy[2])
  );

  sram_replica u_replica_2 (
    .clk       (core_gclk),
    .rst_n     (core_rst_sync_n),
    .test_mode (test_mode),
    .req       (rep_req[2]),
    .write     (rep_write[2]),
    .addr      (rep_addr[2]),
    .wdata     (rep_wdata[2]),
    .rdata     (rep_rdata[2])
  );

  sram_trace u_trace_2 (
    .clk       (core_gclk),
    .rst_n     (core_rst_sync_n),
    .test_mode (test_mode),
    .wr_req    (tr_wr_req[2]),
    .wr_addr   (tr_wr_addr[2]),
    .wr_data   (tr_wr_data[2]),
    .rd_req    (tr_rd_req[2]),
    .rd_addr   (tr_rd_addr[2]),
    .rd_data   (tr_rd_data[2])
  );

  corr u_corr_3 (
    .clk           (core_gclk),
    .rst_n         (core_rst_sync_n),
    .test_mode     (test_mode),
    .flush         (flush),
    .cfg_offset    (cfg.band_offset[3]),
    .cfg_set_first (cfg.set_first),
    .cfg_set_last  (cfg.set_last),
    .in_valid      (band_valid),
    .in_data       (band_data[3]),
    .in_slot       (band_slot),
    .in_first      (band_first),
    .rep_req       (rep_req[3]),
    .rep_write     (rep_write[3]),
    .rep_addr      (rep_addr[3]),
    .rep_wdata     (rep_wdata[3]),
    .rep_rdata     (rep_rdata[3]),
    .win_req       (rep_win_req[3]),
    .win_write     (win_write),
    .win_addr      (win_addr),
    .win_wdata     (win_wdata),
    .win_done      (rep_win_done[3]),
    .win_rdata     (rep_win_rdata[3]),
    .tr_wr_req     (tr_wr_req[3]),
    .tr_wr_addr    (tr_wr_addr[3]),
    .tr_wr_data    (tr_wr_data[3]),
    .wr_count      (wr_count[3]),
    .wr_active     (wr_active[3]),
    .busy          (corr_busy[3])
  );

  sram_replica u_replica_3 (
    .clk       (core_gclk),
    .rst_n     (core_rst_sync_n),
    .test_mode (test_mode),
    .req       (rep_req[3]),
    .write     (rep_write[3]),
    .addr      (rep_addr[3]),
    .wdata     (rep_wdata[3]),
    .rdata     (rep_rdata[3])
  );

  sram_trace u_trace_3 (
    .clk       (core_gclk),
    .rst_n     (core_rst_sync_n),
    .test_mode (test_mode),
    .wr_req    (tr_wr_req[3]),
    .wr_addr   (tr_wr_addr[3]),
    .wr_data   (tr_wr_data[3]),
    .rd_req    (tr_rd_req[3]),
    .rd_addr   (tr_rd_addr[3]),
    .rd_data   (tr_rd_data[3])
  );

  // Fusion and state RAMs
  logic                lo_req;
  logic                lo_write;
  logic [BIN_BITS-1:0] lo_addr;
  logic [63:0]         lo_wdata;
  logic [63:0]         lo_rdata;
  logic                hi_req;
  logic                hi_write;
  logic [BIN_BITS-1:0] hi_addr;
  logic [63:0]         hi_wdata;
  logic [63:0]         hi_rdata;
  logic                state_both_banks;
  logic                trw_req;
  logic                trw_done;
  logic [31:0]         trw_rdata;
  logic                stw_req;
  logic                stw_done;
  logic [63:0]         stw_rdata;
  logic [3:0]          out_space;
  logic                out_valid;
  logic [31:0]         out_data;
  logic                out_first;
  logic                out_last;

  assign trw_req = win_req & (win_target[3:2] == 2'b01);
  assign stw_req = win_req & (win_target[3:1] == 3'b100);

  fuse u_fuse (
    .clk                  (core_gclk),
    .rst_n                (core_rst_sync_n),
    .test_mode            (test_mode),
    .flush                (flush),
    .cfg_alpha            (cfg.alpha),
    .cfg_beta             (cfg.beta),
    .band_enable          (band_enable),
    .band_enable_previous (band_enable_previous),
    .frame_parity         (frame_parity),
    .fuse_enable          (fuse_enable),
    .wr_count             (wr_count),
    .wr_active            (wr_active),
    .tr_wr_req            (tr_wr_req),
    .tr_wr_addr           (tr_wr_addr),
    .tr_rd_req            (tr_rd_req),
    .tr_rd_addr           (tr_rd_addr),
    .tr_rd_data           (tr_rd_data),
    .lo_req               (lo_req),
    .lo_write             (lo_write),
    .lo_addr              (lo_addr),
    .lo_wdata             (lo_wdata),
    .lo_rdata             (lo_rdata),
    .hi_req               (hi_req),
    .hi_write             (hi_write),
    .hi_addr              (hi_addr),
    .hi_wdata             (hi_wdata),
    .hi_rdata             (hi_rdata),
    .state_both_banks     (state_both_banks),
    .trw_req              (trw_req),
    .trw_band             (win_target[1:0]),
    .trw_addr             (win_addr),
    .trw_done             (trw_done),
    .trw_rdata            (trw_rdata),
    .stw_req              (stw_req),
    .stw_hi               (win_target[0]),
    .stw_write            (win_write),
    .stw_addr             (win_addr),
    .stw_wdata            (win_wdata),
    .stw_done             (stw_done),
    .stw_rdata            (stw_rdata),
    .clear_req            (clear_req),
    .clear_busy           (clear_busy),
    .out_space            (out_space),
    .out_valid            (out_valid),
    .out_data             (out_data),
    .out_first            (out_first),
    .out_last             (out_last),
    .pulse_done           (pulse_done),
    .drop_event           (drop_event),
    .busy                 (fuse_busy)
  );

  sram_state u_state_lo (
    .clk        (core_gclk),
    .rst_n      (core_rst_sync_n),
    .test_mode  (test_mode),
    .req        (lo_req),
    .write      (lo_write),
    .addr       (lo_addr),
    .both_banks (state_both_banks),
    .wdata      (lo_wdata),
    .rdata      (lo_rdata)
  );

  sram_state u_state_hi (
    .clk        (core_gclk),
    .rst_n      (core_rst_sync_n),
    .test_mode  (test_mode),
    .req        (hi_req),
    .write      (hi_write),
    .addr       (hi_addr),
    .both_banks (state_both_banks),
    .wdata      (hi_wdata),
    .rdata      (hi_rdata)
  );

  // Window answers, selected by the target that stays stable until done
  always_comb begin
    win_done = trw_done | stw_done | (|rep_win_done);
    unique case (win_target)
      4'd0: win_rdata = rep_win_rdata[0];
      4'd1: win_rdata = rep_win_rdata[1];
      4'd2: win_rdata = rep_win_rdata[2];
      4'd3: win_rdata = rep_win_rdata[3];
      4'd4, 4'd5, 4'd6, 4'd7: win_rdata = {32'd0, trw_rdata};
      default: win_rdata = stw_rdata;
    endcase
  end

  // Output stream
  out_stream u_out_stream (
    .clk           (core_gclk),
    .rst_n         (core_rst_sync_n),
    .test_mode     (test_mode),
    .in_valid      (out_valid),
    .in_data       (out_data),
    .in_first      (out_first),
    .in_last       (out_last),
    .space         (out_space),
    .valid_mask    (valid_mask),
    .fus_ready     (fus_ready),
    .fus_valid     (fus_valid),
    .fus_data      (fus_data),
    .fus_first     (fus_first),
    .fus_last      (fus_last),
    .fus_valid_raw (fus_valid_raw)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
