// Brent-Kung carry unit with a cut after every prefix node, for the top's
// CLK-domain adders (flow/cwbf_top/synth.tcl maps only their carry units
// with this file).
//
// Left to itself, ABC's area script folded the flow's Kogge-Stone trees back
// into ripple carries: in run 14 the register file's 32-bit frame increment
// was about 30 gates deep and the CIC1 integrator adds 28, and both missed CLK
// at the slow corner. Each prefix node here drives a buffer cell, which ABC
// cannot see through, so the tree keeps its 2 log2(WIDTH) - 1 levels.
// Brent-Kung takes about 2 WIDTH nodes where Kogge-Stone takes
// WIDTH log2(WIDTH), which the top's outline has no room for. Buffers
// whose input is constant are taken out before ABC, buffers that nothing
// reads go with their logic in opt_clean, and the floorplan stage removes the
// rest, as it removes every buffer of the synthesized netlist.
(* techmap_celltype = "$lcu" *)
module _70_lcu_brent_kung_cut (P, G, CI, CO);
	parameter WIDTH = 2;

	(* force_downto *)
	input [WIDTH-1:0] P, G;
	input CI;

	(* force_downto *)
	output [WIDTH-1:0] CO;

	localparam LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;
	localparam STAGES = 2 * LEVELS;

	// stage s of the tree is bits [s*WIDTH +: WIDTH]; stages 0 to LEVELS-1
	// form the main tree, the rest the inverse tree (the stock Brent-Kung
	// map's order)
	(* force_downto *)
	wire [WIDTH*(STAGES+1)-1:0] p, g;

	// in almost all cases CI is constant zero
	assign p[WIDTH-1:0] = P;
	assign g[0] = G[0] | (P[0] & CI);
	generate
		if (WIDTH > 1) begin : upper
			assign g[WIDTH-1:1] = G[WIDTH-1:1];
		end
	endgenerate

	genvar s, j;
	generate
		for (s = 0; s < STAGES; s = s + 1) begin : stage
			// span of the stage's nodes, and the first node
			localparam integer I = (s < LEVELS) ? s + 1 : STAGES - s;
			localparam integer D = 2**(I-1);
			localparam integer FIRST = (s < LEVELS) ? 2**I - 1 : 2**I + D - 1;
			for (j = 0; j < WIDTH; j = j + 1) begin : bit
				if (j >= FIRST && (j - FIRST) % (2**I) == 0) begin : node
					wire g_node = g[s*WIDTH+j] | (p[s*WIDTH+j] & g[s*WIDTH+j-D]);
					wire p_node = p[s*WIDTH+j] & p[s*WIDTH+j-D];
					sg13g2_buf_1 cwbf_cut_g (.A(g_node), .X(g[(s+1)*WIDTH+j]));
					sg13g2_buf_1 cwbf_cut_p (.A(p_node), .X(p[(s+1)*WIDTH+j]));
				end else begin : pass
					assign g[(s+1)*WIDTH+j] = g[s*WIDTH+j];
					assign p[(s+1)*WIDTH+j] = p[s*WIDTH+j];
				end
			end
		end
	endgenerate

	assign CO = g[STAGES*WIDTH +: WIDTH];
endmodule
