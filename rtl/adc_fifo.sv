// Sixteen-word FIFO that carries the ADC words from adc_clk to core_clk. The words sit in
// flip-flops and the pointers cross as 5-bit Gray codes through two-flop synchronizers.
// A word offered while the FIFO is full is dropped, and the next word written carries the gap bit.
// Every reset must reach both sides, each through its own synchronizer, because a reset of one
// side alone would leave the other side counting from a stale pointer.
// The read side's reset clears the level and the head word only synchronously, at rd_clk rises, so
// the reader's registers never see them change between two edges. Only the read pointer's Gray
// copy, which goes to the write side alone, clears asynchronously, so the write side sees an empty
// FIFO while its own reset holds it, with or without rd_clk. rd_rst_n must stay asserted until
// rd_clk has risen with it low, which a synchronizer on rd_clk ensures.
module adc_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [25:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_pop,
  output logic [4:0]  rd_count,
  output logic [25:0] rd_data
);

  logic [25:0] words [16];

  logic [4:0]  wr_ptr_q;
  logic [4:0]  wr_ptr_next;
  logic [4:0]  wr_gray_q;
  logic [4:0]  rd_gray_at_wr;
  logic        lost_q;
  logic        full;
  logic        push;

  logic [4:0]  rd_ptr_q;
  logic [4:0]  rd_ptr_next;
  logic [4:0]  rd_gray_q;
  logic [4:0]  wr_gray_at_rd;
  logic [4:0]  wr_ptr_at_rd;
  logic        pop;

  // Write side
  sync_2ff #(
    .WIDTH (5)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_at_wr)
  );

  assign full        = wr_gray_q == {~rd_gray_at_wr[4:3], rd_gray_at_wr[2:0]};
  assign push        = wr_en && !full;
  assign wr_ptr_next = wr_ptr_q + 5'd1;

  // A drop sets the lost flag, which resets to 1 so the first word after reset is a gap too
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr_q  <= 5'd0;
      wr_gray_q <= 5'd0;
      lost_q    <= 1'b1;
    end else if (push) begin
      wr_ptr_q  <= wr_ptr_next;
      wr_gray_q <= wr_ptr_next ^ (wr_ptr_next >> 1);
      lost_q    <= 1'b0;
    end else if (wr_en) begin
      lost_q    <= 1'b1;
    end
  end

  // Storage, qualified by the pointers and never reset
  always_ff @(posedge wr_clk) begin
    if (push) begin
      words[wr_ptr_q[3:0]] <= {wr_data[25] || lost_q, wr_data[24:0]};
    end
  end

  // Read side
  sync_2ff_sclr #(
    .WIDTH (5)
  ) u_wr_gray_sync (
    .clk     (rd_clk),
    .clear_n (rd_rst_n),
    .d       (wr_gray_q),
    .q       (wr_gray_at_rd)
  );

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      wr_ptr_at_rd[b] = ^(wr_gray_at_rd >> b);
    end
  end

  assign rd_count    = wr_ptr_at_rd - rd_ptr_q;
  assign pop         = rd_pop && rd_count != 5'd0;
  assign rd_ptr_next = rd_ptr_q + 5'd1;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_ptr_q <= 5'd0;
    end else if (pop) begin
      rd_ptr_q <= rd_ptr_next;
    end
  end

  // The Gray copy clears with the reset's assertion and then follows rd_ptr_q, which clears at the
  // next rd_clk rise, before the reset releases.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_gray_q <= 5'd0;
    end else if (pop) begin
      rd_gray_q <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

  // Head word
  // The reader gets the word under the read pointer from flops instead of the storage mux. Each
  // cycle loads the word at the pointer and the word after it, and the pop of that cycle picks one
  // in the next. A word is stable from its write until it is read, and it shows in rd_count only
  // two synchronizer stages after that write, so the flops hold it by then.
  logic [25:0] head_q;
  logic [25:0] following_q;
  logic        popped_q;

  always_ff @(posedge rd_clk) begin
    head_q      <= words[rd_ptr_q[3:0]];
    following_q <= words[rd_ptr_next[3:0]];
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      popped_q <= 1'b0;
    end else begin
      popped_q <= pop;
    end
  end

  assign rd_data = popped_q ? following_q : head_q;

endmodule
