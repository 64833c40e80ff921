// Replica RAM of one band, 256 x 16
module sram_replica (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [15:0] wdata,
  output logic [15:0] rdata
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic        read_done_q;
  logic [7:0]  addr_q;
  logic [15:0] wdata_q;
  logic [15:0] rdata_q;
  logic [15:0] macro_dout;

  // Only the enables are cleared, and synchronously, because an asynchronous clear could tear the address of a write that still lands.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      men_q       <= 1'b0;
      wen_q       <= 1'b0;
      ren_q       <= 1'b0;
      read_done_q <= 1'b0;
    end else begin
      men_q       <= req;
      wen_q       <= req && write;
      ren_q       <= req && !write;
      read_done_q <= ren_q;
    end
  end

  // Address and data at the macro pins, loaded with a request
  // The enables above stay on the free clock, because the macro acts one edge after the request
  // and the read data loads two edges after it.
  gated_register #(
    .WIDTH (24)
  ) u_request (
    .clk         (clk),
    .enable      (req),
    .test_enable (test_mode),
    .d           ({addr, wdata}),
    .q           ({addr_q, wdata_q})
  );

  // Read data register
  gated_register #(
    .WIDTH (16)
  ) u_read_data (
    .clk         (clk),
    .enable      (read_done_q),
    .test_enable (test_mode),
    .d           (macro_dout),
    .q           (rdata_q)
  );

  assign rdata = rdata_q;

  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

endmodule
