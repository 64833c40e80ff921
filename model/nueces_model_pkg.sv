// Bit-exact reference model of Nueces-CSC, driven sample by sample

package nueces_model_pkg;

  import nueces_pkg::TAPS;
  import nueces_pkg::DELAY;

  // bins a pulse of the part, and four samples a bin
`ifdef NUECES_LONG
  localparam int BINS = 1024;
`else
  localparam int BINS = 512;
`endif
  localparam int FRAME_SAMPLES = 4 * BINS;
  localparam int BANDS = 4;

  // Time stamps are counted in delivered samples, so anything the model knows
  // at time T the block can only know later.
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  localparam int PROTOTYPE [24] = '{
    28, 89, 149, 106, -174, -660, -999, -614, 916, 3449, 6165, 7930,
    7930, 6165, 3449, 916, -614, -999, -660, -174, 106, 149, 89, 28
  };

  // The block reacts to a register write or a pin some cycles after the
  // testbench sees it, so the model keeps processing this many samples after
  // a flush is notified.
  localparam int FLUSH_GRACE = 16;

  // A frame marker sampled within this many adc_clk periods after
  // core_stop_req falls can meet the FIFO still full from the stop and be
  // lost with the stop's samples. The fall takes two core edges through the
  // request's synchronizer, the gate opens and the flush reaches the
  // channelizer in the next three, and the FIFO's first word is read at the
  // sixth edge, or at the fifth when no segment was running. The read
  // pointer then takes two adc_clk rises to free the write side, so every
  // sample up to the first rise after that edge is dropped: at most 6 core
  // periods and one adc_clk period, 2.6 adc_clk periods at either grade.
  localparam int RESTART_GRACE = 3;

  localparam logic [63:0] CLEARED_LO = 64'h4000_4000_4000_4000;
  localparam logic [63:0] CLEARED_HI = 64'h0;

  typedef struct packed {
    logic [3:0][7:0] offset;
    logic [3:0]      set_first;
    logic [3:0]      set_last;
    logic [2:0]      alpha;
    logic [3:0]      beta;
    logic [3:0]      enable;
  } settings_t;

  typedef struct {
    longint re;
    longint im;
  } complex_t;

  // LOOP_GAIN as one loop uses it
  typedef struct packed {
    logic [2:0] alpha;
    logic [3:0] beta;
  } gains_t;

  // Fixed-point arithmetic

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low = -(64'sd1 <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint signed_field(logic [63:0] word, int low_bit, int bits);
    logic [63:0] shifted;
    longint value;
    shifted = word >> low_bit;
    value = longint'(shifted & ((64'd1 << bits) - 1));
    if (shifted[bits-1]) value = value - (64'sd1 <<< bits);
    return value;
  endfunction

  function automatic complex_t word_to_complex(logic [31:0] word);
    complex_t value;
    value.re = signed_field(64'(word), 16, 16);
    value.im = signed_field(64'(word), 0, 16);
    return value;
  endfunction

  function automatic logic [31:0] complex_to_word(complex_t value);
    logic [15:0] re;
    logic [15:0] im;
    re = 16'(value.re);
    im = 16'(value.im);
    return {re, im};
  endfunction

  function automatic complex_t tap_to_complex(logic [15:0] tap);
    complex_t value;
    value.re = signed_field(64'(tap), 8, 8);
    value.im = signed_field(64'(tap), 0, 8);
    return value;
  endfunction

  function automatic longint magnitude(longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int leading_one(longint value);
    for (int bit_index = 62; bit_index >= 0; bit_index--)
      if (value[bit_index]) return bit_index;
    return -1;
  endfunction

  function automatic bit settings_restart(settings_t old_settings, settings_t new_settings);
    return old_settings.offset != new_settings.offset
        || old_settings.set_first != new_settings.set_first
        || old_settings.set_last != new_settings.set_last;
  endfunction

  function automatic settings_t reset_settings();
    settings_t value;
    value = '0;
    value.alpha = 3'd3;
    value.beta = 4'd4;
    value.enable = 4'hf;
    return value;
  endfunction

  function automatic int probe_set(settings_t settings, int pulse);
    int first;
    int last;
    first = int'(settings.set_first);
    last = int'(settings.set_last);
    if (last < first) return first;
    return first + pulse % (last - first + 1);
  endfunction

  // One pass of the alignment loop for one bin. Returns the fused word and
  // the state words to write back.
  function automatic void fuse_bin(
      input  logic [31:0] band_word [BANDS],
      input  logic [63:0] state_lo,
      input  logic [63:0] state_hi,
      input  int          band_select,
      input  int          alpha,
      input  int          beta,
      input  logic [3:0]  enable,
      output logic [31:0] fused_word,
      output logic [63:0] next_lo,
      output logic [63:0] next_hi);
    complex_t band [BANDS];
    complex_t phasor [BANDS];
    complex_t rotation [BANDS];
    complex_t previous;
    complex_t sum;
    complex_t fused;
    complex_t product;
    complex_t estimate;
    complex_t updated;
    complex_t seed;
    longint amplitude;
    longint largest;
    longint smallest;
    longint limit;
    longint shift;
    longint stored_amplitude;
    longint difference;
    logic [63:0] new_lo;
    bit all_zero;

    for (int k = 0; k < BANDS; k++) begin
      band[k] = word_to_complex(band_word[k]);
      phasor[k].re = signed_field(state_lo, 56 - 16 * k, 8);
      phasor[k].im = signed_field(state_lo, 48 - 16 * k, 8);
    end
    previous.re = signed_field(state_hi, 48, 16);
    previous.im = signed_field(state_hi, 32, 16);
    stored_amplitude = longint'(state_hi[31:0]);

    // rotation and sum over the enabled bands
    all_zero = 1'b1;
    for (int k = 0; k < BANDS; k++)
      if (enable[k] && (phasor[k].re != 0 || phasor[k].im != 0)) all_zero = 1'b0;
    sum.re = 0;
    sum.im = 0;
    for (int k = 0; k < BANDS; k++) begin
      complex_t q;
      if (!enable[k]) begin
        rotation[k].re = 0;
        rotation[k].im = 0;
        continue;
      end
      q = phasor[k];
      if (all_zero) begin
        q.re = 64;
        q.im = 0;
      end
      rotation[k].re = (band[k].re * q.re + band[k].im * q.im) >>> 6;
      rotation[k].im = (band[k].im * q.re - band[k].re * q.im) >>> 6;
      sum.re += rotation[k].re;
      sum.im += rotation[k].im;
    end
    fused.re = saturate(sum.re >>> 1, 16);
    fused.im = saturate(sum.im >>> 1, 16);

    // estimate against the previous fused value
    product.re = band[band_select].re * previous.re + band[band_select].im * previous.im;
    product.im = band[band_select].im * previous.re - band[band_select].re * previous.im;
    limit = magnitude(previous.re) > magnitude(previous.im) ? magnitude(previous.re)
                                                            : magnitude(previous.im);
    shift = limit == 0 ? 0 : 2 * leading_one(limit) - 6;
    if (shift < 0) begin
      estimate.re = saturate(product.re <<< -shift, 8);
      estimate.im = saturate(product.im <<< -shift, 8);
    end
    else begin
      estimate.re = saturate(product.re >>> shift, 8);
      estimate.im = saturate(product.im >>> shift, 8);
    end

    // phasor update, skipped while p is zero or band j is left out
    new_lo = state_lo;
    if (enable[band_select] && (previous.re != 0 || previous.im != 0)) begin
      logic [7:0] re_byte;
      logic [7:0] im_byte;
      updated.re = phasor[band_select].re + ((estimate.re - phasor[band_select].re) >>> alpha);
      updated.im = phasor[band_select].im + ((estimate.im - phasor[band_select].im) >>> alpha);
      re_byte = 8'(updated.re);
      im_byte = 8'(updated.im);
      new_lo[56 - 16 * band_select +: 8] = re_byte;
      new_lo[48 - 16 * band_select +: 8] = im_byte;
    end

    // amplitude
    largest = magnitude(fused.re) > magnitude(fused.im) ? magnitude(fused.re) : magnitude(fused.im);
    smallest = magnitude(fused.re) > magnitude(fused.im) ? magnitude(fused.im) : magnitude(fused.re);
    amplitude = largest + (smallest >> 1);
    difference = amplitude * 65536 - stored_amplitude;
    stored_amplitude = stored_amplitude + (difference >>> beta);

    // write-back, with p seeded from the lowest lit band when a lit bin sums to zero
    seed = fused;
    if (fused.re == 0 && fused.im == 0)
      for (int k = BANDS - 1; k >= 0; k--)
        if (enable[k] && band_word[k] != '0) seed = band[k];

    fused_word = complex_to_word(fused);
    next_lo = new_lo;
    next_hi = {complex_to_word(seed), 32'(stored_amplitude)};
  endfunction

  // Polyphase filter bank with the 4-point DFT

  class nueces_channelizer;
    complex_t branch [4][6];
    complex_t band [BANDS];
    complex_t wide [BANDS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int p = 0; p < 4; p++)
        for (int j = 0; j < 6; j++) begin
          branch[p][j].re = 0;
          branch[p][j].im = 0;
        end
    endfunction

    // Takes x[4t] .. x[4t+3] and leaves b_k[t] in band and B_k[t] in wide.
    function void slot(complex_t sample [4]);
      complex_t accumulator [4];
      for (int p = 0; p < 4; p++) begin
        for (int j = 5; j > 0; j--) branch[p][j] = branch[p][j-1];
        branch[p][0] = sample[3 - p];
        accumulator[p].re = 0;
        accumulator[p].im = 0;
        for (int j = 0; j < 6; j++) begin
          accumulator[p].re += PROTOTYPE[4 * j + p] * branch[p][j].re;
          accumulator[p].im += PROTOTYPE[4 * j + p] * branch[p][j].im;
        end
      end
      for (int k = 0; k < BANDS; k++) begin
        wide[k].re = 0;
        wide[k].im = 0;
        for (int p = 0; p < 4; p++) begin
          // (-j)^(k p): 1, -j, -1, j
          case ((k * p) % 4)
            0: begin wide[k].re += accumulator[p].re; wide[k].im += accumulator[p].im; end
            1: begin wide[k].re += accumulator[p].im; wide[k].im -= accumulator[p].re; end
            2: begin wide[k].re -= accumulator[p].re; wide[k].im -= accumulator[p].im; end
            3: begin wide[k].re -= accumulator[p].im; wide[k].im += accumulator[p].re; end
          endcase
        end
        band[k].re = wide[k].re >>> 13;
        band[k].im = wide[k].im >>> 13;
      end
    endfunction
  endclass

  // Matched filter of one band. recent[0] is the newest band sample.
  function automatic logic [31:0] correlate(complex_t recent [16], logic [15:0] taps [16]);
    longint total_re;
    longint total_im;
    total_re = 0;
    total_im = 0;
    for (int i = 0; i < TAPS; i++) begin
      longint tap_re;
      longint tap_im;
      tap_re = signed_field(64'(taps[i]), 8, 8);
      tap_im = signed_field(64'(taps[i]), 0, 8);
      total_re += recent[TAPS - 1 - i].re * tap_re + recent[TAPS - 1 - i].im * tap_im;
      total_im += recent[TAPS - 1 - i].im * tap_re - recent[TAPS - 1 - i].re * tap_im;
    end
    return {16'(saturate(total_re >>> 9, 16)), 16'(saturate(total_im >>> 9, 16))};
  endfunction

  // One probe pulse of one segment, as the four bands wrote it

  class nueces_pulse;
    int          segment;
    int          index;
    int          probe;
    logic [3:0]  enable;
    logic [31:0] trace [BANDS][BINS];
    int          written [BANDS];
    longint      ready_time [BINS];
    // LOOP_GAIN of each bin's loop: the value active when every band has
    // written the bin, which the bench replaces where the loop starts later
    gains_t      gains [BINS];
    int          emitted;
    bit          matched;

    function new(int segment, int index, int probe, logic [3:0] enable);
      this.segment = segment;
      this.index = index;
      this.probe = probe;
      this.enable = enable;
      for (int k = 0; k < BANDS; k++) written[k] = 0;
      for (int n = 0; n < BINS; n++) ready_time[n] = NEVER;
      emitted = 0;
      matched = 0;
    endfunction

    function bit ready(int bin);
      return ready_time[bin] != NEVER;
    endfunction
  endclass

  class nueces_model;

    // configuration as the core holds it
    settings_t   active;
    settings_t   pending;
    bit          pending_valid;
    bit          run;

    // memories
    logic [15:0] replica [BANDS][256];
    logic [63:0] state_lo [BINS];
    logic [63:0] state_hi [BINS];
    // Other words {lo, hi} that a bin may hold when the bench could not tell
    // which LOOP_GAIN value its last loop used
    logic [127:0] state_other [BINS][$];
    bit          clear_pending;
    int          clear_segment;

    // last three writes of every trace address
    logic [31:0] trace_value [BANDS][BINS][3];
    longint      trace_time [BANDS][BINS][3];
    int          trace_writes [BANDS][BINS];

    // stream position
    longint      now;
    bit          synced;
    int          count;
    int          slot_index;
    int          segment;
    longint      segment_end [int];
    complex_t    slot_samples [4];
    nueces_channelizer channelizer;
    complex_t    recent [BANDS][16];
    nueces_pulse pulses [$];
    nueces_pulse current [int];
    int          flushes;
    int          grace;
    bit          reload_valid;
    settings_t   reload;

    // samples that never reach the core: during an adc reset, and those that
    // a restart or the first rises after an adc reset drop
    bit          muted;
    int          lost_samples;

    // every change of the active LOOP_GAIN: model time, value before and after
    longint      gain_time [$];
    gains_t      gain_before [$];
    gains_t      gain_after [$];

    function new();
      channelizer = new();
      active = reset_settings();
      pending = active;
      pending_valid = 0;
      run = 0;
      now = 0;
      synced = 0;
      count = 0;
      slot_index = 0;
      segment = 0;
      flushes = 0;
      grace = -1;
      reload_valid = 0;
      muted = 0;
      lost_samples = 0;
      clear_pending = 0;
      clear_segment = 0;
      for (int k = 0; k < BANDS; k++) begin
        for (int w = 0; w < 256; w++) replica[k][w] = '0;
        for (int n = 0; n < BINS; n++) trace_writes[k][n] = 0;
      end
      for (int n = 0; n < BINS; n++) begin
        state_lo[n] = CLEARED_LO;
        state_hi[n] = CLEARED_HI;
      end
    endfunction

    // Segments

    function void end_segment();
      grace = -1;
      if (reload_valid) begin
        activate(reload);
        pending_valid = 0;
        reload_valid = 0;
      end
      if (!synced) return;
      mark_end();
      synced = 0;
      flushes++;
    endfunction

    // The block may stop processing from here on; no bin ready later is owed.
    function void mark_end();
      if (synced && !segment_end.exists(segment)) segment_end[segment] = now;
    endfunction

    function void start_segment();
      segment++;
      synced = 1;
      count = 0;
      slot_index = 0;
      channelizer.clear();
      for (int k = 0; k < BANDS; k++)
        for (int d = 0; d < 16; d++) begin
          recent[k][d].re = 0;
          recent[k][d].im = 0;
        end
      current.delete();
    endfunction

    function longint end_of(int id);
      if (segment_end.exists(id)) return segment_end[id];
      return NEVER;
    endfunction

    // A discontinuity seen by the core: wait for the next marker.
    function void flush();
      mark_end();
      if (!synced) begin
        end_segment();
        return;
      end
      if (grace < 0) grace = FLUSH_GRACE;
    endfunction

    // The core loses every sample from now until unmute(), and then count more.
    function void mute();
      mark_end();
      end_segment();
      muted = 1;
    endfunction

    function void unmute(int count);
      muted = 0;
      lost_samples = count;
    endfunction

    // The core loses the next count samples, and the segment with them.
    function void lose(int count);
      mark_end();
      end_segment();
      lost_samples = count;
    endfunction

    function void activate(settings_t settings);
      gains_t old_gains;
      gains_t new_gains;
      old_gains = gains_of(active);
      new_gains = gains_of(settings);
      if (new_gains != old_gains) begin
        gain_time.push_back(now);
        gain_before.push_back(old_gains);
        gain_after.push_back(new_gains);
      end
      active = settings;
    endfunction

    function gains_t gains_of(settings_t settings);
      gains_t value;
      value.alpha = settings.alpha;
      value.beta = settings.beta;
      return value;
    endfunction

    function void apply(settings_t settings);
      pending = settings;
      pending_valid = 1;
    endfunction

    function void set_run(bit value);
      if (value != run) flush();
      run = value;
    endfunction

    function void state_clear();
      flush();
      clear_pending = 1;
      clear_segment = segment + 1;
    endfunction

    // A core reset reloads the applied copy and drops anything pending.
    function void core_reset(settings_t applied);
      reload = applied;
      reload_valid = 1;
      flush();
    endfunction

    function void settle_clear();
      if (!clear_pending) return;
      for (int n = 0; n < BINS; n++) begin
        state_lo[n] = CLEARED_LO;
        state_hi[n] = CLEARED_HI;
        state_other[n].delete();
      end
      clear_pending = 0;
    endfunction

    function void replica_write(int band, int word, logic [15:0] value);
      replica[band][word] = value;
    endfunction

    function void state_write(bit high, int bin, logic [63:0] value);
      if (high) state_hi[bin] = value;
      else state_lo[bin] = value;
      state_other[bin].delete();
    endfunction

    // The words read back from a bin, if the bin may hold them, become its
    // only state. A read that takes each half from another possible state
    // returns 0 and leaves the model as it was.
    function bit state_seen(int bin, logic [63:0] lo, logic [63:0] hi);
      if (lo === state_lo[bin] && hi === state_hi[bin]) begin
        state_other[bin].delete();
        return 1;
      end
      for (int choice = 0; choice < state_other[bin].size(); choice++)
        if ({lo, hi} === state_other[bin][choice]) begin
          state_lo[bin] = lo;
          state_hi[bin] = hi;
          state_other[bin].delete();
          return 1;
        end
      return 0;
    endfunction

    // Samples

    function void push_sample(logic [11:0] sample_i, logic [11:0] sample_q, bit frame);
      complex_t sample;
      now++;
      if (muted) return;
      if (lost_samples > 0) begin
        lost_samples--;
        return;
      end
      if (grace == 0) end_segment();
      if (grace > 0) grace--;
      if (!run && !synced) return;
      sample.re = signed_field(64'(sample_i), 0, 12);
      sample.im = signed_field(64'(sample_q), 0, 12);

      if (frame) begin
        bit in_place;
        in_place = synced && count + 1 == FRAME_SAMPLES;
        if (pending_valid) begin
          if (settings_restart(active, pending)) in_place = 0;
          activate(pending);
          pending_valid = 0;
        end
        if (in_place) count = 0;
        else begin
          end_segment();
          if (!run) return;
          start_segment();
        end
      end
      else begin
        if (!synced) return;
        count++;
        if (count == FRAME_SAMPLES) begin
          end_segment();
          return;
        end
      end

      slot_samples[count % 4] = sample;
      if (count % 4 == 3) process_slot();
    endfunction

    // The band set is fixed per pulse. A pulse is created after its own
    // marker and before the next one, so it takes the set active at its
    // marker, however late fusion starts it. LOOP_GAIN is taken per loop.
    function nueces_pulse pulse_of(int index);
      nueces_pulse pulse;
      int probe;
      logic [3:0] bands;
      if (current.exists(index)) return current[index];
      // Computed apart, because Verilator 5.046 passes a wrong value when a
      // function result goes straight into new(). A struct member passed
      // straight in arrives with the bits above it as well.
      probe = probe_set(active, index);
      bands = active.enable;
      pulse = new(segment, index, probe, bands);
      current[index] = pulse;
      pulses.push_back(pulse);
      return pulse;
    endfunction

    function void process_slot();
      channelizer.slot(slot_samples);
      for (int k = 0; k < BANDS; k++) begin
        for (int d = 15; d > 0; d--) recent[k][d] = recent[k][d-1];
        recent[k][0] = channelizer.band[k];
      end

      for (int k = 0; k < BANDS; k++) begin
        int launch;
        int position;
        int index;
        int bin;
        nueces_pulse pulse;
        logic [15:0] taps [16];
        complex_t history [16];
        logic [31:0] word;
        bit all_written;

        launch = int'(active.offset[k]) + DELAY;
        if (slot_index < launch) continue;
        position = slot_index - launch;
        index = position / BINS;
        bin = position % BINS;
        pulse = pulse_of(index);
        for (int i = 0; i < 16; i++) taps[i] = replica[k][16 * pulse.probe + i];
        for (int d = 0; d < 16; d++) history[d] = recent[k][d];
        word = correlate(history, taps);
        pulse.trace[k][bin] = word;
        pulse.written[k] = bin + 1;
        record_trace(k, bin, word);

        all_written = 1;
        for (int other = 0; other < BANDS; other++)
          if (pulse.written[other] <= bin) all_written = 0;
        if (all_written) begin
          pulse.ready_time[bin] = now;
          pulse.gains[bin] = gains_of(active);
        end
      end
      slot_index++;
    endfunction

    function void record_trace(int band, int bin, logic [31:0] word);
      for (int age = 2; age > 0; age--) begin
        trace_value[band][bin][age] = trace_value[band][bin][age-1];
        trace_time[band][bin][age] = trace_time[band][bin][age-1];
      end
      trace_value[band][bin][0] = word;
      trace_time[band][bin][0] = now;
      trace_writes[band][bin]++;
    endfunction

    // Fusion, in the order the block emits its bins

    function void state_for(nueces_pulse pulse, int bin, output logic [63:0] lo, output logic [63:0] hi);
      if (clear_pending && pulse.segment >= clear_segment) begin
        lo = CLEARED_LO;
        hi = CLEARED_HI;
      end
      else begin
        lo = state_lo[bin];
        hi = state_hi[bin];
      end
    endfunction

    // Every state the bin may hold for this pulse, the first being state_for's
    function void states_for(nueces_pulse pulse, int bin, ref logic [127:0] states [$]);
      logic [63:0] lo;
      logic [63:0] hi;
      states.delete();
      state_for(pulse, bin, lo, hi);
      states.push_back({lo, hi});
      if (clear_pending && pulse.segment >= clear_segment) return;
      for (int choice = 0; choice < state_other[bin].size(); choice++) states.push_back(state_other[bin][choice]);
    endfunction

    function void predict(nueces_pulse pulse, int bin, output logic [31:0] word,
                          output logic [63:0] lo, output logic [63:0] hi);
      logic [63:0] old_lo;
      logic [63:0] old_hi;
      state_for(pulse, bin, old_lo, old_hi);
      loop(pulse, bin, old_lo, old_hi, pulse.gains[bin], word, lo, hi);
    endfunction

    function void loop(nueces_pulse pulse, int bin, logic [63:0] old_lo, logic [63:0] old_hi, gains_t gains,
                       output logic [31:0] word, output logic [63:0] lo, output logic [63:0] hi);
      logic [31:0] band_word [BANDS];
      for (int k = 0; k < BANDS; k++) band_word[k] = pulse.trace[k][bin];
      fuse_bin(band_word, old_lo, old_hi, pulse.index % 4, int'(gains.alpha), int'(gains.beta), pulse.enable,
               word, lo, hi);
    endfunction

    // Whether some state of the bin fuses to this word
    function bit may_fuse(nueces_pulse pulse, int bin, logic [31:0] taken);
      logic [127:0] states [$];
      states_for(pulse, bin, states);
      foreach (states[choice]) begin
        logic [31:0] word;
        logic [63:0] lo;
        logic [63:0] hi;
        loop(pulse, bin, states[choice][127:64], states[choice][63:0], pulse.gains[bin], word, lo, hi);
        if (word === taken) return 1;
      end
      return 0;
    endfunction

    // One loop on the bin from each state it may hold, with each LOOP_GAIN
    // value the bench allows. The results that give the word taken at the
    // port are what the bin may hold next. With none, the first state and
    // value go on, and expected is their word.
    function bit fuse_taken(nueces_pulse pulse, int bin, logic [31:0] taken, gains_t gains [$],
                            output logic [31:0] expected);
      logic [127:0] states [$];
      logic [127:0] kept [$];
      logic [127:0] first;
      if (clear_pending && pulse.segment >= clear_segment) settle_clear();
      states_for(pulse, bin, states);
      foreach (states[choice])
        foreach (gains[option]) begin
          logic [31:0] word;
          logic [63:0] lo;
          logic [63:0] hi;
          bit known;
          loop(pulse, bin, states[choice][127:64], states[choice][63:0], gains[option], word, lo, hi);
          if (choice == 0 && option == 0) begin
            expected = word;
            first = {lo, hi};
          end
          if (word !== taken) continue;
          known = 0;
          foreach (kept[index]) if (kept[index] === {lo, hi}) known = 1;
          if (!known) kept.push_back({lo, hi});
        end
      if (kept.size() == 0) kept.push_back(first);
      else expected = taken;
      state_lo[bin] = kept[0][127:64];
      state_hi[bin] = kept[0][63:0];
      state_other[bin].delete();
      for (int index = 1; index < kept.size(); index++) state_other[bin].push_back(kept[index]);
      return expected === taken;
    endfunction

    // Self-test

    function int self_test(output string report);
      int failures;
      nueces_channelizer bank;
      complex_t sample [4];
      complex_t delay_line [16];
      logic [15:0] taps [16];
      logic [31:0] band_word [BANDS];
      logic [31:0] word;
      logic [63:0] lo;
      logic [63:0] hi;

      failures = 0;
      report = "";
      bank = new();

      // impulse at each branch phase gives the prototype taps, rotated per band
      for (int phase = 0; phase < 4; phase++) begin
        bank.clear();
        for (int t = 0; t < 6; t++) begin
          for (int m = 0; m < 4; m++) begin
            sample[m].re = (t == 0 && m == 3 - phase) ? 1000 : 0;
            sample[m].im = (t == 0 && m == 3 - phase) ? -700 : 0;
          end
          bank.slot(sample);
          for (int k = 0; k < BANDS; k++) begin
            longint tap;
            complex_t expected;
            complex_t base;
            tap = PROTOTYPE[4 * t + phase];
            base.re = 1000 * tap;
            base.im = -700 * tap;
            case ((k * phase) % 4)
              0: expected = base;
              1: begin expected.re = base.im; expected.im = -base.re; end
              2: begin expected.re = -base.re; expected.im = -base.im; end
              default: begin expected.re = -base.im; expected.im = base.re; end
            endcase
            if (bank.wide[k].re != expected.re || bank.wide[k].im != expected.im
                || bank.band[k].re != expected.re >>> 13 || bank.band[k].im != expected.im >>> 13) begin
              failures++;
              if (report == "")
                $sformat(report, "channelizer impulse: phase %0d slot %0d band %0d gives (%0d,%0d)",
                         phase, t, k, bank.wide[k].re, bank.wide[k].im);
            end
          end
        end
      end

      // a delta against a replica gives the conjugate taps, last tap first
      for (int i = 0; i < 16; i++)
        taps[i] = {8'(i * 37 - 100), 8'(55 - i * 13)};
      for (int d = 0; d < 16; d++) begin
        delay_line[d].re = 0;
        delay_line[d].im = 0;
      end
      for (int t = 0; t < TAPS; t++) begin
        complex_t c;
        complex_t got;
        for (int d = 15; d > 0; d--) delay_line[d] = delay_line[d-1];
        delay_line[0].re = t == 0 ? 512 : 0;
        delay_line[0].im = 0;
        got = word_to_complex(correlate(delay_line, taps));
        c = tap_to_complex(taps[TAPS - 1 - t]);
        if (got.re != c.re || got.im != -c.im) begin
          failures++;
          if (report == "") $sformat(report, "correlator delta: output %0d gives (%0d,%0d)", t, got.re, got.im);
        end
      end

      // hand-worked loop: cleared state, then one estimate against p = (2000, 0)
      for (int k = 0; k < BANDS; k++) band_word[k] = {16'sd1000, 16'sd0};
      fuse_bin(band_word, CLEARED_LO, CLEARED_HI, 0, 3, 4, 4'hf, word, lo, hi);
      if (word != {16'sd2000, 16'sd0} || lo != CLEARED_LO || hi != {16'sd2000, 16'sd0, 32'd8192000}) begin
        failures++;
        if (report == "") $sformat(report, "fusion from a cleared state: %h %h %h", word, lo, hi);
      end
      fuse_bin(band_word, CLEARED_LO, hi, 1, 3, 4, 4'hf, word, lo, hi);
      if (lo != 64'h4000_4700_4000_4000 || hi[31:0] != 32'd15872000) begin
        failures++;
        if (report == "") $sformat(report, "fusion estimate: %h %h", lo, hi);
      end

      // all-zero phasors sum unrotated, and a saturating sum clips
      for (int k = 0; k < BANDS; k++) band_word[k] = {16'sh7fff, -16'sd32768};
      fuse_bin(band_word, 64'h0, {16'sd100, 16'sd0, 32'd0}, 2, 0, 0, 4'hf, word, lo, hi);
      if (word != {16'sh7fff, 16'sh8000} || lo[31:16] != 16'h7f80 || hi[31:0] != 32'(49151 * 65536)) begin
        failures++;
        if (report == "") $sformat(report, "fusion saturation: %h %h %h", word, lo, hi);
      end

      // band 0 left out: three bands summed, and its phasor stays put
      for (int k = 0; k < BANDS; k++) band_word[k] = {16'sd1000, 16'sd0};
      fuse_bin(band_word, CLEARED_LO, {16'sd2000, 16'sd0, 32'd0}, 0, 3, 4, 4'b1110, word, lo, hi);
      if (word != {16'sd1500, 16'sd0} || lo != CLEARED_LO) begin
        failures++;
        if (report == "") $sformat(report, "band 0 left out: %h %h", word, lo);
      end

      // bands 1 and 2 at zero and enabled alone are summed unrotated, while
      // the disabled bands hold (32, 0)
      fuse_bin(band_word, 64'h2000_0000_0000_2000, CLEARED_HI, 0, 3, 4, 4'b0110, word, lo, hi);
      if (word != {16'sd1000, 16'sd0}) begin
        failures++;
        if (report == "") $sformat(report, "all-zero rule over the enabled bands: %h", word);
      end

      // band 3 at zero but left out: no unrotated sum for the other three
      fuse_bin(band_word, 64'h2000_2000_2000_0000, CLEARED_HI, 0, 3, 4, 4'b0111, word, lo, hi);
      if (word != {16'sd750, 16'sd0}) begin
        failures++;
        if (report == "") $sformat(report, "disabled band at zero: %h", word);
      end

      // a small p is scaled up: p = (3, 0) shifts c left by four
      for (int k = 0; k < BANDS; k++) band_word[k] = {16'sd5, -16'sd2};
      fuse_bin(band_word, CLEARED_LO, {16'sd3, 16'sd0, 32'd0}, 1, 3, 4, 4'hf, word, lo, hi);
      if (word != {16'sd10, -16'sd4} || lo != 64'h4000_47f4_4000_4000) begin
        failures++;
        if (report == "") $sformat(report, "estimate against a small p: %h %h", word, lo);
      end

      // a lit bin whose rotated sum truncates to zero seeds p with band 0's word
      band_word = '{{-16'sd2, 16'sd2}, {16'sd3, -16'sd5}, {-16'sd2, 16'sd0}, {16'sd5, 16'sd6}};
      fuse_bin(band_word, 64'h3100_30fd_2f00_3300, CLEARED_HI, 2, 3, 4, 4'hf, word, lo, hi);
      if (word != 32'h0 || lo != 64'h3100_30fd_2f00_3300 || hi != 64'hfffe_0002_0000_0000) begin
        failures++;
        if (report == "") $sformat(report, "seed of a lit bin summing to zero: %h %h %h", word, lo, hi);
      end

      // no band: zero word, p' = 0, A decays and no phasor moves
      for (int k = 0; k < BANDS; k++) band_word[k] = {16'sd1000, 16'sd0};
      fuse_bin(band_word, CLEARED_LO, {16'sd2000, 16'sd0, 32'd8192000}, 1, 3, 4, 4'b0000, word, lo, hi);
      if (word != 32'h0 || lo != CLEARED_LO || hi != {32'h0, 32'd7680000}) begin
        failures++;
        if (report == "") $sformat(report, "empty band set: %h %h %h", word, lo, hi);
      end
      return failures;
    endfunction

  endclass

endpackage
