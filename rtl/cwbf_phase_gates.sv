// Phase gates of the packers' storage, one CLK pulse each in 32 edges.
module cwbf_phase_gates (
    input  logic        clk,
    input  logic        scan_en,
    input  logic [ 4:0] phase,
    output logic [31:0] phase_clk
);

  // The phase register is on CLK, so each decode settles while CLK is low and
  // the gate's latch holds it while CLK is high.
  for (genvar k = 0; k < 32; k++) begin : g_gate
    cwbf_clock_gate u_gate (
        .clk        (clk),
        .enable     (phase == 5'(k)),
        .test_enable(scan_en),
        .gated_clk  (phase_clk[k])
    );
  end

endmodule
