// Takes out a carry-unit cut buffer (flow/cwbf_top/lcu_cut.v) whose input is
// a constant, so that the constant reaches the logic behind it. Buffers with
// a live input are left as they are.
(* techmap_celltype = "sg13g2_buf_1" *)
module _70_cut_const (A, X);
	input A;
	output X;

	parameter _TECHMAP_CONSTMSK_A_ = 0;
	wire _TECHMAP_FAIL_ = !_TECHMAP_CONSTMSK_A_;

	assign X = A;
endmodule
