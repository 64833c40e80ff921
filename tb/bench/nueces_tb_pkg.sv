// Stimulus and scoreboard classes of the Nueces-CSC testbench

package nueces_tb_pkg;

  import nueces_pkg::TAPS;
  import nueces_model_pkg::*;

  // Own generator, so that a seed gives the same run in every simulator
  class nueces_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 64'h1;
      repeat (8) void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int low, int high);
      logic [63:0] span;
      span = 64'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Synthetic multiband return: every band carries the compressed image of a
  // few reflectors, with its own complex gain, on its own carrier.
  class nueces_stimulus;
    nueces_random rng;
    nueces_model  model;

    int  gain_re [BANDS];
    int  gain_im [BANDS];
    bit  band_on [BANDS];
    int  reflector_bin [$];
    real reflector_amplitude [$];
    real reflector_phase [$];
    real reflector_drift [$];
    int  noise;

    int  position;
    int  frame;
    longint sample_count;
    bit  force_marker;
    bit  skip_marker;

    // a return that repeats every frame, sample for sample
    bit  steady;
    int  steady_re [$];
    int  steady_im [$];

    function new(nueces_random rng, nueces_model model);
      this.rng = rng;
      this.model = model;
      for (int k = 0; k < BANDS; k++) begin
        gain_re[k] = 64;
        gain_im[k] = 0;
        band_on[k] = 1;
      end
      noise = 6;
      position = 0;
      frame = 0;
      sample_count = 0;
      force_marker = 0;
      skip_marker = 0;
      steady = 0;
    endfunction

    function void steady_return(int largest);
      steady_re.delete();
      steady_im.delete();
      for (int n = 0; n < FRAME_SAMPLES; n++) begin
        steady_re.push_back(rng.range(-largest, largest));
        steady_im.push_back(rng.range(-largest, largest));
      end
      steady = 1;
    endfunction

    function void add_reflector(int bin, real amplitude, real phase, real drift);
      reflector_bin.push_back(bin);
      reflector_amplitude.push_back(amplitude);
      reflector_phase.push_back(phase);
      reflector_drift.push_back(drift);
    endfunction

    function void random_reflectors(int count, real strongest);
      for (int r = 0; r < count; r++)
        add_reflector(rng.range(4, BINS - 12), strongest * real'(rng.range(25, 100)) / 100.0,
                      real'(rng.range(0, 628)) / 100.0, real'(rng.range(-40, 40)) / 100.0);
    endfunction

    // Replica tap i of the probe set that pulse (frame - age) uses in band k
    function void tap(int band, int age, int i, output int tap_re, output int tap_im);
      int set;
      int pulse;
      logic [15:0] word;
      pulse = model.synced ? model.slot_index / BINS - age : 0;
      set = pulse < 0 ? int'(model.active.set_first) : probe_set(model.active, pulse);
      word = model.replica[band][16 * set + i];
      tap_re = int'(signed_field(64'(word), 8, 8));
      tap_im = int'(signed_field(64'(word), 0, 8));
    endfunction

    function void next(output logic [11:0] sample_i, output logic [11:0] sample_q, output bit marker);
      real total_re;
      real total_im;
      int slot;
      int value_re;
      int value_im;

      if (force_marker) begin
        position = 0;
        force_marker = 0;
      end
      marker = position == 0 && !skip_marker;
      if (position == 0) skip_marker = 0;
      slot = position / 4;

      total_re = 0.0;
      total_im = 0.0;
      for (int k = 0; k < BANDS; k++) begin
        real band_re;
        real band_im;
        int carrier;
        if (!band_on[k] || (gain_re[k] == 0 && gain_im[k] == 0)) continue;
        band_re = 0.0;
        band_im = 0.0;
        for (int r = 0; r < reflector_bin.size(); r++)
          for (int age = 0; age < 2; age++) begin
            int i;
            int tap_re;
            int tap_im;
            real angle;
            real echo_re;
            real echo_im;
            i = slot + BINS * age - int'(model.active.offset[k]) - reflector_bin[r];
            if (i < 0 || i >= TAPS) continue;
            tap(k, age, i, tap_re, tap_im);
            angle = reflector_phase[r] + reflector_drift[r] * real'(frame - age);
            echo_re = reflector_amplitude[r] * $cos(angle);
            echo_im = reflector_amplitude[r] * $sin(angle);
            band_re += echo_re * tap_re - echo_im * tap_im;
            band_im += echo_re * tap_im + echo_im * tap_re;
          end
        // band gain, then the carrier (-j)^(k n) of band k
        begin
          real gained_re;
          real gained_im;
          gained_re = (band_re * gain_re[k] - band_im * gain_im[k]) / 64.0;
          gained_im = (band_re * gain_im[k] + band_im * gain_re[k]) / 64.0;
          carrier = int'((longint'(k) * sample_count) % 4);
          case (carrier)
            0: begin total_re += gained_re; total_im += gained_im; end
            1: begin total_re += gained_im; total_im -= gained_re; end
            2: begin total_re -= gained_re; total_im -= gained_im; end
            default: begin total_re -= gained_im; total_im += gained_re; end
          endcase
        end
      end

      value_re = int'(total_re) + (noise > 0 ? rng.range(-noise, noise) : 0);
      value_im = int'(total_im) + (noise > 0 ? rng.range(-noise, noise) : 0);
      if (steady) begin
        value_re = steady_re[position];
        value_im = steady_im[position];
      end
      value_re = int'(saturate(value_re, 12));
      value_im = int'(saturate(value_im, 12));
      sample_i = 12'(value_re);
      sample_q = 12'(value_im);

      sample_count++;
      position++;
      if (position == FRAME_SAMPLES) begin
        position = 0;
        frame++;
      end
    endfunction
  endclass

  // Matches every fused word taken at the port against the model
  class nueces_scoreboard;
    // Words that can leave fusion with the LOOP_GAIN from before a change
    // after the model has made it: the skid FIFO's eight, two loops in flight
    // and the loops launched while the marker's slot reaches the core.
    localparam int SWITCH_WORDS = 16;

    nueces_model model;
    int          next_pulse;
    nueces_pulse open;
    bit          drops_allowed;

    // How far, in samples, fusion may trail the band writers when a segment
    // ends; 128 slots covers the short stalls of these tests.
    longint      lag_margin;

    int          errors;
    string       first_error;
    longint      words;
    int          complete_pulses;
    int          partial_pulses;
    int          skipped_pulses;
    int          last_segment;
    int          last_complete_segment;
    nueces_pulse last_complete;
    longint      first_cycle [$];
    int          complete_index [$];

    // LOOP_GAIN changes seen, with the word count at the first take after
    // each, and the bins fused since whose loop may have used either value
    int          gain_changes;
    longint      gain_change_words [$];
    int          open_gain_bins [$];

    function new(nueces_model model);
      this.model = model;
      next_pulse = 0;
      open = null;
      drops_allowed = 0;
      lag_margin = 512;
      errors = 0;
      first_error = "";
      words = 0;
      complete_pulses = 0;
      partial_pulses = 0;
      skipped_pulses = 0;
      last_segment = 0;
      last_complete_segment = 0;
      last_complete = null;
      gain_changes = 0;
    endfunction

    function void error(string text);
      errors++;
      if (errors <= 12) $display("[%t] scoreboard: %s", $time, text);
      if (first_error == "") first_error = text;
    endfunction

    // The LOOP_GAIN values that the loop of a bin fused now may have used.
    // The block takes a change at the first slot of the marker's frame, at
    // least four samples after the model, so a word taken before that used
    // the old value, and a bin that every band wrote after the marker, or a
    // word taken after SWITCH_WORDS others, the new one.
    function void loop_gains(nueces_pulse pulse, int bin, ref gains_t options [$]);
      int change;
      options.delete();
      while (gain_changes < model.gain_time.size()) begin
        gain_change_words.push_back(words);
        gain_changes++;
      end
      change = gain_changes - 1;
      if (change < 0 || pulse.ready_time[bin] > model.gain_time[change]) begin
        options.push_back(pulse.gains[bin]);
        return;
      end
      if (model.now <= model.gain_time[change] + 4) options.push_back(model.gain_before[change]);
      else if (words - gain_change_words[change] >= SWITCH_WORDS) options.push_back(model.gain_after[change]);
      else begin
        options.push_back(model.gain_before[change]);
        options.push_back(model.gain_after[change]);
        open_gain_bins.push_back(bin);
      end
    endfunction

    function string name_of(nueces_pulse pulse);
      string text;
      $sformat(text, "segment %0d pulse %0d", pulse.segment, pulse.index);
      return text;
    endfunction

    // A pulse may go missing, or stop short, only where its segment ended
    // before the block could have fused the bin, or where drops are allowed.
    function bit excused(nueces_pulse pulse, int bin);
      longint ended;
      if (drops_allowed) return 1;
      ended = model.end_of(pulse.segment);
      if (ended == NEVER) return 0;
      if (!pulse.ready(bin)) return 1;
      return ended < pulse.ready_time[bin] + lag_margin;
    endfunction

    function void close_open();
      if (open == null) return;
      if (open.emitted < BINS) begin
        partial_pulses++;
        if (!excused(open, open.emitted))
          error($sformatf("%s stopped after %0d bins in a running segment (ended %0d, bin ready %0d, now %0d)",
                          name_of(open), open.emitted, model.end_of(open.segment), open.ready_time[open.emitted], model.now));
      end
      open = null;
    endfunction

    // The pulse of a fus_first word is the first one not yet seen, among
    // those whose bin 0 every band has written, that the model predicts as
    // this word. Any pulse passed over must be excused.
    function void start_pulse(logic [31:0] data, longint cycle);
      int chosen;
      chosen = -1;
      for (int index = next_pulse; index < model.pulses.size(); index++) begin
        nueces_pulse candidate;
        candidate = model.pulses[index];
        if (!candidate.ready(0)) continue;
        if (model.may_fuse(candidate, 0, data)) begin
          chosen = index;
          break;
        end
      end
      if (chosen < 0) begin
        for (int index = next_pulse; index < model.pulses.size(); index++)
          if (model.pulses[index].ready(0)) begin
            chosen = index;
            break;
          end
        if (chosen < 0) begin
          error($sformatf("fus_first with data %h but no pulse has bin 0 ready", data));
          return;
        end
      end

      for (int index = next_pulse; index < chosen; index++) begin
        nueces_pulse skipped;
        skipped = model.pulses[index];
        if (!skipped.ready(0)) continue;
        skipped_pulses++;
        if (!excused(skipped, 0)) error($sformatf("%s was never emitted", name_of(skipped)));
      end
      open = model.pulses[chosen];
      open.matched = 1;
      next_pulse = chosen + 1;
      last_segment = open.segment;
      first_cycle.push_back(cycle);
    endfunction

    function void take(logic [31:0] data, bit first, bit last, longint cycle);
      logic [31:0] expected;
      gains_t gains [$];
      int bin;
      words++;
      if (first) begin
        close_open();
        start_pulse(data, cycle);
      end
      if (open == null) begin
        if (!first) error($sformatf("word %h without fus_first", data));
        return;
      end
      bin = open.emitted;
      if (bin >= BINS) begin
        error($sformatf("%s runs past bin %0d", name_of(open), BINS - 1));
        return;
      end
      if (!open.ready(bin)) error($sformatf("%s bin %0d emitted before every band wrote it", name_of(open), bin));
      loop_gains(open, bin, gains);
      void'(model.fuse_taken(open, bin, data, gains, expected));
      open.emitted++;
      if (data !== expected)
        error($sformatf("%s bin %0d: got %h, model %h", name_of(open), bin, data, expected));
      if (last != (bin == BINS - 1))
        error($sformatf("%s bin %0d: fus_last is %0b", name_of(open), bin, last));
      if (bin == BINS - 1) begin
        complete_pulses++;
        last_complete_segment = open.segment;
        last_complete = open;
        complete_index.push_back(first_cycle.size() - 1);
        open = null;
      end
    endfunction

    // Every pulse that all bands finished before the deadline, in a segment
    // that kept running, must have left the port whole.
    function int missing(longint deadline);
      int count;
      count = 0;
      foreach (model.pulses[index]) begin
        nueces_pulse pulse;
        pulse = model.pulses[index];
        if (!pulse.ready(BINS - 1) || pulse.ready_time[BINS - 1] > deadline) continue;
        if (pulse.emitted == BINS) continue;
        if (excused(pulse, pulse.emitted)) continue;
        count++;
        error($sformatf("%s left the port with %0d of %0d bins", name_of(pulse), pulse.emitted, BINS));
      end
      return count;
    endfunction

    // The pulse whose bins may have been fused but not seen at the port
    function nueces_pulse unseen(output int from_bin);
      if (open != null) begin
        from_bin = open.emitted;
        return open;
      end
      from_bin = 0;
      for (int index = next_pulse; index < model.pulses.size(); index++)
        if (model.pulses[index].ready(0)) return model.pulses[index];
      return null;
    endfunction

    // After the block's output FIFO was cleared: the lost words end the pulse
    function void forget_open(int bins_written);
      if (open == null) return;
      open.emitted = bins_written;
      open = null;
    endfunction
  endclass

endpackage
