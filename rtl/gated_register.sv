// Register without reset that loads only on enable, clocked through one clock gate for every
// eight bits or fewer. The kit's gate has a single drive strength and the library allows a fanout
// of eight, so a gate drives no more flops than a leaf buffer of the clock tree would. The bits are
// shared out evenly, so no gate is left with a bit or two.
module gated_register #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int SLICES = (WIDTH + 7) / 8;
  localparam int BASE   = WIDTH / SLICES;
  localparam int EXTRA  = WIDTH % SLICES;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int BITS = (s < EXTRA) ? BASE + 1 : BASE;
    localparam int LOW  = (s < EXTRA) ? s * (BASE + 1) : EXTRA * (BASE + 1) + (s - EXTRA) * BASE;

    logic            gclk;
    logic [BITS-1:0] value_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      value_q <= d[LOW +: BITS];
    end

    assign q[LOW +: BITS] = value_q;
  end

endmodule
