// Half-band decimator by 2 with one multiply-accumulate shared by I and Q.
module cwbf_halfband (
    input  logic        clk,         // CLK_D4
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [23:0] in_i,
    input  logic [23:0] in_q,
    output logic        out_valid,
    output logic [23:0] out_i,
    output logic [23:0] out_q
);

  logic                         next_even;        // the next input has an even index
  logic        [1:0][5:0][23:0] even_line;        // x(2p) down to x(2p - 10)
  logic        [1:0][2:0][23:0] odd_line;         // x(2p - 1) down to x(2p - 5)
  logic                         busy;
  logic                         channel;          // 0 for I, 1 for Q
  logic        [5:0][23:0]      even_selected;
  logic        [23:0]           centre_selected;
  logic        [2:0]            tap;
  logic                         last_tap;
  logic signed [23:0]           operand;
  logic signed [9:0]            coefficient;
  logic signed [33:0]           product;
  logic signed [33:0]           accumulator;
  logic signed [33:0]           total;
  logic signed [24:0]           scaled;
  logic        [23:0]           result;
  logic                         even_clk;
  logic                         odd_clk;
  logic                         accumulator_clk;
  logic                         result_clk;
  logic                         load_even;
  logic                         load_odd;
  logic                         load_result;

  // DELAY LINES
  // Even inputs and odd inputs go to separate lines. Of the odd ones only the
  // centre tap is used, so that line is three long.
  assign load_even = in_valid & next_even;
  assign load_odd  = in_valid & ~next_even;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_even <= 1'b0;
    end else if (in_valid) begin
      next_even <= ~next_even;
    end
  end

  cwbf_clock_gate u_even_gate (
      .clk        (clk),
      .enable     (load_even),
      .test_enable(scan_en),
      .gated_clk  (even_clk)
  );

  cwbf_clock_gate u_odd_gate (
      .clk        (clk),
      .enable     (load_odd),
      .test_enable(scan_en),
      .gated_clk  (odd_clk)
  );

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_line <= '0;
    end else begin
      even_line[0] <= {even_line[0][4:0], in_i};
      even_line[1] <= {even_line[1][4:0], in_q};
    end
  end

  always_ff @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_line <= '0;
    end else begin
      odd_line[0] <= {odd_line[0][1:0], in_i};
      odd_line[1] <= {odd_line[1][1:0], in_q};
    end
  end

  // SEQUENCE
  // Seven taps for I, then seven for Q, starting in the cycle after an even input.
  assign last_tap = (tap == 3'd6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      channel   <= 1'b0;
      tap       <= 3'd0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= busy & last_tap & channel;
      if (load_even) begin
        busy    <= 1'b1;
        channel <= 1'b0;
        tap     <= 3'd0;
      end else if (busy & last_tap) begin
        busy    <= ~channel;
        channel <= ~channel;
        tap     <= 3'd0;
      end else if (busy) begin
        tap <= tap + 3'd1;
      end
    end
  end

  // MULTIPLY-ACCUMULATE
  // Taps 3, -25, 150, 256, 150, -25, 3 (over 512) on x(2p), x(2p - 2), x(2p - 4),
  // x(2p - 5), x(2p - 6), x(2p - 8), x(2p - 10).
  assign even_selected   = channel ? even_line[1] : even_line[0];
  assign centre_selected = channel ? odd_line[1][2] : odd_line[0][2];

  always_comb begin
    case (tap)
      3'd0: operand = even_selected[0];
      3'd1: operand = even_selected[1];
      3'd2: operand = even_selected[2];
      3'd3: operand = centre_selected;
      3'd4: operand = even_selected[3];
      3'd5: operand = even_selected[4];
      default: operand = even_selected[5];
    endcase
  end

  always_comb begin
    case (tap)
      3'd0: coefficient = 10'sd3;
      3'd1: coefficient = -10'sd25;
      3'd2: coefficient = 10'sd150;
      3'd3: coefficient = 10'sd256;
      3'd4: coefficient = 10'sd150;
      3'd5: coefficient = -10'sd25;
      default: coefficient = 10'sd3;
    endcase
  end

  assign product = coefficient * operand;
  assign total   = (tap == 3'd0) ? product : accumulator + product;

  cwbf_clock_gate u_accumulator_gate (
      .clk        (clk),
      .enable     (busy),
      .test_enable(scan_en),
      .gated_clk  (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= 34'sd0;
    end else begin
      accumulator <= total;
    end
  end

  // SCALE AND SATURATE
  // The sum of absolute taps is 612/512, so 34 bits hold every partial sum.
  assign scaled = total[33:9];
  assign result = (scaled[24] != scaled[23]) ? {scaled[24], {23{~scaled[24]}}} : scaled[23:0];

  assign load_result = busy & last_tap;

  cwbf_clock_gate u_result_gate (
      .clk        (clk),
      .enable     (load_result),
      .test_enable(scan_en),
      .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= 24'd0;
      out_q <= 24'd0;
    end else if (channel) begin
      out_q <= result;
    end else begin
      out_i <= result;
    end
  end

endmodule
