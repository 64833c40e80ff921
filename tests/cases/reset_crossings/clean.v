// Netlist of rdc_case: the clk_a register reaches clk_b only through the synchronizer, and its scan path
// into the clk_b register is off in functional mode
module rdc_case (
  input  clk_a,
  input  clk_b,
  input  scan_clk,
  input  test_mode,
  input  rst_a_n,
  input  rst_b_n,
  input  d_in,
  output flag,
  output count
);
  wire clk_b_root, rst_a_sync_n, rst_b_sync_n, rst_both_n, state, flag_next, count_next;
  wire \u_rst_a_sync.stage1_q , \u_rst_a_sync.stage2_q , \u_rst_b_sync.stage1_q , \u_rst_b_sync.stage2_q ;
  wire \u_sync.stage1_q , \u_sync.stage2_q ;

  sg13g2_mux2_2 \u_clk_b_mux.u_cell  (.A0(clk_b), .A1(scan_clk), .S(test_mode), .X(clk_b_root));

  // Reset synchronizers and their test-mode bypass
  sg13g2_dfrbpq_1 \u_rst_a_sync.stage1_q$_DFF_PN0_  (.CLK(clk_a), .D(1'b1), .RESET_B(rst_a_n),
    .Q(\u_rst_a_sync.stage1_q ));
  sg13g2_dfrbpq_1 \u_rst_a_sync.stage2_q$_DFF_PN0_  (.CLK(clk_a), .D(\u_rst_a_sync.stage1_q ), .RESET_B(rst_a_n),
    .Q(\u_rst_a_sync.stage2_q ));
  sg13g2_mux2_1 u_rst_a_bypass (.A0(\u_rst_a_sync.stage2_q ), .A1(rst_a_n), .S(test_mode), .X(rst_a_sync_n));
  sg13g2_dfrbpq_1 \u_rst_b_sync.stage1_q$_DFF_PN0_  (.CLK(clk_b_root), .D(1'b1), .RESET_B(rst_b_n),
    .Q(\u_rst_b_sync.stage1_q ));
  sg13g2_dfrbpq_1 \u_rst_b_sync.stage2_q$_DFF_PN0_  (.CLK(clk_b_root), .D(\u_rst_b_sync.stage1_q ),
    .RESET_B(rst_b_n), .Q(\u_rst_b_sync.stage2_q ));
  sg13g2_mux2_1 u_rst_b_bypass (.A0(\u_rst_b_sync.stage2_q ), .A1(rst_b_n), .S(test_mode), .X(rst_b_sync_n));

  // Source register of clk_a and its synchronizer into clk_b
  sg13g2_dfrbpq_1 \state$_DFF_PN0_  (.CLK(clk_a), .D(d_in), .RESET_B(rst_a_sync_n), .Q(state));
  sg13g2_dfrbpq_1 \u_sync.stage1_q$_DFF_PN0_  (.CLK(clk_b_root), .D(state), .RESET_B(rst_b_sync_n),
    .Q(\u_sync.stage1_q ));
  sg13g2_dfrbpq_1 \u_sync.stage2_q$_DFF_PN0_  (.CLK(clk_b_root), .D(\u_sync.stage1_q ), .RESET_B(rst_b_sync_n),
    .Q(\u_sync.stage2_q ));

  // Register of clk_b with its scan input
  sg13g2_inv_1 u_flag_next (.A(\u_sync.stage2_q ), .Y(flag_next));
  sg13g2_sdfrbpq_1 \flag$_DFF_PN0_  (.CLK(clk_b_root), .D(flag_next), .SCD(state), .SCE(test_mode),
    .RESET_B(rst_b_sync_n), .Q(flag));

  // Counter of clk_a under both resets
  sg13g2_and2_1 u_both (.A(rst_a_sync_n), .B(rst_b_sync_n), .X(rst_both_n));
  sg13g2_xor2_1 u_count_next (.A(count), .B(state), .X(count_next));
  sg13g2_dfrbpq_1 \count$_DFF_PN0_  (.CLK(clk_a), .D(count_next), .RESET_B(rst_both_n), .Q(count));
endmodule
