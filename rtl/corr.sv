// The correlator compresses one band against TAPS taps of its replica slice and, from the band's
// launch point on, writes one bin a slot into the band trace at the bin's address. A slot reads its
// taps from the replica RAM one a cycle, and the band history, held in registers that each take one
// sample, feeds each sample to a complex multiply-accumulate as its coefficient arrives. From 14 taps a second
// MAC computes the next output from the same coefficient reads, so outputs come in pairs and a
// pair takes two slots of reads.
module corr
  import nueces_pkg::*;
#(
  parameter int TAP_COUNT = TAPS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  flush,
  input  logic [7:0]            cfg_offset,
  input  logic [3:0]            cfg_set_first,
  input  logic [3:0]            cfg_set_last,

  input  logic                  in_valid,
  input  logic [31:0]           in_data,
  input  logic [BIN_BITS-1:0]   in_slot,
  input  logic                  in_first,

  output logic                  rep_req,
  output logic                  rep_write,
  output logic [7:0]            rep_addr,
  output logic [15:0]           rep_wdata,
  input  logic [15:0]           rep_rdata,

  input  logic                  win_req,
  input  logic                  win_write,
  input  logic [BIN_BITS-1:0]   win_addr,
  input  logic [63:0]           win_wdata,
  output logic                  win_done,
  output logic [63:0]           win_rdata,

  output logic                  tr_wr_req,
  output logic [BIN_BITS-1:0]   tr_wr_addr,
  output logic [31:0]           tr_wr_data,

  output logic [COUNT_BITS-1:0] wr_count,
  output logic                  wr_active,
  output logic                  busy
);

  localparam int  LAUNCH_DELAY = TAP_COUNT - 1 + CHAN_DELAY;
  // One MAC reads its TAPS taps on as many cycles after each slot. Slots start at least
  // SLOT_MIN_CYCLES apart, so one MAC is built only while its reads leave a cycle of every slot free
  // for a window access; a pair of MACs reads once in two slots and leaves at least
  // 2 SLOT_MIN_CYCLES - TAPS free cycles a pair.
  localparam bit  PAIRED       = TAP_COUNT >= SLOT_MIN_CYCLES;
  localparam int  TAP_BITS     = $clog2(TAP_COUNT);

  // One tap's product sum lies within +-2^23, so TAP_COUNT of them need TAP_BITS more bits
  localparam int  TERM_WIDTH = 25;
  localparam int  ACC_WIDTH  = TERM_WIDTH + TAP_BITS;

  // Slot classification
  logic                segment_q;
  logic                launched_q;
  logic [3:0]          set_q;
  logic                slot_valid;
  logic                at_launch;
  logic                writing;
  logic                launching;
  logic                read_start;
  logic [BIN_BITS-1:0] launch_slot;
  logic [3:0]          next_set;

  assign launch_slot = BIN_BITS'(cfg_offset) + BIN_BITS'(LAUNCH_DELAY);
  assign slot_valid  = in_valid && (in_first || segment_q) && !flush;
  assign at_launch   = in_slot == launch_slot;
  assign launching   = slot_valid && !launched_q && at_launch;
  assign writing     = slot_valid && (launched_q || at_launch);
  assign next_set    = (set_q >= cfg_set_last) ? cfg_set_first : set_q + 4'd1;

  // Every flop that forms the replica RAM's request, write select or address takes the core reset
  // as a synchronous clear: the set, the read counter, the history position, the window access and,
  // for the trace RAM's port A, the MAC done flags. The request and address then change only at
  // clock edges, so the wrapper's enables and the clock gate of its address and data registers
  // sample the same values.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_q  <= 1'b0;
      launched_q <= 1'b0;
      set_q      <= 4'd0;
    end else if (flush) begin
      segment_q  <= 1'b0;
      launched_q <= 1'b0;
    end else begin
      if (slot_valid) begin
        segment_q <= 1'b1;
      end

      if (launching) begin
        launched_q <= 1'b1;
      end

      // The set switches where the band starts bin 0 of a pulse
      if (launching) begin
        set_q <= cfg_set_first;
      end else if (writing && at_launch) begin
        set_q <= next_set;
      end
    end
  end

  // Newest band sample
  logic [31:0] sample_q;

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      sample_q <= in_data;
    end
  end

  // Replica reads, one a cycle from the cycle after the slot arrives
  logic                reading_q;
  logic [TAP_BITS-1:0] read_count_q;
  logic                read_last;
  logic                read_next;
  logic [3:0]          read_tap;

  assign read_last = read_count_q == TAP_BITS'(TAP_COUNT - 1);
  assign read_next = !flush && (read_start || (reading_q && !read_last));

  // synchronous clear (replica request and address)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_q    <= 1'b0;
      read_count_q <= '0;
    end else if (flush) begin
      reading_q    <= 1'b0;
      read_count_q <= '0;
    end else if (read_start) begin
      reading_q    <= 1'b1;
      read_count_q <= '0;
    end else if (reading_q) begin
      reading_q    <= !read_last;
      read_count_q <= read_count_q + 1'b1;
    end
  end

  // The coefficient of a read is at rep_rdata three cycles later
  logic [2:0] coef_valid_q;
  logic [2:0] coef_first_q;
  logic [2:0] coef_last_q;
  logic       coef_valid;
  logic       coef_first;
  logic       coef_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid_q <= '0;
      coef_first_q <= '0;
      coef_last_q  <= '0;
    end else if (flush) begin
      coef_valid_q <= '0;
      coef_first_q <= '0;
      coef_last_q  <= '0;
    end else begin
      coef_valid_q <= {coef_valid_q[1:0], reading_q};
      coef_first_q <= {coef_first_q[1:0], reading_q && (read_count_q == '0)};
      coef_last_q  <= {coef_last_q[1:0], reading_q && read_last};
    end
  end

  assign coef_valid = coef_valid_q[2];
  assign coef_first = coef_first_q[2];
  assign coef_last  = coef_last_q[2];

  // Band history and the order of the taps
  logic [31:0] mac_data;
  logic [3:0]  read_set;
  logic        history_busy;

  if (!PAIRED) begin : g_single

    // Entry s of the history holds b[t'] with t' = s mod TAP_COUNT, and the reads step through
    // the entries with the free-running position, so each coefficient meets its sample. A new
    // sample replaces the oldest one when the position passes its entry, within TAP_COUNT cycles
    // of arriving. Each entry loads only then, through its own clock gates.
    logic [TAP_COUNT-1:0][31:0] history;
    logic [TAP_BITS-1:0]        position_q;
    logic [TAP_BITS-1:0]        slot_mod_q;
    logic [TAP_BITS-1:0]        insert_slot_q;
    logic                       insert_pending_q;
    logic [TAP_BITS-1:0]        mac_slot_q;
    logic                       insert;
    logic [TAP_BITS-1:0]        read_position;
    logic [TAP_BITS-1:0]        read_age;
    logic [2:0]                 newest_q;
    logic [TAP_BITS-1:0]        position_next;
    logic [TAP_BITS-1:0]        insert_slot_next;
    logic                       insert_pending_next;
    logic                       newest_at_head_next;
    logic [31:0]                mac_data_next;
    logic [31:0]                mac_data_q;

    function automatic logic [TAP_BITS-1:0] wrap(input logic [TAP_BITS:0] value);
      return (value >= (TAP_BITS + 1)'(TAP_COUNT)) ? TAP_BITS'(value - (TAP_BITS + 1)'(TAP_COUNT))
                                                   : TAP_BITS'(value);
    endfunction

    assign insert = insert_pending_q && (position_q == insert_slot_q);

    assign position_next       = wrap({1'b0, position_q} + 1'b1);
    assign insert_slot_next    = slot_valid ? slot_mod_q : insert_slot_q;
    assign insert_pending_next = slot_valid || (insert_pending_q && !insert);
    assign newest_at_head_next = insert_pending_next && (position_next == insert_slot_next) && newest_q[1];

    // synchronous clear (replica read address)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        position_q       <= '0;
        slot_mod_q       <= '0;
        insert_slot_q    <= '0;
        insert_pending_q <= 1'b0;
        mac_slot_q       <= '0;
        newest_q         <= '0;
      end else begin
        position_q       <= position_next;
        insert_slot_q    <= insert_slot_next;
        insert_pending_q <= insert_pending_next;

        if (slot_valid) begin
          slot_mod_q <= wrap({1'b0, slot_mod_q} + 1'b1);
        end

        if (read_start) begin
          mac_slot_q <= slot_mod_q;
        end

        newest_q <= {newest_q[1:0], reading_q && (read_age == '0)};
      end
    end

    for (genvar e = 0; e < TAP_COUNT; e++) begin : g_entry
      gated_register #(
        .WIDTH (32)
      ) u_history (
        .clk         (clk),
        .enable      (insert && (insert_slot_q == TAP_BITS'(e))),
        .test_enable (test_mode),
        .d           (sample_q),
        .q           (history[e])
      );
    end

    // The newest sample may reach the read position in the cycle it goes in, and is then taken
    // from sample_q. An insert in any other MAC cycle belongs to the next slot. The MAC sample is
    // chosen a cycle ahead into a register, so the multipliers start from flops. It loads only
    // ahead of a coefficient, so the multipliers are still between bursts.
    always_comb begin
      if (newest_at_head_next) begin
        mac_data_next = slot_valid ? in_data : sample_q;
      end else begin
        mac_data_next = history[position_next];
      end
    end

    gated_register #(
      .WIDTH (32)
    ) u_mac_data (
      .clk         (clk),
      .enable      (coef_valid_q[1]),
      .test_enable (test_mode),
      .d           (mac_data_next),
      .q           (mac_data_q)
    );

    assign mac_data = mac_data_q;

    // Tap TAP_COUNT - 1 - d meets the sample d slots older than the newest
    assign read_position = wrap({1'b0, position_q} + (TAP_BITS + 1)'(3 % TAP_COUNT));
    assign read_age      = wrap({1'b0, mac_slot_q} + (TAP_BITS + 1)'(TAP_COUNT) - {1'b0, read_position});
    assign read_tap      = 4'(TAP_COUNT - 1) - 4'(read_age);

    assign read_start    = writing;
    assign read_set      = set_q;
    assign history_busy  = insert_pending_q;

  end else begin : g_paired

    // Before a pair (t, t+1) the ring holds b[t-T+1] to b[t-1], oldest at the head. Two shifts
    // append b[t] and b[t+1] and drop b[t-T+1], and TAP_COUNT - 1 rotations restore the order.
    // The second MAC takes the same sample one cycle after its coefficient, which pairs c[i]
    // with b[t-T+2+i].
    logic [TAP_COUNT-2:0][31:0] ring_q;
    logic [31:0]                first_q;
    logic                       second_q;
    logic                       bare_q;
    logic                       step_after_first_q;
    logic                       extra_step_q;
    logic [15:0]                coef_delayed_q;
    logic                       ring_advance;
    logic [31:0]                ring_tail;
    logic                       first_of_pair;
    logic [3:0]                 read_set_q;
    logic                       second_valid;
    logic                       second_first;
    logic                       second_last;

    assign first_of_pair = writing && (launching || !second_q);
    assign read_start    = writing && !launching && second_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second_q           <= 1'b0;
        bare_q             <= 1'b0;
        step_after_first_q <= 1'b0;
        extra_step_q       <= 1'b0;
      end else if (flush) begin
        second_q           <= 1'b0;
        bare_q             <= 1'b0;
        step_after_first_q <= 1'b0;
        extra_step_q       <= 1'b0;
      end else begin
        if (writing) begin
          second_q <= first_of_pair;
        end
        bare_q             <= slot_valid && !writing;
        step_after_first_q <= coef_valid && coef_first;
        extra_step_q       <= coef_valid && coef_last;
      end
    end

    always_ff @(posedge clk) begin
      if (first_of_pair) begin
        first_q <= in_data;
      end
    end

    always_ff @(posedge clk) begin
      coef_delayed_q <= rep_rdata;
    end

    // The reads of a pair run into the next slot, which may switch the set.
    // synchronous clear (replica read address)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_set_q <= 4'd0;
      end else if (read_start) begin
        read_set_q <= set_q;
      end
    end

    assign read_set = read_set_q;

    assign ring_advance = bare_q || coef_valid || extra_step_q;

    always_comb begin
      if (coef_valid && coef_first) begin
        ring_tail = first_q;
      end else if (bare_q || step_after_first_q) begin
        ring_tail = sample_q;
      end else begin
        ring_tail = ring_q[0];
      end
    end

    always_ff @(posedge clk) begin
      if (ring_advance) begin
        for (int e = 0; e < TAP_COUNT - 2; e++) begin
          ring_q[e] <= ring_q[e + 1];
        end
        ring_q[TAP_COUNT-2] <= ring_tail;
      end
    end

    assign mac_data     = ring_q[0];
    assign read_tap     = 4'(read_count_q);
    assign history_busy = bare_q || step_after_first_q || extra_step_q;
    assign second_valid = (coef_valid && !coef_first) || extra_step_q;
    assign second_first = step_after_first_q;
    assign second_last  = extra_step_q;

  end

  // Complex MACs: y += conj(c) * b, the products exact
  logic [1:0]       term_active;
  logic [1:0]       mac_done;
  logic [1:0][31:0] mac_word;
  logic             second_word;

  // Trace word, sat16(y >>> 9) per component
  function automatic logic [15:0] trace_component(input logic signed [ACC_WIDTH-10:0] shifted);
    if (shifted > (ACC_WIDTH - 9)'(32767)) begin
      return 16'h7FFF;
    end else if (shifted < -(ACC_WIDTH - 9)'(32768)) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // Real product from its coefficient halves
  function automatic logic signed [TERM_WIDTH-1:0] joined(input logic signed [19:0] low,
                                                          input logic signed [19:0] high);
    return (TERM_WIDTH'(high) <<< 4) + TERM_WIDTH'(low);
  endfunction

  for (genvar m = 0; m < 2; m++) begin : g_mac
    if (m == 0 || PAIRED) begin : g_built
      logic                          step_valid;
      logic                          step_first;
      logic                          step_last;
      logic [15:0]                   step_coef;
      logic signed [15:0]            b_i;
      logic signed [15:0]            b_q;
      logic signed [7:0]             c_i;
      logic signed [7:0]             c_q;
      logic signed [3:0][19:0]       part_low;
      logic signed [3:0][19:0]       part_high;
      logic signed [3:0][19:0]       part_low_q;
      logic signed [3:0][19:0]       part_high_q;
      logic signed [TERM_WIDTH-1:0]  term_i;
      logic signed [TERM_WIDTH-1:0]  term_q;
      logic signed [TERM_WIDTH-1:0]  term_i_q;
      logic signed [TERM_WIDTH-1:0]  term_q_q;
      logic signed [ACC_WIDTH-1:0]   acc_i_q;
      logic signed [ACC_WIDTH-1:0]   acc_q_q;
      logic signed [ACC_WIDTH-1:0]   acc_i_next;
      logic signed [ACC_WIDTH-1:0]   acc_q_next;
      logic                          part_valid_q;
      logic                          part_first_q;
      logic                          part_last_q;
      logic                          term_valid_q;
      logic [1:0]                    term_first_q;
      logic                          term_last_q;
      logic                          done_q;

      if (m == 0) begin : g_first
        assign step_valid = coef_valid;
        assign step_first = coef_first;
        assign step_last  = coef_last;
        assign step_coef  = rep_rdata;
      end else begin : g_second
        assign step_valid = g_paired.second_valid;
        assign step_first = g_paired.second_first;
        assign step_last  = g_paired.second_last;
        assign step_coef  = g_paired.coef_delayed_q;
      end

      assign b_i = mac_data[31:16];
      assign b_q = mac_data[15:0];
      assign c_i = step_coef[15:8];
      assign c_q = step_coef[7:0];

      // Real products in coefficient halves, ii, qq, qi and iq: b times the low nibble, unsigned,
      // and times the high nibble, signed
      always_comb begin
        part_low[0]  = b_i * $signed({1'b0, c_i[3:0]});
        part_low[1]  = b_q * $signed({1'b0, c_q[3:0]});
        part_low[2]  = b_q * $signed({1'b0, c_i[3:0]});
        part_low[3]  = b_i * $signed({1'b0, c_q[3:0]});
        part_high[0] = b_i * $signed(c_i[7:4]);
        part_high[1] = b_q * $signed(c_q[7:4]);
        part_high[2] = b_q * $signed(c_i[7:4]);
        part_high[3] = b_i * $signed(c_q[7:4]);
      end

      // A 16x8 product and its add do not fit one cycle, so the product is cut at the
      // coefficient's nibble: the halves are registered, and the next cycle forms the complex
      // product, which the accumulators take a cycle later. Each stage loads with its term, so
      // all hold between bursts.
      gated_register #(
        .WIDTH (160)
      ) u_parts (
        .clk         (clk),
        .enable      (step_valid),
        .test_enable (test_mode),
        .d           ({part_low, part_high}),
        .q           ({part_low_q, part_high_q})
      );

      assign term_i = joined(part_low_q[0], part_high_q[0]) + joined(part_low_q[1], part_high_q[1]);
      assign term_q = joined(part_low_q[2], part_high_q[2]) - joined(part_low_q[3], part_high_q[3]);

      gated_register #(
        .WIDTH (2 * TERM_WIDTH)
      ) u_products (
        .clk         (clk),
        .enable      (part_valid_q),
        .test_enable (test_mode),
        .d           ({term_i, term_q}),
        .q           ({term_i_q, term_q_q})
      );

      // The first term loads the accumulator and the rest add to it. Each accumulator has its
      // own copy of the flag, which selects after the adder.
      assign acc_i_next = term_first_q[0] ? ACC_WIDTH'(term_i_q) : acc_i_q + ACC_WIDTH'(term_i_q);
      assign acc_q_next = term_first_q[1] ? ACC_WIDTH'(term_q_q) : acc_q_q + ACC_WIDTH'(term_q_q);

      gated_register #(
        .WIDTH (2 * ACC_WIDTH)
      ) u_accumulators (
        .clk         (clk),
        .enable      (term_valid_q),
        .test_enable (test_mode),
        .d           ({acc_i_next, acc_q_next}),
        .q           ({acc_i_q, acc_q_q})
      );

      // synchronous clear (trace RAM port A request)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          part_valid_q <= 1'b0;
          part_first_q <= 1'b0;
          part_last_q  <= 1'b0;
          term_valid_q <= 1'b0;
          term_first_q <= '0;
          term_last_q  <= 1'b0;
          done_q       <= 1'b0;
        end else if (flush) begin
          part_valid_q <= 1'b0;
          part_first_q <= 1'b0;
          part_last_q  <= 1'b0;
          term_valid_q <= 1'b0;
          term_first_q <= '0;
          term_last_q  <= 1'b0;
          done_q       <= 1'b0;
        end else begin
          part_valid_q <= step_valid;
          part_first_q <= step_valid && step_first;
          part_last_q  <= step_valid && step_last;
          term_valid_q <= part_valid_q;
          term_first_q <= {2{part_first_q}};
          term_last_q  <= part_last_q;
          done_q       <= term_valid_q && term_last_q;
        end
      end

      assign term_active[m] = part_valid_q || term_valid_q;
      assign mac_done[m]    = done_q;
      assign mac_word[m]    = {trace_component(acc_i_q[ACC_WIDTH-1:9]), trace_component(acc_q_q[ACC_WIDTH-1:9])};

      // The trace data select is a copy of the done flag without reset, so a reset in a write
      // cycle cannot change the word under an enable that the wrapper still captures.
      if (m == 1) begin : g_select
        logic select_q;

        always_ff @(posedge clk) begin
          select_q <= term_valid_q && term_last_q;
        end

        assign second_word = select_q;
      end
    end else begin : g_absent
      assign term_active[m] = 1'b0;
      assign mac_done[m]    = 1'b0;
      assign mac_word[m]    = '0;
      assign second_word    = 1'b0;
    end
  end

  // Trace writes go out in the cycle after the last term, straight from the accumulator. The
  // address comes from a register without reset that follows wr_count, for the same reason.
  logic [BIN_BITS-1:0]   tr_wr_addr_q;
  logic [COUNT_BITS-1:0] wr_count_q;
  logic                  wr_active_q;
  logic                  write_now;

  assign write_now = mac_done != '0;

  always_ff @(posedge clk) begin
    tr_wr_addr_q <= flush ? '0 : wr_count_q[BIN_BITS-1:0] + BIN_BITS'(write_now);
  end

  // A bin counts from the cycle after its write request, so fusion never reads it in the cycle
  // that the write lands.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_count_q  <= '0;
      wr_active_q <= 1'b0;
    end else if (flush) begin
      wr_count_q  <= '0;
      wr_active_q <= 1'b0;
    end else if (write_now) begin
      wr_count_q  <= wr_count_q + 1'b1;
      wr_active_q <= 1'b1;
    end
  end

  assign tr_wr_req  = write_now;
  assign tr_wr_addr = tr_wr_addr_q;
  assign tr_wr_data = second_word ? mac_word[1] : mac_word[0];
  assign wr_count   = wr_count_q;
  assign wr_active  = wr_active_q;

  // Window accesses take the cycles the correlator leaves free, at least one a slot with one MAC
  // and a run of them a pair with two (PAIRED), so an access waits at most TAP_COUNT cycles at
  // any slot spacing. An access is launched a cycle ahead into a register, and the address follows the MAC reads only while they run. The
  // access flags take the core reset as a synchronous clear, like the read flags above.
  logic       win_pending_q;
  logic       win_access_q;
  logic [2:0] win_flight_q;
  logic       win_launch;

  assign win_launch = win_pending_q && !read_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_pending_q <= 1'b0;
      win_access_q  <= 1'b0;
      win_flight_q  <= '0;
    end else begin
      if (win_req) begin
        win_pending_q <= 1'b1;
      end else if (win_launch) begin
        win_pending_q <= 1'b0;
      end
      win_access_q <= win_launch;
      win_flight_q <= {win_flight_q[1:0], win_access_q};
    end
  end

  assign rep_req   = reading_q || win_access_q;
  assign rep_write = win_access_q && win_write;
  assign rep_addr  = reading_q ? {read_set, read_tap} : win_addr[7:0];
  assign rep_wdata = win_wdata[15:0];

  assign win_done  = win_flight_q[2];
  assign win_rdata = win_done ? {48'd0, rep_rdata} : 64'd0;

  assign busy = reading_q
             || (coef_valid_q != '0)
             || history_busy
             || (term_active != '0)
             || write_now
             || win_pending_q
             || win_access_q
             || (win_flight_q != '0);

  // Rules the schedule relies on
  if (!PAIRED) begin : g_select_check
    assert property (@(posedge clk) disable iff (!rst_n)
      $past(g_single.newest_at_head_next) == (g_single.insert && g_single.newest_q[2]));
  end

  assert property (@(posedge clk) disable iff (!rst_n) read_start |-> !reading_q || read_last);
  assert property (@(posedge clk) disable iff (!rst_n) win_req |-> !win_pending_q && !win_access_q && (win_flight_q == '0));
  assert property (@(posedge clk) disable iff (!rst_n) !(reading_q && win_access_q));
  assert property (@(posedge clk) disable iff (!rst_n) mac_done != 2'b11);

endmodule
