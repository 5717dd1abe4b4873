// Quadrature mixer, three register stages from the sum to the products.
module cwbf_mixer (
    input  logic               clk,
    input  logic               rst_n,
    input  logic        [ 7:0] sum,
    input  logic        [ 8:0] cos_magnitude,
    input  logic               cos_negative,
    input  logic        [ 8:0] msin_magnitude,
    input  logic               msin_negative,
    output logic signed [17:0] mix_i,
    output logic signed [17:0] mix_q
);

  logic        [ 7:0] sum_held;
  logic        [ 8:0] cos_held;
  logic        [ 8:0] msin_held;
  logic               cos_negative_held;
  logic               msin_negative_held;
  logic        [12:0] cos_low_magnitude;
  logic        [12:0] cos_high_magnitude;
  logic        [12:0] msin_low_magnitude;
  logic        [12:0] msin_high_magnitude;
  logic signed [13:0] cos_low;
  logic signed [13:0] cos_high;
  logic signed [13:0] msin_low;
  logic signed [13:0] msin_high;

  // STAGE 1, LO LOOKUP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_held           <= 8'd0;
      cos_held           <= 9'd0;
      msin_held          <= 9'd0;
      cos_negative_held  <= 1'b0;
      msin_negative_held <= 1'b0;
    end else begin
      sum_held           <= sum;
      cos_held           <= cos_magnitude;
      msin_held          <= msin_magnitude;
      cos_negative_held  <= cos_negative;
      msin_negative_held <= msin_negative;
    end
  end

  // STAGE 2, SIGNED PARTIAL PRODUCTS
  // The multiply is split at the sum's nibbles, each half a 4 x 9 product
  // that takes the LO sign here.
  assign cos_low_magnitude   = sum_held[3:0] * cos_held;
  assign cos_high_magnitude  = sum_held[7:4] * cos_held;
  assign msin_low_magnitude  = sum_held[3:0] * msin_held;
  assign msin_high_magnitude = sum_held[7:4] * msin_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_low   <= 14'sd0;
      cos_high  <= 14'sd0;
      msin_low  <= 14'sd0;
      msin_high <= 14'sd0;
    end else begin
      cos_low   <= cos_negative_held ? -$signed({1'b0, cos_low_magnitude}) : $signed({1'b0, cos_low_magnitude});
      cos_high  <= cos_negative_held ? -$signed({1'b0, cos_high_magnitude}) : $signed({1'b0, cos_high_magnitude});
      msin_low  <= msin_negative_held ? -$signed({1'b0, msin_low_magnitude}) : $signed({1'b0, msin_low_magnitude});
      msin_high <= msin_negative_held ? -$signed({1'b0, msin_high_magnitude}) : $signed({1'b0, msin_high_magnitude});
    end
  end

  // STAGE 3, PRODUCTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_i <= 18'sd0;
      mix_q <= 18'sd0;
    end else begin
      mix_i <= 18'(cos_low) + (18'(cos_high) <<< 4);
      mix_q <= 18'(msin_low) + (18'(msin_high) <<< 4);
    end
  end

endmodule
