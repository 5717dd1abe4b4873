// Window, tap select and tap register of one channel.
module cwbf_serializer #(
    parameter int unsigned FINE_TAPS = 32,
    parameter int unsigned SLOT      = 0     // the channel's index in its bank
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [ 4:0] phase,
    input  logic        load,                // the phase before the load edge
    input  logic [31:0] load_word,
    input  logic [ 4:0] fine,
    output logic        tap
);

  localparam logic [4:0] LAST_TAP = 5'(FINE_TAPS - 1);
  localparam logic [4:0] BACK     = 5'((4 * SLOT + 7) % 32);

  logic        window_clk;
  logic [63:0] window;
  logic [ 4:0] stage;
  logic [ 4:0] back;
  logic [ 5:0] index;

  // WINDOW
  cwbf_clock_gate u_window_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= {window[31:0], load_word};
    end
  end

  // TAP SELECT
  // With d the edges since the load (1 to 32), the tap takes window bit
  // 33 + fine - d, the bit that a serializer shifting into a fine delay line
  // would hold at that stage. back is 33 - d, read from the phase as
  // (4 * SLOT + 7 - phase) mod 32 with 0 read as 32. Fine values past the last
  // stage take the last stage.
  assign stage = (fine > LAST_TAP) ? LAST_TAP : fine;
  assign back  = BACK - phase;
  assign index = {1'b0, stage} + ((back == 5'd0) ? 6'd32 : {1'b0, back});

  // The index falls by one at each edge, so its low bits change most often.
  // The select takes the high bits first, which leaves one multiplexer on
  // the bit that changes at every edge, where a shifter that takes the low
  // bits first would switch some 60.
  logic [31:0] half;
  logic [15:0] quarter;
  logic [ 7:0] eighth;
  logic [ 3:0] four;
  logic [ 1:0] two;

  assign half    = index[5] ? window[63:32] : window[31:0];
  assign quarter = index[4] ? half[31:16]   : half[15:0];
  assign eighth  = index[3] ? quarter[15:8] : quarter[7:0];
  assign four    = index[2] ? eighth[7:4]   : eighth[3:0];
  assign two     = index[1] ? four[3:2]     : four[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap <= 1'b0;
    end else begin
      tap <= index[0] ? two[1] : two[0];
    end
  end

endmodule
