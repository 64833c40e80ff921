// Reset synchronizer that asserts only while both of its reset inputs are low, and releases on the
// second clock rise after either of them rises
module reset_sync_both (
  input  logic clk,
  input  logic arst_a_n,
  input  logic arst_b_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  // The two resets are joined here and nowhere else, so that the gating stays in one place for the
  // constraints and the scan rules. Either input held high keeps the stages out of reset.
  logic both_n;

  assign both_n = arst_a_n | arst_b_n;

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge both_n) begin
    if (!both_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Pin bypass in test mode
  assign rst_n = test_mode ? test_rst_n : stage2_q;

endmodule
