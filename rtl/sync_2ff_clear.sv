// Two-flop level synchronizer whose first stage an asynchronous clear also empties, so a fall of d that
// comes with that clear reaches q at the next clock rise, while a rise still takes two
module sync_2ff_clear (
  input  logic clk,
  input  logic rst_n,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1_q <= 1'b0;
    end else begin
      stage1_q <= d;
    end
  end

  // The second stage sees the clear only as data, and only rst_n resets it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_q <= 1'b0;
    end else begin
      stage2_q <= stage1_q;
    end
  end

  assign q = stage2_q;

endmodule
