// Release 1.1.1's RTL from commit 52948d1, module renamed cwbf_packer_reference.
// Packs one modulator bit stream into 32-bit words, newest bit at bit 0.
module cwbf_packer_reference (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        mod_bit,
    output logic [31:0] word
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= {word[30:0], mod_bit};
    end
  end

endmodule
