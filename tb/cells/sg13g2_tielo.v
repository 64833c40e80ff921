// Tie-low cell of the IHP SG13G2 library, function only
module sg13g2_tielo (
  output L_LO
);
  assign L_LO = 1'b0;
endmodule
