// Release 1.1.1's RTL from commit 52948d1, module renamed cwbf_serializer_reference.
// Serializer, fine delay line and tap register of one channel.
module cwbf_serializer_reference #(
    parameter int unsigned FINE_TAPS = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        load,
    input  logic [31:0] load_word,
    input  logic [ 4:0] fine,
    output logic        tap
);

  logic [31:0]          shift_word;
  logic [FINE_TAPS-1:0] delay_line;
  logic [31:0]          tap_view;

  // SERIALIZER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_word <= '0;
    end else if (load) begin
      shift_word <= load_word;
    end else begin
      shift_word <= {shift_word[30:0], 1'b0};
    end
  end

  // FINE DELAY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_line <= '0;
    end else begin
      delay_line <= {delay_line[FINE_TAPS-2:0], shift_word[31]};
    end
  end

  // Fine values past the last stage take the last stage.
  for (genvar i = 0; i < 32; i++) begin : g_tap
    if (i < FINE_TAPS) begin : g_stage
      assign tap_view[i] = delay_line[i];
    end else begin : g_last
      assign tap_view[i] = delay_line[FINE_TAPS-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap <= 1'b0;
    end else begin
      tap <= tap_view[fine];
    end
  end

endmodule
