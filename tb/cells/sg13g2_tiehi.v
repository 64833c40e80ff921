// Tie-high cell of the IHP SG13G2 library, function only
module sg13g2_tiehi (
  output L_HI
);
  assign L_HI = 1'b1;
endmodule
