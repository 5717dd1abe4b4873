// Clock taps, clock dividers and reset synchronizers.
module cwbf_clkgen (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       hclk,
    input  logic       hresetn,
    input  logic       test_mode,
    output logic [3:0] group_clk,
    output logic [3:0] group_clk_d2,
    output logic [3:0] group_rst_n,
    output logic       core_clk,
    output logic       core_clk_d4,
    output logic       stream_clk_d4,     // CLK_D4 for the clutter filter and the output stream
    output logic       core_rst_n,
    output logic       cic2_clk_d4,       // CLK_D4 at the second CIC's tap
    output logic       cic2_rst_n,
    output logic       halfband_clk_d4,   // CLK_D4 at the half-bands' tap
    output logic       halfband_rst_n,
    output logic       stream_rst_n,      // output registers on CLK_D4
    output logic       test_rst_n,        // acts in test mode only
    output logic       clk_side_ready     // HCLK, the CLK side is out of reset
);

  logic rst_stage2;
  (* keep *) logic rst_stage3_group0;
  (* keep *) logic rst_stage3_group1;
  (* keep *) logic rst_stage3_group2;
  (* keep *) logic rst_stage3_group3;
  (* keep *) logic rst_stage3_core;
  (* keep *) logic rst_stage3_cic2;
  (* keep *) logic rst_stage3_halfband;
  (* keep *) logic rst_stage3_divider;
  (* keep *) logic rst_stage3_stream;
  logic stream_hold;
  (* keep *) logic d2_enable0;
  (* keep *) logic d2_enable1;
  (* keep *) logic d2_enable2;
  (* keep *) logic d2_enable3;
  logic [1:0] d4_phase;   // n mod 4
  (* keep *) logic d4_enable;
  (* keep *) logic d4_enable_stream;
  (* keep *) logic d4_enable_cic2;
  (* keep *) logic d4_enable_halfband;
  logic       cic2_reset_clk;
  logic       halfband_reset_clk;

  // CENTRE TAP
  cwbf_clock_gate u_core_gate (
      .clk        (clk),
      .enable     (1'b1),
      .test_enable(test_mode),
      .gated_clk  (core_clk)
  );

  cwbf_clock_gate u_d4_gate (
      .clk        (clk),
      .enable     (d4_enable),
      .test_enable(test_mode),
      .gated_clk  (core_clk_d4)
  );

  // The clutter filter and the output stream lie east of the CLK logic and
  // the first CIC's combs west of it, so each side takes its own tree.
  cwbf_clock_gate u_stream_d4_gate (
      .clk        (clk),
      .enable     (d4_enable_stream),
      .test_enable(test_mode),
      .gated_clk  (stream_clk_d4)
  );

  // CLK_D4 TAPS
  // The second CIC and the two half-bands have no CLK partner but their
  // reset, so each takes CLK_D4 from a gate at a trunk tap of its own, beside
  // a CLK gate that clocks its reset stage. Their clock trees then share the
  // trunk down to that tap.
  cwbf_clock_gate u_cic2_gate (
      .clk        (clk),
      .enable     (1'b1),
      .test_enable(test_mode),
      .gated_clk  (cic2_reset_clk)
  );

  cwbf_clock_gate u_cic2_d4_gate (
      .clk        (clk),
      .enable     (d4_enable_cic2),
      .test_enable(test_mode),
      .gated_clk  (cic2_clk_d4)
  );

  cwbf_clock_gate u_halfband_gate (
      .clk        (clk),
      .enable     (1'b1),
      .test_enable(test_mode),
      .gated_clk  (halfband_reset_clk)
  );

  cwbf_clock_gate u_halfband_d4_gate (
      .clk        (clk),
      .enable     (d4_enable_halfband),
      .test_enable(test_mode),
      .gated_clk  (halfband_clk_d4)
  );

  // GROUP TAPS
  cwbf_clock_gate u_group0_gate (
      .clk        (clk),
      .enable     (1'b1),
      .test_enable(test_mode),
      .gated_clk  (group_clk[0])
  );

  cwbf_clock_gate u_group0_d2_gate (
      .clk        (clk),
      .enable     (d2_enable0),
      .test_enable(test_mode),
      .gated_clk  (group_clk_d2[0])
  );

  cwbf_clock_gate u_group1_gate (
      .clk        (clk),
      .enable     (1'b1),
      .test_enable(test_mode),
      .gated_clk  (group_clk[1])
  );

  cwbf_clock_gate u_group1_d2_gate (
      .clk        (clk),
      .enable     (d2_enable1),
      .test_enable(test_mode),
      .gated_clk  (group_clk_d2[1])
  );

  cwbf_clock_gate u_group2_gate (
      .clk        (clk),
      .enable     (1'b1),
      .test_enable(test_mode),
      .gated_clk  (group_clk[2])
  );

  cwbf_clock_gate u_group2_d2_gate (
      .clk        (clk),
      .enable     (d2_enable2),
      .test_enable(test_mode),
      .gated_clk  (group_clk_d2[2])
  );

  cwbf_clock_gate u_group3_gate (
      .clk        (clk),
      .enable     (1'b1),
      .test_enable(test_mode),
      .gated_clk  (group_clk[3])
  );

  cwbf_clock_gate u_group3_d2_gate (
      .clk        (clk),
      .enable     (d2_enable3),
      .test_enable(test_mode),
      .gated_clk  (group_clk_d2[3])
  );

  // CLK RESET
  // rst_stage1 and rst_stage2 are the two stages of this synchronizer.
  cwbf_sync u_rst_sync (
      .clk     (core_clk),
      .rst_n   (rst_n),
      .data_in (1'b1),
      .data_out(rst_stage2)
  );

  // One rst_stage3 per destination, all released at edge 0. Each copy has its
  // own kept process, so that synthesis does not merge them. Each copy but
  // rst_stage3_divider and rst_stage3_stream is clocked at the tap of the
  // registers that it resets: a group's copy by that group's CLK gate, the
  // copies for the second CIC and the half-bands by gates of their own. All
  // these gates pass every CLK edge, like u_core_gate.
  (* keep *)
  always_ff @(posedge group_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      rst_stage3_group0 <= 1'b0;
    end else begin
      rst_stage3_group0 <= rst_stage2;
    end
  end

  (* keep *)
  always_ff @(posedge group_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      rst_stage3_group1 <= 1'b0;
    end else begin
      rst_stage3_group1 <= rst_stage2;
    end
  end

  (* keep *)
  always_ff @(posedge group_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      rst_stage3_group2 <= 1'b0;
    end else begin
      rst_stage3_group2 <= rst_stage2;
    end
  end

  (* keep *)
  always_ff @(posedge group_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      rst_stage3_group3 <= 1'b0;
    end else begin
      rst_stage3_group3 <= rst_stage2;
    end
  end

  (* keep *)
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_stage3_core <= 1'b0;
    end else begin
      rst_stage3_core <= rst_stage2;
    end
  end

  (* keep *)
  always_ff @(posedge cic2_reset_clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_stage3_cic2 <= 1'b0;
    end else begin
      rst_stage3_cic2 <= rst_stage2;
    end
  end

  (* keep *)
  always_ff @(posedge halfband_reset_clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_stage3_halfband <= 1'b0;
    end else begin
      rst_stage3_halfband <= rst_stage2;
    end
  end

  (* keep *)
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_stage3_divider <= 1'b0;
    end else begin
      rst_stage3_divider <= rst_stage2;
    end
  end

  // OUTPUT STREAM RESET
  // Asserted synchronously, two to three CLK edges after the divider enables
  // have been cleared, so the last out_clk pulse still sees whole outputs. It
  // is released at edge 0 with the other copies.
  cwbf_sync u_stream_sync (
      .clk     (core_clk),
      .rst_n   (test_rst_n),
      .data_in (rst_stage2),
      .data_out(stream_hold)
  );

  always_ff @(posedge core_clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      rst_stage3_stream <= 1'b0;
    end else begin
      rst_stage3_stream <= rst_stage2 | stream_hold;
    end
  end

  // Test mode bypass after the last reset register
  assign group_rst_n[0] = test_mode ? rst_n : rst_stage3_group0;
  assign group_rst_n[1] = test_mode ? rst_n : rst_stage3_group1;
  assign group_rst_n[2] = test_mode ? rst_n : rst_stage3_group2;
  assign group_rst_n[3] = test_mode ? rst_n : rst_stage3_group3;
  assign core_rst_n     = test_mode ? rst_n : rst_stage3_core;
  assign cic2_rst_n     = test_mode ? rst_n : rst_stage3_cic2;
  assign halfband_rst_n = test_mode ? rst_n : rst_stage3_halfband;
  assign stream_rst_n   = test_mode ? rst_n : rst_stage3_stream;

  // Registers that must not be cleared by a functional reset still follow
  // rst_n in test mode, like every other reset pin.
  assign test_rst_n = test_mode ? rst_n : 1'b1;

  // DIVIDER ENABLES
  // The enables are cleared on CLK edges while rst_stage3 reads 0, never
  // asynchronously, so a reset cannot shorten a divided clock pulse. Each tap
  // has its own kept copy of d2_enable, high in odd cycles.
  (* keep *)
  always_ff @(posedge core_clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      d2_enable0 <= 1'b0;
    end else if (!rst_stage3_divider) begin
      d2_enable0 <= 1'b0;
    end else begin
      d2_enable0 <= ~d2_enable0;
    end
  end

  (* keep *)
  always_ff @(posedge core_clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      d2_enable1 <= 1'b0;
    end else if (!rst_stage3_divider) begin
      d2_enable1 <= 1'b0;
    end else begin
      d2_enable1 <= ~d2_enable1;
    end
  end

  (* keep *)
  always_ff @(posedge core_clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      d2_enable2 <= 1'b0;
    end else if (!rst_stage3_divider) begin
      d2_enable2 <= 1'b0;
    end else begin
      d2_enable2 <= ~d2_enable2;
    end
  end

  (* keep *)
  always_ff @(posedge core_clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      d2_enable3 <= 1'b0;
    end else if (!rst_stage3_divider) begin
      d2_enable3 <= 1'b0;
    end else begin
      d2_enable3 <= ~d2_enable3;
    end
  end

  // d4_enable and its copies for the other CLK_D4 taps are high in cycles
  // with n mod 4 = 3.
  always_ff @(posedge core_clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      d4_phase <= 2'd0;
    end else if (!rst_stage3_divider) begin
      d4_phase <= 2'd0;
    end else begin
      d4_phase <= d4_phase + 2'd1;
    end
  end

  (* keep *)
  always_ff @(posedge core_clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      d4_enable <= 1'b0;
    end else if (!rst_stage3_divider) begin
      d4_enable <= 1'b0;
    end else begin
      d4_enable <= (d4_phase == 2'd2);
    end
  end

  (* keep *)
  always_ff @(posedge core_clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      d4_enable_stream <= 1'b0;
    end else if (!rst_stage3_divider) begin
      d4_enable_stream <= 1'b0;
    end else begin
      d4_enable_stream <= (d4_phase == 2'd2);
    end
  end

  (* keep *)
  always_ff @(posedge core_clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      d4_enable_cic2 <= 1'b0;
    end else if (!rst_stage3_divider) begin
      d4_enable_cic2 <= 1'b0;
    end else begin
      d4_enable_cic2 <= (d4_phase == 2'd2);
    end
  end

  (* keep *)
  always_ff @(posedge core_clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      d4_enable_halfband <= 1'b0;
    end else if (!rst_stage3_divider) begin
      d4_enable_halfband <= 1'b0;
    end else begin
      d4_enable_halfband <= (d4_phase == 2'd2);
    end
  end

  // CLK RESET STATE TO HCLK
  // hresetn is released synchronously to HCLK by the system and is used as it
  // is. The synchronizer resets to "out of reset", so that an access just after
  // hresetn waits on the bridge and is not refused.
  cwbf_sync #(
      .RESET_VALUE(1'b1)
  ) u_ready_sync (
      .clk     (hclk),
      .rst_n   (hresetn),
      .data_in (rst_stage3_core),
      .data_out(clk_side_ready)
  );

endmodule
