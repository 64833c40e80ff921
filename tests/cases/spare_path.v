// Spare gate paths for the reach derivation: a source inverter, one or two levels of spare gates and a spare
// buffer into a flop
module spare_path (
  input  clk,
  input  a,
  output y_direct,
  output y_one,
  output y_two,
  output [6:0] y_leaf
);
  wire launched, source_direct;
  wire source_one, gate_one, buffered_one;
  wire source_two, nand_two, gate_two, buffered_two;

  sg13g2_sdfrbpq_1 u_launch (.CLK(clk), .D(a), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .Q(launched));

  // The change's source driving its load directly, without a spare
  sg13g2_inv_1 u_source_direct (.A(launched), .Y(source_direct));
  sg13g2_sdfrbpq_1 u_capture_direct (.CLK(clk), .D(source_direct), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1),
                                     .Q(y_direct));

  // One level: NAND2
  sg13g2_inv_1 u_source_one (.A(launched), .Y(source_one));
  sg13g2_nand2_1 u_gate_one (.A(source_one), .B(1'b1), .Y(gate_one));
  sg13g2_buf_4 u_buffer_one (.A(gate_one), .X(buffered_one));
  sg13g2_sdfrbpq_1 u_capture_one (.CLK(clk), .D(buffered_one), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1),
                                  .Q(y_one));

  // Two levels: NAND2 and XOR2, as a changed compare
  sg13g2_inv_1 u_source_two (.A(launched), .Y(source_two));
  sg13g2_nand2_1 u_nand_two (.A(source_two), .B(1'b1), .Y(nand_two));
  sg13g2_xor2_1 u_gate_two (.A(nand_two), .B(launched), .X(gate_two));
  sg13g2_buf_4 u_buffer_two (.A(gate_two), .X(buffered_two));
  sg13g2_sdfrbpq_1 u_capture_two (.CLK(clk), .D(buffered_two), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1),
                                  .Q(y_two));

  // A clock leaf of seven flops, whose buffer takes the wire to a spare flop joined by an ECO
  wire leaf_clock;
  sg13g2_buf_2 u_leaf (.A(clk), .X(leaf_clock));
  sg13g2_sdfrbpq_1 u_sink_0 (.CLK(leaf_clock), .D(a), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .Q(y_leaf[0]));
  sg13g2_sdfrbpq_1 u_sink_1 (.CLK(leaf_clock), .D(a), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .Q(y_leaf[1]));
  sg13g2_sdfrbpq_1 u_sink_2 (.CLK(leaf_clock), .D(a), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .Q(y_leaf[2]));
  sg13g2_sdfrbpq_1 u_sink_3 (.CLK(leaf_clock), .D(a), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .Q(y_leaf[3]));
  sg13g2_sdfrbpq_1 u_sink_4 (.CLK(leaf_clock), .D(a), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .Q(y_leaf[4]));
  sg13g2_sdfrbpq_1 u_sink_5 (.CLK(leaf_clock), .D(a), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .Q(y_leaf[5]));
  sg13g2_sdfrbpq_1 u_sink_6 (.CLK(leaf_clock), .D(a), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .Q(y_leaf[6]));
endmodule
