// Revision field from tie cells, one tie-high and one tie-low beside each bit
// Each bit is wired to one cell of its pair, so a metal change can move it to the other level.
module revision_ties #(
  parameter logic [7:0] VALUE = 8'h03
) (
  output logic [7:0] revision
);

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    logic high;
    logic low;

    sg13g2_tiehi u_high (
      .L_HI (high)
    );

    sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign revision[bit_index] = VALUE[bit_index] ? high : low;
  end

endmodule
