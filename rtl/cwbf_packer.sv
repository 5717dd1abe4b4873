// Packs one modulator bit stream into 32-bit words, newest bit at bit 0.
module cwbf_packer #(
    parameter int unsigned SLOT = 0          // the channel's index in its bank
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] phase_clk,           // gated CLK, one pulse at each phase
    input  logic        mod_bit,
    output logic [31:0] word
);

  logic        sample;
  logic [31:1] store;

  // INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= 1'b0;
    end else begin
      sample <= mod_bit;
    end
  end

  // STORAGE, WRITTEN BY INDEX
  // Position p takes the input register once in 32 edges, at the edge after
  // phase (4 * SLOT - p) mod 32, so at the write edge (phase 4 * SLOT) it
  // holds the bit sampled p edges before the input register's.
  for (genvar p = 1; p < 32; p++) begin : g_store
    localparam int unsigned PHASE = (4 * SLOT + 32 - p) % 32;

    always_ff @(posedge phase_clk[PHASE] or negedge rst_n) begin
      if (!rst_n) begin
        store[p] <= 1'b0;
      end else begin
        store[p] <= sample;
      end
    end
  end

  assign word = {store, sample};

endmodule
