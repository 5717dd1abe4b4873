// One channel's packer and window against release 1.1.1's packer, serializer and fine delay.
module window_miter #(
    parameter int unsigned SLOT       = 0,
    parameter int unsigned FINE_TAPS  = 32,
    parameter bit          INVARIANTS = 1'b1     // off in the fault tasks
) (
    input logic        clk,
    input logic        rst_n,
    input logic        mod_bit,
    input logic [31:0] load_word,
    input logic [ 4:0] fine
);

  localparam logic [4:0] WRITE_PHASE = 5'(4 * SLOT);
  localparam logic [4:0] LOAD_PHASE  = 5'((4 * SLOT + 6) % 32);

  // PHASE
  logic [4:0] phase;
  logic       load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 5'd1;
    end
  end

  assign load = phase == LOAD_PHASE;

  // RELEASE 1.2
  // Scan is held off: with scan_en high every gate is open by design.
  logic [31:0] phase_clk;
  logic [31:0] design_word;
  logic        design_tap;

  cwbf_phase_gates u_phase_gates (
      .clk      (clk),
      .scan_en  (1'b0),
      .phase    (phase),
      .phase_clk(phase_clk)
  );

  cwbf_packer #(
      .SLOT(SLOT)
  ) u_packer (
      .clk      (clk),
      .rst_n    (rst_n),
      .phase_clk(phase_clk),
      .mod_bit  (mod_bit),
      .word     (design_word)
  );

  cwbf_serializer #(
      .FINE_TAPS(FINE_TAPS),
      .SLOT     (SLOT)
  ) u_serializer (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (1'b0),
      .phase    (phase),
      .load     (load),
      .load_word(load_word),
      .fine     (fine),
      .tap      (design_tap)
  );

  // RELEASE 1.1.1
  logic [31:0] reference_word;
  logic        reference_tap;

  cwbf_packer_reference u_packer_reference (
      .clk    (clk),
      .rst_n  (rst_n),
      .mod_bit(mod_bit),
      .word   (reference_word)
  );

  cwbf_serializer_reference #(
      .FINE_TAPS(FINE_TAPS)
  ) u_serializer_reference (
      .clk      (clk),
      .rst_n    (rst_n),
      .load     (load),
      .load_word(load_word),
      .fine     (fine),
      .tap      (reference_tap)
  );

  // START IN RESET
  // rst_n is held low until the first CLK edge, so that both copies start
  // from their reset values. After that rst_n and every input are free.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // HOLDING REGISTER INPUT
  // This register samples both words at the bank's write edges, as the
  // holding register does.
  logic word_differs = 1'b0;

  always_ff @(posedge clk) begin
    word_differs <= phase == WRITE_PHASE && design_word != reference_word;
  end

  always_comb begin
    word_equal : assert (!word_differs);
  end

  // TAP REGISTER
  always_comb begin
    tap_equal : assert (design_tap == reference_tap);
  end

  // INVARIANTS
  // Induction needs the two copies' states related. Storage position p holds
  // the reference word's bit age, the edges since the position's last write,
  // except when its write is due (age 0). The reference serializer holds the
  // window's new word shifted by since_load - 1, the edges since the load
  // less one, and the delay line holds the window from bit 33 - since_load.
  if (INVARIANTS) begin : g_invariants
    logic [ 5:0] since_load;
    logic [63:0] aligned;

    always_comb begin
      sample_equal : assert (u_packer.sample == reference_word[0]);
    end

    for (genvar p = 1; p < 32; p++) begin : g_store
      logic [4:0] age;

      assign age = phase - WRITE_PHASE + 5'(p);

      always_comb begin
        if (age != 5'd0) store_equal : assert (u_packer.store[p] == reference_word[age]);
      end
    end

    assign since_load = (phase == LOAD_PHASE) ? 6'd32 : {1'b0, phase - LOAD_PHASE};
    assign aligned    = u_serializer.window >> (6'd33 - since_load);

    always_comb begin
      shift_equal : assert (u_serializer_reference.shift_word == u_serializer.window[31:0] << (since_load - 6'd1));
      delay_equal : assert (u_serializer_reference.delay_line == aligned[FINE_TAPS-1:0]);
    end
  end

endmodule
