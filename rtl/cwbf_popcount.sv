// Apodization-weighted popcount of the sixteen channel taps.
module cwbf_popcount (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [15:0]      tap,
    input  logic [15:0][1:0] weight,
    output logic [ 5:0]      beam_sum
);

  logic [15:0][1:0] term;
  logic [ 7:0][2:0] pair_sum;
  logic [ 3:0][3:0] quad_sum;
  logic [ 1:0][4:0] half_sum_next;
  logic [ 1:0][4:0] half_sum;       // channels 0 to 7, then 8 to 15

  // ADDER TREE
  for (genvar c = 0; c < 16; c++) begin : g_term
    assign term[c] = weight[c] & {2{tap[c]}};
  end

  for (genvar p = 0; p < 8; p++) begin : g_pair
    assign pair_sum[p] = {1'b0, term[2*p]} + {1'b0, term[2*p+1]};
  end

  for (genvar q = 0; q < 4; q++) begin : g_quad
    assign quad_sum[q] = {1'b0, pair_sum[2*q]} + {1'b0, pair_sum[2*q+1]};
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_sum_next[h] = {1'b0, quad_sum[2*h]} + {1'b0, quad_sum[2*h+1]};
  end

  // HALF SUMS AND OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_sum <= '0;
      beam_sum <= '0;
    end else begin
      half_sum <= half_sum_next;
      beam_sum <= {1'b0, half_sum[0]} + {1'b0, half_sum[1]};
    end
  end

endmodule
