// Logic model of the cell that the top's cut carry map uses as a cut, for
// the equivalence check of that map (scripts/check_lcu_cut.sh).
module sg13g2_buf_1 (input A, output X);
  assign X = A;
endmodule
