// Channel group: sixteen channels through two delay banks into one weighted sum.
module cwbf_group #(
    parameter int unsigned FINE_TAPS = 32
) (
    input  logic        clk,
    input  logic        clk_d2,
    input  logic        rst_n,
    input  logic [15:0] mod_bit,
    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic        cfg_apply,
    input  logic [ 3:0] cfg_addr,
    input  logic [12:0] cfg_wdata,
    output logic [12:0] cfg_rdata,
    output logic [ 5:0] beam_sum,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [ 3:0] scan_in,
    output logic [ 3:0] scan_out
);

  logic [ 4:0]       phase;        // CLK edges since reset, mod 32
  logic [15:0][31:0] packed_word;
  logic [15:0][ 5:0] coarse;
  logic [15:0][ 4:0] fine;
  logic [15:0][ 1:0] weight;
  logic [15:0]       serial_load;
  logic [ 1:0][31:0] load_word;
  logic [15:0]       tap;
  logic [31:0]       phase_clk;    // CLK at the edge after each phase, one in 32

  // Chains are stitched after placement.
  assign scan_out = '0;

  // PHASE
  // CLK_D2 rises at every even phase, starting at the second edge after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 5'd1;
    end
  end

  // SETTINGS
  cwbf_group_cfg u_cfg (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .cfg_valid(cfg_valid),
      .cfg_write(cfg_write),
      .cfg_apply(cfg_apply),
      .cfg_addr (cfg_addr),
      .cfg_wdata(cfg_wdata),
      .cfg_rdata(cfg_rdata),
      .coarse   (coarse),
      .fine     (fine),
      .weight   (weight)
  );

  // PHASE GATES
  cwbf_phase_gates u_phase_gates (
      .clk      (clk),
      .scan_en  (scan_en),
      .phase    (phase),
      .phase_clk(phase_clk)
  );

  // PACKERS
  for (genvar c = 0; c < 16; c++) begin : g_packer
    cwbf_packer #(
        .SLOT(c % 8)
    ) u_packer (
        .clk      (clk),
        .rst_n    (rst_n),
        .phase_clk(phase_clk),
        .mod_bit  (mod_bit[c]),
        .word     (packed_word[c])
    );
  end

  // DELAY BANKS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    cwbf_bank u_bank (
        .clk        (clk),
        .clk_d2     (clk_d2),
        .rst_n      (rst_n),
        .phase      (phase),
        .packed_word(packed_word[8*b+:8]),
        .coarse     (coarse[8*b+:8]),
        .serial_load(serial_load[8*b+:8]),
        .load_word  (load_word[b])
    );
  end

  // WINDOWS, TAP SELECTS AND TAP REGISTERS
  for (genvar c = 0; c < 16; c++) begin : g_serializer
    cwbf_serializer #(
        .FINE_TAPS(FINE_TAPS),
        .SLOT     (c % 8)
    ) u_serializer (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .phase    (phase),
        .load     (serial_load[c]),
        .load_word(load_word[c/8]),
        .fine     (fine[c]),
        .tap      (tap[c])
    );
  end

  // WEIGHTED SUM
  cwbf_popcount u_popcount (
      .clk     (clk),
      .rst_n   (rst_n),
      .tap     (tap),
      .weight  (weight),
      .beam_sum(beam_sum)
  );

endmodule
