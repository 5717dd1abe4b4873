// Phase accumulator and quadrature LO lookup.
module cwbf_nco (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        cfg_apply,
    input  logic [31:0] frequency_shadow,
    output logic [ 8:0] cos_magnitude,
    output logic        cos_negative,
    output logic [ 8:0] msin_magnitude,   // minus sine
    output logic        msin_negative
);

  logic [31:0] frequency;           // active F
  logic [15:0] frequency_low_next;
  logic [15:0] phase_low;           // theta(n + 1), bits 15:0
  logic        carry;
  logic [15:0] phase_high;          // theta(n), bits 31:16
  logic        apply_clk;
  logic [ 1:0] quarter;
  logic [ 7:0] step;
  logic [ 7:0] cos_index;
  logic [ 7:0] sin_index;

  // ACTIVE FREQUENCY
  cwbf_clock_gate u_apply_gate (
      .clk        (clk),
      .enable     (cfg_apply),
      .test_enable(scan_en),
      .gated_clk  (apply_clk)
  );

  always_ff @(posedge apply_clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= 32'd0;
    end else begin
      frequency <= frequency_shadow;
    end
  end

  // PHASE ACCUMULATOR
  // The 32-bit add is split in two 16-bit halves with the carry registered
  // between them. The low half runs one cycle ahead, on the F that will be
  // active after the edge, so the high half is exactly theta(n)[31:16].
  assign frequency_low_next = cfg_apply ? frequency_shadow[15:0] : frequency[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry      <= 1'b0;
      phase_low  <= 16'd0;
      phase_high <= 16'd0;
    end else begin
      {carry, phase_low} <= 17'(phase_low) + 17'(frequency_low_next);
      phase_high         <= phase_high + frequency[31:16] + 16'(carry);
    end
  end

  // QUARTER-WAVE LOOKUP
  // The half-step offset makes the quarters mirror images of one table:
  // the index runs backwards in odd quarters for cosine and in even ones for sine.
  assign quarter   = phase_high[15:14];
  assign step      = phase_high[13:6];
  assign cos_index = quarter[0] ? ~step : step;
  assign sin_index = quarter[0] ? step : ~step;

  cwbf_nco_table u_cos_table (
      .index    (cos_index),
      .magnitude(cos_magnitude)
  );

  cwbf_nco_table u_sin_table (
      .index    (sin_index),
      .magnitude(msin_magnitude)
  );

  assign cos_negative  = quarter[1] ^ quarter[0];
  assign msin_negative = ~quarter[1];

endmodule
