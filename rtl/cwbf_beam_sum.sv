// Sum of the four group beam sums.
module cwbf_beam_sum (
    input  logic            clk,
    input  logic            rst_n,
    input  logic [3:0][5:0] beam_sum,
    output logic      [7:0] sum
);

  // Single cycle by design, from the group output registers over the wire.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= 8'd0;
    end else begin
      sum <= 8'(beam_sum[0]) + 8'(beam_sum[1]) + 8'(beam_sum[2]) + 8'(beam_sum[3]);
    end
  end

endmodule
