// Fusion of the four band traces and the per-bin alignment loop.
// A loop is launched on the next bin once every band has written it and reads
// the four trace words, then both state words of the bin two cycles later, so
// the trace words get two cycles from the macro to their register. The updated
// state goes back six cycles after the state read while the fused word goes to
// the output FIFO. State loops never overlap, and the state RAMs are free
// between them for window accesses and the STATE_CLEAR sweep.
module fuse
  import nueces_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       flush,
  input  logic [2:0]                 cfg_alpha,
  input  logic [3:0]                 cfg_beta,
  input  logic [3:0]                 band_enable,
  input  logic [3:0]                 band_enable_previous,
  input  logic                       frame_parity,
  input  logic                       fuse_enable,

  input  logic [3:0][COUNT_BITS-1:0] wr_count,
  input  logic [3:0]                 wr_active,
  input  logic [3:0]                 tr_wr_req,
  input  logic [3:0][BIN_BITS-1:0]   tr_wr_addr,

  output logic [3:0]                 tr_rd_req,
  output logic [3:0][BIN_BITS-1:0]   tr_rd_addr,
  input  logic [3:0][31:0]           tr_rd_data,

  output logic                       lo_req,
  output logic                       lo_write,
  output logic [BIN_BITS-1:0]        lo_addr,
  output logic [63:0]                lo_wdata,
  input  logic [63:0]                lo_rdata,
  output logic                       hi_req,
  output logic                       hi_write,
  output logic [BIN_BITS-1:0]        hi_addr,
  output logic [63:0]                hi_wdata,
  input  logic [63:0]                hi_rdata,
  output logic                       state_both_banks,

  input  logic                       trw_req,
  input  logic [1:0]                 trw_band,
  input  logic [BIN_BITS-1:0]        trw_addr,
  output logic                       trw_done,
  output logic [31:0]                trw_rdata,

  input  logic                       stw_req,
  input  logic                       stw_hi,
  input  logic                       stw_write,
  input  logic [BIN_BITS-1:0]        stw_addr,
  input  logic [63:0]                stw_wdata,
  output logic                       stw_done,
  output logic [63:0]                stw_rdata,

  input  logic                       clear_req,
  output logic                       clear_busy,

  input  logic [3:0]                 out_space,
  output logic                       out_valid,
  output logic [31:0]                out_data,
  output logic                       out_first,
  output logic                       out_last,

  output logic                       pulse_done,
  output logic                       drop_event,
  output logic                       busy
);

  localparam logic [63:0] CLEARED_PHASORS = {4{8'sd64, 8'sd0}};

  // STATE_CLEAR writes all banks of a state RAM together, so the sweep covers one bank
  localparam int                    SWEEP_WORDS = BINS / STATE_BANKS;
  localparam int                    SWEEP_BITS  = $clog2(SWEEP_WORDS);
  localparam logic [SWEEP_BITS-1:0] SWEEP_LAST  = SWEEP_BITS'(SWEEP_WORDS - 1);

  // control
  logic [COUNT_BITS-1:0]      position;
  logic [BIN_BITS-1:0]        position_bin;
  logic [COUNT_BITS-1:0]      position_step;
  logic [COUNT_BITS-1:0]      position_skip;
  logic [3:0][COUNT_BITS-1:0] count_next;
  logic [3:0]                 active_next;
  logic [3:0][COUNT_BITS-1:0] lead_hold;
  logic [3:0][COUNT_BITS-1:0] lead_step;
  logic [3:0][COUNT_BITS-1:0] lead_skip;
  logic [3:0]                 band_ready;
  logic [3:0]                 band_overrun;
  logic [3:0]                 port_a_collision;
  logic                       drop;
  logic                       bin_ready;
  logic                       start;
  logic [7:0]                 stage;
  logic                       stages_clear_next;

  logic                       sweeping;
  logic                       sweep_begin;
  logic                       sweep_select;
  logic [SWEEP_BITS-1:0]      sweep_address;

  logic                       state_pending;
  logic                       state_issue;
  logic                       state_issue_next;
  logic                       state_select;
  logic                       state_on_hi;
  logic [2:0]                 state_flight;

  logic                       trace_pending;
  logic                       trace_issue;
  logic                       trace_collision;
  logic [1:0]                 trace_band;
  logic [3:0]                 trace_flight;

  logic                       writeback_select;
  logic [BIN_BITS-1:0]        launch_bin;
  logic [1:0]                 launch_j;
  logic [2:0]                 launch_alpha;
  logic [3:0]                 launch_beta;
  logic [BIN_BITS-1:0]        loop_bin;
  logic [1:0]                 loop_j;
  logic [2:0]                 loop_alpha;
  logic [3:0]                 loop_beta;
  logic                       pulse_start;
  logic [3:0]                 band_set;

  assign position_bin  = position[BIN_BITS-1:0];
  assign position_step = position + 1'b1;
  assign position_skip = {position[COUNT_BITS-1:BIN_BITS] + 4'd1, BIN_BITS'(0)};

  // band flags {overrun, ready} from a lead
  function automatic logic [1:0] lead_flags(input logic active, input logic [COUNT_BITS-1:0] lead);
    logic ahead;
    ahead = active && !lead[COUNT_BITS-1];
    return {ahead && (lead[COUNT_BITS-2:BIN_BITS] != '0), ahead && (lead != '0)};
  endfunction

  // band progress, one cycle ahead
  // A band counts its bin in the cycle after the write request, so its count
  // for the next cycle is known now. The lead is formed for each position the
  // next cycle can have and registered after the choice, which keeps the
  // count wires and subtractors off the start and the RAM enables behind it.
  // The lead is a signed difference, so a band still behind the position
  // after a drop is neither ready nor overrun.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      count_next[k]  = wr_count[k] + COUNT_BITS'(tr_wr_req[k]);
      active_next[k] = wr_active[k] || tr_wr_req[k];
      lead_hold[k]   = count_next[k] - position;
      lead_step[k]   = count_next[k] - position_step;
      lead_skip[k]   = count_next[k] - position_skip;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_ready   <= '0;
      band_overrun <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (flush) begin
          {band_overrun[k], band_ready[k]} <= 2'b00;
        end else if (drop) begin
          {band_overrun[k], band_ready[k]} <= lead_flags(active_next[k], lead_skip[k]);
        end else if (start) begin
          {band_overrun[k], band_ready[k]} <= lead_flags(active_next[k], lead_step[k]);
        end else begin
          {band_overrun[k], band_ready[k]} <= lead_flags(active_next[k], lead_hold[k]);
        end
      end
    end
  end

  // A port A write to the position's address in this cycle holds the start
  // back, which keeps the loop read off the write edge.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      port_a_collision[k] = tr_wr_req[k] && (tr_wr_addr[k] == position_bin);
    end
  end

  assign drop      = !flush && (band_overrun != '0);
  assign bin_ready = (band_ready == 4'hF) && (band_overrun == '0) && (port_a_collision == '0);

  // loop launch
  // A loop is launched with its trace read, two cycles ahead of its state
  // read, so the next one may launch while the last is in stage 6. That loop's
  // word is not yet in the output FIFO's count, so it must leave room for two.
  // No trace read may follow a window read by one cycle, because the window's
  // data is still on its way to the read-data register.
  assign start = (stage[5:0] == '0)
              && !trace_flight[0]
              && !clear_busy
              && !state_pending
              && !state_issue
              && fuse_enable
              && (stage[6] ? (out_space > 4'd1) : (out_space != '0))
              && bin_ready
              && !flush;

  // fusion position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (flush) begin
      position <= '0;
    end else if (drop) begin
      position <= position_skip;
    end else if (start) begin
      position <= position_step;
    end
  end

  // Stage 0 waits for the trace words, stage 1 reads the state RAMs and stage
  // 7 writes them back. A flush kills every stage up to the last, so a loop
  // either emits its word and writes back together or does neither.
  // The stages, the window issue and the sweep form the state RAM requests, so
  // they take the core reset as a synchronous clear and change only at clock
  // edges. The wrappers' enables and the clock gate of their address and data
  // registers then sample one stable request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage[0] <= start;
      for (int i = 1; i <= 7; i++) begin
        stage[i] <= stage[i-1] && !flush;
      end
    end
  end

  // The last loop still writes back with its own bin, band j and gains while
  // the next one waits in stage 0, so the launch values move over only then.
  // ALPHA and BETA are both taken at the launch, so a loop still in flight at
  // a LOOP_GAIN switch finishes on the old pair.
  always_ff @(posedge clk) begin
    if (start) begin
      launch_bin   <= position_bin;
      launch_j     <= position[BIN_BITS+1:BIN_BITS];
      launch_alpha <= cfg_alpha;
      launch_beta  <= cfg_beta;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      loop_bin   <= launch_bin;
      loop_j     <= launch_j;
      loop_alpha <= launch_alpha;
      loop_beta  <= launch_beta;
    end
  end

  // band set of the pulse
  // A stall can hold bin 0 back past the next marker. The frame parity then
  // differs from the pulse's, and the value from before that marker is the
  // one that became active at the pulse's own marker.
  assign pulse_start = start && (position_bin == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_set <= 4'hF;
    end else if (pulse_start) begin
      band_set <= (frame_parity == position[BIN_BITS]) ? band_enable : band_enable_previous;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= drop;
    end
  end

  // The state RAMs are free in the next cycle when no loop stage will hold
  // them. A launch in this cycle is excluded by the pending window or clear.
  assign stages_clear_next = (stage[6:0] == '0);

  // state window
  assign state_issue_next = state_pending && stages_clear_next && !sweeping;

  // synchronous clear, as for the stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_pending <= 1'b0;
      state_issue   <= 1'b0;
      state_flight  <= '0;
    end else begin
      state_pending <= stw_req || (state_pending && !state_issue_next);
      state_issue   <= state_issue_next;
      state_flight  <= {state_flight[1:0], state_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (stw_req) begin
      state_on_hi <= stw_hi;
    end
  end

  assign stw_done  = state_flight[2];
  assign stw_rdata = stw_done ? (state_on_hi ? hi_rdata : lo_rdata) : '0;

  // STATE_CLEAR sweep
  assign sweep_begin = clear_busy && !sweeping && stages_clear_next && !state_pending;

  // synchronous clear, as for the stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      sweeping   <= 1'b0;
    end else begin
      if (clear_req) begin
        clear_busy <= 1'b1;
      end else if (sweeping && (sweep_address == SWEEP_LAST)) begin
        clear_busy <= 1'b0;
      end

      if (sweep_begin) begin
        sweeping <= 1'b1;
      end else if (sweeping && (sweep_address == SWEEP_LAST)) begin
        sweeping <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_begin) begin
      sweep_address <= '0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 1'b1;
    end
  end

  // The address, data and write selects at the state RAM inputs are flops
  // without reset, so no reset changes an address or word on its way into the
  // wrapper.
  always_ff @(posedge clk) begin
    writeback_select <= stage[6] && !flush;
    sweep_select     <= sweep_begin || (sweeping && (sweep_address != SWEEP_LAST));
    state_select     <= state_issue_next;
  end

  // trace window
  assign trace_collision = tr_wr_req[trace_band] && (tr_wr_addr[trace_band] == trw_addr);
  assign trace_issue     = trace_pending && !start && !stage[0] && !trace_collision;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_pending <= 1'b0;
      trace_flight  <= '0;
    end else begin
      trace_pending <= trw_req || (trace_pending && !trace_issue);
      trace_flight  <= {trace_flight[2:0], trace_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (trw_req) begin
      trace_band <= trw_band;
    end
  end

  assign trw_done  = trace_flight[3];
  assign trw_rdata = trw_done ? tr_rd_data[trace_band] : '0;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      tr_rd_req[k]  = start || (trace_issue && (trace_band == 2'(k)));
      tr_rd_addr[k] = start ? position_bin : trw_addr;
    end
  end

  assign busy = (stage != '0)
             || clear_busy
             || state_pending
             || state_issue
             || (state_flight != '0)
             || trace_pending
             || (trace_flight != '0);

  // loop datapath
  // The trace RAMs stand far from this unit, so their words are registered
  // here in stage 3 and the multipliers of stage 4 take them from local flops.
  // The state read data holds until the next state read, which cannot come
  // before this loop's write-back, so q, p and A are used straight from the
  // wrapper outputs in stages 4 to 7 instead of being carried along.
  logic signed [7:0]  phasor_i [4];
  logic signed [7:0]  phasor_q [4];
  logic signed [15:0] previous_i;
  logic signed [15:0] previous_q;
  logic [31:0]        amplitude;
  logic               phasors_zero;
  logic               previous_zero;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      phasor_i[k] = lo_rdata[63 - 16*k -: 8];
      phasor_q[k] = lo_rdata[55 - 16*k -: 8];
    end
  end

  // A band outside the set neither starts nor prevents the all-zero rule
  logic [3:0] phasor_idle;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      phasor_idle[k] = !band_set[k] || (lo_rdata[63 - 16*k -: 16] == '0);
    end
  end

  assign previous_i    = hi_rdata[63:48];
  assign previous_q    = hi_rdata[47:32];
  assign amplitude     = hi_rdata[31:0];
  assign phasors_zero  = (phasor_idle == 4'hF);
  assign previous_zero = (hi_rdata[63:32] == '0);

  // stage 3: band words, and band j for the estimate
  // A trace window read may follow the loop read by two cycles, so the words
  // are taken in this stage only. A band outside the set enters as zero,
  // which zeroes its rotation and its unrotated term alike. The mask sits
  // here rather than on the state words, which feed the multipliers directly.
  logic signed [15:0] band_i [4];
  logic signed [15:0] band_q [4];
  logic signed [15:0] reference_i;
  logic signed [15:0] reference_q;

  // The loop registers of stages 3 to 6 load only in their stage, through
  // leaf clock gates, since a loop takes 7 of every 15 cycles at most.
  logic [159:0] band_words_next;
  logic [159:0] band_words_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      band_words_next[32*k + 16 +: 16] = band_set[k] ? tr_rd_data[k][31:16] : '0;
      band_words_next[32*k +: 16]      = band_set[k] ? tr_rd_data[k][15:0] : '0;
    end
    band_words_next[159:128] = tr_rd_data[loop_j];
  end

  gated_register #(
    .WIDTH (160)
  ) u_band_words (
    .clk         (clk),
    .enable      (stage[3]),
    .test_enable (test_mode),
    .d           (band_words_next),
    .q           (band_words_q)
  );

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      band_i[k] = band_words_q[32*k + 16 +: 16];
      band_q[k] = band_words_q[32*k +: 16];
    end
  end

  assign reference_i = band_words_q[159:144];
  assign reference_q = band_words_q[143:128];

  // stage 4: rotation products, one complex rotator per band
  logic signed [23:0] rotation_ii [4];
  logic signed [23:0] rotation_qq [4];
  logic signed [23:0] rotation_qi [4];
  logic signed [23:0] rotation_iq [4];

  logic signed [23:0] product_ii [4];
  logic signed [23:0] product_qq [4];
  logic signed [23:0] product_qi [4];
  logic signed [23:0] product_iq [4];

  // The all-zero rule selects 288 term bits in stage 5, so its flag is kept
  // once for each band and term instead of driving them through a buffer tree.
  logic [3:0] unrotated_ii;
  logic [3:0] unrotated_qq;
  logic [3:0] unrotated_qi;
  logic [3:0] unrotated_iq;

  // stage 4: phasor j for the update
  logic signed [7:0] stored_i;
  logic signed [7:0] stored_q;

  logic [399:0] rotations_next;
  logic [399:0] rotations_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      product_ii[k] = band_i[k] * phasor_i[k];
      product_qq[k] = band_q[k] * phasor_q[k];
      product_qi[k] = band_q[k] * phasor_i[k];
      product_iq[k] = band_i[k] * phasor_q[k];
      rotations_next[96*k +: 96] = {product_ii[k], product_qq[k], product_qi[k], product_iq[k]};
    end
    rotations_next[399:384] = {{4{phasors_zero}}, {4{phasors_zero}}, {4{phasors_zero}}, {4{phasors_zero}}};
  end

  gated_register #(
    .WIDTH (400)
  ) u_rotations (
    .clk         (clk),
    .enable      (stage[4]),
    .test_enable (test_mode),
    .d           (rotations_next),
    .q           (rotations_q)
  );

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      {rotation_ii[k], rotation_qq[k], rotation_qi[k], rotation_iq[k]} = rotations_q[96*k +: 96];
    end
    {unrotated_ii, unrotated_qq, unrotated_qi, unrotated_iq} = rotations_q[399:384];
  end

  // stage 4: estimate partial products of band j against p
  // Each 16x16 product is split at the low byte of p, which is unsigned. Every
  // partial product is registered alone and stage 5 adds them up.
  logic signed [7:0]  previous_high_i;
  logic signed [7:0]  previous_high_q;
  logic signed [8:0]  previous_low_i;
  logic signed [8:0]  previous_low_q;
  logic signed [23:0] high_ii;
  logic signed [23:0] high_qq;
  logic signed [23:0] high_qi;
  logic signed [23:0] high_iq;
  logic signed [23:0] low_ii;
  logic signed [23:0] low_qq;
  logic signed [23:0] low_qi;
  logic signed [23:0] low_iq;

  assign previous_high_i = previous_i[15:8];
  assign previous_high_q = previous_q[15:8];
  assign previous_low_i  = {1'b0, previous_i[7:0]};
  assign previous_low_q  = {1'b0, previous_q[7:0]};

  logic signed [23:0] high_next_ii;
  logic signed [23:0] high_next_qq;
  logic signed [23:0] high_next_qi;
  logic signed [23:0] high_next_iq;
  logic signed [23:0] low_next_ii;
  logic signed [23:0] low_next_qq;
  logic signed [23:0] low_next_qi;
  logic signed [23:0] low_next_iq;
  logic [207:0]       estimate_parts_q;

  always_comb begin
    high_next_ii = reference_i * previous_high_i;
    high_next_qq = reference_q * previous_high_q;
    high_next_qi = reference_q * previous_high_i;
    high_next_iq = reference_i * previous_high_q;
    low_next_ii  = 24'(reference_i * previous_low_i);
    low_next_qq  = 24'(reference_q * previous_low_q);
    low_next_qi  = 24'(reference_q * previous_low_i);
    low_next_iq  = 24'(reference_i * previous_low_q);
  end

  // The stored phasor j rides with the estimate's products
  gated_register #(
    .WIDTH (208)
  ) u_estimate_parts (
    .clk         (clk),
    .enable      (stage[4]),
    .test_enable (test_mode),
    .d           ({high_next_ii, high_next_qq, high_next_qi, high_next_iq,
                   low_next_ii, low_next_qq, low_next_qi, low_next_iq,
                   phasor_i[loop_j], phasor_q[loop_j]}),
    .q           (estimate_parts_q)
  );

  assign {high_ii, high_qq, high_qi, high_iq, low_ii, low_qq, low_qi, low_iq, stored_i, stored_q} = estimate_parts_q;

  // stage 4: estimate shift
  // The OR of |pI| and |pQ| has the same leading one as their maximum, so no
  // comparator is needed.
  logic [15:0] previous_mag_i;
  logic [15:0] previous_mag_q;
  logic [15:0] previous_bits;
  logic [3:0]  leading_one;
  logic [3:0]  estimate_leading_one;

  assign previous_mag_i = previous_i[15] ? 16'(-previous_i) : previous_i;
  assign previous_mag_q = previous_q[15] ? 16'(-previous_q) : previous_q;
  assign previous_bits  = previous_mag_i | previous_mag_q;

  always_comb begin
    leading_one = '0;
    for (int i = 1; i < 16; i++) begin
      if (previous_bits[i]) begin
        leading_one = 4'(i);
      end
    end
  end

  // msb(L), from which stage 5 takes s
  always_ff @(posedge clk) begin
    estimate_leading_one <= leading_one;
  end

  // stage 5: rotations summed in pairs
  // floor((x + y) / 64) is floor(x / 64) + floor(y / 64) plus the carry out of
  // the low six bits of x + y, so both rotations of a pair go into one
  // multi-operand add. The Q rotation subtracts by adding the complement and
  // one. With all phasors zero a band takes (64, 0), whose rotation is the
  // band word itself.
  logic signed [17:0] term_ii [4];
  logic signed [17:0] term_qq [4];
  logic signed [17:0] term_qi [4];
  logic signed [17:0] term_iq [4];
  logic [6:0]         low_sum_i [4];
  logic [6:0]         low_sum_q [4];
  logic [3:0]         carry_i;
  logic [3:0]         carry_q;
  logic signed [19:0] pair_sum_i [2];
  logic signed [19:0] pair_sum_q [2];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      low_sum_i[k] = {1'b0, rotation_ii[k][5:0]} + {1'b0, rotation_qq[k][5:0]};
      low_sum_q[k] = {1'b0, rotation_qi[k][5:0]} + {1'b0, ~rotation_iq[k][5:0]} + 7'd1;
      term_ii[k] = unrotated_ii[k] ? 18'(band_i[k]) : rotation_ii[k][23:6];
      term_qq[k] = unrotated_qq[k] ? '0 : rotation_qq[k][23:6];
      term_qi[k] = unrotated_qi[k] ? 18'(band_q[k]) : rotation_qi[k][23:6];
      term_iq[k] = unrotated_iq[k] ? '0 : ~rotation_iq[k][23:6];
      carry_i[k] = unrotated_qq[k] ? 1'b0 : low_sum_i[k][6];
      carry_q[k] = unrotated_iq[k] ? 1'b0 : low_sum_q[k][6];
    end
  end

  logic signed [19:0] pair_next_i [2];
  logic signed [19:0] pair_next_q [2];
  logic [79:0]        pair_sums_q;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      pair_next_i[m] = 20'(term_ii[2*m]) + 20'(term_qq[2*m]) + 20'(term_ii[2*m + 1]) + 20'(term_qq[2*m + 1])
                     + 20'(carry_i[2*m]) + 20'(carry_i[2*m + 1]);
      pair_next_q[m] = 20'(term_qi[2*m]) + 20'(term_iq[2*m]) + 20'(term_qi[2*m + 1]) + 20'(term_iq[2*m + 1])
                     + 20'(carry_q[2*m]) + 20'(carry_q[2*m + 1]);
    end
  end

  gated_register #(
    .WIDTH (80)
  ) u_pair_sums (
    .clk         (clk),
    .enable      (stage[5]),
    .test_enable (test_mode),
    .d           ({pair_next_i[0], pair_next_i[1], pair_next_q[0], pair_next_q[1]}),
    .q           (pair_sums_q)
  );

  assign {pair_sum_i[0], pair_sum_i[1], pair_sum_q[0], pair_sum_q[1]} = pair_sums_q;

  // stage 5: estimate and its shift
  // A negative s shifts left, so the estimate is taken six places up and
  // shifted right by 2 msb(L). Only the low byte is kept, and it never reaches
  // the bits filled in at the top, so the shift needs no sign. The scaled word
  // fits eight bits when the estimate's bits from 2 msb(L) + 1 up are all
  // sign. That test is made here for every msb(L), beside the shifter, and
  // stage 6 picks the one for p and saturates.
  logic signed [32:0] estimate_i;
  logic signed [32:0] estimate_q;
  logic [38:0]        shifted_i;
  logic [38:0]        shifted_q;
  logic signed [32:0] upper_i;
  logic signed [32:0] upper_q;
  logic [15:0]        fits_next_i;
  logic [15:0]        fits_next_q;
  logic signed [7:0]  scaled_i;
  logic signed [7:0]  scaled_q;
  logic [15:0]        fits_i;
  logic [15:0]        fits_q;
  logic               estimate_negative_i;
  logic               estimate_negative_q;
  logic [3:0]         seed_band;

  assign estimate_i = ((33'(high_ii) + 33'(high_qq)) <<< 8) + 33'(low_ii) + 33'(low_qq);
  assign estimate_q = ((33'(high_qi) - 33'(high_iq)) <<< 8) + 33'(low_qi) - 33'(low_iq);
  assign shifted_i  = {estimate_i, 6'd0} >> {estimate_leading_one, 1'b0};
  assign shifted_q  = {estimate_q, 6'd0} >> {estimate_leading_one, 1'b0};

  always_comb begin
    for (int h = 0; h < 16; h++) begin
      upper_i        = estimate_i >>> (2*h + 1);
      upper_q        = estimate_q >>> (2*h + 1);
      fits_next_i[h] = (upper_i == '0) || (upper_i == '1);
      fits_next_q[h] = (upper_q == '0) || (upper_q == '1);
    end
  end

  // stage 5: lowest lit band, the seed of p
  // Words of bands outside the set are zero already. The flags ride with the
  // scaled estimate, whose clock gates have room for them.
  logic [3:0] band_lit;
  logic [3:0] seed_band_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      band_lit[k] = (band_words_q[32*k +: 32] != '0);
    end
  end

  assign seed_band_next[0] = band_lit[0];
  assign seed_band_next[1] = band_lit[1] && !band_lit[0];
  assign seed_band_next[2] = band_lit[2] && (band_lit[1:0] == '0);
  assign seed_band_next[3] = band_lit[3] && (band_lit[2:0] == '0);

  gated_register #(
    .WIDTH (54)
  ) u_scaled (
    .clk         (clk),
    .enable      (stage[5]),
    .test_enable (test_mode),
    .d           ({shifted_i[7:0], shifted_q[7:0], fits_next_i, fits_next_q, estimate_i[32], estimate_q[32],
                   seed_band_next}),
    .q           ({scaled_i, scaled_q, fits_i, fits_q, estimate_negative_i, estimate_negative_q, seed_band})
  );

  // stage 6: fused value and its magnitudes
  // Four rotated terms of up to 2^17 each can reach 2^19, so the sum keeps a
  // 21st bit and the extreme case saturates instead of wrapping.
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;
  logic signed [19:0] half_i;
  logic signed [19:0] half_q;
  logic signed [15:0] fused_next_i;
  logic signed [15:0] fused_next_q;
  logic signed [15:0] fused_i;
  logic signed [15:0] fused_q;
  logic [15:0]        fused_mag_next_i;
  logic [15:0]        fused_mag_next_q;
  logic [15:0]        fused_mag_i;
  logic [15:0]        fused_mag_q;
  logic               fused_i_larger;
  logic               fused_zero;
  logic [3:0]         seed_select_next;
  logic [3:0]         seed_select;

  assign sum_i        = 21'(pair_sum_i[0]) + 21'(pair_sum_i[1]);
  assign sum_q        = 21'(pair_sum_q[0]) + 21'(pair_sum_q[1]);
  assign half_i       = 20'(sum_i >>> 1);
  assign half_q       = 20'(sum_q >>> 1);
  assign fused_next_i = saturate16(half_i);
  assign fused_next_q = saturate16(half_q);

  assign fused_mag_next_i = fused_next_i[15] ? 16'(-fused_next_i) : fused_next_i;
  assign fused_mag_next_q = fused_next_q[15] ? 16'(-fused_next_q) : fused_next_q;

  // Saturation keeps a zero at zero, so the test for F = (0, 0) takes the
  // halved sums and stays off the saturation.
  assign fused_zero       = (half_i == '0) && (half_q == '0);
  assign seed_select_next = fused_zero ? seed_band : '0;

  // The order of the magnitudes and the seed are settled here, so stage 7
  // only selects a sum and p'
  gated_register #(
    .WIDTH (69)
  ) u_fused (
    .clk         (clk),
    .enable      (stage[6]),
    .test_enable (test_mode),
    .d           ({fused_next_i, fused_next_q, fused_mag_next_i, fused_mag_next_q, fused_mag_next_i > fused_mag_next_q,
                   seed_select_next}),
    .q           ({fused_i, fused_q, fused_mag_i, fused_mag_q, fused_i_larger, seed_select})
  );

  // stage 6: phasor update
  // The shift still holds here, because the state words hold until the
  // next state read.
  logic signed [7:0] normalized_i;
  logic signed [7:0] normalized_q;
  logic signed [8:0] error_i;
  logic signed [8:0] error_q;
  logic signed [8:0] step_i;
  logic signed [8:0] step_q;
  logic signed [7:0] moved_i;
  logic signed [7:0] moved_q;
  logic [15:0]       phasor_next;

  assign normalized_i = fits_i[estimate_leading_one] ? scaled_i : (estimate_negative_i ? 8'sh80 : 8'sh7F);
  assign normalized_q = fits_q[estimate_leading_one] ? scaled_q : (estimate_negative_q ? 8'sh80 : 8'sh7F);
  assign error_i      = normalized_i - stored_i;
  assign error_q      = normalized_q - stored_q;
  assign step_i       = error_i >>> loop_alpha;
  assign step_q       = error_q >>> loop_alpha;
  assign moved_i      = 8'(stored_i + step_i);
  assign moved_q      = 8'(stored_q + step_q);

  always_ff @(posedge clk) begin
    if (previous_zero || !band_set[loop_j]) begin
      phasor_next <= {stored_i, stored_q};
    end else begin
      phasor_next <= {moved_i, moved_q};
    end
  end

  // stages 5 to 7: amplitude
  // A + ((a * 65536 - A) >>> BETA) is computed as (A - ceil(A / 2^BETA)) plus
  // a * 2^(16 - BETA), which is exact because the low 16 bits of a * 65536 are
  // zero. The first term depends on A alone, which holds from stage 4 on, so
  // its shift and round bit are registered first and the difference next.
  // Stage 7 forms the result for either order of |FI| and |FQ| and picks one.
  logic [31:0] amplitude_mask;
  logic [31:0] amplitude_shifted;
  logic        amplitude_round_q;
  logic [31:0] amplitude_kept;
  logic [31:0] whole_gain_i;
  logic [31:0] whole_gain_q;
  logic [31:0] half_gain_i;
  logic [31:0] half_gain_q;
  logic [31:0] amplitude_i_larger;
  logic [31:0] amplitude_q_larger;
  logic [31:0] amplitude_next;

  assign amplitude_mask  = ~(32'hFFFF_FFFF << loop_beta);

  gated_register #(
    .WIDTH (33)
  ) u_amplitude_shifted (
    .clk         (clk),
    .enable      (stage[4]),
    .test_enable (test_mode),
    .d           ({amplitude >> loop_beta, (amplitude & amplitude_mask) != '0}),
    .q           ({amplitude_shifted, amplitude_round_q})
  );

  gated_register #(
    .WIDTH (32)
  ) u_amplitude_kept (
    .clk         (clk),
    .enable      (stage[5]),
    .test_enable (test_mode),
    .d           (amplitude - amplitude_shifted - 32'(amplitude_round_q)),
    .q           (amplitude_kept)
  );

  assign whole_gain_i       = {fused_mag_i, 16'd0} >> loop_beta;
  assign whole_gain_q       = {fused_mag_q, 16'd0} >> loop_beta;
  assign half_gain_i        = {1'b0, fused_mag_i[15:1], 16'd0} >> loop_beta;
  assign half_gain_q        = {1'b0, fused_mag_q[15:1], 16'd0} >> loop_beta;
  assign amplitude_i_larger = amplitude_kept + whole_gain_i + half_gain_q;
  assign amplitude_q_larger = amplitude_kept + whole_gain_q + half_gain_i;
  assign amplitude_next     = fused_i_larger ? amplitude_i_larger : amplitude_q_larger;

  // stage 7: write-back words
  // A seed is chosen only when F is (0, 0), and from one band at most, so the
  // band word is ORed into F. The band words hold until the next loop's
  // stage 3, which comes after this write-back. The output word stays F.
  logic [31:0] previous_next;
  logic [63:0] writeback_lo;
  logic [63:0] writeback_hi;

  always_comb begin
    previous_next = {fused_i, fused_q};
    for (int k = 0; k < 4; k++) begin
      previous_next = previous_next | ({32{seed_select[k]}} & band_words_q[32*k +: 32]);
    end
  end

  always_comb begin
    writeback_lo = lo_rdata;
    for (int k = 0; k < 4; k++) begin
      if (loop_j == 2'(k)) begin
        writeback_lo[63 - 16*k -: 16] = phasor_next;
      end
    end
  end

  assign writeback_hi = {previous_next, amplitude_next};

  // state RAM ports
  assign lo_req   = stage[7] || sweeping || (state_issue && !state_on_hi) || stage[1];
  assign hi_req   = stage[7] || sweeping || (state_issue && state_on_hi) || stage[1];
  assign lo_write = writeback_select || sweep_select || (state_select && stw_write);
  assign hi_write = lo_write;

  always_comb begin
    if (writeback_select) begin
      lo_addr  = loop_bin;
      lo_wdata = writeback_lo;
      hi_wdata = writeback_hi;
    end else if (sweep_select) begin
      lo_addr  = BIN_BITS'(sweep_address);
      lo_wdata = CLEARED_PHASORS;
      hi_wdata = '0;
    end else if (state_select) begin
      lo_addr  = stw_addr;
      lo_wdata = stw_wdata;
      hi_wdata = stw_wdata;
    end else begin
      lo_addr  = loop_bin;
      lo_wdata = stw_wdata;
      hi_wdata = stw_wdata;
    end
  end

  assign hi_addr          = lo_addr;
  assign state_both_banks = sweep_select;

  // fused output
  assign out_valid  = stage[7];
  assign out_data   = {fused_i, fused_q};
  assign out_first  = (loop_bin == '0);
  assign out_last   = (loop_bin == BIN_BITS'(BINS - 1));
  assign pulse_done = stage[7] && out_last;

  // saturation
  function automatic logic signed [15:0] saturate16(input logic signed [19:0] value);
    if (!value[19] && (value[18:15] != '0)) begin
      return 16'sh7FFF;
    end
    if (value[19] && (value[18:15] != '1)) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // checks

  // state loops never overlap
  assert property (@(posedge clk) disable iff (!rst_n) stage[1] |-> (stage[7:2] == '0));

  // write-back exactly six cycles after the state read request
  assert property (@(posedge clk) disable iff (!rst_n) stage[7] |-> $past(stage[1], 6));

  // state windows and the sweep stay out of loops
  assert property (@(posedge clk) disable iff (!rst_n) state_issue |-> (stage == '0) && !start);
  assert property (@(posedge clk) disable iff (!rst_n) sweeping |-> (stage == '0) && !start && !state_issue);

  // one window request of each kind at a time
  assert property (@(posedge clk) disable iff (!rst_n) stw_req |-> !state_pending && !state_issue && (state_flight == '0));
  assert property (@(posedge clk) disable iff (!rst_n) trw_req |-> !trace_pending && (trace_flight == '0));

  // a band counts a bin no earlier than the cycle of its trace write
  for (genvar k = 0; k < 4; k++) begin : g_band_check
    assert property (@(posedge clk) disable iff (!rst_n)
      tr_wr_req[k] |-> (wr_count[k][BIN_BITS-1:0] == tr_wr_addr[k]) || (wr_count[k][BIN_BITS-1:0] == tr_wr_addr[k] + 1'b1));
  end

  // the band set changes only when a pulse starts
  assert property (@(posedge clk) disable iff (!rst_n) !pulse_start |=> $stable(band_set));

  // the bands restart their counts with the segment
  assert property (@(posedge clk) disable iff (!rst_n) $past(flush) |-> (wr_active == '0));

  // each count follows its write requests, which the band flags rely on
  // A reset can clear the counts between two edges, as a flush does.
  for (genvar k = 0; k < 4; k++) begin : g_count_check
    assert property (@(posedge clk) disable iff (!rst_n)
      ((wr_count[k] == $past(flush ? '0 : count_next[k])) && (wr_active[k] == $past(!flush && active_next[k])))
      || ((wr_count[k] == '0) && !wr_active[k]));
  end

endmodule
