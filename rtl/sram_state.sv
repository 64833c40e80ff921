// State RAM, one 64-bit word a bin, in one 512-word bank or, in the long part, two.
// Both banks sit in this one wrapper so that they share its address and data registers and
// fusion still sees one state RAM with one read port. The upper bank holds bins 512 to 1,023,
// and STATE_CLEAR writes both banks at once.
module sram_state
  import nueces_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                req,
  input  logic                write,
  input  logic [BIN_BITS-1:0] addr,
  input  logic                both_banks,
  input  logic [63:0]         wdata,
  output logic [63:0]         rdata
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic        read_done_q;
  logic [8:0]  addr_q;
  logic [63:0] wdata_q;
  logic [63:0] rdata_q;
  logic [63:0] macro_dout;

  // Bank choice
  logic lower;

`ifdef NUECES_LONG
  logic upper;

  assign lower = !addr[BIN_BITS-1] || both_banks;
  assign upper = addr[BIN_BITS-1] || both_banks;
`else
  assign lower = 1'b1;
`endif

  // Only the enables are cleared, and synchronously, because an asynchronous clear could tear the address of a write that still lands.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      men_q       <= 1'b0;
      wen_q       <= 1'b0;
      ren_q       <= 1'b0;
      read_done_q <= 1'b0;
    end else begin
      men_q       <= req && lower;
      wen_q       <= req && write && lower;
      ren_q       <= req && !write && lower;
      read_done_q <= ren_q;
    end
  end

  // Address and data at the macro pins, loaded with a request
  // The enables above stay on the free clock, because the macro acts one edge after the request
  // and the read data loads two edges after it.
  gated_register #(
    .WIDTH (73)
  ) u_request (
    .clk         (clk),
    .enable      (req),
    .test_enable (test_mode),
    .d           ({addr[8:0], wdata}),
    .q           ({addr_q, wdata_q})
  );

  // Read data register
  gated_register #(
    .WIDTH (64)
  ) u_read_data (
    .clk         (clk),
    .enable      (read_done_q),
    .test_enable (test_mode),
    .d           (macro_dout),
    .q           (rdata_q)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

`ifdef NUECES_LONG
  // Upper bank, with its own enables and read data register
  logic        men_upper_q;
  logic        wen_upper_q;
  logic        ren_upper_q;
  logic        read_done_upper_q;
  logic        read_upper_q;
  logic [63:0] rdata_upper_q;
  logic [63:0] macro_dout_upper;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      men_upper_q       <= 1'b0;
      wen_upper_q       <= 1'b0;
      ren_upper_q       <= 1'b0;
      read_done_upper_q <= 1'b0;
    end else begin
      men_upper_q       <= req && upper;
      wen_upper_q       <= req && write && upper;
      ren_upper_q       <= req && !write && upper;
      read_done_upper_q <= ren_upper_q;
    end
  end

  gated_register #(
    .WIDTH (64)
  ) u_read_data_upper (
    .clk         (clk),
    .enable      (read_done_upper_q),
    .test_enable (test_mode),
    .d           (macro_dout_upper),
    .q           (rdata_upper_q)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro_upper (
    .A_CLK       (clk),
    .A_MEN       (men_upper_q),
    .A_WEN       (wen_upper_q),
    .A_REN       (ren_upper_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout_upper),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Bank of the last read, loaded with the read data so that the select sits after the read
  // data registers and the macro to register path stays as it is in the 512-bin part
  always_ff @(posedge clk) begin
    if (read_done_q || read_done_upper_q) begin
      read_upper_q <= read_done_upper_q;
    end
  end

  assign rdata = read_upper_q ? rdata_upper_q : rdata_q;

  // STATE_CLEAR alone writes both banks, and one read names one bank
  assert property (@(posedge clk) disable iff (!rst_n) both_banks |-> req && write);
  assert property (@(posedge clk) disable iff (!rst_n) !(read_done_q && read_done_upper_q));
`else
  assign rdata = rdata_q;
`endif

endmodule
