// Self-checking top-level testbench of Nueces-CSC

module nueces_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import nueces_pkg::TAPS;
  import nueces_pkg::DELAY;
  import nueces_model_pkg::*;
  import nueces_tb_pkg::*;

  // register map
  localparam logic [15:0] ID_REGISTER = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] COMMAND = 16'h0008;
  localparam logic [15:0] STATUS = 16'h000c;
  localparam logic [15:0] IRQ_STATUS = 16'h0010;
  localparam logic [15:0] IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] PULSE_COUNT = 16'h0018;
  localparam logic [15:0] DROP_COUNT = 16'h001c;
  localparam logic [15:0] FLUSH_COUNT = 16'h0020;
  localparam logic [15:0] BIN_COUNT = 16'h0024;
  localparam logic [15:0] BAND_OFFSET0 = 16'h0040;
  localparam logic [15:0] PROBE_SEQ = 16'h0050;
  localparam logic [15:0] LOOP_GAIN = 16'h0054;
  localparam logic [15:0] BAND_ENABLE = 16'h0058;
  localparam logic [15:0] REPLICA_WINDOW = 16'h1000;
  localparam logic [15:0] TRACE_WINDOW = 16'h2000;

  // window map and ID of the part
`ifdef NUECES_LONG
  localparam logic [15:0] TRACE_STRIDE = 16'h1000;
  localparam logic [15:0] STATE_LO_WINDOW = 16'h6000;
  localparam logic [15:0] STATE_HI_WINDOW = 16'h8000;
  localparam logic [15:0] MAP_END = 16'ha000;
  localparam logic [31:0] ID_VALUE = 32'h4e43_0203;
`else
  localparam logic [15:0] TRACE_STRIDE = 16'h0800;
  localparam logic [15:0] STATE_LO_WINDOW = 16'h4000;
  localparam logic [15:0] STATE_HI_WINDOW = 16'h5000;
  localparam logic [15:0] MAP_END = 16'h6000;
  localparam logic [31:0] ID_VALUE = 32'h4e43_0103;
`endif

  localparam int APPLY_BUSY = 0;
  localparam int CLEAR_BUSY = 1;
  localparam int CORE_READY = 2;
  localparam int ADC_HOLD = 3;
  localparam int WINDOW_CLOSED = 4;
  localparam int SYNCED = 5;

  localparam int IRQ_DROP = 0;
  localparam int IRQ_ADC_LOSS = 1;
  localparam int IRQ_FLUSH = 2;
  localparam int IRQ_CORE_TIMEOUT = 3;

  localparam real HCLK_PERIOD = 16.667;

  // minimum reset lengths, in the period of each reset's own clock
  localparam int RESET_PERIODS = 2;

  // adc_clk rises after an adc reset's release whose samples are not written
  localparam int ADC_RESET_LOST = 2;

  // ports
  logic        adc_clk = 0;
  logic        adc_rst_n = 1;
  logic [11:0] adc_i = '0;
  logic [11:0] adc_q = '0;
  logic        adc_frame = 0;
  logic        hclk = 0;
  logic        hresetn = 1;
  logic        ahb_hsel = 0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic        core_clk = 0;
  logic        core_rst_n = 1;
  logic        core_stop_req = 0;
  logic        core_stop_ack;
  logic [31:0] fus_data;
  logic        fus_first;
  logic        fus_last;
  logic        fus_valid;
  logic        fus_ready = 0;
  logic        scan_clk = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // single slave, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

`ifdef NUECES_LONG
  nueces_csc_long dut (
`else
  nueces_csc dut (
`endif
    .adc_clk       (adc_clk),
    .adc_rst_n     (adc_rst_n),
    .adc_i         (adc_i),
    .adc_q         (adc_q),
    .adc_frame     (adc_frame),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .core_stop_req (core_stop_req),
    .core_stop_ack (core_stop_ack),
    .fus_data      (fus_data),
    .fus_first     (fus_first),
    .fus_last      (fus_last),
    .fus_valid     (fus_valid),
    .fus_ready     (fus_ready),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  nueces_model      model;
  nueces_random     rng;
  nueces_random     ready_rng;
  nueces_random     fault_rng;
  nueces_stimulus   stimulus;
  nueces_scoreboard scoreboard;

  string  test_name;
  int     seed;
  bit     failed = 0;

  // +short: fewer pulses where a run soaks, for the long part's twice as long frames
  bit     short_run = 0;

  // -------------------------------------------------------------------------
  // Verdict

  function void fail(string reason);
    if (failed) return;
    failed = 1;
    $display("BENCH FAIL: %s (at %0.1f ns, test %s)", reason, $realtime, test_name);
    $error("%s", reason);
    $finish;
  endfunction

  // -------------------------------------------------------------------------
  // Clocks

  // +period_ns sets the core_clk period and +adc_period_ns the adc_clk period
  real core_period = 8.333;
  real core_last_edge = 0.0;
  bit  core_hold = 0;
  real core_resume_delay = 0.0;

  initial begin
    real edge_time;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.333;
    edge_time = 0.0;
    forever begin
      edge_time += core_period / 2.0;
      #(edge_time - $realtime);
      if (core_hold) begin
        wait (!core_hold);
        #(core_resume_delay);
        edge_time = $realtime;
      end
      core_clk = ~core_clk;
      core_last_edge = $realtime;
    end
  end

  real adc_nominal_period = 31.25;
  real adc_period = 31.25;
  real adc_ppm = 0.0;
  bit  adc_run = 1;
  int  adc_skip = 0;
  real adc_resume_delay = 0.0;
  real adc_next_edge = 0.0;

  initial begin
    real edge_time;
    if (!$value$plusargs("adc_period_ns=%f", adc_nominal_period)) adc_nominal_period = 31.25;
    adc_period = adc_nominal_period;
    edge_time = 0.0;
    forever begin
      edge_time += adc_period / 2.0 / (1.0 + adc_ppm * 1.0e-6);
      adc_next_edge = edge_time;
      #(edge_time - $realtime);
      if (!adc_clk && adc_skip > 0) begin
        adc_skip--;
        edge_time += adc_period / 2.0 / (1.0 + adc_ppm * 1.0e-6);
        continue;
      end
      if (!adc_clk && !adc_run) begin
        wait (adc_run);
        #(adc_resume_delay);
        edge_time = $realtime;
      end
      adc_clk = ~adc_clk;
    end
  end

  real hclk_last_edge = 0.0;

  initial begin
    real edge_time;
    edge_time = 0.0;
    forever begin
      edge_time += HCLK_PERIOD / 2.0;
      #(edge_time - $realtime);
      hclk = ~hclk;
      hclk_last_edge = $realtime;
    end
  end

  longint core_cycles = 0;
  longint hclk_cycles = 0;

  always @(posedge hclk) hclk_cycles++;

  // -------------------------------------------------------------------------
  // ADC samples

  longint adc_edges = 0;
  real    adc_last_rise = 0.0;
  int     frame_position = 0;
  longint markers = 0;
  // markers sampled in the first RESTART_GRACE samples after a core_stop_req release
  longint grace_until_edge = -1;
  bit     grace_marker = 0;

  // A sample changes 9 ns after the rise that took the previous one, inside
  // the 3 to 15 ns window of the interface.
  always @(posedge adc_clk) begin
    logic [11:0] next_i;
    logic [11:0] next_q;
    bit          next_frame;
    adc_edges++;
    adc_last_rise = $realtime;
    if (adc_frame) begin
      frame_position = 0;
      markers++;
      if (adc_edges <= grace_until_edge) grace_marker = 1;
    end
    else frame_position++;
    model.push_sample(adc_i, adc_q, adc_frame);
    #9;
    stimulus.next(next_i, next_q, next_frame);
    adc_i = next_i;
    adc_q = next_q;
    adc_frame = next_frame;
  end

  // -------------------------------------------------------------------------
  // Fused stream consumer

  int  ready_percent = 100;
  int  stall_cycles = 0;
  bit  consumer_held = 0;
  bit  valid_watch = 0;
  longint valid_seen_cycle = 0;
  bit  offered = 0;
  logic [33:0] offered_word;
  bit  core_reset_seen = 0;
  int  core_reset_edges = 0;
  int  open_bins = -1;
  int  complete_segment = 0;
  int  complete_count = 0;
  logic [3:0] complete_bands = 4'hf;
  longint segment_marker [int];
  bit  watch_amplitude = 0;
  bit  watch_bin [BINS];
  // complete pulses in a row that fused each bin to (0, 0)
  int  zero_streak [BINS];
  real pulse_amplitude [$];
  int  first_word_segment = 0;
  int  first_word_index = -1;
  longint first_word_markers = 0;
  int  first_word_position = 0;

  function automatic real word_amplitude(logic [31:0] word);
    longint re;
    longint im;
    re = magnitude(signed_field(64'(word), 16, 16));
    im = magnitude(signed_field(64'(word), 0, 16));
    return real'(re > im ? re + im / 2 : im + re / 2);
  endfunction

  // summed over the watched bins of the last complete pulse
  function automatic real last_amplitude();
    if (scoreboard.complete_index.size() == 0) return -1.0;
    return pulse_amplitude[scoreboard.complete_index[$]];
  endfunction

  // What the loop settles at for the same pulse: |F| = sqrt(f G / 2), where G
  // is the bin's summed band power and f (1 to 8) comes from the leading-one
  // estimate; this is the value for f = 1.
  function automatic real last_ideal();
    real total;
    if (scoreboard.last_complete == null) return -1.0;
    total = 0.0;
    for (int bin = 0; bin < BINS; bin++) begin
      real power;
      if (!watch_bin[bin]) continue;
      power = 0.0;
      for (int k = 0; k < BANDS; k++) begin
        complex_t value;
        value = word_to_complex(scoreboard.last_complete.trace[k][bin]);
        power += real'(value.re) * real'(value.re) + real'(value.im) * real'(value.im);
      end
      total += $sqrt(power / 2.0);
    end
    return total;
  endfunction

  always @(posedge core_clk) begin
    bit reset_acting;

    core_cycles++;
    // From a random start the outputs are judged only once the core reset has acted (third edge).
    reset_acting = !core_rst_n && core_reset_edges < 2;
    if (offered && !core_reset_seen) begin
      if (fus_valid !== 1'b1) fail("fus_valid fell while a word was offered and not taken");
      else if ({fus_data, fus_first, fus_last} !== offered_word)
        fail("the offered word changed before it was taken");
    end
    core_reset_seen = 0;
    // A reset that falls in this time step may not have reached fus_valid when this block runs, and
    // from a random start the output stage's gated clock can pass its first edge only once clkctl has
    // opened the root gate, so the check starts at the third edge of the reset.
    if (!core_rst_n && core_reset_edges >= 2 && fus_valid !== 1'b0) fail("fus_valid is not low during a core reset");
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    if (!reset_acting && core_stop_ack === 1'b1 && fus_valid !== 1'b0)
      fail("fus_valid is high while core_stop_ack is high");
    if (valid_watch && fus_valid === 1'b1) begin
      valid_watch = 0;
      valid_seen_cycle = core_cycles;
    end

    if (!reset_acting && fus_valid === 1'b1 && fus_ready) begin
      scoreboard.take(fus_data, fus_first, fus_last, core_cycles);
      if (scoreboard.errors > 0) fail(scoreboard.first_error);
      if (fus_first && scoreboard.open != null) begin
        first_word_segment = scoreboard.open.segment;
        first_word_index = scoreboard.open.index;
        first_word_markers = markers;
        first_word_position = frame_position;
      end
      open_bins = scoreboard.open != null ? scoreboard.open.emitted : -1;
      if (!segment_marker.exists(scoreboard.last_segment)) segment_marker[scoreboard.last_segment] = markers;
      complete_segment = scoreboard.last_complete_segment;
      complete_count = scoreboard.complete_pulses;
      if (scoreboard.last_complete != null) complete_bands = scoreboard.last_complete.enable;
      while (pulse_amplitude.size() < scoreboard.first_cycle.size()) pulse_amplitude.push_back(0.0);
      begin
        int bin;
        bin = scoreboard.open != null ? scoreboard.open.emitted - 1 : BINS - 1;
        if (watch_amplitude && pulse_amplitude.size() > 0 && watch_bin[bin])
          pulse_amplitude[$] += word_amplitude(fus_data);
        zero_streak[bin] = fus_data == '0 ? zero_streak[bin] + 1 : 0;
      end
    end
    offered = fus_valid === 1'b1 && !fus_ready && core_rst_n;
    offered_word = {fus_data, fus_first, fus_last};

    if (stall_cycles > 0) begin
      stall_cycles--;
      fus_ready <= 1'b0;
    end
    else fus_ready <= ready_rng.chance(ready_percent);
  end

  always @(posedge hclk)
    if (core_stop_ack === 1'b1 && fus_valid !== 1'b0) fail("fus_valid is high while core_stop_ack is high");

  // -------------------------------------------------------------------------
  // AHB-Lite master

  // cycles counts the data phase, waits its cycles with HREADYOUT low and
  // HRESP low, error_waits those with HREADYOUT low and HRESP high, and
  // irq_cycle the first data cycle that saw irq high (0 for none).
  typedef struct {
    logic [31:0] data;
    bit          error;
    int          cycles;
    bit          interrupted;
    int          waits;
    int          error_waits;
    int          irq_cycle;
  } ahb_result_t;

  typedef struct {
    logic [15:0] address;
    bit          write;
    logic [31:0] data;
    logic [2:0]  size;
  } ahb_request_t;

  int bus_resets = 0;

  // Requests are served in order by one driver process. Verilator inlines a
  // timed task at every call, so the pin work is kept out of the callers.
  ahb_request_t ahb_requests [$];
  ahb_result_t  ahb_results [int];
  int           ahb_issued = 0;
  int           ahb_served = 0;

  // The driver drives and samples at the falling edge of hclk, so that it
  // never races the slave's rising edge in any simulator.
  initial forever begin
    ahb_request_t request;
    ahb_result_t  result;
    bit error_seen;
    int resets_before;

    wait (ahb_requests.size() > 0);
    request = ahb_requests.pop_front();
    resets_before = bus_resets;
    result.data = 'x;
    result.error = 0;
    result.cycles = 0;
    result.interrupted = 0;
    result.waits = 0;
    result.error_waits = 0;
    result.irq_cycle = 0;

    // address phase, taken at the rising edge after a cycle with HREADY high
    if (hclk) @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = request.address;
    ahb_htrans = 2'b10;
    ahb_hwrite = request.write;
    ahb_hsize = request.size;
    while (ahb_hready !== 1'b1) begin
      @(negedge hclk);
      result.cycles++;
      if (result.cycles > 2000) fail($sformatf("HREADY stays low before a transfer to %h", request.address));
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = request.write ? request.data : 32'h0;

    // data phase, ends at the rising edge after a cycle with HREADYOUT high
    result.cycles = 1;
    error_seen = 0;
    forever begin
      if (bus_resets != resets_before) begin
        result.interrupted = 1;
        break;
      end
      if (irq === 1'b1 && result.irq_cycle == 0) result.irq_cycle = result.cycles;
      if (ahb_hreadyout === 1'b1) begin
        result.data = ahb_hrdata;
        result.error = ahb_hresp === 1'b1;
        if (result.error && !error_seen)
          fail($sformatf("ERROR at %h without its first cycle (HREADYOUT low, HRESP high)", request.address));
        if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) fail($sformatf("HRESP unknown at %h", request.address));
        break;
      end
      error_seen = ahb_hresp === 1'b1;
      if (error_seen) result.error_waits++;
      else result.waits++;
      @(negedge hclk);
      result.cycles++;
      if (result.cycles > 2000) fail($sformatf("AHB transfer at %h hangs the bus", request.address));
    end
    @(posedge hclk);
    ahb_results[ahb_served] = result;
    ahb_served++;
  end

  // -------------------------------------------------------------------------
  // Test mode with scan_clk still

  // In test mode every clock root takes scan_clk, so with scan_clk held low no
  // flop of the bus slave may move. A read is put on the bus in the low phase
  // of hclk and test_mode rises before hclk does, then the bus goes idle and
  // test_mode falls again in a low phase of hclk. The read must never be
  // answered. The pins are driven from this module process, because the
  // simulator does not settle the clock muxes after a write from a class task.
  bit    scan_request = 0;
  bit    scan_finished = 0;
  string scan_error = "";

  initial begin
    logic [31:0] data_before;
    logic        ready_before;
    wait (scan_request);
    #1;
    core_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    #2;
    hresetn = 1'b1;
    repeat (8) @(posedge hclk);
    data_before = ahb_hrdata;
    ready_before = ahb_hreadyout;
    if (ready_before !== 1'b1) scan_error = "HREADYOUT low before the switch to test mode";

    @(negedge hclk);
    #2;
    ahb_hsel = 1'b1;
    ahb_haddr = ID_REGISTER;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    #2;
    test_mode = 1'b1;
    scan_en = 1'b0;
    #2;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    repeat (6) begin
      @(posedge hclk);
      #2;
      if (ahb_hrdata !== data_before || ahb_hreadyout !== ready_before || ahb_hresp !== 1'b0)
        if (scan_error == "")
          scan_error = $sformatf("test mode with scan_clk still: the slave answered a read (HRDATA %h, HREADYOUT %b)",
                                 ahb_hrdata, ahb_hreadyout);
    end
    @(negedge hclk);
    #2;
    test_mode = 1'b0;
    scan_finished = 1;
  end

  // -------------------------------------------------------------------------
  // Test-mode pulse with every clock low

  // test_mode is high for 2 ns inside a low phase of core_clk, with hclk and
  // adc_clk low as well and no clock due to rise for another 3 ns. All three
  // roots then stay at 0 throughout and no flop may take an edge.
  bit    pulse_request = 0;
  bit    pulse_finished = 0;
  string pulse_error = "";

  initial begin
    int tries;
    wait (pulse_request);
    tries = 0;
    forever begin
      real now;
      @(negedge core_clk);
      #0.5;
      now = $realtime;
      if (!core_clk && !hclk && !adc_clk && core_last_edge + core_period / 2.0 > now + 3.0
          && hclk_last_edge + HCLK_PERIOD / 2.0 > now + 3.0 && adc_next_edge > now + 3.0)
        break;
      // The phase of hclk against core_clk drifts by about 1 ns in 17 us, and
      // for about 3 ns of it no low phase of core_clk has hclk low as well.
      tries++;
      if (tries > 12000) begin
        pulse_error = "no low phase of all three clocks found for the test_mode pulse";
        break;
      end
    end
    if (pulse_error == "") begin
      scan_en = 1'b0;
      test_mode = 1'b1;
      #2;
      test_mode = 1'b0;
    end
    pulse_finished = 1;
  end

  // -------------------------------------------------------------------------
  // Registers as software keeps them

  settings_t   staged;
  settings_t   applied;
  logic        run_bit = 0;
  logic [3:0]  irq_enable_bits = '0;
  int          loaded_sets [$];

  function automatic logic [15:0] replica_address(int band, int word);
    return REPLICA_WINDOW + 16'(band * 16'h400 + word * 4);
  endfunction

  function automatic logic [15:0] trace_address(int band, int bin);
    return TRACE_WINDOW + 16'(band * TRACE_STRIDE + bin * 4);
  endfunction

  function automatic logic [15:0] state_address(bit high, int bin);
    return (high ? STATE_HI_WINDOW : STATE_LO_WINDOW) + 16'(bin * 8);
  endfunction

  // -------------------------------------------------------------------------
  // Progress and throughput

  // A frame position given as in the 2,048-sample frame, kept at the same
  // distance from the next marker in a longer frame
  function automatic int late(int position);
    return position + FRAME_SAMPLES - 2048;
  endfunction

  function void note(string text);
    $display("[%t] %s: %s", $realtime, test_name, text);
  endfunction

  // Whole core cycles in a slot of four samples
  function automatic int slot_cycles();
    return $rtoi(4.0 * adc_nominal_period / core_period);
  endfunction

  // Core cycles between the first words of consecutive complete pulses, per bin
  function real bin_cycles(int from_pulse);
    int first_index;
    int last_index;
    int pulses;
    first_index = -1;
    last_index = -1;
    pulses = 0;
    foreach (scoreboard.complete_index[position]) begin
      int index;
      index = scoreboard.complete_index[position];
      if (index < from_pulse) continue;
      if (first_index < 0) first_index = index;
      else if (index == last_index + 1) begin
        pulses++;
      end
      else begin
        first_index = index;
        pulses = 0;
      end
      last_index = index;
    end
    if (pulses == 0) return -1.0;
    return real'(scoreboard.first_cycle[last_index] - scoreboard.first_cycle[first_index])
         / real'(BINS * pulses);
  endfunction

  function automatic void add_random_bins(ref int bin_list [$], input int count);
    repeat (count) bin_list.push_back(rng.range(0, BINS - 1));
  endfunction

  // State bins at least 64 bins from the next one the port shows, so that a
  // running segment does not fuse them while they are read
  function automatic void add_bins_clear_of_fusion(ref int bin_list [$], input int count);
    int next_bin;
    next_bin = scoreboard.open != null ? scoreboard.open.emitted : 0;
    repeat (count) bin_list.push_back((next_bin + rng.range(64, BINS - 64)) % BINS);
  endfunction

  // -------------------------------------------------------------------------
  // Trace window

  // The block writes a trace word some slots after the model does, so the
  // word before the newest one is also right while the newest is recent.
  // Loose checks also take the one before that, for reads near a flush.
  function automatic bit trace_plausible(int band, int bin, logic [31:0] value, bit strict);
    int writes;
    bit recent;
    writes = model.trace_writes[band][bin];
    if (writes == 0) return 1;
    if (value === model.trace_value[band][bin][0]) return 1;
    recent = model.trace_time[band][bin][0] > model.now - 600;
    if (writes == 1) return recent || !strict;
    if (value === model.trace_value[band][bin][1] && (recent || !strict)) return 1;
    return !strict && writes > 2 && value === model.trace_value[band][bin][2];
  endfunction

  // -------------------------------------------------------------------------
  // Stop and clock-loss events

  localparam int STOP_PLAIN = 0;
  localparam int STOP_CLOCK_RUNNING = 1;
  localparam int STOP_CORE_RESET = 2;
  localparam int STOP_IN_CLEAR = 3;
  localparam int STOP_BUS_RESET = 4;
  localparam int STOP_BOTH_RESETS = 5;

  string  event_text = "";
  int     event_segment;
  longint event_markers;
  int     event_complete;
  int     events_logged = 0;
  int     event_kind = 0;

  // Stop requests withdrawn before the acknowledge
  localparam int WITHDRAW_EARLY = 0;
  localparam int WITHDRAW_APPLY = 1;
  localparam int WITHDRAW_WINDOW = 2;
  localparam int WITHDRAW_REFUSED = 3;
  localparam int WITHDRAW_DRAIN_END = 4;
  localparam int WITHDRAW_AT_ACK = 5;
  localparam int WITHDRAW_BEFORE_ACK = 6;

  // A request held up to eight adc periods loses no sample, one held past
  // sixteen overruns the 16-sample adc FIFO.
  function automatic real no_loss_ns();
    return 8.0 * adc_nominal_period;
  endfunction

  function automatic real loss_ns();
    return 16.0 * adc_nominal_period;
  endfunction

  localparam int  REOPEN_HCLK = 8;

  // adc_clk edges after a core reset by which the clock-loss monitor has
  // released the hold: the heartbeat's reset synchronizer, one irregular
  // edge and sixteen regular ones, and a few more for the synchronizers
  localparam int  PROVE_EDGES = 24;
  localparam int  ACK_FALL_CYCLES = 8;
  localparam int  RESUME_CYCLES = 100;

  // Waits on the core: hclk wait states before the ERROR of a time-out
  localparam int  WINDOW_TIMEOUT_WAITS = 513;
  localparam int  COMMAND_TIMEOUT_WAITS = 512;

  // What happens inside a chosen data cycle of a transfer
  localparam int  AT_CORE_RESET = 0;
  localparam int  AT_BUS_RESET = 1;
  localparam int  AT_BOTH_RESETS = 2;
  localparam int  AT_CLOCK_RUN = 3;

  // Core cycles from the request to the cycle before the consumer releases
  // the held word. The rest of the drain is over by then, and the request
  // still falls within the no-loss time.
  localparam int  DRAIN_HOLD_CYCLES = 27;

  int ack_rises = 0;

  // restart time for the reopening check after a reset in a stop
  real reopen_after = 0.0;
  bit  reopen_done = 0;

  // Counts and times of the reopening checks. Verilator 5.046 can lose a
  // value set inside a loop around a timed call once the loop is left, so
  // the times are kept here and the counts are reported inside the loop.
  real reopen_from = 0.0;
  real reopen_issued = 0.0;
  int  reopen_refused = 0;
  int  reopen_stalled = 0;

  // configuration that a stop with both resets restores
  settings_t stop_settings;

  real ack_rise_last = 0.0;
  real ack_fall_last = 0.0;

  always @(posedge core_stop_ack) begin
    ack_rises++;
    ack_rise_last = $realtime;
  end

  always @(negedge core_stop_ack) ack_fall_last = $realtime;

  // -------------------------------------------------------------------------
  // Background window traffic

  bit traffic_on = 0;
  bit traffic_paused = 0;
  bit traffic_running = 0;
  bit window_errors_allowed = 0;

  // -------------------------------------------------------------------------
  // Replica reads against the correlators

  localparam int READ_RUNNING = 0;
  localparam int READ_IN_STOP = 1;
  localparam int READ_AFTER_STOP = 2;

  bit    reader_on = 0;
  bit    reader_running = 0;
  bit    window_may_close = 0;
  int    read_grade = READ_RUNNING;
  int    read_count [3] = '{0, 0, 0};
  int    read_most [3] = '{0, 0, 0};
  int    read_refused = 0;
  int    stop_requests = 0;
  string read_grade_name [3] = '{"plain running", "across a stop request", "after a withdrawn stop"};

  // Counted hclk cycles within which a replica window access ends: 13 + W core edges with W up
  // to TAPS, rounded up to whole hclk cycles, and five more on the hclk side
  function automatic int replica_wait_bound();
    return 5 + $rtoi($ceil(real'(13 + TAPS) * core_period / HCLK_PERIOD - 1.0e-6));
  endfunction

  // -------------------------------------------------------------------------
  // Settings

  function automatic settings_t make_settings(int offset0, int offset1, int offset2, int offset3,
                                              int set_first, int set_last, int alpha, int beta);
    settings_t value;
    value.offset[0] = 8'(offset0);
    value.offset[1] = 8'(offset1);
    value.offset[2] = 8'(offset2);
    value.offset[3] = 8'(offset3);
    value.set_first = 4'(set_first);
    value.set_last = 4'(set_last);
    value.alpha = 3'(alpha);
    value.beta = 4'(beta);
    value.enable = 4'hf;
    return value;
  endfunction

  // A band set other than 0xF and 0, fixed by the seed
  function automatic logic [3:0] partial_bands(int shift);
    return 4'(1 + (seed + shift) % 14);
  endfunction

  function automatic settings_t random_settings(int set_first, int set_last);
    return make_settings(rng.range(0, 255), rng.range(0, 255), rng.range(0, 255), rng.range(0, 255),
                         set_first, set_last, rng.range(1, 4), rng.range(2, 6));
  endfunction

  // -------------------------------------------------------------------------
  // Counters

  logic [31:0] count_pulse;
  logic [31:0] count_drop;
  logic [31:0] count_flush;
  int          count_complete;

  // -------------------------------------------------------------------------
  // Procedures

  // Every procedure with timing is a static method: Verilator copies a timed
  // module task into each caller, which made the bench slow to build.
  class steps;

    static task automatic pass();
      if (scoreboard.errors > 0) fail(scoreboard.first_error);
      $display("summary: %0d words, %0d complete pulses, %0d partial, %0d skipped, %0d flushes in the model",
               scoreboard.words, scoreboard.complete_pulses, scoreboard.partial_pulses,
               scoreboard.skipped_pulses, model.flushes);
      $display("BENCH PASS");
      $finish;
    endtask

    static task automatic ahb_transfer(input logic [15:0] address, input bit write, input logic [31:0] data,
                                input logic [2:0] size, output ahb_result_t result);
      int ticket;
      ticket = ahb_issued++;
      ahb_requests.push_back('{address, write, data, size});
      wait (ahb_served > ticket);
      result = ahb_results[ticket];
      ahb_results.delete(ticket);
    endtask

    static task automatic reg_write(logic [15:0] address, logic [31:0] data);
      ahb_result_t result;
      ahb_transfer(address, 1, data, 3'd2, result);
      if (result.error) fail($sformatf("write of %h to %h answered ERROR", data, address));
    endtask

    static task automatic reg_read(logic [15:0] address, output logic [31:0] data);
      ahb_result_t result;
      ahb_transfer(address, 0, 32'h0, 3'd2, result);
      if (result.error) fail($sformatf("read of %h answered ERROR", address));
      if ($isunknown(result.data)) fail($sformatf("read of %h returns unknown bits %h", address, result.data));
      data = result.data;
    endtask

    static task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string what);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== expected) fail($sformatf("%s: %h reads %h, expected %h", what, address, data, expected));
    endtask

    static task automatic expect_error(logic [15:0] address, bit write, logic [2:0] size, int max_cycles, string what);
      ahb_result_t result;
      ahb_transfer(address, write, 32'h1, size, result);
      if (!result.error) fail($sformatf("%s: access to %h answered OKAY, expected ERROR", what, address));
      if (result.cycles > max_cycles)
        fail($sformatf("%s: ERROR at %h took %0d cycles", what, address, result.cycles));
    endtask

    // core_clk stopped without the stop handshake. It is held low, so that it
    // always restarts with a rising edge.
    static task automatic stop_core_clock();
      @(negedge core_clk);
      core_hold = 1;
      repeat (4) @(posedge hclk);
    endtask

    static task automatic run_core_clock();
      core_resume_delay = 0.0;
      core_hold = 0;
    endtask

    // The ERROR of a time-out: exactly the given wait states, then the two
    // ERROR cycles, and irq one cycle after the ERROR began if CORE_TIMEOUT is
    // enabled, never if it is not.
    static function void check_timeout(ahb_result_t result, int waits, string what);
      if (!result.error)
        fail($sformatf("%s: answered OKAY after %0d wait states, expected ERROR after %0d", what, result.waits, waits));
      if (result.waits != waits) fail($sformatf("%s: ERROR after %0d wait states, expected %0d", what, result.waits, waits));
      if (result.error_waits != 1)
        fail($sformatf("%s: ERROR response with %0d cycles of HREADYOUT low, expected 1", what, result.error_waits));
      if (irq_enable_bits[IRQ_CORE_TIMEOUT] && result.irq_cycle != result.cycles)
        fail($sformatf("%s: irq rose in data cycle %0d, expected %0d, one cycle after the ERROR began", what,
                       result.irq_cycle, result.cycles));
      if (!irq_enable_bits[IRQ_CORE_TIMEOUT] && result.irq_cycle != 0)
        fail($sformatf("%s: irq rose in data cycle %0d with IRQ_ENABLE.CORE_TIMEOUT at 0", what, result.irq_cycle));
    endfunction

    // An ERROR that ends a wait early: no CORE_TIMEOUT, so no irq either
    static function void check_early_error(ahb_result_t result, int waits, string what);
      if (!result.error) fail($sformatf("%s: answered OKAY, expected ERROR", what));
      if (result.waits != waits) fail($sformatf("%s: ERROR after %0d wait states, expected %0d", what, result.waits, waits));
      if (result.error_waits != 1)
        fail($sformatf("%s: ERROR response with %0d cycles of HREADYOUT low, expected 1", what, result.error_waits));
      if (result.irq_cycle != 0) fail($sformatf("%s: irq rose in data cycle %0d", what, result.irq_cycle));
    endfunction

    // From revision 0x03 a core reset with core_clk stopped keeps the windows
    // and APPLY closed, so core_clk runs until the core has left reset and
    // reloaded, and stops again.
    static task automatic leave_core_reset();
      run_core_clock();
      wait_status(CORE_READY, 1, 200, "core_clk back after a core reset");
      wait_status(APPLY_BUSY, 0, 200, "core_clk back after a core reset");
      stop_core_clock();
    endtask

    static task automatic check_timeout_bit(bit expected, string what);
      logic [31:0] value;
      reg_read(IRQ_STATUS, value);
      if (value[IRQ_CORE_TIMEOUT] != expected)
        fail($sformatf("%s: IRQ_STATUS.CORE_TIMEOUT is %0b, expected %0b", what, value[IRQ_CORE_TIMEOUT], expected));
    endtask

    // A configuration transfer that the stopped core cannot acknowledge. After
    // a core reset the register file may already be sending the applied copy.
    static task automatic hold_transfer();
      logic [31:0] status;
      reg_read(STATUS, status);
      if (!status[APPLY_BUSY]) begin
        reg_write(COMMAND, 32'h1);
        reg_read(STATUS, status);
      end
      if (!status[APPLY_BUSY]) fail("STATUS.APPLY_BUSY is 0 after an APPLY with core_clk stopped");
    endtask

    // One transfer, with a reset or the clock restart placed the given time
    // into its data cycle number cycle (the first is 1)
    static task automatic transfer_at(logic [15:0] address, bit write, logic [31:0] data, int kind, int cycle,
                                      real offset, output ahb_result_t result);
      fork
        ahb_transfer(address, write, data, 3'd2, result);
        begin
          @(posedge hclk iff (ahb_hsel === 1'b1 && ahb_htrans == 2'b10 && ahb_hready === 1'b1));
          repeat (cycle - 1) @(posedge hclk);
          #(offset);
          case (kind)
            AT_CORE_RESET: core_reset(RESET_PERIODS * core_period);
            AT_BUS_RESET: bus_reset(RESET_PERIODS * HCLK_PERIOD);
            AT_BOTH_RESETS:
              fork
                core_reset(RESET_PERIODS * core_period);
                bus_reset(RESET_PERIODS * HCLK_PERIOD);
              join
            default: run_core_clock();
          endcase
        end
      join
    endtask

    static function real cycle_offset();
      return real'(fault_rng.range(1000, 15000)) / 1000.0;
    endfunction

    static task automatic write_settings(settings_t settings);
      for (int k = 0; k < BANDS; k++) reg_write(BAND_OFFSET0 + 16'(4 * k), 32'(settings.offset[k]));
      reg_write(PROBE_SEQ, {20'h0, settings.set_last, 4'h0, settings.set_first});
      reg_write(LOOP_GAIN, {20'h0, settings.beta, 5'h0, settings.alpha});
      reg_write(BAND_ENABLE, {28'h0, settings.enable});
      staged = settings;
    endtask

    static task automatic set_bands(logic [3:0] bands);
      reg_write(BAND_ENABLE, {28'h0, bands});
      staged.enable = bands;
    endtask

    static task automatic check_registers(string when);
      for (int k = 0; k < BANDS; k++)
        reg_expect(BAND_OFFSET0 + 16'(4 * k), 32'(staged.offset[k]), when);
      reg_expect(PROBE_SEQ, {20'h0, staged.set_last, 4'h0, staged.set_first}, when);
      reg_expect(LOOP_GAIN, {20'h0, staged.beta, 5'h0, staged.alpha}, when);
      reg_expect(BAND_ENABLE, {28'h0, staged.enable}, when);
      reg_expect(CTRL, {31'h0, run_bit}, when);
      reg_expect(IRQ_ENABLE, {28'h0, irq_enable_bits}, when);
    endtask

    static task automatic wait_status(int bit_index, bit value, int max_cycles, string what);
      logic [31:0] status;
      int started;
      started = int'(hclk_cycles);
      forever begin
        reg_read(STATUS, status);
        if (status[bit_index] == value) break;
        if (int'(hclk_cycles) - started > max_cycles)
          fail($sformatf("%s: STATUS bit %0d stays %0b for %0d hclk cycles", what, bit_index, !value, max_cycles));
        repeat (4) @(posedge hclk);
      end
    endtask

    static task automatic wait_markers(int count);
      longint target;
      target = markers + count;
      wait (markers >= target);
    endtask

    // The block takes a register write some cycles after the bus does, so
    // commands that touch the segments are given in the middle of a frame.
    static task automatic wait_position(int low, int high);
      if (!adc_run) fail("waiting on samples while adc_clk is stopped");
      do @(posedge adc_clk); while (frame_position < low || frame_position > high);
    endtask

    static task automatic wait_core_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    // After a discontinuity, a complete pulse of a later segment must match
    // the model within the given number of frame markers.
    static task automatic expect_complete_after(int segment_before, int frames, string when);
      longint limit;
      limit = markers + frames;
      wait (complete_segment > segment_before || markers > limit);
      if (scoreboard.last_complete_segment <= segment_before)
        fail($sformatf("no complete pulse within %0d frames after %s", frames, when));
      note($sformatf("complete pulse after %s", when));
    endtask

    static task automatic wait_more_complete(int count, int frames, string when);
      longint limit;
      int target;
      limit = markers + frames;
      target = complete_count + count;
      wait (complete_count >= target || markers > limit);
      if (complete_count < target) fail($sformatf("fewer than %0d complete pulses within %0d frames %s", count, frames, when));
    endtask

    static task automatic apply_settings();
      reg_write(COMMAND, 32'h1);
      applied = staged;
      model.apply(staged);
    endtask

    static task automatic clear_state();
      reg_write(COMMAND, 32'h2);
      model.state_clear();
      wait_status(CLEAR_BUSY, 0, 4000, "STATE_CLEAR");
    endtask

    static task automatic set_run(bit value);
      reg_write(CTRL, {31'h0, value});
      run_bit = value;
      model.set_run(value);
    endtask

    static task automatic set_irq_enable(logic [3:0] bits);
      reg_write(IRQ_ENABLE, {28'h0, bits});
      irq_enable_bits = bits;
    endtask

    static task automatic load_probe_set(int set, int largest);
      for (int k = 0; k < BANDS; k++)
        for (int i = 0; i < TAPS; i++) begin
          logic [15:0] word;
          word = {8'(rng.range(-largest, largest)), 8'(rng.range(-largest, largest))};
          reg_write(replica_address(k, 16 * set + i), {16'h0, word});
          model.replica_write(k, 16 * set + i, word);
        end
      loaded_sets.push_back(set);
    endtask

    // Stop processing and let the output run dry, so that the model's state is exact.
    static task automatic stop_and_drain();
      int quiet;
      wait_position(300, late(1500));
      set_run(0);
      ready_percent = 100;
      quiet = 0;
      while (quiet < 300) begin
        @(posedge core_clk);
        quiet = fus_valid === 1'b1 ? 0 : quiet + 1;
      end
      scoreboard.close_open();
      open_bins = -1;
    endtask

    static task automatic wait_output_quiet();
      int quiet;
      quiet = 0;
      while (quiet < 60) begin
        @(posedge core_clk);
        quiet = fus_valid === 1'b1 ? 0 : quiet + 1;
      end
    endtask

    static task automatic start_run();
      wait_position(300, late(1500));
      set_run(1);
    endtask

    static task automatic state_read(bit high, int bin, output logic [63:0] value, output bit error);
      ahb_result_t low_half;
      ahb_result_t high_half;
      ahb_transfer(state_address(high, bin), 0, 32'h0, 3'd2, low_half);
      ahb_transfer(state_address(high, bin) + 16'd4, 0, 32'h0, 3'd2, high_half);
      value = {high_half.data, low_half.data};
      error = low_half.error || high_half.error;
    endtask

    static task automatic state_write(bit high, int bin, logic [63:0] value);
      reg_write(state_address(high, bin), value[31:0]);
      reg_write(state_address(high, bin) + 16'd4, value[63:32]);
      model.state_write(high, bin, value);
    endtask

    // A bin whose last loop may have used either LOOP_GAIN value of a change
    // must read back as one of them, both halves from the same loop.
    static task automatic check_state(int bin_list [$], string when);
      model.settle_clear();
      foreach (bin_list[position]) begin
        logic [63:0] value [2];
        bit error;
        int bin;
        bin = bin_list[position];
        for (int high = 0; high < 2; high++) begin
          state_read(high[0], bin, value[high], error);
          if (error) fail($sformatf("%s: state window read of bin %0d answered ERROR", when, bin));
        end
        if (model.state_seen(bin, value[0], value[1])) continue;
        if (model.state_other[bin].size() == 0) begin
          for (int high = 0; high < 2; high++)
            if (value[high] !== (high ? model.state_hi[bin] : model.state_lo[bin]))
              fail($sformatf("%s: state_%s bin %0d reads %h, model %h", when, high ? "hi" : "lo", bin, value[high],
                             high ? model.state_hi[bin] : model.state_lo[bin]));
        end
        else
          fail($sformatf("%s: bin %0d reads state_lo %h and state_hi %h, which no single LOOP_GAIN value gives (old %h %h, new %h %h)",
                         when, bin, value[0], value[1], model.state_lo[bin], model.state_hi[bin],
                         model.state_other[bin][0][127:64], model.state_other[bin][0][63:0]));
      end
    endtask

    // After the output FIFO was lost, some bins may have been written back
    // without reaching the port. Each state word must then be either untouched
    // or exactly the loop's result, the written ones in order from the first.
    // A word whose loop result equals its old value tells nothing, so each RAM
    // gives a range of counts, from after its last written bin to its first
    // unwritten one, and the two ranges must come within one bin.
    static task automatic resolve_unseen(string when);
      nueces_pulse pulse;
      int from_bin;
      int fused [2];
      int written_to [2];
      int unwritten_from [2];
      int checked;
      pulse = scoreboard.unseen(from_bin);
      if (pulse == null) return;
      written_to = '{0, 0};
      unwritten_from = '{-1, -1};
      checked = 0;
      for (int bin = from_bin; bin < from_bin + 16 && bin < BINS; bin++) begin
        logic [31:0] word;
        logic [63:0] old_word [2];
        logic [63:0] new_word [2];
        if (!pulse.ready(bin)) break;
        model.state_for(pulse, bin, old_word[0], old_word[1]);
        model.predict(pulse, bin, word, new_word[0], new_word[1]);
        for (int high = 0; high < 2; high++) begin
          logic [63:0] value;
          bit error;
          state_read(high[0], bin, value, error);
          if (error) fail($sformatf("%s: state window read of bin %0d answered ERROR", when, bin));
          if (value === new_word[high] && value !== old_word[high]) begin
            if (unwritten_from[high] >= 0)
              fail($sformatf("%s: %s bin %0d written back after an unwritten bin", when, scoreboard.name_of(pulse), bin));
            written_to[high] = checked + 1;
          end
          else if (value === old_word[high] && value !== new_word[high]) begin
            if (unwritten_from[high] < 0) unwritten_from[high] = checked;
          end
          else if (value !== old_word[high])
            fail($sformatf("%s: state_%s bin %0d of %s reads %h, neither %h nor %h", when, high ? "hi" : "lo",
                           bin, scoreboard.name_of(pulse), value, old_word[high], new_word[high]));
          model.state_write(high[0], bin, value);
        end
        checked++;
      end
      for (int high = 0; high < 2; high++)
        if (unwritten_from[high] < 0) unwritten_from[high] = checked;
      if (written_to[0] > unwritten_from[1] + 1 || written_to[1] > unwritten_from[0] + 1)
        fail($sformatf("%s: state_lo and state_hi disagree on the bins written back", when));
      // state_lo's count, as near to state_hi's as its range allows
      fused[0] = written_to[0] > written_to[1] ? written_to[0] : written_to[1];
      if (fused[0] > unwritten_from[0]) fused[0] = unwritten_from[0];
      if (scoreboard.open == pulse) scoreboard.forget_open(from_bin + fused[0]);
      else if (fused[0] > 0) begin
        pulse.emitted = fused[0];
        pulse.matched = 1;
        for (int index = scoreboard.next_pulse; index < model.pulses.size(); index++)
          if (model.pulses[index] == pulse) scoreboard.next_pulse = index + 1;
      end
      open_bins = -1;
      note($sformatf("%s: %0d bins of %s were written back but not seen", when, fused[0],
                     scoreboard.name_of(pulse)));
    endtask

    static task automatic traffic();
      traffic_running = 1;
      while (traffic_on) begin
        ahb_result_t result;
        int choice;
        int band;
        int address;
        #(real'(rng.range(400, 2500)));
        if (!traffic_on) break;
        if (traffic_paused) continue;
        choice = rng.range(0, 2);
        band = rng.range(0, BANDS - 1);
        if (choice == 0 && loaded_sets.size() > 0) begin
          address = 16 * loaded_sets[rng.range(0, loaded_sets.size() - 1)] + rng.range(0, TAPS - 1);
          ahb_transfer(replica_address(band, address), 0, 32'h0, 3'd2, result);
          if (!result.error && !result.interrupted && result.data !== {16'h0, model.replica[band][address]})
            fail($sformatf("replica %0d word %0d reads %h, model %h", band, address, result.data,
                           model.replica[band][address]));
        end
        else if (choice == 1) begin
          address = rng.range(0, BINS - 1);
          ahb_transfer(trace_address(band, address), 0, 32'h0, 3'd2, result);
          if (!result.error && !result.interrupted && !trace_plausible(band, address, result.data, 0))
            fail($sformatf("trace %0d bin %0d reads %h, which the band never wrote there", band, address, result.data));
        end
        else begin
          ahb_transfer(CTRL, 0, 32'h0, 3'd2, result);
          if (result.error) fail("CTRL read answered ERROR");
          if (!result.interrupted && result.data !== {31'h0, run_bit}) fail("CTRL changed under window traffic");
          continue;
        end
        if (result.error && !window_errors_allowed) fail("window read answered ERROR while the core runs");
        if (result.cycles > 520) fail($sformatf("window read took %0d hclk cycles", result.cycles));
      end
      traffic_running = 0;
    endtask

    static task automatic traffic_start();
      traffic_on = 1;
      fork
        traffic();
      join_none
    endtask

    static task automatic traffic_stop();
      traffic_on = 0;
      wait (!traffic_running);
    endtask

    // The resets fall 1 ns in, so that every simulator sees an edge on them
    // before the first clock edge.
    static task automatic power_on();
      #1;
      core_rst_n = 0;
      adc_rst_n = 0;
      hresetn = 0;
      #(RESET_PERIODS * adc_nominal_period + 5.0);
      core_rst_n = 1;
      #(real'(rng.range(1, 20)));
      adc_rst_n = 1;
      @(posedge hclk);
      #2;
      hresetn = 1;
      applied = reset_settings();
      staged = reset_settings();
      run_bit = 0;
      irq_enable_bits = '0;
      repeat (4) @(posedge hclk);
    endtask

    static task automatic bring_up(settings_t settings, int first_set, int last_set, int tap_limit);
      power_on();
      wait_status(CORE_READY, 1, 4000, "bring-up");
      for (int set = first_set; set <= last_set; set++) load_probe_set(set, tap_limit);
      write_settings(settings);
      apply_settings();
      wait_status(APPLY_BUSY, 0, 4000, "first APPLY");
      clear_state();
      model.settle_clear();
      start_run();
    endtask

    static task automatic default_return();
      stimulus.gain_re = '{64, 40, -22, 30};
      stimulus.gain_im = '{0, 32, 44, -38};
      stimulus.random_reflectors(5, 5.0);
      stimulus.add_reflector(rng.range(100, 400), 60.0, 0.3, 0.2);
    endtask

    static task automatic counters_snapshot();
      repeat (80) @(posedge hclk);
      reg_read(PULSE_COUNT, count_pulse);
      reg_read(DROP_COUNT, count_drop);
      reg_read(FLUSH_COUNT, count_flush);
      count_complete = scoreboard.complete_pulses;
    endtask

    static task automatic counters_check(int drop_low, int drop_high, int flush_low, int flush_high, string when);
      logic [31:0] pulse_now;
      logic [31:0] drop_now;
      logic [31:0] flush_now;
      repeat (80) @(posedge hclk);
      reg_read(PULSE_COUNT, pulse_now);
      reg_read(DROP_COUNT, drop_now);
      reg_read(FLUSH_COUNT, flush_now);
      if (pulse_now - count_pulse != 32'(scoreboard.complete_pulses - count_complete))
        fail($sformatf("%s: PULSE_COUNT advanced by %0d, %0d complete pulses were taken", when,
                       pulse_now - count_pulse, scoreboard.complete_pulses - count_complete));
      if (drop_now - count_drop < 32'(drop_low) || drop_now - count_drop > 32'(drop_high))
        fail($sformatf("%s: DROP_COUNT advanced by %0d, expected %0d to %0d", when, drop_now - count_drop,
                       drop_low, drop_high));
      if (flush_now - count_flush < 32'(flush_low) || flush_now - count_flush > 32'(flush_high))
        fail($sformatf("%s: FLUSH_COUNT advanced by %0d, expected %0d to %0d", when, flush_now - count_flush,
                       flush_low, flush_high));
    endtask

    static task automatic core_reset(real length);
      model.core_reset(applied);
      core_rst_n = 0;
      core_reset_seen = 1;
      #(length);
      core_rst_n = 1;
    endtask

    // The capture stage writes again from the third adc_clk rise after the
    // release, so the samples of the reset and of the two rises after it never
    // reach the core.
    static task automatic adc_reset(real length);
      adc_rst_n = 0;
      model.mute();
      #(length);
      adc_rst_n = 1;
      model.unmute(ADC_RESET_LOST);
    endtask

    static task automatic bus_reset(real length);
      hresetn = 0;
      bus_resets++;
      #(length);
      hresetn = 1;
      staged = reset_settings();
      applied = reset_settings();
      // RUN survives a bus reset alone; only both resets together clear it
      irq_enable_bits = '0;
    endtask

    // A transfer in the first hclk cycle after a reset ends: address phase at
    // the first rising edge.
    static task automatic first_cycle_read(logic [15:0] address, output ahb_result_t result);
      ahb_transfer(address, 0, 32'h0, 3'd2, result);
    endtask

    static task automatic test_workload();
      real cycles;
      int  bin_list [$];
      int  first_pulse;
      settings_t settings;
      settings = make_settings(0, 40, 80, 120, 2, 4, 3, 4);
      default_return();
      ready_percent = 85;
      bring_up(settings, 2, 4, 127);
      set_irq_enable(3'b111);
      traffic_start();
      wait_markers(2);
      counters_snapshot();
      wait_status(SYNCED, 1, 100, "streaming");
      first_pulse = scoreboard.first_cycle.size();
      wait_markers(6);
      traffic_stop();
      cycles = bin_cycles(first_pulse);
      stop_and_drain();
      if (scoreboard.missing(model.now - 1200) > 0) fail(scoreboard.first_error);
      counters_check(0, 0, 1, 1, "workload");
      wait_status(SYNCED, 0, 100, "RUN = 0");
      add_random_bins(bin_list, 24);
      check_state(bin_list, "after the workload");
      if (cycles <= 0.0) fail("no two consecutive complete pulses to time");
      // Four adc periods over the core period: 125 ns against 8.333 ns gives
      // 15.0006, which prints as 15.00.
      $display("FIGURE bin_cycles %0.2f", cycles);
      if ($rtoi(cycles * 100.0 + 0.5) > 1500) fail($sformatf("%0.2f core cycles per fused bin, more than 15.00", cycles));
    endtask

    static task automatic test_ppm();
      int bin_list [$];
      default_return();
      ready_percent = 70;
      adc_ppm = 100.0;
      bring_up(random_settings(0, 1), 0, 1, 90);
      wait_markers(2);
      counters_snapshot();
      wait_markers(3);
      adc_ppm = -100.0;
      wait_markers(4);
      stop_and_drain();
      if (scoreboard.missing(model.now - 1200) > 0) fail(scoreboard.first_error);
      counters_check(0, 0, 1, 1, "adc_clk at +100 and -100 ppm");
      add_random_bins(bin_list, 16);
      check_state(bin_list, "after the ppm run");

      // +replica_wait continues with the replica_wait test, so that the bench stays within twelve runs
      if ($test$plusargs("replica_wait")) begin
        start_run();
        replica_wait_run();
      end
    endtask

    // core_clk stop through the drain handshake, at a random phase
    static task automatic wait_ack(bit value, int limit_cycles, string what);
      real started;
      started = $realtime;
      while (core_stop_ack !== value) begin
        #10;
        if ($realtime - started > limit_cycles * core_period)
          fail($sformatf("core_stop_ack not %0b within %0d core cycles %s", value, limit_cycles, what));
      end
    endtask

    // One line a stop or clock loss, printed when the next event begins, so
    // that it can count the complete pulses compared after the restart.
    // kind 0 ends in a restart, 1 leaves the segment running, 2 starts a new
    // segment at a marker without a restart
    static function void event_open(string text, int segment_before, longint markers_at_restart, int kind = 0);
      event_text = text;
      event_segment = segment_before;
      event_markers = markers_at_restart;
      event_complete = scoreboard.complete_pulses;
      event_kind = kind;
    endfunction

    static function void event_close();
      int resumed;
      int matched;
      if (event_text == "") return;
      resumed = -1;
      foreach (segment_marker[segment])
        if (segment > event_segment) begin
          resumed = int'(segment_marker[segment] - event_markers);
          break;
        end
      matched = scoreboard.complete_pulses - event_complete;
      events_logged++;
      if (event_kind == 1)
        $display("EVENT %0d %s; %0d complete pulses matched the model before the next event", events_logged,
                 event_text, matched);
      else if (event_kind == 2)
        $display("EVENT %0d %s; the new segment began output after marker %0d; %0d complete pulses matched the model",
                 events_logged, event_text, resumed, matched);
      else
        $display("EVENT %0d %s; output resumed after marker %0d; %0d complete pulses after the restart matched the model",
                 events_logged, event_text, resumed, matched);
      event_text = "";
    endfunction

    static function string clock_phase(logic level, real last_edge, real period);
      return $sformatf("level %0b, %0.2f ns after its last edge (%0.0f deg)", level, $realtime - last_edge,
                       360.0 * (level ? 0.0 : 0.5) + 360.0 * ($realtime - last_edge) / period);
    endfunction

    // Control registers and a sample of state bins straight after a restart,
    // before the new segment fuses them; words still in the skid FIFO are taken
    // first, so that the model holds every written-back bin.
    static task automatic check_after_restart(string when, output string registers, output int bin_count);
      int bin_list [$];
      check_registers(when);
      registers = "CTRL, IRQ_ENABLE, BAND_OFFSET0-3, PROBE_SEQ, LOOP_GAIN and BAND_ENABLE";
      wait_output_quiet();
      repeat (8) bin_list.push_back(rng.range(300, BINS - 1));
      check_state(bin_list, when);
      bin_count = bin_list.size();
    endtask

    // Resets while core_clk is stopped by the handshake, each at its minimum
    // length. Until core_clk runs again, every window access, APPLY and
    // STATE_CLEAR answers ERROR at once and leaves no trace, and no wait can
    // build up to a time-out. The accesses are spread over more than 512 hclk
    // cycles, so a wait on the stopped core would show as a time-out.
    static task automatic reset_in_stop(int variant, output int band, output int word);
      logic [31:0] count_before;
      logic [31:0] value;
      logic [7:0]  offset_kept;
      logic [15:0] write_value;
      ahb_result_t result;
      int started;
      bit core;

      core = variant != STOP_BUS_RESET;
      band = rng.range(0, BANDS - 1);
      do word = 16 * loaded_sets[rng.range(0, loaded_sets.size() - 1)] + rng.range(0, TAPS - 1);
      while (model.replica[band][word] == 16'h1);
      case (variant)
        STOP_CORE_RESET: begin
          note("core reset while core_clk is stopped");
          core_reset(RESET_PERIODS * core_period);
        end
        STOP_BUS_RESET: begin
          note("bus reset while core_clk is stopped");
          bus_reset(RESET_PERIODS * HCLK_PERIOD);
        end
        default: begin
          note("core and bus reset while core_clk is stopped");
          model.core_reset(reset_settings());
          fork
            bus_reset(RESET_PERIODS * HCLK_PERIOD);
            begin
              core_rst_n = 0;
              core_reset_seen = 1;
              #(RESET_PERIODS * core_period);
              core_rst_n = 1;
            end
          join
          model.set_run(0);
          run_bit = 0;
        end
      endcase
      if (core && core_stop_ack !== 1'b0) fail("core_stop_ack stays high through a core reset");
      reg_read(PULSE_COUNT, count_before);

      // a state read in the first cycle after the reset
      ahb_transfer(state_address(rng.chance(50), rng.range(0, BINS - 1)), 0, 32'h0, 3'd2, result);
      refused_at_once(result, variant == STOP_CORE_RESET ? 0 : 3, "state window read straight after a reset in a stop");

      started = int'(hclk_cycles);
      offset_kept = staged.offset[0];
      for (int round = 0; round < 16; round++) begin
        repeat (rng.range(30, 60)) @(posedge hclk);
        case (round % 4)
          0: begin
            ahb_transfer(trace_address(rng.range(0, BANDS - 1), rng.range(0, BINS - 1)), 0, 32'h0, 3'd2, result);
            refused_at_once(result, 0, "trace window read after a reset in a stop");
          end
          1: begin
            write_value = model.replica[band][word] ^ 16'h0101;
            ahb_transfer(replica_address(band, word), 1, {16'h0, write_value}, 3'd2, result);
            refused_at_once(result, 0, "replica window write after a reset in a stop");
          end
          2: begin
            // a staged change that a carried-out APPLY would send to the core
            reg_write(BAND_OFFSET0, 32'(offset_kept ^ 8'h5a));
            ahb_transfer(COMMAND, 1, 32'h1, 3'd2, result);
            refused_at_once(result, 1, "APPLY after a reset in a stop");
            reg_write(BAND_OFFSET0, 32'(offset_kept));
          end
          default: begin
            ahb_transfer(COMMAND, 1, 32'h2, 3'd2, result);
            refused_at_once(result, 1, "STATE_CLEAR after a reset in a stop");
          end
        endcase
        reg_read(STATUS, value);
        if (core && value[CORE_READY]) fail("STATUS.CORE_READY is 1 while the core waits in reset for core_clk");
        if (value[APPLY_BUSY] || value[CLEAR_BUSY])
          fail($sformatf("STATUS reads %h after a refused access in a stop: a transfer was started", value));
        if (core) begin
          reg_read(PULSE_COUNT, value);
          if (value !== count_before)
            fail($sformatf("PULSE_COUNT moved from %h to %h while the core waits in reset for core_clk",
                           count_before, value));
        end
      end
      if (int'(hclk_cycles) - started < 520) fail("the refused accesses in a stop spanned less than the time-out");
      check_timeout_bit(0, "refused accesses after a reset in a stop");
      check_registers("after a reset in a stop");
      note($sformatf("16 window accesses, APPLYs and STATE_CLEARs refused at once over %0d hclk cycles",
                     int'(hclk_cycles) - started));
    endtask

    // An ERROR without a wait on the core: at most the given wait states, which
    // a COMMAND write and the first cycles after a bus reset take, then the two
    // ERROR cycles
    static function void refused_at_once(ahb_result_t result, int waits, string what);
      if (!result.error) fail($sformatf("%s: answered OKAY, expected ERROR at once", what));
      if (result.waits > waits || result.error_waits != 1)
        fail($sformatf("%s: ERROR after %0d wait states, expected at most %0d", what, result.waits, waits));
      if (result.irq_cycle != 0 && irq_enable_bits[IRQ_CORE_TIMEOUT]) fail($sformatf("%s: irq rose", what));
    endfunction

    // From the return of core_clk, replica reads are refused at once until the
    // core has left reset and the stop is over, and a read whose address
    // phase comes REOPEN_HCLK cycles after both must be served.
    static task automatic reopen_after_stop(int band, output int cycles);
      ahb_result_t result;
      int word;
      reopen_from = $realtime + core_resume_delay;
      reopen_stalled = 0;
      word = 16 * loaded_sets[0];
      forever begin
        reopen_issued = $realtime;
        ahb_transfer(replica_address(band, word), 0, 32'h0, 3'd2, result);
        if (!result.error) break;
        // The restarted core closes the window again for the stop request
        // that is still high. A read taken just before that closing reaches
        // hclk is refused after one wait state, where the interface has it
        // served. It never waits on the core, so it is counted and printed.
        refused_at_once(result, 1, "replica read while core_clk returns after a reset in a stop");
        if (result.waits == 1) begin
          reopen_stalled++;
          note($sformatf("replica read refused after one wait state %0.1f ns after core_clk returned, core_stop_req %0b",
                         reopen_issued - reopen_from, core_stop_req));
        end
        if (reopen_issued > reopen_from + REOPEN_HCLK * HCLK_PERIOD
            && reopen_issued > reopen_after + REOPEN_HCLK * HCLK_PERIOD)
          fail($sformatf("replica read refused %0.0f ns after core_clk returned and %0.0f ns after the restart",
                         reopen_issued - reopen_from, reopen_issued - reopen_after));
      end
      if (result.data !== {16'h0, model.replica[band][word]})
        fail($sformatf("replica %0d word %0d reads %h after a reset in a stop, model %h", band, word, result.data,
                       model.replica[band][word]));
      cycles = $rtoi(($realtime - reopen_from) / HCLK_PERIOD);
      reopen_done = 1;
    endtask

    // Samples that a restart drops: every one up to the first adc_clk rise
    // after the core edge that reads the FIFO's first word, the sixth after
    // the fall of core_stop_req with a segment running and the fifth without.
    // Called in the time step of the fall, clear of the clock edges.
    static function int restart_loss(bit running);
      real first_edge;
      real read_time;
      real rise;
      real adc_step;
      int lost;
      first_edge = core_last_edge + (core_clk ? core_period : core_period / 2.0);
      read_time = first_edge + real'(running ? 5 : 4) * core_period;
      adc_step = adc_period / (1.0 + adc_ppm * 1.0e-6);
      rise = adc_last_rise + adc_step;
      lost = 1;
      while (rise <= read_time) begin
        lost++;
        rise += adc_step;
      end
      if (lost > RESTART_GRACE) fail($sformatf("a restart would drop %0d samples, more than %0d", lost, RESTART_GRACE));
      return lost;
    endfunction

    // Stop variants: the pad clock stopped, the pad clock left running while an
    // adc_clk loss happens inside the stop, a core reset while the pad clock is
    // stopped, and a stop requested while STATE_CLEAR sweeps the state RAMs.
    static task automatic core_stop_cycle(int variant, bit apply_before);
      int segment_before;
      longint markers_before;
      longint release_markers;
      int in_flight_cycles;
      bit in_flight_done;
      logic [31:0] status;
      logic [15:0] held_address [5] = '{STATUS, IRQ_STATUS, PULSE_COUNT, DROP_COUNT, FLUSH_COUNT};
      logic [31:0] held [5];
      real request_time;
      real ack_time;
      real stop_time;
      real stopped_for;
      int request_position;
      string stop_phase;
      string registers;
      string what;
      string clock_state;
      string state_outcome;
      int bin_count;
      bit reset_variant;
      int refused_band;
      int refused_word;
      int reopen_cycles;
      logic [31:0] clear_status;
      longint return_edges;

      event_close();
      wait_position(late(1150), late(1400));
      segment_before = model.segment;
      if (apply_before) apply_settings();
      if (variant == STOP_IN_CLEAR) begin
        reg_write(COMMAND, 32'h2);
        model.state_clear();
      end
      #(real'(rng.range(0, 8000)) / 1000.0);
      note("core_stop_req");
      request_time = $realtime;
      request_position = frame_position;
      core_stop_req = 1;
      window_errors_allowed = 1;
      model.mark_end();

      // a window access already on its way when the window closes
      in_flight_done = 0;
      fork
        begin
          ahb_result_t late;
          ahb_transfer(state_address(1, rng.range(0, BINS - 1)), 0, 32'h0, 3'd2, late);
          in_flight_cycles = late.cycles;
          in_flight_done = 1;
        end
      join_none

      wait_ack(1, 2400, "after the stop request");
      ack_time = $realtime;
      if (fus_valid !== 1'b0) fail("fus_valid is high when core_stop_ack rises");
      #(real'(rng.range(0, 8000)) / 1000.0);
      stop_time = $realtime;
      stop_phase = clock_phase(core_clk, core_last_edge, core_period);
      if (variant != STOP_CLOCK_RUNNING) begin
        core_hold = 1;
        note($sformatf("core_clk stopped at %s", stop_phase));
      end
      #(real'(rng.range(200, 3000)));
      wait (in_flight_done);
      if (in_flight_cycles > 515) fail($sformatf("a window access during the stop took %0d hclk cycles", in_flight_cycles));

      // Window traffic after a core reset inside the last stop waits on the
      // stopped clock and may time out, so that bit is cleared first, with
      // ADC_LOSS, which the restart must leave at 0.
      reg_write(IRQ_STATUS, 32'ha);
      expect_error(trace_address(rng.range(0, 3), rng.range(0, BINS - 1)), 0, 3'd2, 3, "window read during a stop");
      expect_error(replica_address(rng.range(0, 3), 5), 1, 3'd2, 3, "window write during a stop");
      expect_error(COMMAND, 1, 3'd2, 3, "APPLY during a stop");
      check_timeout_bit(0, "ERRORs during a stop");
      reg_read(STATUS, status);
      if (!status[WINDOW_CLOSED]) fail("STATUS.WINDOW_CLOSED is 0 during a stop");
      if (status[APPLY_BUSY]) fail("an APPLY transfer is still open while core_stop_ack is high");
      check_registers("during a stop");

      if (variant == STOP_CLOCK_RUNNING) begin
        // The status crossing runs on the gated clock, so nothing the core
        // reports may change while the gate is shut, even with core_clk running
        // and adc_clk gone.
        reg_write(IRQ_STATUS, 32'h7);
        foreach (held_address[index]) reg_read(held_address[index], held[index]);
        note("adc_clk stops inside the stop");
        adc_run = 0;
        #(2 * adc_nominal_period);
        model.flush();
        #(real'(rng.range(2000, 6000)));
        foreach (held_address[index]) begin
          logic [31:0] value;
          reg_read(held_address[index], value);
          if (value !== held[index])
            fail($sformatf("register %h changed from %h to %h while core_stop_ack was high", held_address[index],
                           held[index], value));
        end
        if (core_stop_ack !== 1'b1) fail("core_stop_ack fell during an adc_clk loss inside a stop");
      end
      else if (variant == STOP_CORE_RESET || variant == STOP_BUS_RESET || variant == STOP_BOTH_RESETS) begin
        traffic_paused = 1;
        wait (ahb_served == ahb_issued);
        stop_settings = applied;
        reset_in_stop(variant, refused_band, refused_word);
      end
      #(real'(rng.range(1000, 8000)));
      stopped_for = $realtime - stop_time;

      core_resume_delay = real'(rng.range(0, 8000)) / 1000.0;
      reset_variant = variant == STOP_CORE_RESET || variant == STOP_BUS_RESET || variant == STOP_BOTH_RESETS;
      reopen_after = 1.0e18;
      reopen_done = 0;
      return_edges = adc_edges;
      core_hold = 0;
      if (reset_variant)
        fork
          reopen_after_stop(refused_band, reopen_cycles);
        join_none

      // After a core reset the core takes the request, still high, as a new
      // stop. The clock-loss monitor leaves the reset with the adc side held
      // until sixteen regular edges, so the release waits until the FIFO has
      // filled again behind the shut gate, as in any other stop.
      if (variant == STOP_CORE_RESET || variant == STOP_BOTH_RESETS) begin
        wait_ack(1, 200, "for the new stop after a core reset in a stop");
        note($sformatf("core_stop_ack rose again %0.1f ns after core_clk returned", $realtime - reopen_from));
        wait (adc_edges >= return_edges + PROVE_EDGES + 16);
      end
      wait_core_cycles(rng.range(3, 20));
      #1;
      markers_before = markers;
      release_markers = markers;
      grace_until_edge = adc_edges + RESTART_GRACE;
      grace_marker = 0;
      note("core_stop_req released");
      if (variant == STOP_CLOCK_RUNNING) model.flush();
      else model.lose(restart_loss(variant == STOP_PLAIN || variant == STOP_BUS_RESET));
      core_stop_req = 0;
      reopen_after = $realtime;
      wait_ack(0, 600, "after the restart");
      repeat (6) @(posedge hclk);
      window_errors_allowed = 0;

      if (reset_variant) begin
        wait (reopen_done);
        wait_status(CORE_READY, 1, 2000, "reset in a stop");
        if (variant != STOP_BUS_RESET) resolve_unseen("core reset in a stop");
        reg_expect(replica_address(refused_band, refused_word), {16'h0, model.replica[refused_band][refused_word]},
                   "replica word after a window write refused in a stop");
      end
      // the sweep finished before the acknowledge, so the bins read back cleared
      if (variant == STOP_IN_CLEAR) wait_status(CLEAR_BUSY, 0, 200, "STATE_CLEAR across a stop");
      check_after_restart("after a stop", registers, bin_count);
      if (variant != STOP_CLOCK_RUNNING) begin
        reg_read(STATUS, status);
        if (status[ADC_HOLD]) fail("STATUS.ADC_HOLD is 1 after a core restart with adc_clk running throughout");
        reg_read(IRQ_STATUS, status);
        if (status[IRQ_ADC_LOSS]) fail("IRQ_STATUS.ADC_LOSS set by a core restart with adc_clk running throughout");
      end
      if (variant == STOP_CLOCK_RUNNING) begin
        wait_status(ADC_HOLD, 1, 200, "adc_clk loss reported after the restart");
        reg_read(IRQ_STATUS, status);
        if (!status[IRQ_ADC_LOSS]) fail("an adc_clk loss inside a stop set no ADC_LOSS after the restart");
        adc_resume_delay = real'(rng.range(0, 30000)) / 1000.0;
        markers_before = markers;
        note("adc_clk returns");
        adc_run = 1;
        check_hold_release("adc_clk return after a stop");
      end

      // once open, an APPLY and a STATE_CLEAR are served as usual; the APPLY
      // brings back what a bus reset cleared without moving the offsets
      if (reset_variant) begin
        write_settings(stop_settings);
        apply_settings();
        wait_status(APPLY_BUSY, 0, 200, "APPLY after a reset in a stop");
        if (variant == STOP_BOTH_RESETS) begin
          wait_position(300, late(1500));
          markers_before = markers;
          set_run(1);
        end
      end

      what = "core stop";
      clock_state = "stopped at";
      state_outcome = variant == STOP_IN_CLEAR ? "cleared" : "unchanged";
      if (variant == STOP_CLOCK_RUNNING) begin
        what = "core stop with core_clk running and adc_clk lost";
        clock_state = "left running, ack seen at";
      end
      else if (variant == STOP_CORE_RESET) what = "core stop with a core reset";
      else if (variant == STOP_BUS_RESET) what = "core stop with a bus reset";
      else if (variant == STOP_BOTH_RESETS) what = "core stop with core and bus resets together";
      else if (variant == STOP_IN_CLEAR) what = "core stop during STATE_CLEAR";
      event_open($sformatf("%s at %0.1f ns (frame sample %0d), acknowledged after %0.1f ns; core_clk %s %s; held %0.1f ns, restarted %0.3f ns late; %s read back unchanged, %0d state bins read back %s",
                           what, request_time, request_position, ack_time - request_time, clock_state, stop_phase,
                           stopped_for, core_resume_delay, registers, bin_count, state_outcome),
                 segment_before, markers_before);
      // A marker in the first RESTART_GRACE samples after the release can meet the FIFO that the stop left
      // full and be lost with the stop's samples, so the count then starts after it.
      wait (adc_edges > grace_until_edge);
      if (grace_marker && markers_before == release_markers) begin
        markers_before++;
        event_markers = markers_before;
      end
      wait (markers >= markers_before + 2);
      if (scoreboard.last_segment <= segment_before)
        fail("no output from the new segment by the second frame marker after a core restart");
      expect_complete_after(segment_before, 2, "a core restart");

      // a STATE_CLEAR once the restart has given output
      if (reset_variant) begin
        wait_position(late(1150), late(1400));
        reg_write(COMMAND, 32'h2);
        model.state_clear();
        reg_read(STATUS, clear_status);
        if (!clear_status[CLEAR_BUSY]) fail("STATE_CLEAR after a reset in a stop set no CLEAR_BUSY");
        wait_status(CLEAR_BUSY, 0, 1000, "STATE_CLEAR after a reset in a stop");
        check_timeout_bit(0, "accesses after a reset in a stop");
        note($sformatf("reset in a stop: first window read served %0d hclk cycles after core_clk returned", reopen_cycles));
        traffic_paused = 0;
      end
      wait_markers(1);
    endtask

    // Stops with core_clk held for about 40 us, at either level, while
    // adc_clk runs, each released k adc_clk periods and a random fraction
    // before a frame marker's sampling edge. No restart may raise the
    // clock-loss hold, and the first marker after the release that is not
    // within RESTART_GRACE samples of it must start the segment.
    static task automatic restart_sweep();
      int periods [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 12, 20, 28, 40};
      int stop_samples;
      int lost_counts [$];
      settings_t settings;
      string outcomes;

      settings = applied;
      settings.offset = {8'd2, 8'd1, 8'd3, 8'd0};
      write_settings(settings);
      wait_position(700, 1000);
      apply_settings();
      wait_markers(2);
      ready_percent = 100;
      stop_samples = $rtoi(40000.0 / adc_nominal_period);
      reg_write(IRQ_STATUS, 32'h2);
      outcomes = "";
      foreach (periods[trial]) begin
        int k;
        int segment_before;
        longint markers_before;
        real fraction;
        real stop_time;
        longint stop_edges;
        bit stop_rise;
        int rises;
        real held;
        logic [31:0] value;
        bit hold_seen;
        string problems;

        k = periods[trial];
        wait_position(FRAME_SAMPLES - stop_samples - 48 - k, FRAME_SAMPLES - stop_samples - 40 - k);
        segment_before = model.segment;
        core_stop_req = 1;
        window_errors_allowed = 1;
        model.mark_end();
        wait_ack(1, 2400, "in the restart sweep");
        if (trial % 2) @(negedge core_clk);
        else @(posedge core_clk);
        #1;
        core_hold = 1;
        stop_time = $realtime;
        stop_edges = adc_edges;
        stop_rise = adc_last_rise > (core_clk ? core_last_edge : core_last_edge - core_period / 2.0);

        // core_clk runs again two to three adc_clk periods before the release.
        // Its first rising edge comes up to 4.5 ns after an adc_clk rise, and
        // the heartbeat has toggled an even number of times since the last
        // rising edge before the stop, so that a monitor that counts on across
        // the stop sees its old level and waits longest for a fresh edge.
        do begin
          @(posedge adc_clk);
          #1;
        end while (frame_position != FRAME_SAMPLES - 5 - k);
        rises = int'(adc_edges - stop_edges) + (stop_rise ? 1 : 0);
        core_resume_delay = adc_last_rise + real'(rises % 2 ? 1 : 2) * adc_nominal_period
                          + real'(rng.range(500, 4500)) / 1000.0 - (core_clk ? core_period / 2.0 : 0.0) - $realtime;
        core_hold = 0;
        do begin
          @(posedge adc_clk);
          #1;
        end while (frame_position != FRAME_SAMPLES - 1 - k);
        fraction = real'(rng.range(50, 950)) / 1000.0;
        #((1.0 - fraction) * adc_nominal_period - 1.0);
        held = $realtime - stop_time;
        markers_before = markers;
        grace_until_edge = adc_edges + RESTART_GRACE;
        grace_marker = 0;
        lost_counts.push_back(restart_loss(1));
        model.lose(lost_counts[$]);
        core_stop_req = 0;
        wait_ack(0, 600, "after a restart in the sweep");
        window_errors_allowed = 0;

        // a hold would show in STATUS for sixteen adc_clk edges at least
        hold_seen = 0;
        repeat (24) begin
          reg_read(STATUS, value);
          if (value[ADC_HOLD]) hold_seen = 1;
        end
        wait (adc_edges > grace_until_edge);
        if (grace_marker) markers_before++;
        wait (first_word_segment > segment_before || markers >= markers_before + 2);
        problems = "";
        if (scoreboard.last_segment <= segment_before) problems = " no output from the new segment by the second frame marker;";
        if (hold_seen) problems = {problems, " STATUS.ADC_HOLD rose;"};
        reg_read(IRQ_STATUS, value);
        if (value[IRQ_ADC_LOSS]) problems = {problems, " IRQ_STATUS.ADC_LOSS set;"};
        if (problems != "")
          fail($sformatf("core_clk stopped %0.1f us at level %0d, core_stop_req released %0.2f adc_clk periods before a frame marker:%s",
                         held / 1000.0, trial % 2 ? 0 : 1, real'(k) + fraction, problems));
        outcomes = {outcomes, $sformatf(" %0d:%0d", k, lost_counts[$])};
        if (grace_marker) outcomes = {outcomes, " and the marker"};
      end
      note($sformatf("%0d restarts after about 40 us with core_clk stopped: no hold, no ADC_LOSS, output from the first marker past the window (periods before the marker:samples dropped%s)",
                     periods.size(), outcomes));
    endtask

    // The first edge after a pause is irregular and sixteen regular ones
    // follow, so the hold falls 17 edges after adc_clk returns. The status
    // transfer adds up to 64 hclk cycles, counted in whole edges at the
    // present rate and one more (36 edges at 31.25 ns).
    static task automatic check_hold_release(string when);
      logic [31:0] value;
      longint edges_before;
      longint edges;
      int transfer_edges;
      transfer_edges = $rtoi($ceil(64.0 * HCLK_PERIOD / adc_period)) + 1;
      edges_before = adc_edges;
      forever begin
        reg_read(STATUS, value);
        edges = adc_edges - edges_before;
        if (!value[ADC_HOLD]) begin
          if (edges < 17) fail($sformatf("%s: STATUS.ADC_HOLD fell %0d edges after adc_clk returned", when, edges));
          break;
        end
        if (edges > 17 + transfer_edges) fail($sformatf("%s: STATUS.ADC_HOLD still set %0d edges after adc_clk returned", when, edges));
      end
    endtask

    static task automatic adc_vanish();
      logic [31:0] value;
      int segment_before;
      longint markers_before;
      real stop_time;
      string stop_phase;
      event_close();
      wait_position(late(1150), late(1400));
      segment_before = model.segment;
      reg_write(IRQ_STATUS, 32'h7);
      note("adc_clk stops");
      adc_run = 0;
      #(2 * adc_nominal_period);
      stop_time = adc_last_rise;
      stop_phase = $sformatf("frame sample %0d", frame_position);
      model.flush();
      #(real'(rng.range(3000, 12000)));
      reg_read(STATUS, value);
      if (!value[ADC_HOLD]) fail("STATUS.ADC_HOLD is 0 while adc_clk is stopped");
      reg_read(IRQ_STATUS, value);
      if (!value[IRQ_ADC_LOSS]) fail("IRQ_STATUS.ADC_LOSS not set by an adc_clk loss");
      if (irq !== 1'b1 && irq_enable_bits[IRQ_ADC_LOSS]) fail("irq low with ADC_LOSS pending and enabled");
      adc_resume_delay = real'(rng.range(0, 30000)) / 1000.0;
      markers_before = markers;
      note("adc_clk returns");
      adc_run = 1;
      check_hold_release("adc_clk restart");
      event_open($sformatf("adc_clk loss after its rise at %0.1f ns (%s), gone %0.1f ns, returned %0.3f ns late",
                           stop_time, stop_phase, $realtime - stop_time, adc_resume_delay),
                 segment_before, markers_before);
      wait (markers >= markers_before + 2);
      if (scoreboard.last_segment <= segment_before)
        fail("no output from the new segment by the second frame marker after adc_clk returned");
      expect_complete_after(segment_before, 2, "adc_clk returned");
      wait_markers(1);
    endtask

    // The consumer stops with a word offered, and the drain cannot end until
    // the word is taken.
    static task automatic hold_consumer();
      int waited;
      consumer_held = 1;
      ready_percent = 100;
      stall_cycles = 1000000;
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
        if (waited > 300) fail("no word offered for the consumer to hold");
      end while (!(fus_valid === 1'b1 && fus_ready === 1'b0));
    endtask

    static task automatic release_consumer();
      consumer_held = 0;
      stall_cycles = 0;
      ready_percent = 70;
    endtask

    // A stop request that falls before core_stop_ack rises, at one phase of
    // the drain. Unless the fall meets the acknowledge, the segment carries on
    // without a flush; a request held past the loss time ends it at the gap instead.
    static task automatic withdrawn_stop(int phase);
      int segment_before;
      longint markers_before;
      int rises_before;
      logic [31:0] flush_before;
      logic [31:0] flush_after;
      logic [31:0] status;
      logic [31:0] expected_flushes;
      real request_time;
      real fall_time;
      real apply_time;
      real held;
      int request_position;
      int delay_cycles;
      longint fall_cycle;
      bit restarted;
      bit samples_lost;
      bit read_done;
      ahb_result_t read_result;
      ahb_result_t result;
      int read_band;
      int read_word;
      int bin_list [$];
      int bin_count;
      settings_t settings;
      string what;
      string outcome;
      string registers;
      string text;
      string ack_seen;

      event_close();
      wait_position(phase == WITHDRAW_APPLY || phase == WITHDRAW_REFUSED || phase == WITHDRAW_AT_ACK ? late(1150) : 300,
                    late(1400));
      segment_before = model.segment;
      rises_before = ack_rises;
      reg_read(FLUSH_COUNT, flush_before);
      read_band = rng.range(0, BANDS - 1);
      do read_word = 16 * loaded_sets[rng.range(0, loaded_sets.size() - 1)] + rng.range(0, TAPS - 1);
      while (model.replica[read_band][read_word] == 16'h1);
      delay_cycles = 0;
      if (phase >= WITHDRAW_REFUSED) hold_consumer();

      // A slot starts about 40 ns after the adc edge that delivers its last
      // sample. A request one adc period earlier stops that slot, so the
      // drain only waits for the slot before it, about 23 core cycles.
      if (phase >= WITHDRAW_DRAIN_END)
        do begin
          @(posedge adc_clk);
          #1;
        end while (frame_position % 4 != 3);

      if (phase == WITHDRAW_APPLY) begin
        settings = staged;
        for (int k = 0; k < BANDS; k++) settings.offset[k] = 8'(rng.range(0, 255));
        write_settings(settings);
        apply_settings();
        apply_time = $realtime;
      end

      // a replica read whose address phase has just been taken
      read_done = 0;
      if (phase == WITHDRAW_WINDOW) begin
        fork
          begin
            ahb_transfer(replica_address(read_band, read_word), 0, 32'h0, 3'd2, read_result);
            read_done = 1;
          end
        join_none
        @(posedge hclk iff (ahb_hsel === 1'b1 && ahb_htrans == 2'b10 && ahb_hready === 1'b1));
      end
      #(real'(rng.range(0, 8000)) / 1000.0);

      note("core_stop_req");
      request_time = $realtime;
      request_position = frame_position;
      core_stop_req = 1;
      window_errors_allowed = 1;
      if (phase == WITHDRAW_REFUSED) model.mark_end();

      case (phase)
        WITHDRAW_EARLY: begin
          delay_cycles = rng.range(3, 12);
          wait_core_cycles(delay_cycles);
          #(real'(rng.range(0, 8000)) / 1000.0);
        end

        WITHDRAW_APPLY, WITHDRAW_WINDOW: begin
          delay_cycles = rng.range(3, 5);
          wait_core_cycles(delay_cycles);
          #1;
        end

        // Refused accesses leave no trace: the write does not land and the
        // staged change behind the APPLY never reaches the core.
        WITHDRAW_REFUSED: begin
          wait_status(WINDOW_CLOSED, 1, 60, "stop request with the drain held");
          expect_error(replica_address(read_band, read_word), 1, 3'd2, 3, "window write during a withdrawn stop");
          expect_error(state_address(rng.chance(50), rng.range(0, BINS - 1)), 0, 3'd2, 3,
                       "state window read during a withdrawn stop");
          reg_write(BAND_OFFSET0, 32'(staged.offset[0] ^ 8'h5a));
          expect_error(COMMAND, 1, 3'd2, 3, "APPLY during a withdrawn stop");
          reg_read(STATUS, status);
          if (status[APPLY_BUSY]) fail("a refused APPLY set STATUS.APPLY_BUSY");
          reg_write(BAND_OFFSET0, 32'(staged.offset[0]));
          while ($realtime - request_time < 2.0 * loss_ns()) @(posedge hclk);
          #(real'(rng.range(0, 8000)) / 1000.0);
        end

        // The consumer takes the held word at edge E1, so the drain can end
        // there. The fall is placed 1.5, 0.5 or -0.5 cycles before E1.
        default: begin
          wait_core_cycles(DRAIN_HOLD_CYCLES);
          #(core_period / 2.0);
          stall_cycles = 0;
          if (phase != WITHDRAW_DRAIN_END) begin
            @(posedge core_clk);
            #(core_period / 2.0);
          end
          if (phase == WITHDRAW_AT_ACK) begin
            @(posedge core_clk);
            #(core_period / 2.0);
          end
        end
      endcase

      fall_time = $realtime;
      held = fall_time - request_time;
      if (held > no_loss_ns() && held < loss_ns())
        fail($sformatf("withdrawal phase %0d held the request %0.1f ns, between the loss limits", phase, held));
      note("core_stop_req withdrawn");
      core_stop_req = 0;
      fall_cycle = core_cycles;
      markers_before = markers;
      valid_watch = 1;

      // The acknowledge stays low unless the fall met it, and then it falls again at once
      wait_core_cycles(ACK_FALL_CYCLES);
      restarted = ack_rises != rises_before;
      if (core_stop_ack !== 1'b0)
        fail($sformatf("core_stop_ack is high %0d core cycles after the request was withdrawn", ACK_FALL_CYCLES));
      if (ack_rises - rises_before > 1) fail("core_stop_ack rose twice for one withdrawn request");
      samples_lost = !restarted && held > loss_ns();
      if (restarted || samples_lost) model.flush();
      if (phase >= WITHDRAW_REFUSED) release_consumer();

      // window and APPLY served again
      while ($realtime < fall_time + REOPEN_HCLK * HCLK_PERIOD) @(posedge hclk);
      if (phase == WITHDRAW_WINDOW) begin
        wait (read_done);
        if (read_result.error) fail("a window read in flight across a withdrawn stop answered ERROR");
        if (read_result.data !== {16'h0, model.replica[read_band][read_word]})
          fail($sformatf("a window read in flight across a withdrawn stop returned %h, model %h", read_result.data,
                         model.replica[read_band][read_word]));
      end
      reg_read(STATUS, status);
      if (status[WINDOW_CLOSED])
        fail($sformatf("STATUS.WINDOW_CLOSED still 1 %0d hclk cycles after a withdrawn stop", REOPEN_HCLK));
      ahb_transfer(replica_address(read_band, read_word), 0, 32'h0, 3'd2, result);
      if (result.error) fail("window read after a withdrawn stop answered ERROR");
      if (result.data !== {16'h0, model.replica[read_band][read_word]})
        fail($sformatf("replica %0d word %0d reads %h after a withdrawn stop, model %h", read_band, read_word,
                       result.data, model.replica[read_band][read_word]));
      if (phase == WITHDRAW_APPLY) wait_status(APPLY_BUSY, 0, 200, "APPLY across a withdrawn stop");
      apply_settings();
      window_errors_allowed = 0;

      if (!restarted && !samples_lost) begin
        wait (!valid_watch || core_cycles > fall_cycle + RESUME_CYCLES);
        if (valid_watch) fail($sformatf("no word offered within %0d core cycles of a withdrawn stop", RESUME_CYCLES));
      end
      valid_watch = 0;

      // one flush for a restart or lost samples, none otherwise
      repeat (80) @(posedge hclk);
      reg_read(FLUSH_COUNT, flush_after);
      expected_flushes = (restarted || samples_lost) ? 1 : 0;
      ack_seen = "stayed low";
      if (restarted) ack_seen = "rose and fell";
      if (flush_after - flush_before != expected_flushes)
        fail($sformatf("stop withdrawn %0.1f ns after its request, core_stop_ack %s: FLUSH_COUNT advanced by %0d, expected %0d",
                       held, ack_seen, flush_after - flush_before, expected_flushes));

      if (restarted || samples_lost) check_after_restart("after a withdrawn stop", registers, bin_count);
      else begin
        check_registers("after a withdrawn stop");
        registers = "CTRL, IRQ_ENABLE, BAND_OFFSET0-3, PROBE_SEQ and LOOP_GAIN";
        add_bins_clear_of_fusion(bin_list, 8);
        check_state(bin_list, "after a withdrawn stop");
        bin_count = bin_list.size();
      end
      if (ack_rises != rises_before + (restarted ? 1 : 0)) fail("core_stop_ack rose after the request was withdrawn");

      case (phase)
        WITHDRAW_EARLY: what = $sformatf("stop withdrawn %0d core cycles after its request", delay_cycles);
        WITHDRAW_APPLY: what = $sformatf("stop requested %0.1f ns after an APPLY of new band offsets, withdrawn %0d core cycles later",
                                         request_time - apply_time, delay_cycles);
        WITHDRAW_WINDOW: what = $sformatf("stop withdrawn %0d core cycles after its request, a replica window read in flight (OKAY after %0d hclk cycles)",
                                          delay_cycles, read_result.cycles);
        WITHDRAW_REFUSED: what = "stop held by a consumer stall, withdrawn after a window write, a state window read and an APPLY were refused";
        WITHDRAW_DRAIN_END: what = "stop withdrawn 1.5 core cycles before the consumer took the word that held the drain";
        WITHDRAW_BEFORE_ACK: what = "stop withdrawn 0.5 core cycles before the consumer took the word that held the drain";
        default: what = "stop withdrawn 0.5 core cycles after the consumer took the word that held the drain";
      endcase
      if (restarted)
        outcome = $sformatf("core_stop_ack rose %0.1f ns after the withdrawal and fell %0.1f ns later, one flush",
                            ack_rise_last - fall_time, ack_fall_last - ack_rise_last);
      else if (samples_lost) outcome = "core_stop_ack stayed low, samples lost, one flush";
      else outcome = $sformatf("core_stop_ack stayed low, no flush, a word offered %0d core cycles after the withdrawal",
                               valid_seen_cycle - fall_cycle);
      text = $sformatf("%s at %0.1f ns (frame sample %0d), held %0.1f ns; %s; window and APPLY served %0d hclk cycles after the withdrawal; %s read back unchanged, %0d state bins read back unchanged",
                       what, request_time, request_position, held, outcome, REOPEN_HCLK, registers, bin_count);

      if (restarted || samples_lost) begin
        event_open(text, segment_before, markers_before);
        wait (markers >= markers_before + 2);
        if (scoreboard.last_segment <= segment_before)
          fail("no output from the new segment by the second frame marker after a withdrawn stop");
        expect_complete_after(segment_before, 2, "a withdrawn stop");
        wait_markers(1);
      end
      else if (phase == WITHDRAW_APPLY) begin
        event_open(text, segment_before, markers_before, 2);
        wait (markers >= markers_before + 2);
        if (scoreboard.last_segment <= segment_before)
          fail("no output with the new band offsets by the second frame marker after a withdrawn stop");
        expect_complete_after(segment_before, 2, "an APPLY across a withdrawn stop");
        wait_markers(1);
      end
      else begin
        event_open(text, segment_before, markers_before, 1);
        wait_more_complete(1, 2, "after a withdrawn stop");
        if (scoreboard.last_complete_segment != segment_before)
          fail("the segment running at a withdrawn stop gave no further complete pulse");
      end
    endtask

    // The controller restarts the core and raises the request again two or
    // three core cycles later. The restart completes, and a new stop follows.
    static task automatic stop_raised_again();
      int segment_before;
      longint markers_before;
      longint release_markers;
      int rises_before;
      int low_cycles;
      logic [31:0] flush_before;
      logic [31:0] flush_after;
      logic [31:0] status;
      real request_time;
      real ack_time;
      real released_time;
      real low_time;
      real again_time;
      real stop_time;
      string ack_state;
      int request_position;
      string stop_phase;
      string registers;
      int bin_count;

      event_close();
      wait_position(late(1150), late(1400));
      segment_before = model.segment;
      rises_before = ack_rises;
      reg_read(FLUSH_COUNT, flush_before);
      #(real'(rng.range(0, 8000)) / 1000.0);
      note("core_stop_req");
      request_time = $realtime;
      request_position = frame_position;
      core_stop_req = 1;
      window_errors_allowed = 1;
      model.mark_end();
      wait_ack(1, 2400, "after the stop request");
      ack_time = $realtime;
      #(real'(rng.range(0, 8000)) / 1000.0);
      stop_phase = clock_phase(core_clk, core_last_edge, core_period);
      core_hold = 1;
      #(real'(rng.range(1000, 3000)));

      core_resume_delay = real'(rng.range(0, 8000)) / 1000.0;
      core_hold = 0;
      wait_core_cycles(rng.range(3, 20));
      #1;
      note("core_stop_req released and raised again");
      released_time = $realtime;
      core_stop_req = 0;
      // the FIFO stays full from the first stop into the second
      model.mute();
      low_cycles = rng.range(2, 3);
      wait_core_cycles(low_cycles);
      #1;
      ack_state = "still high";
      if (core_stop_ack !== 1'b1) ack_state = "already low";
      core_stop_req = 1;
      wait_ack(0, 120, "after a restart with the request raised again");
      low_time = $realtime;
      wait_ack(1, 2400, "for the stop requested again during a restart");
      again_time = $realtime;
      if (ack_rises != rises_before + 2) fail("core_stop_ack did not rise once for each stop");
      if (fus_valid !== 1'b0) fail("fus_valid is high when core_stop_ack rises");
      expect_error(trace_address(rng.range(0, 3), rng.range(0, BINS - 1)), 0, 3'd2, 3,
                   "window read during a stop requested again");
      expect_error(COMMAND, 1, 3'd2, 3, "APPLY during a stop requested again");
      reg_read(STATUS, status);
      if (!status[WINDOW_CLOSED]) fail("STATUS.WINDOW_CLOSED is 0 during a stop requested again");

      #(real'(rng.range(0, 8000)) / 1000.0);
      core_hold = 1;
      stop_time = $realtime;
      #(real'(rng.range(1000, 3000)));
      core_resume_delay = real'(rng.range(0, 8000)) / 1000.0;
      core_hold = 0;
      wait_core_cycles(rng.range(3, 20));
      #1;
      markers_before = markers;
      release_markers = markers;
      grace_until_edge = adc_edges + RESTART_GRACE;
      grace_marker = 0;
      note("core_stop_req released");
      model.unmute(restart_loss(0));
      core_stop_req = 0;
      wait_ack(0, 600, "after the second restart");
      repeat (6) @(posedge hclk);
      window_errors_allowed = 0;

      // the first restart ends the segment, the second finds none to end
      repeat (80) @(posedge hclk);
      reg_read(FLUSH_COUNT, flush_after);
      if (flush_after - flush_before != 1)
        fail($sformatf("FLUSH_COUNT advanced by %0d across a stop requested again during its restart, expected 1",
                       flush_after - flush_before));
      check_after_restart("after a stop requested again", registers, bin_count);

      event_open($sformatf("core stop at %0.1f ns (frame sample %0d), acknowledged after %0.1f ns; core_clk stopped at %s; request released and raised again %0d core cycles later with core_stop_ack %s; core_stop_ack fell %0.0f ns after the release and rose again %0.0f ns later; second stop held %0.1f ns; %s read back unchanged, %0d state bins read back unchanged",
                           request_time, request_position, ack_time - request_time, stop_phase, low_cycles,
                           ack_state, low_time - released_time, again_time - low_time,
                           $realtime - stop_time, registers, bin_count),
                 segment_before, markers_before);
      wait (adc_edges > grace_until_edge);
      if (grace_marker && markers_before == release_markers) begin
        markers_before++;
        event_markers = markers_before;
      end
      wait (markers >= markers_before + 2);
      if (scoreboard.last_segment <= segment_before)
        fail("no output from the new segment by the second frame marker after a stop requested again");
      expect_complete_after(segment_before, 2, "a stop requested again");
      wait_markers(1);
    endtask

    static task automatic test_stop();
      int bin_list [$];
      settings_t settings;
      string events;
      default_return();
      ready_percent = 70;
      settings = random_settings(1, 2);
      settings.enable = partial_bands(0);
      bring_up(settings, 1, 2, 100);
      note($sformatf("BAND_ENABLE %h through the stops", settings.enable));
      set_irq_enable(3'b010);
      traffic_start();
      fork
        while (traffic_on) begin
          int length;
          #(real'(rng.range(5000, 15000)));
          length = rng.range(20, 600);
          if (!consumer_held) stall_cycles = length;
        end
      join_none
      wait_markers(1);

      // +events=restarts or +events=withdrawn splits the events over two runs
      if (!$value$plusargs("events=%s", events)) events = "all";
      if (events != "all" && events != "restarts" && events != "withdrawn") fail($sformatf("unknown events %s", events));
      if (events != "withdrawn") begin
        adc_vanish();
        core_stop_cycle(STOP_PLAIN, 0);
        adc_vanish();
        ready_percent = 100;
        core_stop_cycle(STOP_PLAIN, 1);
        ready_percent = 70;
        core_stop_cycle(STOP_CORE_RESET, 0);
        core_stop_cycle(STOP_BUS_RESET, 0);
        core_stop_cycle(STOP_BOTH_RESETS, 0);
      end
      if (events != "restarts") begin
        core_stop_cycle(STOP_CLOCK_RUNNING, 0);
        core_stop_cycle(STOP_IN_CLEAR, 0);

        // withdrawn requests, with the bus free so that the drain timing is the core's own
        event_close();
        traffic_paused = 1;
        wait (ahb_served == ahb_issued);
        withdrawn_stop(WITHDRAW_EARLY);
        withdrawn_stop(WITHDRAW_APPLY);
        withdrawn_stop(WITHDRAW_WINDOW);
        withdrawn_stop(WITHDRAW_REFUSED);
        withdrawn_stop(WITHDRAW_DRAIN_END);
        withdrawn_stop(WITHDRAW_AT_ACK);
        stop_raised_again();
        withdrawn_stop(WITHDRAW_BEFORE_ACK);
      end
      event_close();
      traffic_paused = 0;
      traffic_stop();
      if (events != "withdrawn") restart_sweep();
      stop_and_drain();
      check_registers("after the stops");
      add_random_bins(bin_list, 24);
      check_state(bin_list, "after the stops");
    endtask

    // With core_clk running, the windows open at most REOPEN_HCLK hclk cycles
    // after core_rst_n rises, and reads before that are refused at once.
    static task automatic reopen_after_reset();
      ahb_result_t result;
      int word;
      reopen_from = $realtime;
      word = 16 * loaded_sets[0];
      reopen_refused = 0;
      for (int attempt = 0; attempt < 40; attempt++) begin
        reopen_issued = $realtime;
        ahb_transfer(replica_address(2, word), 0, 32'h0, 3'd2, result);
        // reported here, because Verilator 5.046 loses the count on the way out of the loop
        if (!result.error) begin
          note($sformatf("windows open after a core reset: %0d reads refused, the one issued %0.1f hclk cycles after the release served",
                         reopen_refused, (reopen_issued - reopen_from) / HCLK_PERIOD));
          break;
        end
        refused_at_once(result, 0, "replica read straight after a core reset");
        if (reopen_issued > reopen_from + REOPEN_HCLK * HCLK_PERIOD)
          fail($sformatf("replica read refused %0.0f ns after core_rst_n rose", reopen_issued - reopen_from));
        reopen_refused = attempt + 1;
      end
      if (result.error) fail("replica read still refused after 40 tries following a core reset");
      if (result.data !== {16'h0, model.replica[2][word]})
        fail($sformatf("replica 2 word %0d reads %h after a core reset, model %h", word, result.data, model.replica[2][word]));
    endtask

    static task automatic test_resets();
      string events;
      ahb_result_t result;
      int command_delay;
      settings_t next_settings;
      logic [31:0] value;
      int bin_list [$];
      int segment_before;

      default_return();
      ready_percent = 80;
      next_settings = random_settings(3, 5);
      next_settings.enable = partial_bands(0);
      bring_up(next_settings, 3, 5, 100);
      // probe set 0 is what the reset values select
      load_probe_set(0, 100);
      wait_markers(1);

      // +events=first or +events=second splits the resets over two runs
      if (!$value$plusargs("events=%s", events)) events = "all";
      if (events != "all" && events != "first" && events != "second") fail($sformatf("unknown events %s", events));
      if (events != "second") begin
        // core reset alone at its minimum length; staged registers differ from the applied copy
        next_settings = random_settings(4, 5);
        next_settings.enable = partial_bands(5);
        write_settings(next_settings);
        wait_position(late(1150), late(1400));
        segment_before = model.segment;
        note("core reset");
        core_reset(RESET_PERIODS * core_period);
        first_cycle_read(trace_address(0, 3), result);
        if (!result.error && !trace_plausible(0, 3, result.data, 0))
          fail("window read in the first cycle after a core reset returns a wrong word");
        reg_expect(ID_REGISTER, ID_VALUE, "first register read after a core reset");
        wait_status(CORE_READY, 1, 2000, "core reset");
        resolve_unseen("core reset");
        check_registers("after a core reset");
        expect_complete_after(segment_before, 3, "a core reset");

        // STATE_CLEAR in the first cycles after a core reset: the command is
        // refused while the bus side still sees the core in reset, and once taken
        // it must clear the state although the core is still reloading. The bus
        // side learns of the reset two hclk cycles late, and a command taken in
        // those cycles answers OKAY but is lost, so the first try waits for them
        // unless +command_delay says otherwise.
        if (!$value$plusargs("command_delay=%d", command_delay)) command_delay = 2;
        for (int attempt = 0; attempt < 4; attempt++) begin
          int refused;
          wait_position(late(1150), late(1400));
          segment_before = model.segment;
          note("STATE_CLEAR straight after a core reset");
          core_reset(RESET_PERIODS * core_period);
          repeat (command_delay + attempt) @(posedge hclk);
          refused = 0;
          forever begin
            ahb_transfer(COMMAND, 1, 32'h2, 3'd2, result);
            if (!result.error) break;
            if (++refused > 40) fail("STATE_CLEAR refused for 40 transfers after a core reset");
          end
          model.state_clear();
          wait_status(CLEAR_BUSY, 0, 4000, "STATE_CLEAR after a core reset");
          wait_status(CORE_READY, 1, 2000, "STATE_CLEAR after a core reset");
          // the clear overwrote whatever the reset left unseen
          if (scoreboard.open != null) scoreboard.forget_open(scoreboard.open.emitted);
          open_bins = -1;
          expect_complete_after(segment_before, 3, "STATE_CLEAR after a core reset");
        end

        // a long core reset: no port takes a transfer meanwhile
        wait_position(late(1150), late(1400));
        segment_before = model.segment;
        note("long core reset");
        model.core_reset(applied);
        core_rst_n = 0;
        core_reset_seen = 1;
        repeat (8) @(posedge hclk);
        expect_error(state_address(0, 7), 0, 3'd2, 3, "window read during a core reset");
        expect_error(COMMAND, 1, 3'd2, 3, "APPLY during a core reset");
        check_timeout_bit(0, "ERRORs during a core reset");
        reg_expect(CTRL, {31'h0, run_bit}, "CTRL during a core reset");
        wait_status(CORE_READY, 0, 100, "core reset");
        #1000;
        core_rst_n = 1;
        reopen_after_reset();
        wait_status(CORE_READY, 1, 2000, "core reset");
        resolve_unseen("long core reset");
        expect_complete_after(segment_before, 3, "a long core reset");

        // core reset inside an APPLY transfer: the core reloads the new applied copy
        wait_position(late(1150), late(1400));
        segment_before = model.segment;
        note("core reset during APPLY");
        apply_settings();
        wait_core_cycles(rng.range(0, 6));
        core_reset(RESET_PERIODS * core_period);
        wait_status(CORE_READY, 1, 2000, "core reset during APPLY");
        wait_status(APPLY_BUSY, 0, 2000, "core reset during APPLY");
        resolve_unseen("core reset during APPLY");
        expect_complete_after(segment_before, 3, "a core reset during APPLY");

        // adc reset alone, then a frame marker soon after the gap word
        wait_position(late(1150), late(1400));
        segment_before = model.segment;
        note("adc reset");
        adc_reset(RESET_PERIODS * adc_nominal_period);
        first_cycle_read(replica_address(1, 16 * loaded_sets[0]), result);
        if (result.error || result.data !== {16'h0, model.replica[1][16 * loaded_sets[0]]})
          fail("replica word lost or window refused after an adc reset");
        repeat (40) @(posedge adc_clk);
        stimulus.force_marker = 1;
        expect_complete_after(segment_before, 3, "an adc reset");
        check_registers("after an adc reset");
      end
      if (events == "first") begin
        stop_and_drain();
        clock_loss_resets();
        return;
      end

      // all three together at their minimum lengths
      wait_position(late(1150), late(1400));
      segment_before = model.segment;
      note("all three resets");
      model.core_reset(reset_settings());
      fork
        bus_reset(RESET_PERIODS * HCLK_PERIOD);
        adc_reset(RESET_PERIODS * adc_nominal_period);
        begin
          core_rst_n = 0;
          core_reset_seen = 1;
          #(RESET_PERIODS * core_period);
          core_rst_n = 1;
        end
      join
      model.set_run(0);
      run_bit = 0;
      first_cycle_read(CTRL, result);
      if (result.error || result.data !== 32'h0) fail("CTRL not cleared by a bus reset");
      check_registers("after all resets");
      wait_status(CORE_READY, 1, 2000, "all resets");
      resolve_unseen("all resets");
      for (int k = 0; k < BANDS; k++) begin
        reg_read(replica_address(k, 16 * loaded_sets[1] + 2), value);
        if (value !== {16'h0, model.replica[k][16 * loaded_sets[1] + 2]}) fail("replica RAM lost in a reset");
      end
      next_settings = random_settings(3, 4);
      next_settings.enable = partial_bands(9);
      write_settings(next_settings);
      apply_settings();
      wait_status(APPLY_BUSY, 0, 2000, "APPLY after all resets");
      start_run();
      expect_complete_after(segment_before, 3, "all resets");

      // bus reset alone: the core keeps running without a flush
      wait_position(late(1150), late(1400));
      segment_before = model.segment;
      next_settings = applied;
      note("bus reset");
      fork
        bus_reset(RESET_PERIODS * HCLK_PERIOD);
        begin
          // a write presented while the bus is in reset must not be taken
          @(negedge hclk);
          ahb_hsel = 1'b1;
          ahb_haddr = BAND_OFFSET0;
          ahb_htrans = 2'b10;
          ahb_hwrite = 1'b1;
          @(posedge hclk);
          #1;
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
          ahb_hwdata = 32'h55;
        end
      join
      first_cycle_read(ID_REGISTER, result);
      if (result.error || result.data !== ID_VALUE) fail("first read after a bus reset does not return ID");
      check_registers("after a bus reset");
      begin
        int complete_before;
        longint words_before;
        complete_before = scoreboard.complete_pulses;
        words_before = scoreboard.words;
        wait_markers(2);
        if (scoreboard.complete_pulses == complete_before || scoreboard.last_complete_segment != segment_before)
          fail($sformatf("the fused stream did not run on through a bus reset (%0d words in the two frames after it)",
                         scoreboard.words - words_before));
      end

      // The bus reset also reset the applied copy, so a core reset now loads
      // the reset values and fuses all four bands.
      wait_position(late(1150), late(1400));
      segment_before = model.segment;
      note("core reset after a bus reset");
      core_reset(RESET_PERIODS * core_period);
      wait_status(CORE_READY, 1, 2000, "core reset after a bus reset");
      resolve_unseen("core reset after a bus reset");
      check_registers("after a core reset following a bus reset");
      expect_complete_after(segment_before, 3, "a core reset after a bus reset");
      write_settings(next_settings);
      apply_settings();
      reg_write(CTRL, 32'h1);
      run_bit = 1;

      // core and bus resets alone again, with window reads in flight
      expect_complete_after(model.segment - 1, 3, "the APPLY after the bus reset");
      window_errors_allowed = 1;
      traffic_start();
      wait_position(late(1150), late(1400));
      segment_before = model.segment;
      #(real'(rng.range(0, 2000)));
      note("core reset under window traffic");
      core_reset(RESET_PERIODS * core_period);
      wait_status(CORE_READY, 1, 2000, "core reset under window traffic");
      resolve_unseen("core reset under window traffic");
      expect_complete_after(segment_before, 3, "a core reset under window traffic");

      wait_position(late(1150), late(1400));
      segment_before = model.segment;
      next_settings = applied;
      #(real'(rng.range(0, 2000)));
      note("bus reset under window traffic");
      bus_reset(RESET_PERIODS * HCLK_PERIOD);
      check_registers("after a bus reset under window traffic");
      wait_more_complete(1, 2, "after a bus reset under window traffic");
      if (scoreboard.last_complete_segment != segment_before) fail("a bus reset under window traffic ended the segment");
      traffic_stop();
      window_errors_allowed = 0;
      write_settings(next_settings);
      apply_settings();

      stop_and_drain();
      add_random_bins(bin_list, 16);
      check_state(bin_list, "after the resets");
      clock_loss_resets();
    endtask

    // core_clk stops without the stop handshake while RUN is 0, and the core
    // never answers. Core and bus resets end the waits, alone and together, and
    // a register read follows in the first hclk cycle after each reset.
    static task automatic clock_loss_resets();
      ahb_result_t result;
      int band;
      int word;
      int cycle;

      band = fault_rng.range(0, BANDS - 1);
      word = 16 * loaded_sets[0] + fault_rng.range(0, TAPS - 1);
      reg_write(IRQ_STATUS, 32'hf);
      set_irq_enable(4'b1000);
      note("core_clk stopped without the stop handshake");
      stop_core_clock();

      // A core reset in the 511th counted cycle of a COMMAND wait ends it
      // early. One in the 512th meets the time-out, which still sets the bit.
      for (int late = 0; late < 2; late++) begin
        hold_transfer();
        transfer_at(COMMAND, 1, 32'h1, AT_CORE_RESET, 511 + late, cycle_offset(), result);
        if (late) begin
          check_timeout(result, COMMAND_TIMEOUT_WAITS, "APPLY with a core reset in the 512th counted cycle");
          check_timeout_bit(1, "APPLY with a core reset in the 512th counted cycle");
          reg_write(IRQ_STATUS, 32'h8);
        end
        else begin
          check_early_error(result, 511, "APPLY with a core reset in the 511th counted cycle");
          check_timeout_bit(0, "APPLY with a core reset in the 511th counted cycle");
        end
        repeat (8) @(posedge hclk);
        leave_core_reset();
      end

      // the same for a window read, whose count starts a cycle later
      for (int late = 0; late < 2; late++) begin
        transfer_at(replica_address(band, word), 0, 32'h0, AT_CORE_RESET, 512 + late, cycle_offset(), result);
        if (late) begin
          check_timeout(result, WINDOW_TIMEOUT_WAITS, "replica read with a core reset in the 512th counted cycle");
          check_timeout_bit(1, "replica read with a core reset in the 512th counted cycle");
        end
        else begin
          check_early_error(result, 512, "replica read with a core reset in the 511th counted cycle");
          check_timeout_bit(0, "replica read with a core reset in the 511th counted cycle");
        end
        repeat (8) @(posedge hclk);
        leave_core_reset();
      end

      // the core reset alone leaves CORE_TIMEOUT and its enable
      note("core reset with CORE_TIMEOUT set");
      core_reset(RESET_PERIODS * core_period);
      first_cycle_read(IRQ_STATUS, result);
      if (result.error || !result.data[IRQ_CORE_TIMEOUT])
        fail($sformatf("IRQ_STATUS reads %h in the first cycle after a core reset, CORE_TIMEOUT lost", result.data));
      reg_expect(IRQ_ENABLE, 32'h8, "IRQ_ENABLE after a core reset");
      if (irq !== 1'b1) fail("irq fell in a core reset with CORE_TIMEOUT set and enabled");

      // the window stays closed while the core waits in reset for core_clk
      repeat (rng.range(8, 40)) @(posedge hclk);
      expect_error(replica_address(band, word), 0, 3'd2, 2, "replica read after a core reset with core_clk stopped");
      expect_error(COMMAND, 1, 3'd2, 3, "APPLY after a core reset with core_clk stopped");
      reg_read(STATUS, result.data);
      if (result.data[APPLY_BUSY] || result.data[CORE_READY])
        fail($sformatf("STATUS reads %h after a core reset with core_clk stopped", result.data));
      leave_core_reset();

      // the bus reset alone in the middle of a window wait clears both
      repeat (8) @(posedge hclk);
      cycle = fault_rng.range(40, 480);
      note($sformatf("bus reset in data cycle %0d of a replica read with CORE_TIMEOUT set", cycle));
      transfer_at(replica_address(band, word), 0, 32'h0, AT_BUS_RESET, cycle, cycle_offset(), result);
      first_cycle_read(IRQ_STATUS, result);
      if (result.error || result.data !== 32'h0)
        fail($sformatf("IRQ_STATUS reads %h in the first cycle after a bus reset in a wait, expected 0", result.data));
      if (result.waits > 3) fail($sformatf("first read after a bus reset took %0d wait states", result.waits));
      reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a bus reset in a wait");
      if (irq !== 1'b0) fail("irq high after a bus reset");

      // CORE_TIMEOUT set again, then core and bus reset together at their
      // minimum lengths in the middle of a COMMAND wait
      set_irq_enable(4'b1000);
      ahb_transfer(replica_address(band, word), 0, 32'h0, 3'd2, result);
      check_timeout(result, WINDOW_TIMEOUT_WAITS, "replica read after a bus reset with core_clk stopped");
      hold_transfer();
      cycle = fault_rng.range(40, 480);
      note($sformatf("core and bus reset in data cycle %0d of an APPLY wait with CORE_TIMEOUT set", cycle));
      transfer_at(COMMAND, 1, 32'h1, AT_BOTH_RESETS, cycle, cycle_offset(), result);
      model.set_run(0);
      run_bit = 0;
      first_cycle_read(IRQ_STATUS, result);
      if (result.error || result.data !== 32'h0)
        fail($sformatf("IRQ_STATUS reads %h in the first cycle after both resets, expected 0", result.data));
      if (result.waits > 3) fail($sformatf("first read after both resets took %0d wait states", result.waits));
      reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after both resets");
      reg_expect(CTRL, 32'h0, "CTRL after both resets");
      if (irq !== 1'b0) fail("irq high after both resets");

      note("core_clk runs again");
      run_core_clock();
      wait_status(CORE_READY, 1, 2000, "core_clk back after the time-outs");
      wait_status(APPLY_BUSY, 0, 200, "core_clk back after the time-outs");
      reg_expect(replica_address(band, word), {16'h0, model.replica[band][word]}, "replica read after core_clk returned");
      check_timeout_bit(0, "core_clk restart after the resets");
      check_registers("after the time-outs and resets");
    endtask

    // A core reset falls within the core cycle after an edge, 0.3 ns after it
    // and 0.433 ns before the next one.
    static function real reset_phase();
      return real'(rng.range(300, $rtoi(core_period * 1000.0 + 0.5) - 433)) / 1000.0;
    endfunction

    // Resets swept over the cycles of an APPLY transfer and of a state window write
    static task automatic test_sweep();
      ahb_result_t result;
      logic [31:0] value;
      int bin_list [$];
      int answered [3];

      default_return();
      ready_percent = 90;
      power_on();
      wait_status(CORE_READY, 1, 4000, "bring-up");
      load_probe_set(6, 100);
      load_probe_set(7, 100);
      write_settings(make_settings(10, 20, 30, 40, 6, 7, 2, 3));
      apply_settings();
      clear_state();
      model.settle_clear();

      answered = '{0, 0, 0};
      for (int delay = 0; delay < 24; delay++)
        for (int which = 0; which < 2; which++) begin
          settings_t settings;
          settings = random_settings(6, 7);
          settings.enable = partial_bands(delay);
          write_settings(settings);
          fork
            begin
              ahb_result_t apply_result;
              ahb_transfer(COMMAND, 1, 32'h1, 3'd2, apply_result);
              if (!apply_result.error) begin
                applied = staged;
                model.apply(staged);
              end
              answered[apply_result.interrupted ? 2 : apply_result.error ? 1 : 0]++;
            end
            begin
              @(posedge hclk iff ahb_htrans == 2'b10);
              if (which == 0) begin
                wait_core_cycles(delay);
                #(reset_phase());
                core_reset(RESET_PERIODS * core_period);
              end
              else begin
                repeat (delay) @(posedge hclk);
                #(real'(rng.range(300, 16300)) / 1000.0);
                bus_reset(RESET_PERIODS * HCLK_PERIOD);
              end
            end
          join
          first_cycle_read(which == 0 ? STATUS : ID_REGISTER, result);
          if (which == 1 && (result.error || result.data !== ID_VALUE))
            fail($sformatf("first read after a bus reset %0d cycles into APPLY", delay));
          wait_status(CORE_READY, 1, 2000, "reset during APPLY");
          wait_status(APPLY_BUSY, 0, 2000, "reset during APPLY");
          check_registers(which == 1 ? "after a bus reset during APPLY" : "after a core reset during APPLY");
        end
      note($sformatf("APPLY under a core or a bus reset in each of 24 cycles: %0d OKAY, %0d ERROR, %0d cut by the bus reset",
                     answered[0], answered[1], answered[2]));

      answered = '{0, 0, 0};
      for (int delay = 0; delay < 24; delay++)
        for (int which = 0; which < 2; which++) begin
          int bin;
          logic [63:0] old_value;
          logic [63:0] new_value;
          logic [63:0] read_back;
          bit error;
          ahb_result_t low_result;
          ahb_result_t high_result;
          bin = rng.range(0, BINS - 1);
          old_value = model.state_lo[bin];
          new_value = {rng.next()};
          ahb_transfer(state_address(0, bin), 1, new_value[31:0], 3'd2, low_result);
          fork
            ahb_transfer(state_address(0, bin) + 16'd4, 1, new_value[63:32], 3'd2, high_result);
            begin
              @(posedge hclk iff ahb_htrans == 2'b10);
              if (which == 0) begin
                wait_core_cycles(delay);
                #(reset_phase());
                core_reset(RESET_PERIODS * core_period);
              end
              else begin
                repeat (delay) @(posedge hclk);
                #(real'(rng.range(300, 16300)) / 1000.0);
                bus_reset(RESET_PERIODS * HCLK_PERIOD);
              end
            end
          join
          wait_status(CORE_READY, 1, 2000, "reset during a window write");
          state_read(0, bin, read_back, error);
          if (error) fail("state read after a reset answered ERROR");
          if (read_back !== old_value && read_back !== new_value)
            fail($sformatf("state_lo bin %0d torn by a %s reset %0d cycles into the write: %h, old %h, new %h",
                           bin, which ? "bus" : "core", delay, read_back, old_value, new_value));
          if (!high_result.error && !high_result.interrupted && read_back !== new_value)
            fail($sformatf("state_lo bin %0d: window write answered OKAY but did not land", bin));
          model.state_write(0, bin, read_back);
          answered[read_back === new_value && read_back !== old_value ? 0 : 1]++;
          if (which == 1) begin
            write_settings(make_settings(10, 20, 30, 40, 6, 7, 2, 3));
            apply_settings();
          end
        end

      note($sformatf("state window write under a core or a bus reset in each of 24 cycles: %0d landed whole, %0d left the word untouched",
                     answered[0], answered[1]));

      // core and bus resets in each cycle of a replica window read: the read
      // answers ERROR or the right word, and the next read is right
      answered = '{0, 0, 0};
      for (int delay = 0; delay < 24; delay++)
        for (int which = 0; which < 2; which++) begin
          int band;
          int word;
          ahb_result_t read_result;
          band = rng.range(0, BANDS - 1);
          word = 16 * loaded_sets[rng.range(0, loaded_sets.size() - 1)] + rng.range(0, TAPS - 1);
          fork
            ahb_transfer(replica_address(band, word), 0, 32'h0, 3'd2, read_result);
            begin
              @(posedge hclk iff ahb_htrans == 2'b10);
              if (which == 0) begin
                wait_core_cycles(delay);
                #(reset_phase());
                core_reset(RESET_PERIODS * core_period);
              end
              else begin
                repeat (delay) @(posedge hclk);
                #(real'(rng.range(300, 16300)) / 1000.0);
                bus_reset(RESET_PERIODS * HCLK_PERIOD);
              end
            end
          join
          if (!read_result.error && !read_result.interrupted && read_result.data !== {16'h0, model.replica[band][word]})
            fail($sformatf("replica %0d word %0d reads %h across a %s reset %0d cycles in, model %h", band, word,
                           read_result.data, which ? "bus" : "core", delay, model.replica[band][word]));
          answered[read_result.interrupted ? 2 : read_result.error ? 1 : 0]++;
          wait_status(CORE_READY, 1, 2000, "reset during a replica read");
          reg_expect(replica_address(band, word), {16'h0, model.replica[band][word]}, "replica read after a reset");
          if (which == 1) begin
            write_settings(make_settings(10, 20, 30, 40, 6, 7, 2, 3));
            apply_settings();
          end
        end

      note($sformatf("replica window read under a core or a bus reset in each of 24 cycles: %0d right word, %0d ERROR, %0d cut by the bus reset",
                     answered[0], answered[1], answered[2]));

      // adc reset in each core cycle of a FIFO word's way to the read side
      write_settings(make_settings(3, 60, 9, 200, 6, 7, 2, 3));
      apply_settings();
      wait_status(APPLY_BUSY, 0, 2000, "APPLY before the adc resets");
      start_run();
      wait_markers(1);
      for (int phase = short_run ? seed % 2 : 0; phase < 8; phase += short_run ? 2 : 1) begin
        int segment_before;
        wait_position(late(1150), late(1400));
        segment_before = model.segment;
        @(posedge adc_clk);
        #(core_period * phase + 1.0);
        note($sformatf("adc reset %0d core cycles after a rising edge of adc_clk", phase));
        adc_reset(RESET_PERIODS * adc_nominal_period);
        expect_complete_after(segment_before, 3, "an adc reset");
      end
      reset_gaps();
      adc_reset_markers();
      stop_and_drain();
      add_random_bins(bin_list, 8);
      check_state(bin_list, "after the sweep");
    endtask

    // Core and bus resets at their minimum lengths, g ns apart in either
    // order, at a random phase of hclk. Resets that are never low together
    // leave CTRL.RUN at 1, and overlapping ones clear it. The applied copy
    // holds the reset values, so the core reloads the same configuration
    // whichever reset comes first. Each pair falls well before the next
    // marker, because a core reset holds the adc side until adc_clk has
    // proved itself again.
    static task automatic reset_gaps();
      int cleared;
      int kept;
      load_probe_set(0, 100);
      write_settings(reset_settings());
      apply_settings();
      wait_status(APPLY_BUSY, 0, 2000, "APPLY of the reset values");
      if (!run_bit) start_run();
      cleared = 0;
      kept = 0;
      for (int order = 0; order < 2; order++)
        for (int step = 0; step < 26; step++) begin
          real gap;
          real first_length;
          bit overlap;
          logic [31:0] value;
          gap = -8.0 + 2.7 * real'(step);
          first_length = order == 0 ? RESET_PERIODS * core_period : RESET_PERIODS * HCLK_PERIOD;
          overlap = gap < 0.0;
          wait_position(300, late(1500));
          @(posedge hclk);
          #(real'(rng.range(0, 16000)) / 1000.0);
          fork
            if (order == 0) core_reset(RESET_PERIODS * core_period);
            else bus_reset(RESET_PERIODS * HCLK_PERIOD);
            begin
              #(first_length + gap);
              if (order == 0) bus_reset(RESET_PERIODS * HCLK_PERIOD);
              else core_reset(RESET_PERIODS * core_period);
            end
          join
          if (overlap) begin
            model.set_run(0);
            run_bit = 0;
          end
          wait_status(CORE_READY, 1, 2000, "core and bus resets apart");
          resolve_unseen("core and bus resets apart");
          reg_read(CTRL, value);
          if (value !== {31'h0, run_bit}) begin
            string first;
            string second;
            first = order ? "bus" : "core";
            second = order ? "core" : "bus";
            if (overlap)
              fail($sformatf("CTRL reads %h after a %s reset and a %s reset that fell %0.1f ns before the first rose, expected %h",
                             value, first, second, -gap, run_bit));
            else
              fail($sformatf("CTRL reads %h after a %s reset and a %s reset that fell %0.1f ns after the first rose, expected %h",
                             value, first, second, gap, run_bit));
          end
          if (overlap) begin
            cleared++;
            set_run(1);
          end
          else kept++;
        end
      note($sformatf("core and bus resets 8 ns overlapping to 59.5 ns apart, in both orders: RUN kept by %0d, cleared by %0d overlapping",
                     kept, cleared));
    endtask

    // An adc reset of two to three adc_clk periods, released k adc_clk rises
    // before a frame marker's sampling edge (k = 0 is the last rise in the
    // reset). The first word written afterwards is the sample of the third
    // rise, so a marker from k = 3 starts the segment, and an earlier one is
    // lost, for a later marker to start it. No adc reset may raise the
    // clock-loss hold. The markers kept come first.
    static task automatic adc_reset_markers();
      ahb_result_t result;
      write_settings(make_settings(1, 3, 0, 2, 6, 7, 2, 3));
      wait_position(700, 1000);
      apply_settings();
      wait_markers(2);
      reg_write(IRQ_STATUS, 32'h2);
      for (int step = 0; step < 24; step++) begin
        int k;
        int segment_before;
        longint markers_before;
        real fall_phase;
        real release_phase;
        bit hold_seen;
        bit kept;
        logic [31:0] value;
        string problems;

        k = (step + 3) % 24;
        kept = k > ADC_RESET_LOST;
        wait_position(300, late(1400));
        segment_before = model.segment;
        fall_phase = real'(rng.range(2000, 14000)) / 1000.0;
        release_phase = fall_phase + real'(rng.range(0, 12000)) / 1000.0;
        @(posedge adc_clk);
        #(fall_phase);
        adc_rst_n = 0;
        model.mute();
        fork
          begin
            repeat (k + 1) @(posedge adc_clk);
            #1;
            stimulus.force_marker = 1;
          end
          begin
            repeat (RESET_PERIODS) @(posedge adc_clk);
            #(release_phase);
            adc_rst_n = 1;
            model.unmute(ADC_RESET_LOST);
          end
        join

        hold_seen = 0;
        repeat (24) begin
          reg_read(STATUS, value);
          if (value[ADC_HOLD]) hold_seen = 1;
        end
        if (!kept) begin
          repeat (40) @(posedge adc_clk);
          #1;
          stimulus.force_marker = 1;
          @(posedge adc_clk);
          #1;
        end
        markers_before = markers;
        wait (first_word_segment > segment_before || markers > markers_before);
        problems = "";
        if (scoreboard.last_segment <= segment_before)
          problems = kept ? " the marker did not start the segment;" : " the marker 40 rises later did not start the segment;";
        if (hold_seen) problems = {problems, " STATUS.ADC_HOLD rose;"};
        reg_read(IRQ_STATUS, value);
        if (value[IRQ_ADC_LOSS]) problems = {problems, " IRQ_STATUS.ADC_LOSS set;"};
        if (problems != "")
          fail($sformatf("adc reset of %0.2f adc_clk periods released %0d rises before a frame marker:%s",
                         RESET_PERIODS + (release_phase - fall_phase) / adc_nominal_period, k, problems));
      end
      note("adc resets released 0 to 23 rises before a marker: the marker starts the segment from 3 on, no hold, no ADC_LOSS");
    endtask

    // Each band faded in turn, then dark periods
    static task automatic test_bands();
      real amplitude;
      real ideal;
      int bin_list [$];

      stimulus.gain_re = '{60, 34, -30, 20};
      stimulus.gain_im = '{0, 40, 30, -26};
      stimulus.noise = 2;
      stimulus.add_reflector(60, 12.0, 0.4, 0.15);
      stimulus.add_reflector(220, 10.0, 2.0, -0.1);
      stimulus.add_reflector(390, 14.0, -1.2, 0.05);
      foreach (stimulus.reflector_bin[r])
        for (int bin = stimulus.reflector_bin[r] - 1; bin <= stimulus.reflector_bin[r] + 2; bin++) watch_bin[bin] = 1;
      watch_amplitude = 1;
      ready_percent = 90;
      bring_up(make_settings(0, 16, 32, 48, 5, 5, 1, 2), 5, 5, 60);
      wait_markers(short_run ? 4 : 6);
      note($sformatf("all bands: amplitude %0.0f, settled value %0.0f", last_amplitude(), last_ideal()));

      // Loss bound: with band z at zero the loop settles at sqrt(f G' / 2) of
      // the three bands left. We require half of the f = 1 value, which leaves
      // room for a loop that has not settled again within two pulses.
      for (int k = 0; k < BANDS; k++) begin
        if (short_run && k % 2 == 1) continue;
        stimulus.band_on[k] = 0;
        wait_markers(2);
        amplitude = last_amplitude();
        ideal = last_ideal();
        note($sformatf("band %0d held at zero: amplitude %0.0f, settled value %0.0f", k, amplitude, ideal));
        if (amplitude < 0.5 * ideal)
          fail($sformatf("band %0d at zero: fused amplitude %0.0f below half of %0.0f", k, amplitude, ideal));
        stimulus.band_on[k] = 1;
      end

      // dark without a clear: the phasors are kept
      for (int k = 0; k < BANDS; k++) stimulus.band_on[k] = 0;
      stimulus.noise = 0;
      wait_markers(2);
      if (last_amplitude() != 0.0) fail("fused output is not zero in the dark");
      for (int k = 0; k < BANDS; k++) stimulus.band_on[k] = 1;
      stimulus.noise = 2;
      wait_markers(2);
      amplitude = last_amplitude();
      ideal = last_ideal();
      note($sformatf("light after dark: amplitude %0.0f, settled value %0.0f", amplitude, ideal));
      if (amplitude < 0.5 * ideal) fail("fused output did not recover after a dark period");

      // STATE_CLEAR, then dark: the first light pulse is summed unrotated and
      // seeds p, the pulses after it turn the phasors, and by the third the
      // loop must be back at half of the settled value.
      for (int k = 0; k < BANDS; k++) stimulus.band_on[k] = 0;
      stimulus.noise = 0;
      wait_position(late(1150), late(1400));
      clear_state();
      wait_markers(3);
      if (last_amplitude() != 0.0) fail("fused output is not zero in the dark after STATE_CLEAR");
      for (int k = 0; k < BANDS; k++) stimulus.band_on[k] = 1;
      stimulus.noise = 2;
      wait_markers(2);
      note($sformatf("first light after STATE_CLEAR and dark: amplitude %0.0f, settled value %0.0f",
                     last_amplitude(), last_ideal()));
      if (last_amplitude() <= 0.0) fail("fused output stays zero when light returns after STATE_CLEAR");
      wait_markers(2);
      amplitude = last_amplitude();
      ideal = last_ideal();
      note($sformatf("third light pulse after STATE_CLEAR and dark: amplitude %0.0f, settled value %0.0f",
                     amplitude, ideal));
      if (amplitude < 0.5 * ideal) fail("fused output did not recover after STATE_CLEAR and a dark period");
      band_enable_steps();
      all_zero_rule();
      stop_and_drain();
      add_random_bins(bin_list, 8);
      check_state(bin_list, "after the band fades");
      correlator_saturation();
      if (!short_run) faint_return();
    endtask

    // A faint return that is the same in every frame, samples within the
    // same few LSB, one probe set and all bands, from STATE_CLEAR. A bin with
    // a non-zero trace word must not fuse to (0, 0) in every one of the last
    // eight of 28 pulses. The fused words are matched against the model, as
    // everywhere.
    static task automatic faint_return();
      int largest;
      int locked [$];
      string examples;
      load_probe_set(7, 127);
      write_settings(make_settings(0, 16, 32, 48, 7, 7, 3, 4));
      apply_settings();
      wait_status(APPLY_BUSY, 0, 4000, "APPLY for the faint return");
      largest = rng.range(5, 9);
      stimulus.steady_return(largest);
      clear_state();
      model.settle_clear();
      for (int bin = 0; bin < BINS; bin++) zero_streak[bin] = 0;
      note($sformatf("faint steady return within %0d LSB, 28 pulses from STATE_CLEAR", largest));
      start_run();
      wait_more_complete(28, 31, "of the faint return");
      examples = "";
      for (int bin = 0; bin < BINS; bin++) begin
        bit lit;
        lit = 0;
        for (int k = 0; k < BANDS; k++)
          if (scoreboard.last_complete.enable[k] && scoreboard.last_complete.trace[k][bin] != '0) lit = 1;
        if (!lit || zero_streak[bin] < 8) continue;
        locked.push_back(bin);
        if (locked.size() <= 3)
          examples = {examples, $sformatf(" bin %0d (trace words %h %h %h %h)", bin,
                                          scoreboard.last_complete.trace[0][bin], scoreboard.last_complete.trace[1][bin],
                                          scoreboard.last_complete.trace[2][bin], scoreboard.last_complete.trace[3][bin])};
      end
      if (locked.size() > 0)
        fail($sformatf("faint steady return: %0d lit bins fused to (0, 0) in each of the last 8 pulses:%s", locked.size(),
                       examples));
      stop_and_drain();
      stimulus.steady = 0;
    endtask

    // Each value is applied in mid-frame and so governs exactly one pulse:
    // every band left out in turn, every band alone, then two pulses with no
    // band at all. None of it may start a segment or cut a pulse.
    static task automatic band_enable_steps();
      logic [3:0] band_sets [$];
      int partial_before;
      longint limit;

      for (int k = 0; k < BANDS; k++) band_sets.push_back(4'hf & ~(4'b1 << k));
      if (!short_run) for (int k = 0; k < BANDS; k++) band_sets.push_back(4'b1 << k);
      band_sets.push_back(4'h0);
      counters_snapshot();
      partial_before = scoreboard.partial_pulses;
      foreach (band_sets[position]) begin
        wait_position(700, 1000);
        note($sformatf("BAND_ENABLE %h", band_sets[position]));
        set_bands(band_sets[position]);
        apply_settings();
        wait_markers(1);
      end

      // no band: the pulse is emitted whole with zero words, and p' = 0 is
      // written, which the state reads ahead of the second such pulse see
      limit = markers + 2;
      wait (complete_bands == 4'h0 || markers > limit);
      if (complete_bands != 4'h0)
        fail($sformatf("no complete pulse with BAND_ENABLE = 0; the last was %s, BAND_ENABLE %h, %0d words since",
                       scoreboard.name_of(scoreboard.last_complete), scoreboard.last_complete.enable,
                       scoreboard.open != null ? scoreboard.open.emitted : -1));
      if (last_amplitude() != 0.0)
        fail($sformatf("fused amplitude %0.0f with BAND_ENABLE = 0", last_amplitude()));
      for (int i = 0; i < 6; i++) begin
        int bin_list [$];
        wait (open_bins >= 0);
        bin_list.push_back((open_bins + rng.range(100, 300)) % BINS);
        check_state(bin_list, "state read with BAND_ENABLE = 0");
      end

      wait_position(700, 1000);
      note("BAND_ENABLE f again");
      set_bands(4'hf);
      apply_settings();
      wait_markers(1);
      wait_more_complete(2, 2, "after all bands were enabled again");
      if (scoreboard.last_complete.enable != 4'hf) fail("no complete pulse after all bands were enabled again");
      note($sformatf("first pulse with all bands again: amplitude %0.0f", last_amplitude()));
      if (last_amplitude() <= 0.0) fail("fused output stays zero after all bands were enabled again");

      counters_check(0, 0, 0, 0, "BAND_ENABLE changes");
      if (scoreboard.partial_pulses != partial_before) fail("a BAND_ENABLE change cut a pulse");
    endtask

    // The all-zero rule looks at the enabled bands only. At the watched bins
    // the phasors are written through the state window before a segment
    // starts: bands 1 and 2 at (0, 0) and alone enabled, so they are summed
    // unrotated, then band 3 at (0, 0) but disabled, so the rule stays off.
    // Pulse 0 of each segment fuses with the written words, because band 0
    // is either left out or takes no update while p is zero.
    static task automatic all_zero_rule();
      logic [63:0] phasors [2];
      logic [3:0]  band_sets [2];
      phasors[0] = 64'h3a10_0000_0000_c4f0;
      phasors[1] = 64'h3a10_2cd8_e522_0000;
      band_sets[0] = 4'b0110;
      band_sets[1] = 4'b0111;
      for (int test_case = 0; test_case < 2; test_case++) begin
        int segment_before;
        stop_and_drain();
        for (int bin = 0; bin < BINS; bin++)
          if (watch_bin[bin]) state_write(0, bin, phasors[test_case]);
        set_bands(band_sets[test_case]);
        apply_settings();
        segment_before = model.segment;
        note($sformatf("phasors %h at the watched bins, BAND_ENABLE %h", phasors[test_case], band_sets[test_case]));
        start_run();
        expect_complete_after(segment_before, 3, "written phasors");
      end
    endtask

    // Band 0 alone, with a run of reflectors that clips the ADC at -2048 for
    // longer than the filter and the taps reach. Every tap is -128 - j128, so
    // the trace word's I part exceeds 32767 by a few counts and must clip.
    static task automatic correlator_saturation();
      int clipped;
      for (int k = 0; k < BANDS; k++)
        for (int i = 0; i < TAPS; i++) begin
          reg_write(replica_address(k, 16 * 6 + i), 32'h8080);
          model.replica_write(k, 16 * 6 + i, 16'h8080);
        end
      write_settings(make_settings(0, 16, 32, 48, 6, 6, 1, 2));
      apply_settings();
      wait_status(APPLY_BUSY, 0, 4000, "APPLY of the saturating set");

      stimulus.reflector_bin.delete();
      stimulus.reflector_amplitude.delete();
      stimulus.reflector_phase.delete();
      stimulus.reflector_drift.delete();
      for (int bin = 100; bin < 124; bin++) stimulus.add_reflector(bin, 20.0, 0.0, 0.0);
      stimulus.band_on = '{1, 0, 0, 0};
      stimulus.gain_re[0] = 64;
      stimulus.gain_im[0] = 0;
      stimulus.noise = 0;
      note("correlator saturation");
      start_run();
      wait_markers(3);
      stop_and_drain();

      clipped = 0;
      for (int bin = 96; bin < 136; bin++) begin
        logic [31:0] value;
        reg_read(trace_address(0, bin), value);
        if (!trace_plausible(0, bin, value, 1))
          fail($sformatf("saturating set: trace 0 bin %0d reads %h, model %h", bin, value,
                         model.trace_value[0][bin][0]));
        if (value[31:16] == 16'h7fff) clipped++;
      end
      note($sformatf("saturating set: %0d trace words clipped at 7fff", clipped));
      if (clipped == 0) fail("the saturating set clipped no trace word");
    endtask

    // Offsets and probe sets changed while streaming
    static task automatic check_abandoned(string when);
      int bin_list [$];
      nueces_pulse pulse;
      pulse = null;
      for (int index = model.pulses.size() - 1; index >= 0; index--)
        if (model.pulses[index].matched && model.pulses[index].emitted < BINS
            && model.pulses[index].segment < model.segment) begin
          pulse = model.pulses[index];
          break;
        end
      if (pulse == null) return;
      for (int bin = pulse.emitted - 2; bin < pulse.emitted + 6; bin++)
        if (bin >= 0 && bin < BINS) bin_list.push_back(bin);
      check_state(bin_list, when);
    endtask

    static task automatic change_settings(settings_t settings, string when);
      bit restart;
      write_settings(settings);
      wait_position(700, 1000);
      restart = settings_restart(applied, settings);
      apply_settings();
      wait_markers(1);
      // the old pulse is abandoned at this marker; its tail must not be written
      repeat (200) @(posedge core_clk);
      if (restart) check_abandoned(when);
      wait_markers(2);
    endtask

    // BAND_ENABLE alone changed at APPLY, once plainly and once while a
    // fus_ready stall holds fusion back, so that bin 0 of pulse f is fused
    // after marker f + 1, when the new value is already active. Equal offsets
    // of 200 give W = B. The stall starts at slot 150 of frame f, with fusion
    // near bin B - 52 of pulse f - 1, and lasts B - 80 slots; fusion then
    // gains a bin a slot and reaches bin 0 of pulse f (written at slot 210)
    // near slot B + 96, about 100 slots after marker f + 1 and well before
    // the writers come back to bin 0 at slot B + 210.
    static task automatic band_enable_changes();
      settings_t settings;
      int segment_before;
      int partial_before;
      int pulse_index;
      longint marker_count;
      longint limit;

      settings = make_settings(200, 200, 200, 200, 6, 9, 3, 4);
      change_settings(settings, "equal offsets of 200");
      counters_snapshot();
      segment_before = model.segment;
      partial_before = scoreboard.partial_pulses;
      settings.enable = 4'b1011;
      change_settings(settings, "band 2 left out");

      wait_position(596, 604);
      pulse_index = model.slot_index / BINS;
      marker_count = markers;
      stall_cycles = (BINS - 80) * slot_cycles();
      wait_position(700, 1000);
      note($sformatf("BAND_ENABLE 5 at APPLY while fusion is held back on pulse %0d", pulse_index));
      set_bands(4'b0101);
      apply_settings();
      limit = markers + 2;
      wait ((first_word_segment == segment_before && first_word_index >= pulse_index) || markers > limit);
      if (first_word_segment != segment_before || first_word_index != pulse_index)
        fail($sformatf("pulse %0d was not emitted after the stall", pulse_index));
      if (first_word_markers != marker_count + 1)
        fail($sformatf("bin 0 of pulse %0d was taken %0d markers after its own, not one", pulse_index,
                       first_word_markers - marker_count));
      note($sformatf("bin 0 of pulse %0d taken at frame sample %0d after marker %0d", pulse_index,
                     first_word_position, pulse_index + 1));
      wait_markers(2);

      settings.enable = 4'hf;
      change_settings(settings, "all bands again");
      counters_check(0, 0, 0, 0, "BAND_ENABLE changes at APPLY");
      if (scoreboard.partial_pulses != partial_before) fail("a BAND_ENABLE change at APPLY cut a pulse");
    endtask

    // LOOP_GAIN changed at APPLY while fusion catches up after a stall, so
    // that loops run back to back at the marker where the new value becomes
    // active. With equal offsets of 0 the stall starts 120 slots before that
    // marker and lasts 100, and fusion is still about 60 bins behind at the
    // marker. RUN then falls before the next pulse reaches those bins, and
    // each bin whose loop may have run across the change must read back as
    // one value's result, both halves from the same loop. Once from ALPHA 7
    // and BETA 15 to 0 and 0, once back.
    static task automatic gain_switches();
      settings_t settings;
      int values [2][2] = '{'{7, 15}, '{0, 0}};
      settings = make_settings(0, 0, 0, 0, 6, 9, values[0][0], values[0][1]);
      change_settings(settings, "equal offsets of 0, ALPHA 7 and BETA 15");
      ready_percent = 100;
      for (int change = 0; change < 2; change++) begin
        int bin_list [$];
        int open_bins_list [$];
        settings.alpha = 3'(values[1 - change][0]);
        settings.beta = 4'(values[1 - change][1]);
        write_settings(settings);
        wait_position(700, 1000);
        apply_settings();
        wait_position(late(2048 - 480), late(2048 - 476));
        stall_cycles = 100 * slot_cycles();
        scoreboard.open_gain_bins.delete();
        note($sformatf("LOOP_GAIN to ALPHA %0d and BETA %0d at the next marker, fusion held back", settings.alpha,
                       settings.beta));
        wait_markers(1);
        stop_and_drain();
        if (scoreboard.missing(model.now - 1200) > 0) fail(scoreboard.first_error);
        open_bins_list = scoreboard.open_gain_bins;
        if (open_bins_list.size() == 0) fail("no loop was in flight when the new LOOP_GAIN became active");
        for (int bin = open_bins_list[0] - 2; bin <= open_bins_list[$] + 2; bin++)
          if (bin >= 0 && bin < BINS) bin_list.push_back(bin);
        check_state(bin_list, "after a LOOP_GAIN change with loops in flight");
        note($sformatf("bins %0d to %0d fused across the change, each read back from one LOOP_GAIN value",
                       open_bins_list[0], open_bins_list[$]));
        if (change == 0) begin
          start_run();
          wait_markers(2);
        end
      end
      ready_percent = 90;
      start_run();
      wait_markers(1);
    endtask

    static task automatic test_apply();
      int bin_list [$];
      settings_t settings;
      int partial_before;
      default_return();
      ready_percent = 90;
      bring_up(make_settings(0, 40, 80, 120, 1, 3, 3, 4), 1, 3, 110);
      for (int set = 4; set <= 9; set++) load_probe_set(set, 110);
      wait_markers(short_run ? 1 : 2);
      change_settings(make_settings(255, 0, 0, 0, 1, 3, 3, 4), "offsets to 255, 0, 0, 0");
      change_settings(make_settings(3, 77, 141, 201, 4, 4, 3, 4), "odd offsets");
      change_settings(make_settings(3, 77, 141, 201, 6, 9, 3, 4), "probe sets only");
      settings = make_settings(3, 77, 141, 201, 6, 9, 3, 4);
      write_settings(settings);
      wait_position(700, 1000);
      partial_before = scoreboard.partial_pulses;
      apply_settings();
      wait_markers(short_run ? 1 : 2);
      if (scoreboard.partial_pulses != partial_before) fail("an APPLY without a change cut a pulse");
      band_enable_changes();
      gain_switches();

      stop_and_drain();
      write_settings(make_settings(17, 17, 250, 1, 2, 1, 5, 7));
      apply_settings();
      start_run();
      wait_markers(short_run ? 2 : 3);
      stop_and_drain();
      add_random_bins(bin_list, 16);
      check_state(bin_list, "after the APPLY changes");
      if (scoreboard.complete_pulses < 6) fail("fewer than six complete pulses in the APPLY run");
    endtask

    static task automatic test_pause();
      logic [31:0] value;
      int segment_before;
      default_return();
      ready_percent = 80;
      bring_up(random_settings(0, 3), 0, 3, 100);
      set_irq_enable(3'b100);
      wait_markers(1);
      counters_snapshot();
      for (int edges = 1; edges <= 3; edges++) begin
        wait_position(late(1150), late(1400));
        segment_before = model.segment;
        reg_write(IRQ_STATUS, 32'h7);
        note($sformatf("adc_clk pause of %0d edges", edges));
        adc_skip = edges;
        @(posedge adc_clk);
        model.flush();
        repeat (200) @(posedge hclk);
        reg_read(IRQ_STATUS, value);
        if (!value[IRQ_FLUSH]) fail($sformatf("an adc_clk pause of %0d edges set no FLUSH interrupt", edges));
        if (irq !== 1'b1) fail("irq low with FLUSH pending and enabled");
        expect_complete_after(segment_before, 2, $sformatf("an adc_clk pause of %0d edges", edges));
      end
      counters_check(0, 0, 3, 3, "adc_clk pauses");
      reg_write(IRQ_STATUS, 32'h7);
      repeat (4) @(posedge hclk);
      if (irq !== 1'b0) fail("irq stays high after IRQ_STATUS was cleared");

      // a marker out of place starts a segment itself
      wait_position(late(1150), late(1400));
      segment_before = model.segment;
      note("early frame marker");
      stimulus.force_marker = 1;
      wait_markers(1);
      if (model.segment != segment_before + 1) fail("the model did not see the early marker");
      expect_complete_after(segment_before, 2, "an early frame marker");

      // a missing marker ends the segment; the next one starts it again
      wait_position(late(1500), late(1600));
      segment_before = model.segment;
      note("missing frame marker");
      stimulus.skip_marker = 1;
      expect_complete_after(segment_before, 3, "a missing frame marker");
      stop_and_drain();
      slow_adc_clock();
      test_mode_pulse();
    endtask

    // An edge every six core cycles is one cycle short of a loss and one
    // cycle too slow to count as regular, so the hold must never fall.
    static task automatic slow_adc_clock();
      logic [31:0] value;
      note("adc_clk at six core cycles an edge");
      adc_run = 0;
      adc_resume_delay = 0.0;
      adc_period = 6.0 * core_period;
      #(1000.0);
      model.flush();
      reg_read(STATUS, value);
      if (!value[ADC_HOLD]) fail("STATUS.ADC_HOLD is 0 while adc_clk is stopped");
      adc_run = 1;
      repeat (8) begin
        repeat (12) @(posedge adc_clk);
        reg_read(STATUS, value);
        if (!value[ADC_HOLD]) fail($sformatf("STATUS.ADC_HOLD fell with adc_clk at %0.3f ns", adc_period));
      end
      adc_run = 0;
      #(1000.0);
      adc_period = adc_nominal_period;
      adc_run = 1;
      check_hold_release("adc_clk back at its own rate");
    endtask

    // Once the hold is off, an edge every six core cycles leaves each gap one
    // cycle short of a loss. A single extra core edge, such as a clock root
    // that rises during a test_mode pulse, stretches one gap to seven cycles
    // and raises ADC_HOLD, which then stays set at this rate.
    static task automatic test_mode_pulse();
      logic [31:0] value;
      int tries;
      note("test_mode pulse with adc_clk at six core cycles an edge");

      // The rate changes from the fall after the chosen rise on, so that fall is
      // kept clear of core_clk rises. Every later edge keeps its phase, and the
      // synchronizer sees each gap as exactly six cycles.
      tries = 0;
      forever begin
        real core_rise;
        real fall_phase;
        @(posedge adc_clk);
        core_rise = core_clk ? core_last_edge : core_last_edge - core_period / 2.0;
        fall_phase = ($realtime + adc_period / 2.0 / (1.0 + adc_ppm * 1.0e-6) - core_rise) / core_period;
        fall_phase -= $floor(fall_phase);
        if (fall_phase > 0.3 && fall_phase < 0.7) break;
        tries++;
        if (tries > 16) fail("no adc_clk rise found to slow the clock at a safe phase");
      end
      adc_period = 6.0 * core_period;
      repeat (8) @(posedge adc_clk);
      reg_write(IRQ_STATUS, 32'h7);
      repeat (80) @(posedge hclk);
      reg_read(STATUS, value);
      if (value[ADC_HOLD]) fail("STATUS.ADC_HOLD rose with adc_clk at six core cycles an edge");

      pulse_request = 1;
      wait (pulse_finished);
      if (pulse_error != "") fail(pulse_error);
      repeat (100) @(posedge hclk);
      reg_read(STATUS, value);
      if (value[ADC_HOLD]) fail("STATUS.ADC_HOLD rose after a test_mode pulse with every clock low");
      reg_read(IRQ_STATUS, value);
      if (value[IRQ_ADC_LOSS]) fail("IRQ_STATUS.ADC_LOSS set by a test_mode pulse with every clock low");
      adc_period = adc_nominal_period;
    endtask

    static task automatic test_stall();
      logic [31:0] value;
      int bin_list [$];
      settings_t settings;
      string long_stall;
      default_return();
      ready_percent = 100;
      settings = make_settings(255, 0, 0, 0, 8, 9, 3, 4);
      bring_up(settings, 8, 9, 100);
      wait_markers(2);
      counters_snapshot();

      // a stall within the stated limit at the worst offsets: W = B - 255, S + 16 <= W
      for (int stall = 0; stall < 2; stall++) begin
        int start_bin;
        start_bin = rng.range(20, BINS - 32);
        wait (open_bins > start_bin);
        stall_cycles = (BINS - 271) * slot_cycles();
        wait (stall_cycles == 0);
        wait_markers(2);
      end
      counters_check(0, 0, 0, 0, "stalls within the limit");
      if (scoreboard.partial_pulses > 0 || scoreboard.skipped_pulses > 0) fail("a stall within the limit lost bins");

      // B - 192 slots, well beyond it: the pulse is dropped, never mixed with the next one
      counters_snapshot();
      scoreboard.drops_allowed = 1;
      wait (open_bins > 100);
      stall_cycles = (BINS - 192) * slot_cycles();
      long_stall = $sformatf("%0.0f us stall", stall_cycles * core_period / 1000.0);
      wait (stall_cycles == 0);
      wait_markers(2);
      scoreboard.drops_allowed = 0;
      wait_markers(1);
      counters_check(1, 1, 0, 0, {"a ", long_stall});
      reg_read(IRQ_STATUS, value);
      if (!value[IRQ_DROP]) fail("a dropped pulse set no DROP interrupt");
      note($sformatf("%s: %0d pulses cut short, %0d never started", long_stall, scoreboard.partial_pulses,
                     scoreboard.skipped_pulses));
      if (scoreboard.partial_pulses + scoreboard.skipped_pulses == 0) fail({"a ", long_stall, " lost nothing"});

      stop_and_drain();
      add_random_bins(bin_list, 12);
      check_state(bin_list, "after the stalls");
    endtask

    // Back-to-back replica reads of the probe sets in use: each address phase comes in the hclk
    // cycle after the data phase before it ends, so the core always has an access pending. The wait
    // counter starts in the cycle after the first wait state, so a read with N wait states on
    // HREADYOUT has used N - 1 counted cycles, and a time-out shows as 513 wait states.
    static task automatic replica_reader();
      int bound;
      int index;
      bound = replica_wait_bound();
      index = 0;
      reader_running = 1;
      while (reader_on) begin
        ahb_result_t result;
        int band;
        int word;
        int grade;
        int requests_before;
        string what;
        band = rng.range(0, BANDS - 1);
        word = 16 * loaded_sets[rng.range(0, loaded_sets.size() - 1)] + rng.range(0, TAPS - 1);
        grade = read_grade;
        requests_before = stop_requests;
        index++;
        ahb_transfer(replica_address(band, word), 0, 32'h0, 3'd2, result);
        if (stop_requests != requests_before) grade = READ_IN_STOP;
        what = $sformatf("replica read %0d (band %0d word %0d, %s)", index, band, word, read_grade_name[grade]);

        // Refused while the stop request closes the window. A read whose address phase came just
        // before the closing reached hclk is refused after its first wait state.
        if (result.error && result.waits <= 1 && window_may_close) begin
          refused_at_once(result, 1, what);
          read_refused++;
          continue;
        end

        if (result.error || result.waits - 1 > bound) begin
          string answer;
          answer = "OKAY";
          if (result.error) answer = "ERROR";
          fail($sformatf("%s: %s after %0d wait states, %0d counted cycles against a bound of %0d (5 + ceil((13 + %0d taps) x %0.3f ns / %0.3f ns))",
                         what, answer, result.waits, result.waits - 1, bound, TAPS, core_period, HCLK_PERIOD));
        end
        if (result.data !== {16'h0, model.replica[band][word]})
          fail($sformatf("%s: reads %h, model %h", what, result.data, model.replica[band][word]));
        read_count[grade]++;
        if (result.waits > read_most[grade]) read_most[grade] = result.waits;
      end
      reader_running = 0;
    endtask

    // A stop request lowered 10 to 25 core cycles after it rose, with core_stop_ack still low. The drain
    // holds the FIFO reads but keeps the segment, so the core then works off a backlog with slots
    // SLOT_MIN_CYCLES apart.
    static task automatic short_withdrawn_stop(int number);
      int delay;
      int rises_before;
      delay = rng.range(10, 25);
      rises_before = ack_rises;
      #(real'(rng.range(0, 8000)) / 1000.0);
      window_may_close = 1;
      read_grade = READ_IN_STOP;
      stop_requests++;
      core_stop_req = 1;
      wait_core_cycles(delay);
      #(real'(rng.range(500, 7500)) / 1000.0);
      if (ack_rises != rises_before)
        fail($sformatf("stop %0d: core_stop_ack rose within %0d core cycles of the request", number, delay));
      core_stop_req = 0;
      read_grade = READ_AFTER_STOP;
      wait_core_cycles(ACK_FALL_CYCLES);
      if (ack_rises != rises_before)
        fail($sformatf("stop %0d: core_stop_ack rose after the request was withdrawn %0d core cycles after it rose",
                       number, delay));
      repeat (REOPEN_HCLK) @(posedge hclk);
      window_may_close = 0;
      note($sformatf("stop %0d withdrawn %0d core cycles after its request", number, delay));
    endtask

    // Replica window reads against the correlators' reads, with adc_clk 6.9% fast, which makes most
    // slots start SLOT_MIN_CYCLES apart, in plain running and after stops withdrawn before the
    // acknowledge. The block is configured and RUN is 1.
    static task automatic replica_wait_run();
      int bin_list [$];
      int segment;
      ready_percent = 100;
      adc_ppm = 69000.0;
      wait_markers(1);
      wait_status(SYNCED, 1, 200, "streaming with adc_clk 6.9% fast");
      counters_snapshot();
      segment = model.segment;
      note($sformatf("replica reads against %0d taps, bound %0d counted cycles", TAPS, replica_wait_bound()));

      // plain running
      reader_on = 1;
      fork
        replica_reader();
      join_none
      wait (read_count[READ_RUNNING] >= 300);

      // Stops two frames apart. With adc_clk 6.9% fast a slot of SLOT_MIN_CYCLES gains only about
      // 0.3 ns on its four samples, so the backlog of a stop, up to 30 core cycles of samples, takes
      // about 100 us to work off, and a stop on top of it could overrun the FIFO.
      for (int number = 1; number <= 4; number++) begin
        int complete_before;
        wait_position(300, late(1400));
        complete_before = complete_count;
        short_withdrawn_stop(number);
        wait_markers(2);
        if (complete_count == complete_before || scoreboard.last_complete_segment != segment)
          fail($sformatf("the segment running at stop %0d gave no further complete pulse", number));
      end
      reader_on = 0;
      wait (!reader_running);
      if (read_count[READ_AFTER_STOP] < 400)
        fail($sformatf("only %0d replica reads after the withdrawn stops", read_count[READ_AFTER_STOP]));
      note($sformatf("replica reads, most wait states (%0d allowed, the bound and the first wait state): %0d in %0d reads %s, %0d in %0d reads %s, %0d in %0d reads %s; %0d refused at once",
                     replica_wait_bound() + 1,
                     read_most[READ_RUNNING], read_count[READ_RUNNING], read_grade_name[READ_RUNNING],
                     read_most[READ_IN_STOP], read_count[READ_IN_STOP], read_grade_name[READ_IN_STOP],
                     read_most[READ_AFTER_STOP], read_count[READ_AFTER_STOP], read_grade_name[READ_AFTER_STOP],
                     read_refused));
      check_timeout_bit(0, "replica reads against the correlators");

      // stream, counters and state
      stop_and_drain();
      if (scoreboard.missing(model.now - 1200) > 0) fail(scoreboard.first_error);
      counters_check(0, 0, 1, 1, "replica reads with adc_clk 6.9% fast");
      add_random_bins(bin_list, 16);
      check_state(bin_list, "after the replica reads");
    endtask

    static task automatic test_replica_wait();
      default_return();
      ready_percent = 100;
      adc_ppm = 69000.0;
      bring_up(random_settings(0, 2), 0, 2, 100);
      replica_wait_run();
    endtask

    static task automatic scan_still();
      note("test mode with scan_clk still");
      scan_request = 1;
      wait (scan_finished);
      if (scan_error != "") fail(scan_error);
    endtask

    // core_clk stops without the stop handshake, with RUN at 0 and the output
    // drained. A replica read, an APPLY and a STATE_CLEAR behind an APPLY that
    // the stopped core cannot acknowledge all time out. Once the clock runs
    // again, only that first APPLY may reach the core: the segment that
    // follows must fuse with its offsets, and the state RAMs are not cleared.
    static task automatic clock_loss_windows();
      ahb_result_t result;
      logic [31:0] value;
      logic [15:0] old_word;
      settings_t first;
      settings_t second;
      int band;
      int word;
      int bin_list [$];
      int started;
      bit busy_fell;

      band = fault_rng.range(0, BANDS - 1);
      do word = 16 * 2 + fault_rng.range(0, TAPS - 1);
      while (model.replica[band][word] == 16'h1);
      old_word = model.replica[band][word];
      reg_write(IRQ_STATUS, 32'hf);
      set_irq_enable(4'b0111);
      note("core_clk stopped without the stop handshake");
      stop_core_clock();

      // window read, CORE_TIMEOUT not enabled
      ahb_transfer(replica_address(band, word), 0, 32'h0, 3'd2, result);
      check_timeout(result, WINDOW_TIMEOUT_WAITS, "replica read with core_clk stopped");
      check_timeout_bit(1, "replica read with core_clk stopped");
      if (irq !== 1'b0) fail("irq high after a window time-out with IRQ_ENABLE.CORE_TIMEOUT at 0");
      reg_write(IRQ_STATUS, 32'h8);
      check_timeout_bit(0, "IRQ_STATUS written with 8");

      // the abandoned read blocks the window
      expect_error(replica_address(band, word), 0, 3'd2, 2, "window read behind an abandoned read");
      expect_error(replica_address(band, word), 1, 3'd2, 2, "window write behind an abandoned read");
      check_timeout_bit(0, "ERRORs behind an abandoned window read");

      // APPLY behind a transfer that the stopped core never acknowledges
      first = make_settings(fault_rng.range(0, 255), fault_rng.range(0, 255), fault_rng.range(0, 255),
                            fault_rng.range(0, 255), 2, 3, 3, 4);
      second = first;
      for (int k = 0; k < BANDS; k++) second.offset[k] = first.offset[k] + 8'(fault_rng.range(20, 230));
      second.beta = 4'd6;
      write_settings(first);
      ahb_transfer(COMMAND, 1, 32'h1, 3'd2, result);
      if (result.error || result.cycles != 1)
        fail($sformatf("APPLY with no transfer pending took %0d cycles (ERROR %0b) with core_clk stopped",
                       result.cycles, result.error));
      applied = staged;
      model.apply(staged);
      reg_read(STATUS, value);
      if (!value[APPLY_BUSY]) fail("STATUS.APPLY_BUSY is 0 with a transfer that the stopped core cannot acknowledge");
      write_settings(second);
      set_irq_enable(4'b1000);
      ahb_transfer(COMMAND, 1, 32'h1, 3'd2, result);
      check_timeout(result, COMMAND_TIMEOUT_WAITS, "APPLY behind a pending transfer");
      reg_write(IRQ_STATUS, 32'h8);
      repeat (2) @(posedge hclk);
      if (irq !== 1'b0) fail("irq stays high after CORE_TIMEOUT was cleared in the first transfer after the ERROR");
      check_timeout_bit(0, "IRQ_STATUS written with 8 straight after the ERROR");

      // STATE_CLEAR behind it, CORE_TIMEOUT not enabled
      set_irq_enable(4'b0111);
      ahb_transfer(COMMAND, 1, 32'h2, 3'd2, result);
      check_timeout(result, COMMAND_TIMEOUT_WAITS, "STATE_CLEAR behind a pending transfer");
      check_timeout_bit(1, "STATE_CLEAR behind a pending transfer");
      if (irq !== 1'b0) fail("irq high after a COMMAND time-out with IRQ_ENABLE.CORE_TIMEOUT at 0");
      reg_write(IRQ_STATUS, 32'h8);
      reg_read(STATUS, value);
      if (!value[APPLY_BUSY] || value[CLEAR_BUSY])
        fail($sformatf("STATUS reads %h after the timed-out commands, expected APPLY_BUSY 1 and CLEAR_BUSY 0", value));

      note("core_clk runs again");
      run_core_clock();
      started = int'(hclk_cycles);
      busy_fell = 0;
      while (int'(hclk_cycles) - started < 120) begin
        reg_read(STATUS, value);
        if (value[CLEAR_BUSY]) fail("STATUS.CLEAR_BUSY rose after core_clk returned: the timed-out STATE_CLEAR was carried out");
        if (value[APPLY_BUSY] && busy_fell)
          fail("STATUS.APPLY_BUSY rose again after core_clk returned: the timed-out APPLY was carried out");
        if (!value[APPLY_BUSY]) busy_fell = 1;
      end
      if (!busy_fell) fail("STATUS.APPLY_BUSY still 1 120 hclk cycles after core_clk returned");

      // the abandoned read has been answered, and the refused write did not land
      reg_expect(replica_address(band, word), {16'h0, old_word}, "replica word after a refused window write");
      check_registers("after the time-outs");
      check_timeout_bit(0, "core_clk restart");
      bin_list.push_back(stimulus.reflector_bin[$]);
      add_random_bins(bin_list, 4);
      check_state(bin_list, "after a timed-out STATE_CLEAR");
      set_irq_enable(4'b0100);
    endtask

    // The core's answer swept over the end of a wait. core_clk is stopped, a
    // replica read or a STATE_CLEAR behind a pending APPLY waits, and the clock
    // restarts in steps of 0.3 hclk periods around the cycle that makes the
    // answer arrive in the 512th counted cycle, found from one early restart.
    // The answer must win there (OKAY, no CORE_TIMEOUT), and be too late after.
    static task automatic answer_sweep(bit command);
      ahb_result_t result;
      logic [31:0] value;
      logic [15:0] address;
      string what;
      int limit;
      int latency;
      int answered_last;
      int timeouts;
      int band;
      int word;
      string outcomes;

      limit = command ? COMMAND_TIMEOUT_WAITS : WINDOW_TIMEOUT_WAITS;
      outcomes = "";
      what = command ? "STATE_CLEAR behind a pending APPLY" : "replica read";
      answered_last = 0;
      timeouts = 0;
      latency = 0;
      reg_write(IRQ_STATUS, 32'hf);
      set_irq_enable(4'b1000);
      for (int attempt = -1; attempt < 9; attempt++) begin
        int cycle;
        real offset;
        band = fault_rng.range(0, BANDS - 1);
        word = 16 * 2 + fault_rng.range(0, TAPS - 1);
        address = command ? COMMAND : replica_address(band, word);
        stop_core_clock();
        if (command) apply_settings();
        if (attempt < 0) begin
          cycle = 64;
          offset = 0.2 * HCLK_PERIOD;
        end
        else begin
          cycle = limit - latency - 1 + attempt / 3;
          offset = (0.2 + 0.3 * real'(attempt % 3)) * HCLK_PERIOD;
        end
        transfer_at(address, command, command ? 32'h2 : 32'h0, AT_CLOCK_RUN, cycle, offset, result);
        outcomes = {outcomes, $sformatf(" %0d+%0.1f:%s/%0d", cycle, offset, result.error ? "ERROR" : "OKAY", result.waits)};

        if (!result.error) begin
          if (result.waits > limit) fail($sformatf("%s: OKAY after %0d wait states, more than %0d", what, result.waits, limit));
          if (result.irq_cycle != 0) fail($sformatf("%s answered by the core: irq rose", what));
          if (command) begin
            reg_read(STATUS, value);
            if (!value[CLEAR_BUSY])
              fail($sformatf("%s: OKAY after %0d wait states but no clear started", what, result.waits));
            model.state_clear();
            wait_status(CLEAR_BUSY, 0, 4000, "STATE_CLEAR in the answer sweep");
          end
          else if (result.data !== {16'h0, model.replica[band][word]})
            fail($sformatf("%s: replica %0d word %0d reads %h after %0d wait states, model %h", what, band, word,
                           result.data, result.waits, model.replica[band][word]));
          check_timeout_bit(0, $sformatf("%s answered after %0d wait states", what, result.waits));
          if (attempt < 0) latency = result.waits - cycle;
          if (result.waits == limit) answered_last++;
        end
        else begin
          if (attempt < 0) fail($sformatf("%s: ERROR with core_clk restarted in data cycle 64", what));
          check_timeout(result, limit, $sformatf("%s, core_clk restarted in data cycle %0d", what, cycle));
          if (command) begin
            reg_read(STATUS, value);
            if (value[CLEAR_BUSY]) fail($sformatf("%s: ERROR, but a clear started", what));
          end
          check_timeout_bit(1, what);
          reg_write(IRQ_STATUS, 32'h8);
          timeouts++;
          repeat (40) @(posedge hclk);
          if (!command) reg_expect(replica_address(band, word), {16'h0, model.replica[band][word]},
                                   "replica read after an abandoned one was answered");
        end
        wait_status(APPLY_BUSY, 0, 200, "answer sweep");
      end
      note($sformatf("%s with the answer swept over the end of the wait: %0d answered in the 512th counted cycle, %0d timed out (restart cycle+ns:answer/wait states%s)",
                     what, answered_last, timeouts, outcomes));
      if (answered_last == 0) fail($sformatf("%s: no restart made the answer arrive in the 512th counted cycle", what));
      if (timeouts == 0) fail($sformatf("%s: no restart came late enough for a time-out", what));
      set_irq_enable(4'b0100);
    endtask

    // First and last words of every window at the part's addresses. The
    // replica edge words are written first, the trace and state words come
    // from the stream that ran before.
    static task automatic window_edges();
      int bin_list [$];
      logic [31:0] value;
      int edge_bins [4] = '{0, BINS / 2 - 1, BINS / 2, BINS - 1};
      for (int k = 0; k < BANDS; k++)
        for (int edge_index = 0; edge_index < 2; edge_index++) begin
          int word;
          logic [15:0] data;
          word = 255 * edge_index;
          data = 16'(rng.next());
          reg_write(replica_address(k, word), {16'h0, data});
          model.replica_write(k, word, data);
          reg_expect(replica_address(k, word), {16'h0, data}, "replica window edge");
        end
      for (int k = 0; k < BANDS; k++)
        foreach (edge_bins[position]) begin
          int bin;
          bin = edge_bins[position];
          if (model.trace_writes[k][bin] == 0) fail($sformatf("trace %0d bin %0d was never written by the stream", k, bin));
          reg_read(trace_address(k, bin), value);
          if (!trace_plausible(k, bin, value, 1))
            fail($sformatf("trace %0d bin %0d at %h reads %h, model %h", k, bin, trace_address(k, bin), value,
                           model.trace_value[k][bin][0]));
        end
      foreach (edge_bins[position]) bin_list.push_back(edge_bins[position]);
      check_state(bin_list, "window edges");
      note($sformatf("window edges read at %h to %h", REPLICA_WINDOW, state_address(1, BINS - 1) + 16'd4));
    endtask

    // A state window read, and an APPLY with a STATE_CLEAR behind it, each
    // straight after a STATE_CLEAR. The sweep takes the same time in both
    // parts, so every wait ends well before the time-out. Run with RUN at 0,
    // so that the words before the sweep are known. Then a bus reset drops a
    // state read that waits behind the sweep, and a replica access in the
    // first cycle after it must be served once fusion has answered the
    // dropped read.
    static task automatic clear_waits();
      ahb_result_t result;
      ahb_result_t apply_result;
      ahb_result_t clear_result;
      logic [63:0] old_word;
      logic [31:0] cleared_half;
      int bin;
      int bin_list [$];

      reg_write(IRQ_STATUS, 32'h8);
      bin = BINS - 1 - rng.range(0, 7);
      old_word = model.state_hi[bin];
      reg_write(COMMAND, 32'h2);
      model.state_clear();
      ahb_transfer(state_address(1, bin) + 16'd4, 0, 32'h0, 3'd2, result);
      cleared_half = CLEARED_HI[63:32];
      if (result.error) fail($sformatf("state window read during STATE_CLEAR answered ERROR after %0d wait states", result.waits));
      if (result.data !== old_word[63:32] && result.data !== cleared_half)
        fail($sformatf("state_hi bin %0d reads %h during STATE_CLEAR, neither %h nor %h", bin, result.data,
                       old_word[63:32], cleared_half));
      wait_status(CLEAR_BUSY, 0, 400, "STATE_CLEAR with a state read behind it");

      reg_write(COMMAND, 32'h2);
      model.state_clear();
      ahb_transfer(COMMAND, 1, 32'h1, 3'd2, apply_result);
      if (apply_result.error) fail($sformatf("APPLY during STATE_CLEAR answered ERROR after %0d wait states", apply_result.waits));
      applied = staged;
      model.apply(staged);
      ahb_transfer(COMMAND, 1, 32'h2, 3'd2, clear_result);
      if (clear_result.error)
        fail($sformatf("STATE_CLEAR behind an APPLY answered ERROR after %0d wait states", clear_result.waits));
      model.state_clear();
      wait_status(CLEAR_BUSY, 0, 400, "STATE_CLEAR behind an APPLY");
      check_timeout_bit(0, "waits during STATE_CLEAR");
      $display("WAITS during STATE_CLEAR: state window read %0d, APPLY %0d, STATE_CLEAR behind the APPLY %0d wait states (time-out after %0d and %0d)",
               result.waits, apply_result.waits, clear_result.waits, WINDOW_TIMEOUT_WAITS, COMMAND_TIMEOUT_WAITS);

      // bus reset behind the sweep, then a replica read and a replica write
      for (int round = 0; round < 2; round++) begin
        ahb_result_t first_result;
        settings_t kept;
        logic [3:0] irq_kept;
        logic [15:0] data;
        int band;
        int word;
        int cycle;
        string what;

        kept = staged;
        irq_kept = irq_enable_bits;
        band = rng.range(0, BANDS - 1);
        word = round == 0 ? 16 * 2 + rng.range(0, TAPS - 1) : 16 * rng.range(10, 15) + rng.range(0, TAPS - 1);
        data = round == 0 ? model.replica[band][word] : 16'(rng.next());
        what = round == 0 ? "replica read" : "replica write";
        reg_write(COMMAND, 32'h2);
        model.state_clear();
        repeat (20) @(posedge hclk);
        cycle = rng.range(8, 60);
        note($sformatf("bus reset in data cycle %0d of a state read behind STATE_CLEAR, then a %s", cycle, what));
        transfer_at(state_address(rng.chance(50), rng.range(0, BINS - 1)), 0, 32'h0, AT_BUS_RESET, cycle,
                    cycle_offset(), result);
        if (!result.interrupted)
          fail($sformatf("state read behind STATE_CLEAR answered after %0d wait states, before the bus reset", result.waits));
        ahb_transfer(replica_address(band, word), round, {16'h0, data}, 3'd2, first_result);
        if (first_result.error)
          fail($sformatf("%s straight after a bus reset behind STATE_CLEAR answered ERROR after %0d wait states",
                         what, first_result.waits));
        if (round == 0 && first_result.data !== {16'h0, data})
          fail($sformatf("replica %0d word %0d reads %h straight after a bus reset behind STATE_CLEAR, model %h", band,
                         word, first_result.data, data));
        if (round == 1) begin
          model.replica_write(band, word, data);
          reg_expect(replica_address(band, word), {16'h0, data}, "replica word written straight after a bus reset");
        end
        check_timeout_bit(0, {what, " straight after a bus reset behind STATE_CLEAR"});
        note($sformatf("%s straight after the bus reset served after %0d wait states", what, first_result.waits));
        wait_status(CLEAR_BUSY, 0, 400, "STATE_CLEAR across a bus reset");
        write_settings(kept);
        set_irq_enable(irq_kept);
        check_registers("after a bus reset behind STATE_CLEAR");
      end

      // bins spread over both banks read back cleared
      for (int n = 0; n < 8; n++) bin_list.push_back(n * BINS / 8 + rng.range(0, BINS / 8 - 1));
      bin_list.push_back(BINS / 2);
      bin_list.push_back(BINS - 1);
      check_state(bin_list, "after STATE_CLEAR");
    endtask

    static task automatic test_windows();
      logic [31:0] value;
      int bin_list [$];
      int checked;
      int segment_before;
      settings_t settings;
      default_return();
      ready_percent = 85;
      scan_still();
      power_on();
      wait_status(CORE_READY, 1, 4000, "bring-up");

      // register reset values, unused bits and read-only behaviour
      reg_expect(ID_REGISTER, ID_VALUE, "ID");
      reg_expect(BIN_COUNT, BINS, "BIN_COUNT");
      reg_expect(CTRL, 32'h0, "CTRL reset");
      reg_expect(LOOP_GAIN, 32'h0403, "LOOP_GAIN reset");
      reg_expect(BAND_ENABLE, 32'hf, "BAND_ENABLE reset");
      reg_expect(PROBE_SEQ, 32'h0, "PROBE_SEQ reset");
      reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
      for (int k = 0; k < BANDS; k++) reg_expect(BAND_OFFSET0 + 16'(4 * k), 32'h0, "BAND_OFFSET reset");
      reg_write(ID_REGISTER, 32'h1234_5678);
      reg_expect(ID_REGISTER, ID_VALUE, "ID after a write");
      reg_write(BIN_COUNT, ~32'(BINS));
      reg_expect(BIN_COUNT, BINS, "BIN_COUNT after a write");
      reg_write(LOOP_GAIN, 32'hffff_ffff);
      reg_expect(LOOP_GAIN, 32'h0f07, "LOOP_GAIN unused bits");
      reg_write(PROBE_SEQ, 32'hffff_ffff);
      reg_expect(PROBE_SEQ, 32'h0f0f, "PROBE_SEQ unused bits");
      reg_write(BAND_ENABLE, 32'hffff_fff0);
      reg_expect(BAND_ENABLE, 32'h0, "BAND_ENABLE unused bits");
      reg_write(BAND_ENABLE, 32'hffff_ffff);
      reg_expect(BAND_ENABLE, 32'hf, "BAND_ENABLE unused bits");
      reg_write(BAND_OFFSET0 + 16'd8, 32'hffff_ffff);
      reg_expect(BAND_OFFSET0 + 16'd8, 32'h00ff, "BAND_OFFSET unused bits");
      reg_write(IRQ_ENABLE, 32'hffff_ffff);
      reg_expect(IRQ_ENABLE, 32'hf, "IRQ_ENABLE unused bits");
      reg_expect(COMMAND, 32'h0, "COMMAND reads 0");
      for (int i = 0; i < 4; i++) begin
        ahb_result_t result;
        ahb_transfer(i % 2 ? CTRL : STATUS, i >= 2, 32'h0, 3'd2, result);
        if (result.cycles != 1) fail($sformatf("register access with %0d wait states", result.cycles - 1));
      end

      // ERROR cases
      expect_error(CTRL, 0, 3'd0, 2, "byte read");
      expect_error(CTRL, 1, 3'd1, 2, "halfword write");
      expect_error(replica_address(2, 4), 0, 3'd3, 2, "doubleword read");
      expect_error(CTRL + 16'd2, 0, 3'd2, 2, "misaligned read");
      expect_error(CTRL + 16'd1, 1, 3'd2, 2, "misaligned write");
      expect_error(trace_address(1, 9) + 16'd3, 0, 3'd2, 2, "misaligned window read");
      expect_error(16'h0028, 0, 3'd2, 2, "unmapped register");
      expect_error(16'h003c, 1, 3'd2, 2, "unmapped register");
      expect_error(16'h005c, 0, 3'd2, 2, "unmapped register");
      expect_error(16'h0080, 1, 3'd2, 2, "unmapped register");
      expect_error(16'h0ffc, 0, 3'd2, 2, "unmapped register");
      expect_error(MAP_END, 0, 3'd2, 2, "address above the last window");
      expect_error(MAP_END, 1, 3'd2, 2, "address above the last window");
      expect_error(MAP_END + 16'h0ffc, 0, 3'd2, 2, "address above the last window");
      expect_error(16'hfffc, 1, 3'd2, 2, "address above the last window");
      expect_error(trace_address(0, 0), 1, 3'd2, 2, "trace window write");
      expect_error(trace_address(2, 0), 1, 3'd2, 2, "trace window write");
      expect_error(trace_address(3, BINS - 1), 1, 3'd2, 2, "trace window write");
      reg_expect(CTRL, 32'h0, "CTRL after refused writes");
      check_timeout_bit(0, "ERRORs for bad sizes, alignments and addresses");
      reg_write(IRQ_ENABLE, 32'h0);

      // replica words through the window, every band
      load_probe_set(2, 127);
      load_probe_set(3, 127);
      for (int k = 0; k < BANDS; k++)
        for (int i = 0; i < TAPS; i++) begin
          logic [15:0] word;
          word = model.replica[k][16 * 2 + i];
          reg_expect(replica_address(k, 16 * 2 + i), {16'h0, word}, "replica read back");
        end

      // a second APPLY while the first is busy waits, and both complete
      settings = make_settings(5, 50, 100, 150, 2, 3, 3, 4);
      write_settings(settings);
      apply_settings();
      apply_settings();
      wait_status(APPLY_BUSY, 0, 200, "two APPLYs");
      clear_state();
      model.settle_clear();
      set_irq_enable(3'b100);
      start_run();
      expect_complete_after(0, 3, "the start");

      // replica writes to sets not in use, while streaming
      note("replica writes while streaming");
      for (int i = 0; i < 8; i++) begin
        int band;
        int word;
        logic [15:0] data;
        band = rng.range(0, 3);
        word = 16 * rng.range(10, 15) + rng.range(0, 15);
        data = 16'(rng.next());
        reg_write(replica_address(band, word), {16'hbeef, data});
        model.replica_write(band, word, data);
        reg_expect(replica_address(band, word), {16'h0, data}, "replica written while streaming");
      end

      // trace reads at the address each band is writing now
      note("trace reads against the writers");
      checked = 0;
      for (int i = 0; i < 40; i++) begin
        int band;
        int bin;
        ahb_result_t result;
        band = i % BANDS;
        bin = model.slot_index - int'(applied.offset[band]) - DELAY - rng.range(0, 4);
        if (!model.synced || bin < 0) continue;
        bin = bin % BINS;
        ahb_transfer(trace_address(band, bin), 0, 32'h0, 3'd2, result);
        if (result.error) fail("trace read answered ERROR while streaming");
        if (!trace_plausible(band, bin, result.data, 1))
          fail($sformatf("trace %0d bin %0d reads %h, model has %h then %h", band, bin, result.data,
                         model.trace_value[band][bin][1], model.trace_value[band][bin][0]));
        checked++;
      end
      if (checked < 20) fail("too few trace reads against the writers");

      // state writes while streaming, well away from the bin being fused; the
      // next loop on each bin must use the written word
      note("state writes while streaming");
      for (int i = 0; i < 6; i++) begin
        int bin;
        logic [63:0] value;
        logic [63:0] read_back;
        bit error;
        wait (open_bins >= 0);
        bin = open_bins + 120 < BINS ? open_bins + 120 : open_bins - 200;
        value = {8'(rng.range(-90, 90)), 8'(rng.range(-90, 90)), 8'(rng.range(-90, 90)), 8'(rng.range(-90, 90)),
                 8'(rng.range(-90, 90)), 8'(rng.range(-90, 90)), 8'(rng.range(-90, 90)), 8'(rng.range(-90, 90))};
        state_write(0, bin, value);
        state_read(0, bin, read_back, error);
        if (error || read_back !== value) fail($sformatf("state_lo bin %0d reads %h after writing %h", bin, read_back, value));
        value = {16'(rng.range(-3000, 3000)), 16'(rng.range(-3000, 3000)), 32'(rng.range(0, 1 << 30))};
        state_write(1, bin, value);
      end
      wait_more_complete(2, 3, "after the state writes");

      // state reads while streaming, each between two loops
      note("state reads while streaming");
      for (int i = 0; i < 48; i++) begin
        int bin_list [$];
        wait (open_bins >= 0);
        bin_list.push_back((open_bins + rng.range(100, 300)) % BINS);
        check_state(bin_list, "state read while streaming");
      end
      wait_more_complete(1, 3, "after the state reads");
      stop_and_drain();
      window_edges();

      // a high half alone writes the low half held last
      begin
        logic [63:0] read_back;
        bit error;
        reg_write(state_address(1, 33), 32'h1234_5678);
        reg_write(state_address(1, 44) + 16'd4, 32'h0bad_cafe);
        model.state_write(1, 44, 64'h0bad_cafe_1234_5678);
        state_read(1, 44, read_back, error);
        if (read_back !== 64'h0bad_cafe_1234_5678) fail($sformatf("high-half write alone gives %h", read_back));
      end

      // full phasors at the strong reflector drive the fused sum into saturation
      state_write(0, stimulus.reflector_bin[$], 64'h7f00_7f00_7f00_7f00);
      clock_loss_windows();

      // STATE_CLEAR while streaming
      segment_before = model.segment;
      start_run();
      expect_complete_after(segment_before, 3, "a restart");
      wait_position(late(1150), late(1400));
      segment_before = model.segment;
      note("STATE_CLEAR while streaming");
      reg_write(IRQ_STATUS, 32'h7);
      clear_state();
      reg_read(IRQ_STATUS, value);
      if (!value[IRQ_FLUSH]) fail("STATE_CLEAR set no FLUSH interrupt");
      if (irq !== 1'b1) fail("irq low with FLUSH pending and enabled");
      reg_write(IRQ_STATUS, 32'h4);
      reg_read(IRQ_STATUS, value);
      if (value[IRQ_FLUSH]) fail("IRQ_STATUS.FLUSH not cleared by writing 1");
      wait_output_quiet();
      begin
        int cleared [$];
        cleared.push_back(0);
        cleared.push_back(BINS / 2);
        cleared.push_back(BINS - 1);
        check_state(cleared, "just after STATE_CLEAR");
      end
      expect_complete_after(segment_before, 3, "STATE_CLEAR");

      // STATE_CLEAR just before a frame marker, with offsets so small that bin
      // 0 of the next segment is written while the clear still runs
      segment_before = model.segment;
      write_settings(make_settings(rng.range(0, 3), rng.range(0, 3), rng.range(0, 3), rng.range(0, 3), 2, 3, 3, 4));
      wait_position(700, 1000);
      apply_settings();
      expect_complete_after(segment_before, 3, "the small offsets");
      for (int attempt = 0; attempt < 2; attempt++) begin
        wait_position(late(1995), late(2005));
        segment_before = model.segment;
        note("STATE_CLEAR just before a frame marker");
        clear_state();
        expect_complete_after(segment_before, 2, "STATE_CLEAR just before a frame marker");
      end
      stop_and_drain();
      add_random_bins(bin_list, 16);
      check_state(bin_list, "after the window run");
      clear_waits();
      answer_sweep(0);
      answer_sweep(1);
      bin_list.delete();
      add_random_bins(bin_list, 8);
      check_state(bin_list, "after the answer sweeps");
    endtask

  endclass

  // -------------------------------------------------------------------------
  // Main

  initial begin
    real limit_us;
    string report;
    $timeformat(-9, 1, " ns", 10);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    short_run = $test$plusargs("short");
    model = new();
    rng = new(seed);
    ready_rng = new(seed + 1000);
    fault_rng = new(seed + 2000);
    stimulus = new(rng, model);
    scoreboard = new(model);

    if (model.self_test(report) != 0) fail($sformatf("model self-test: %s", report));

    limit_us = 8000.0 * real'(BINS) / 512.0;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
      end
    join_none

    case (test_name)
      "workload": steps::test_workload();
      "ppm":      steps::test_ppm();
      "stop":     steps::test_stop();
      "resets":   steps::test_resets();
      "sweep":    steps::test_sweep();
      "bands":    steps::test_bands();
      "apply":    steps::test_apply();
      "pause":    steps::test_pause();
      "stall":    steps::test_stall();
      "windows":  steps::test_windows();
      "replica_wait": steps::test_replica_wait();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    steps::pass();
  end

endmodule

