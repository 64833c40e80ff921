// Output skid FIFO of eight fused words. The word offered on the fus_* ports
// always sits in an output register, so the ports are driven straight from
// flops and the consumer's 4.2 ns output budget holds anywhere on the east
// edge. Up to seven more words wait in a small FIFO behind that register.
module out_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  output logic [3:0]  space,
  input  logic        valid_mask,
  input  logic        fus_ready,
  output logic        fus_valid,
  output logic [31:0] fus_data,
  output logic        fus_first,
  output logic        fus_last,
  output logic        fus_valid_raw
);

  // Eight slots behind the head, so the pointers wrap by themselves. At most
  // seven are occupied, because the head holds the eighth word.
  logic [7:0][33:0] entry;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  count;
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_first;
  logic        head_last;
  logic        pop;
  logic        head_free;
  logic        refill;
  logic        bypass;
  logic        enqueue;
  logic        dequeue;
  logic [33:0] queue_word;

  assign fus_valid_raw = head_valid;
  assign fus_valid     = head_valid && valid_mask;
  assign fus_data      = head_data;
  assign fus_first     = head_first;
  assign fus_last      = head_last;
  assign pop           = fus_valid && fus_ready;

  // a word arriving this cycle already takes its place
  assign space = 4'd8 - 4'(head_valid) - 4'(count) - 4'(in_valid);

  // Head refill
  assign head_free  = !head_valid || pop;
  assign refill     = head_free && (count != '0);
  assign bypass     = head_free && (count == '0) && in_valid;
  assign enqueue    = in_valid && !bypass;
  assign dequeue    = refill;
  assign queue_word = entry[read_pointer];

  // Head register
  // fus_ready comes late from the port, so the head's next value is formed from flops for both of
  // its levels and fus_ready picks one of them in the last mux before the head flops. The queue
  // control below may still take fus_ready deeper, as it has the time.
  typedef struct packed {
    logic        valid;
    logic        first;
    logic        last;
    logic [31:0] data;
  } head_t;

  head_t head_held;
  head_t head_fill;
  (* keep *) head_t head_if_ready;
  (* keep *) head_t head_if_waiting;
  head_t head_next;
  logic  fill_ready;
  logic  free_if_ready;
  logic  pop_if_ready;

  assign head_held     = '{valid: head_valid, first: head_first, last: head_last, data: head_data};
  assign fill_ready    = (count != '0) || in_valid;
  assign free_if_ready = !head_valid || valid_mask;
  assign pop_if_ready  = head_valid && valid_mask;

  // The queue goes first, so a word that arrives behind it waits its turn
  always_comb begin
    if (count != '0) begin
      head_fill = '{valid: 1'b1, first: queue_word[33], last: queue_word[32], data: queue_word[31:0]};
    end else begin
      head_fill = '{valid: 1'b1, first: in_first, last: in_last, data: in_data};
    end
  end

  always_comb begin
    if (free_if_ready && fill_ready) begin
      head_if_ready = head_fill;
    end else if (pop_if_ready) begin
      head_if_ready = '{valid: 1'b0, first: 1'b0, last: 1'b0, data: head_data};
    end else begin
      head_if_ready = head_held;
    end

    if (!head_valid && fill_ready) begin
      head_if_waiting = head_fill;
    end else begin
      head_if_waiting = head_held;
    end
  end

  assign head_next = fus_ready ? head_if_ready : head_if_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_first <= 1'b0;
      head_last  <= 1'b0;
    end else begin
      head_valid <= head_next.valid;
      head_first <= head_next.first;
      head_last  <= head_next.last;
    end
  end

  always_ff @(posedge clk) begin
    head_data <= head_next.data;
  end

  // Queue behind the head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (enqueue) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (dequeue) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 3'(enqueue) - 3'(dequeue);
    end
  end

  // Every arriving word is written at the write pointer, which only advances
  // when the word really joins the queue. That keeps fus_ready, which arrives
  // late, off the gate enables of the queue flops.
  for (genvar k = 0; k < 8; k++) begin : g_entry
    gated_register #(
      .WIDTH (34)
    ) u_entry (
      .clk         (clk),
      .enable      (in_valid && (write_pointer == 3'(k))),
      .test_enable (test_mode),
      .d           ({in_first, in_last, in_data}),
      .q           (entry[k])
    );
  end

  // fuse never pushes into a full FIFO
  assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> (4'(head_valid) + 4'(count) != 4'd8));

endmodule
