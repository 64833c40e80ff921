// Band trace RAM, one 32-bit word a bin, written on port A and read on port B
module sram_trace
  import nueces_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                wr_req,
  input  logic [BIN_BITS-1:0] wr_addr,
  input  logic [31:0]         wr_data,
  input  logic                rd_req,
  input  logic [BIN_BITS-1:0] rd_addr,
  output logic [31:0]         rd_data
);

  logic                wr_en_q;
  logic                rd_en_q;
  logic                read_done_q;
  logic                read_wait_q;
  logic                port_b_enable;
  logic                read_load;
  logic [BIN_BITS-1:0] wr_addr_q;
  logic [31:0]         wr_data_q;
  logic [BIN_BITS-1:0] rd_addr_q;
  logic [31:0]         rd_data_q;
  logic [31:0]         port_b_dout;
  logic [31:0]         port_a_dout_unused;

  // Only the enables are cleared, and synchronously, because an asynchronous clear could tear the address of a write that still lands.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en_q     <= 1'b0;
      rd_en_q     <= 1'b0;
      read_done_q <= 1'b0;
      read_wait_q <= 1'b0;
    end else begin
      wr_en_q     <= wr_req;
      rd_en_q     <= rd_req;
      read_done_q <= rd_en_q;
      read_wait_q <= read_done_q;
    end
  end

  // Addresses and data at the macro pins, loaded with a request
  // The enables above stay on the free clock, because the macro acts one edge after the request
  // and the read data loads three edges after it.
  gated_register #(
    .WIDTH (BIN_BITS + 32)
  ) u_write_request (
    .clk         (clk),
    .enable      (wr_req),
    .test_enable (test_mode),
    .d           ({wr_addr, wr_data}),
    .q           ({wr_addr_q, wr_data_q})
  );

  gated_register #(
    .WIDTH (BIN_BITS)
  ) u_read_request (
    .clk         (clk),
    .enable      (rd_req),
    .test_enable (test_mode),
    .d           (rd_addr),
    .q           (rd_addr_q)
  );

  // Read data register
  // Port B's clock to output leaves no room for wire at the slow corner, so the read data loads on the
  // second edge after the macro acts, and the path from B_DOUT is timed over two cycles. That holds only
  // while no read follows another by one cycle, which the checks below keep.
  assign port_b_enable = rd_en_q;
  assign read_load     = read_wait_q;

  gated_register #(
    .WIDTH (32)
  ) u_read_data (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (test_mode),
    .d           (port_b_dout),
    .q           (rd_data_q)
  );

  assign rd_data = rd_data_q;

`ifdef NUECES_LONG
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
`else
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
`endif
    .A_CLK       (clk),
    .A_MEN       (wr_en_q),
    .A_WEN       (wr_en_q),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr_q),
    .A_DIN       (wr_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (port_a_dout_unused),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({BIN_BITS{1'b0}}),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (port_b_enable),
    .B_WEN       (1'b0),
    .B_REN       (port_b_enable),
    .B_ADDR      (rd_addr_q),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (port_b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ({BIN_BITS{1'b0}}),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // two-cycle read on port B
  assert property (@(posedge clk) disable iff (!rst_n) rd_req |=> !rd_req);
  assert property (@(posedge clk) disable iff (!rst_n) port_b_enable |=> !port_b_enable);
  assert property (@(posedge clk) disable iff (!rst_n) read_load == $past(port_b_enable, 2));

endmodule
