// First-order recursive clutter high-pass with one multiply shared by I and Q.
module cwbf_clutter (
    input  logic        clk,              // CLK_D4
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [15:0] coefficient_active,   // CLK, changes only at frame starts
    input  logic        bypass_active,
    input  logic        in_valid,
    input  logic [23:0] in_i,
    input  logic [23:0] in_q,
    output logic        out_valid,
    output logic [23:0] out_i,
    output logic [23:0] out_q
);

  logic        [15:0]      coefficient;         // Q0.16
  logic                    bypass;
  logic                    busy;
  logic                    channel;             // 0 for I, 1 for Q
  logic        [1:0][24:0] state;
  logic        [1:0][23:0] previous;
  logic signed [23:0]      current;
  logic signed [24:0]      feedback_state;
  logic signed [16:0]      coefficient_signed;
  logic signed [40:0]      product;
  logic signed [24:0]      feedback;
  logic signed [24:0]      current_wide;
  logic signed [24:0]      previous_wide;
  logic signed [25:0]      total;
  logic        [24:0]      state_next;
  logic        [23:0]      filtered;
  logic        [23:0]      output_next;
  logic                    settings_clk;
  logic                    state_clk;

  // SAMPLE SETTINGS
  // The active settings are taken when a sample arrives and hold until it is
  // done, so the multiply starts from CLK_D4 registers only.
  cwbf_clock_gate u_settings_gate (
      .clk        (clk),
      .enable     (in_valid),
      .test_enable(scan_en),
      .gated_clk  (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient <= 16'd0;
      bypass      <= 1'b0;
    end else begin
      coefficient <= coefficient_active;
      bypass      <= bypass_active;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      channel   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= busy & channel;
      if (in_valid) begin
        busy    <= 1'b1;
        channel <= 1'b0;
      end else if (busy) begin
        busy    <= ~channel;
        channel <= ~channel;
      end
    end
  end

  // FILTER
  assign current            = channel ? in_q : in_i;
  assign feedback_state     = channel ? state[1] : state[0];
  assign coefficient_signed = $signed({1'b0, coefficient});
  assign product            = coefficient_signed * feedback_state;
  assign feedback           = 25'(product >>> 16);
  assign current_wide       = 25'(current);
  assign previous_wide      = 25'($signed(channel ? previous[1] : previous[0]));
  assign total              = (current_wide - previous_wide) + feedback;

  // Saturate to 25 bits for the state and to 24 for the output.
  assign state_next  = (total[25] != total[24]) ? {total[25], {24{~total[25]}}} : total[24:0];
  assign filtered    = (state_next[24] != state_next[23]) ? {state_next[24], {23{~state_next[24]}}} : state_next[23:0];
  assign output_next = bypass ? current : filtered;

  cwbf_clock_gate u_state_gate (
      .clk        (clk),
      .enable     (busy),
      .test_enable(scan_en),
      .gated_clk  (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= '0;
      previous <= '0;
      out_i    <= 24'd0;
      out_q    <= 24'd0;
    end else if (channel) begin
      state[1]    <= state_next;
      previous[1] <= current;
      out_q       <= output_next;
    end else begin
      state[0]    <= state_next;
      previous[0] <= current;
      out_i       <= output_next;
    end
  end

endmodule
