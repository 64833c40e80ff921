// Two clocks and two resets. A register of clk_a reaches clk_b through a two-flop synchronizer, and a
// counter of clk_a is cleared by either reset. The netlists add a scan input to the clk_b register, as
// the layout's scan insertion does.
module rdc_case (
  input  logic clk_a,
  input  logic clk_b,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic d_in,
  output logic flag,
  output logic count
);

  logic clk_b_root;
  logic rst_a_sync_n;
  logic rst_b_sync_n;
  logic state;
  logic state_sync;

  clock_mux u_clk_b_mux (
    .clk0   (clk_b),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (clk_b_root)
  );

  reset_sync u_rst_a_sync (
    .clk        (clk_a),
    .arst_n     (rst_a_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_a_n),
    .rst_n      (rst_a_sync_n)
  );

  reset_sync u_rst_b_sync (
    .clk        (clk_b_root),
    .arst_n     (rst_b_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_b_n),
    .rst_n      (rst_b_sync_n)
  );

  always_ff @(posedge clk_a or negedge rst_a_sync_n) begin
    if (!rst_a_sync_n) begin
      state <= 1'b0;
    end else begin
      state <= d_in;
    end
  end

  sync_2ff #(.WIDTH(1)) u_sync (
    .clk   (clk_b_root),
    .rst_n (rst_b_sync_n),
    .d     (state),
    .q     (state_sync)
  );

  always_ff @(posedge clk_b_root or negedge rst_b_sync_n) begin
    if (!rst_b_sync_n) begin
      flag <= 1'b0;
    end else begin
      flag <= !state_sync;
    end
  end

  always_ff @(posedge clk_a or negedge rst_a_sync_n or negedge rst_b_sync_n) begin
    if (!rst_a_sync_n || !rst_b_sync_n) begin
      count <= 1'b0;
    end else begin
      count <= count ^ state;
    end
  end

endmodule
