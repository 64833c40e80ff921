// The channelizer reads four FIFO words a slot and turns them into one sample in each of the four
// bands, with a six-tap polyphase filter per branch and a 4-point DFT. It also owns the segment:
// it checks every word for the frame marker and the gap flag, starts and ends segments, flushes the
// units behind it and switches the active configuration at frame markers. Each branch has one real
// multiplier that takes its six taps in twelve cycles, I and Q alternating, and the branch products
// are combined into the DFT butterflies as they accumulate.
module chan
  import nueces_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic [4:0]          fifo_count,
  input  logic [25:0]         fifo_data,
  output logic                fifo_pop,

  input  logic                run,
  input  logic                slot_enable,
  input  logic                flush_req,

  input  config_t             cfg_in,
  input  logic [3:0]          band_enable_in,
  input  logic                cfg_load,
  output config_t             cfg,
  output logic                cfg_ready,
  output logic [3:0]          band_enable,
  output logic [3:0]          band_enable_previous,
  output logic                frame_parity,

  output logic                band_valid,
  output logic [3:0][31:0]    band_data,
  output logic [BIN_BITS-1:0] band_slot,
  output logic                band_first,

  output logic                flush,
  output logic                synced,
  output logic                flush_event,
  output logic                busy
);

  // Prototype filter, Q15, symmetric
  localparam logic signed [13:0] PROTOTYPE [24] = '{
    14'sd28,   14'sd89,   14'sd149,  14'sd106,  -14'sd174, -14'sd660,
    -14'sd999, -14'sd614, 14'sd916,  14'sd3449, 14'sd6165, 14'sd7930,
    14'sd7930, 14'sd6165, 14'sd3449, 14'sd916,  -14'sd614, -14'sd999,
    -14'sd660, -14'sd174, 14'sd106,  14'sd149,  14'sd89,   14'sd28
  };

  // Widths follow from |x| <= 2048 and the coefficient sums: a product stays below 2^24, a
  // butterfly sum (at most 21279 x 2048) below 2^26 and a band sum (42558 x 2048) below 2^27.
  localparam int PRODUCT_WIDTH = 25;
  localparam int SUM_WIDTH     = 27;
  localparam int BAND_WIDTH    = 28;

  typedef enum logic [1:0] {
    SEARCH,
    ARMED,
    RUNNING
  } segment_t;

  segment_t            state_q;
  logic [1:0]          word_index_q;
  logic [BIN_BITS-1:0] slot_q;
  logic [3:0]          spacing_q;
  logic [3:0]          position_q;

  logic       word_gap;
  logic       word_frame;
  logic       word_present;
  logic       slot_due;
  logic       slot_start;
  logic       word_taken;
  logic       checked;
  logic       expect_marker;
  logic       at_marker;
  logic       config_differs;
  logic       word_restarts;
  logic       word_drops;
  logic       word_kept;
  logic       restart_here;
  logic       drop_segment;
  logic       stop_now;
  logic       segment_end;
  logic       search_hit;
  logic       search_pop;
  logic       slot_pop;
  logic       mac_start;

  config_t    active_q;
  config_t    pending_q;
  logic [3:0] active_band_enable_q;
  logic [3:0] pending_band_enable_q;
  logic [3:0] previous_band_enable_q;
  logic       frame_parity_q;
  logic       pending_valid_q;
  logic       cfg_ready_q;
  logic       activate;
  logic       flush_q;

  assign word_gap     = fifo_data[25];
  assign word_frame   = fifo_data[24];
  assign word_present = fifo_count != 5'd0;

  // Slot start and word checks. Slots start on even ring positions only, which costs at most a
  // cycle and keeps the filter latency fixed, so band_valid keeps the slot spacing.
  // The FIFO level comes late through the pointer synchronizer, while every other term is a flop
  // or decoded from the registered head word, so the checks are formed for a taken word first
  // and the level enters last.
  assign slot_due = (state_q != SEARCH)
                 && run
                 && slot_enable
                 && !flush_req
                 && !position_q[0]
                 && (word_index_q == 2'd0)
                 && (spacing_q == 4'(SLOT_MIN_CYCLES));

  assign slot_start    = slot_due && (fifo_count >= 5'd4);
  assign word_taken    = slot_start || (word_index_q != 2'd0);
  assign checked       = word_taken && (state_q == RUNNING);
  assign expect_marker = (slot_q == '0) && (word_index_q == 2'd0);
  assign at_marker     = checked && expect_marker && word_frame && !word_gap;

  assign config_differs = (pending_q.band_offset != active_q.band_offset)
                       || (pending_q.set_first != active_q.set_first)
                       || (pending_q.set_last != active_q.set_last);

  // A word that starts a new segment stays in the FIFO as x[0] of its slot 0
  assign word_restarts = (state_q == RUNNING)
                      && ((word_gap && word_frame)
                          || (word_frame && !expect_marker)
                          || (expect_marker && word_frame && !word_gap && pending_valid_q && config_differs));

  // A gap without a marker, or a missing marker, leaves the word for the search to discard
  assign word_drops = (state_q == RUNNING)
                   && ((word_gap && !word_frame) || (expect_marker && !word_frame));

  assign stop_now      = (state_q != SEARCH) && (!run || flush_req);
  assign word_kept     = !stop_now && !word_restarts && !word_drops;
  assign restart_here  = word_taken && word_restarts;
  assign drop_segment  = word_taken && word_drops;
  assign segment_end   = stop_now || restart_here || drop_segment;

  // FIFO reads
  assign search_hit = (state_q == SEARCH) && run && cfg_ready_q && word_present && word_frame;
  assign search_pop = (state_q == SEARCH) && slot_enable && word_present && !search_hit;
  assign slot_pop   = word_taken && word_kept;
  assign fifo_pop   = search_pop || slot_pop;
  assign mac_start  = slot_start && word_kept;

  // Segment state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= SEARCH;
      word_index_q <= 2'd0;
      slot_q       <= '0;
      spacing_q    <= 4'(SLOT_MIN_CYCLES);
    end else begin
      if (stop_now || drop_segment) begin
        state_q <= SEARCH;
      end else if (restart_here || search_hit) begin
        state_q <= ARMED;
      end else if (slot_start) begin
        state_q <= RUNNING;
      end

      if (segment_end) begin
        word_index_q <= 2'd0;
      end else if (slot_pop) begin
        word_index_q <= word_index_q + 2'd1;
      end

      if (restart_here || search_hit) begin
        slot_q <= '0;
      end else if (slot_pop && (word_index_q == 2'd3)) begin
        slot_q <= slot_q + 1'b1;
      end

      if (mac_start) begin
        spacing_q <= 4'd1;
      end else if (spacing_q != 4'(SLOT_MIN_CYCLES)) begin
        spacing_q <= spacing_q + 4'd1;
      end
    end
  end

  // Configuration: pending until the next marker of a running segment, at once otherwise
  assign activate = pending_valid_q && ((state_q != RUNNING) || at_marker);

  always_ff @(posedge clk) begin
    if (cfg_load) begin
      pending_q             <= cfg_in;
      pending_band_enable_q <= band_enable_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q             <= '0;
      active_band_enable_q <= 4'hF;
      pending_valid_q      <= 1'b0;
      cfg_ready_q          <= 1'b0;
    end else begin
      if (cfg_load) begin
        pending_valid_q <= 1'b1;
      end else if (activate) begin
        pending_valid_q <= 1'b0;
      end

      if (activate) begin
        active_q             <= pending_q;
        active_band_enable_q <= pending_band_enable_q;
        cfg_ready_q          <= 1'b1;
      end
    end
  end

  // Band enable before the last marker, and the frame parity
  // Fusion can reach bin 0 of a pulse after the next marker, so it needs the value that was active
  // before that marker too. The parity is 0 from the segment's first marker, like pulse 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_band_enable_q <= 4'hF;
      frame_parity_q         <= 1'b0;
    end else begin
      if (at_marker) begin
        previous_band_enable_q <= active_band_enable_q;
      end

      if (restart_here || search_hit) begin
        frame_parity_q <= 1'b0;
      end else if (at_marker) begin
        frame_parity_q <= !frame_parity_q;
      end
    end
  end

  assign cfg                  = active_q;
  assign cfg_ready            = cfg_ready_q;
  assign band_enable          = active_band_enable_q;
  assign band_enable_previous = previous_band_enable_q;
  assign frame_parity         = frame_parity_q;

  // Flush, one cycle after the event, together with a configuration that it brings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_q <= 1'b0;
    end else begin
      flush_q <= segment_end;
    end
  end

  assign flush       = flush_q;
  assign flush_event = flush_q;
  assign synced      = state_q != SEARCH;

  // Filter control
  logic                window_due_q;
  logic                window_q;
  logic [3:0]          phase_q;
  logic [2:0]          oldest_q;
  logic [2:0]          history_depth_q;
  logic [BIN_BITS-1:0] mac_slot_q;
  logic                mac_first_q;
  logic [BIN_BITS-1:0] tail_slot_q;
  logic                tail_first_q;

  logic [2:0] ring_slot;
  logic [2:0] ring_distance;
  logic       use_new;
  logic [2:0] tap;
  logic       tap_live;
  logic       insert;
  logic       window_start;
  logic       window_end;

  // The history is read at the free-running position, and the window starts two cycles after
  // the slot on an even position, an I entry, which keeps I and Q in step with the accumulator
  // pairs.
  assign window_start = window_due_q;
  assign window_end   = window_q && (phase_q == 4'd11);

  // History slot s holds u[t'] with t' = s mod 5, so the slot of the oldest sample gets u[t]
  assign ring_slot     = 3'(position_q >> 1);
  assign ring_distance = (ring_slot >= oldest_q) ? ring_slot - oldest_q : ring_slot + 3'd5 - oldest_q;
  assign use_new       = phase_q >= 4'd10;
  assign tap           = use_new ? 3'd0 : 3'd5 - ring_distance;
  assign tap_live      = (tap == 3'd0) || (tap <= history_depth_q);

  // The first two entries of the window come round again in its last two cycles, so the
  // oldest sample is replaced on its last read.
  assign insert = window_q && (phase_q >= 4'd2) && (ring_slot == oldest_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_due_q    <= 1'b0;
      window_q        <= 1'b0;
      phase_q         <= 4'd0;
      position_q      <= 4'd0;
      oldest_q        <= 3'd0;
      history_depth_q <= 3'd0;
      mac_slot_q      <= '0;
      mac_first_q     <= 1'b0;
      tail_slot_q     <= '0;
      tail_first_q    <= 1'b0;
    end else begin
      position_q <= (position_q == 4'd9) ? 4'd0 : position_q + 4'd1;

      window_due_q <= mac_start;

      if (segment_end) begin
        window_q <= 1'b0;
      end else if (window_start) begin
        window_q <= 1'b1;
      end else if (window_end) begin
        window_q <= 1'b0;
      end

      if (window_start || window_end) begin
        phase_q <= 4'd0;
      end else if (window_q) begin
        phase_q <= phase_q + 4'd1;
      end

      if (segment_end) begin
        oldest_q        <= 3'd0;
        history_depth_q <= 3'd0;
      end else if (window_end) begin
        oldest_q <= (oldest_q == 3'd4) ? 3'd0 : oldest_q + 3'd1;
        if (history_depth_q != 3'd5) begin
          history_depth_q <= history_depth_q + 3'd1;
        end
      end

      if (mac_start) begin
        mac_slot_q  <= slot_q;
        mac_first_q <= state_q == ARMED;
      end

      if (window_end) begin
        tail_slot_q  <= mac_slot_q;
        tail_first_q <= mac_first_q;
      end
    end
  end

  // Newest sample of each branch, u_p[t] = x[4t + 3 - p]
  logic [3:0][23:0] new_sample_q;
  logic [3:0][11:0] new_component;

  // A word is taken here even if it ends the segment, which keeps the word checks off these
  // enables. Such a word never reaches the filter, because the segment end stops the window and
  // the next segment reads all four words again before its first window.
  for (genvar p = 0; p < 4; p++) begin : g_new_sample
    gated_register #(
      .WIDTH (24)
    ) u_sample (
      .clk         (clk),
      .enable      (word_taken && (word_index_q == 2'(3 - p))),
      .test_enable (test_mode),
      .d           (fifo_data[23:0]),
      .q           (new_sample_q[p])
    );
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      new_component[p] = position_q[0] ? new_sample_q[p][11:0] : new_sample_q[p][23:12];
    end
  end

  // Branch histories, five samples of I and Q entries each
  // Entry e of every branch loads only when the position stands at e during an insert, through
  // its own clock gates.
  logic [9:0][3:0][11:0] history;

  for (genvar e = 0; e < 10; e++) begin : g_history
    gated_register #(
      .WIDTH (48)
    ) u_entry (
      .clk         (clk),
      .enable      (insert && (position_q == 4'(e))),
      .test_enable (test_mode),
      .d           (new_component),
      .q           (history[e])
    );
  end

  // Entry at the position, which counts 0 to 9 only
  logic [3:0][11:0] history_head;

  always_comb begin
    history_head = history[0];
    for (int e = 1; e < 10; e++) begin
      if (position_q == 4'(e)) begin
        history_head = history[e];
      end
    end
  end

  // Operands; a tap before the segment start reads zero
  logic signed [11:0]      operand_x_q [4];
  logic        [2:0]       operand_tap_q;
  logic                    operand_valid_q;
  logic                    operand_fresh_q;
  logic                    operand_last_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!tap_live) begin
        operand_x_q[p] <= '0;
      end else if (use_new) begin
        operand_x_q[p] <= new_component[p];
      end else begin
        operand_x_q[p] <= history_head[p];
      end
    end
    operand_tap_q <= tap;
  end

  function automatic logic signed [13:0] coefficient(input int branch, input logic [2:0] code);
    case (code)
      3'd0:    return PROTOTYPE[branch];
      3'd1:    return PROTOTYPE[4 + branch];
      3'd2:    return PROTOTYPE[8 + branch];
      3'd3:    return PROTOTYPE[12 + branch];
      3'd4:    return PROTOTYPE[16 + branch];
      3'd5:    return PROTOTYPE[20 + branch];
      default: return 14'sd0;
    endcase
  endfunction

  // Products, in two halves of the coefficient
  // Each multiplier is cut at its coefficient's bit 7: the halves' products are registered and
  // summed in the next cycle, which keeps about half of the 12x16 product on either side. The sum
  // is registered twice for branches 2 and 3, once negated, so every butterfly only adds.
  localparam int PART_WIDTH = 19;

  logic signed [PART_WIDTH-1:0]    part_low [4];
  logic signed [PART_WIDTH-1:0]    part_high [4];
  logic signed [PART_WIDTH-1:0]    part_low_q [4];
  logic signed [PART_WIDTH-1:0]    part_high_q [4];
  logic                             part_valid_q;
  logic                             part_fresh_q;
  logic                             part_last_q;
  logic signed [PRODUCT_WIDTH-1:0] product [4];
  logic signed [PRODUCT_WIDTH-1:0] product_q [4];
  logic signed [PRODUCT_WIDTH-1:0] product_negated [2];
  logic signed [PRODUCT_WIDTH-1:0] product_negated_q [2];
  logic                             product_valid_q;
  logic [3:0]                       product_fresh_q;
  logic                             product_last_q;

  logic signed [13:0] coef [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      coef[p]      = coefficient(p, operand_tap_q);
      part_low[p]  = operand_x_q[p] * $signed({1'b0, coef[p][6:0]});
      part_high[p] = operand_x_q[p] * $signed(coef[p][13:7]);
    end
  end

  always_ff @(posedge clk) begin
    part_low_q  <= part_low;
    part_high_q <= part_high;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      product[p] = (PRODUCT_WIDTH'(part_high_q[p]) <<< 7) + PRODUCT_WIDTH'(part_low_q[p]);
    end
    for (int n = 0; n < 2; n++) begin
      product_negated[n] = -(PRODUCT_WIDTH'(part_high_q[n + 2]) <<< 7) - PRODUCT_WIDTH'(part_low_q[n + 2]);
    end
  end

  always_ff @(posedge clk) begin
    product_q         <= product;
    product_negated_q <= product_negated;
  end

  // Butterfly sums, I and Q alternating through a two-deep pair per butterfly:
  // 0 is x0 + x2, 1 is x0 - x2, 2 is x1 + x3, 3 is x1 - x3.
  // Each butterfly has its own copy of the fresh flag, so the 27-bit select needs no fanout tree.
  logic signed [PRODUCT_WIDTH-1:0] butterfly_term [4];
  logic signed [SUM_WIDTH-1:0]     sum_new_q [4];
  logic signed [SUM_WIDTH-1:0]     sum_old_q [4];
  logic                            sum_done_q;

  assign butterfly_term[0] = product_q[2];
  assign butterfly_term[1] = product_negated_q[0];
  assign butterfly_term[2] = product_q[3];
  assign butterfly_term[3] = product_negated_q[1];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      sum_new_q[b] <= (product_fresh_q[b] ? SUM_WIDTH'(0) : sum_old_q[b])
                    + SUM_WIDTH'(product_q[b / 2]) + SUM_WIDTH'(butterfly_term[b]);
      sum_old_q[b] <= sum_new_q[b];
    end
  end

  // Pipeline tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid_q <= 1'b0;
      operand_fresh_q <= 1'b0;
      operand_last_q  <= 1'b0;
      part_valid_q    <= 1'b0;
      part_fresh_q    <= 1'b0;
      part_last_q     <= 1'b0;
      product_valid_q <= 1'b0;
      product_fresh_q <= '0;
      product_last_q  <= 1'b0;
      sum_done_q      <= 1'b0;
    end else if (segment_end) begin
      operand_valid_q <= 1'b0;
      operand_fresh_q <= 1'b0;
      operand_last_q  <= 1'b0;
      part_valid_q    <= 1'b0;
      part_fresh_q    <= 1'b0;
      part_last_q     <= 1'b0;
      product_valid_q <= 1'b0;
      product_fresh_q <= '0;
      product_last_q  <= 1'b0;
      sum_done_q      <= 1'b0;
    end else begin
      operand_valid_q <= window_q;
      operand_fresh_q <= window_q && (phase_q < 4'd2);
      operand_last_q  <= window_end;
      part_valid_q    <= operand_valid_q;
      part_fresh_q    <= operand_fresh_q;
      part_last_q     <= operand_last_q;
      product_valid_q <= part_valid_q;
      product_fresh_q <= {4{part_fresh_q}};
      product_last_q  <= part_last_q;
      sum_done_q      <= product_valid_q && product_last_q;
    end
  end

  // DFT outputs: after the last product the Q sums sit in sum_new_q and the I sums in sum_old_q.
  // B0 = s02 + s13, B2 = s02 - s13, B1 = d02 - j d13, B3 = d02 + j d13.
  logic signed [BAND_WIDTH-1:0] band_i [4];
  logic signed [BAND_WIDTH-1:0] band_q [4];

  always_comb begin
    band_i[0] = BAND_WIDTH'(sum_old_q[0]) + BAND_WIDTH'(sum_old_q[2]);
    band_q[0] = BAND_WIDTH'(sum_new_q[0]) + BAND_WIDTH'(sum_new_q[2]);
    band_i[2] = BAND_WIDTH'(sum_old_q[0]) - BAND_WIDTH'(sum_old_q[2]);
    band_q[2] = BAND_WIDTH'(sum_new_q[0]) - BAND_WIDTH'(sum_new_q[2]);
    band_i[1] = BAND_WIDTH'(sum_old_q[1]) + BAND_WIDTH'(sum_new_q[3]);
    band_q[1] = BAND_WIDTH'(sum_new_q[1]) - BAND_WIDTH'(sum_old_q[3]);
    band_i[3] = BAND_WIDTH'(sum_old_q[1]) - BAND_WIDTH'(sum_new_q[3]);
    band_q[3] = BAND_WIDTH'(sum_new_q[1]) + BAND_WIDTH'(sum_old_q[3]);
  end

  // band_data is only read with band_valid, so it loads with the sums' last cycle
  logic                band_valid_q;
  logic [3:0][31:0]    band_data_next;
  logic [3:0][31:0]    band_data_q;
  logic [BIN_BITS-1:0] band_slot_q;
  logic             band_first_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      band_data_next[k] = {band_i[k][BAND_WIDTH-1], band_i[k][BAND_WIDTH-1:13],
                           band_q[k][BAND_WIDTH-1], band_q[k][BAND_WIDTH-1:13]};
    end
  end

  gated_register #(
    .WIDTH (128)
  ) u_band_data (
    .clk         (clk),
    .enable      (sum_done_q),
    .test_enable (test_mode),
    .d           (band_data_next),
    .q           (band_data_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_valid_q <= 1'b0;
      band_slot_q  <= '0;
      band_first_q <= 1'b0;
    end else begin
      band_valid_q <= sum_done_q && !segment_end;
      if (sum_done_q) begin
        band_slot_q  <= tail_slot_q;
        band_first_q <= tail_first_q;
      end
    end
  end

  assign band_valid = band_valid_q;
  assign band_data  = band_data_q;
  assign band_slot  = band_slot_q;
  assign band_first = band_first_q;

  assign busy = (word_index_q != 2'd0)
             || window_due_q
             || window_q
             || operand_valid_q
             || part_valid_q
             || product_valid_q
             || sum_done_q
             || band_valid_q
             || flush_q;

  // Rules the control relies on
  assert property (@(posedge clk) disable iff (!rst_n) fifo_pop |-> word_present);
  assert property (@(posedge clk) disable iff (!rst_n) mac_start |-> !window_due_q && !window_q);
  assert property (@(posedge clk) disable iff (!rst_n) window_q && (phase_q == 4'd0) |-> !position_q[0]);
  assert property (@(posedge clk) disable iff (!rst_n) segment_end |-> !mac_start);

endmodule
