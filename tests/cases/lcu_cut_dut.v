// Arithmetic of every kind that reaches a carry unit, for the equivalence
// check of the top's cut carry map (scripts/check_lcu_cut.sh): an add with
// carry out, a constant increment, a signed compare, a signed subtract and a
// multiply, all W bits wide.
module lcu_cut_dut #(parameter W = 8) (
    input  logic [W-1:0]   a,
    input  logic [W-1:0]   b,
    input  logic [W-1:0]   c,
    output logic [W:0]     sum,
    output logic [W-1:0]   increment,
    output logic           less,
    output logic [W-1:0]   difference,
    output logic [2*W-1:0] product
);
  assign sum        = a + b;
  assign increment  = c + 1'b1;
  assign less       = $signed(a) < $signed(b);
  assign difference = $signed(a) - $signed(c);
  assign product    = a * b;
endmodule
