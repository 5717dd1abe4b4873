// First CIC decimator: integrators on CLK, combs on CLK_D4.
module cwbf_cic1 (
    input  logic               clk,
    input  logic               clk_d4,
    input  logic               rst_n,
    input  logic signed [17:0] mix_i,
    input  logic signed [17:0] mix_q,
    output logic        [25:0] cic1_i,
    output logic        [25:0] cic1_q
);

  logic [1:0][25:0]      mix;
  logic [1:0][3:0][25:0] integrator;
  logic [1:0][25:0]      sample;
  logic [1:0][3:0][25:0] delay;
  logic [1:0][4:0][25:0] difference;
  logic [1:0][25:0]      result;

  assign mix[0] = 26'(mix_i);
  assign mix[1] = 26'(mix_q);

  for (genvar p = 0; p < 2; p++) begin : g_path

    // INTEGRATORS
    // Each add is single cycle by design and wraps around.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        integrator[p] <= '0;
      end else begin
        integrator[p][0] <= integrator[p][0] + mix[p];
        integrator[p][1] <= integrator[p][1] + integrator[p][0];
        integrator[p][2] <= integrator[p][2] + integrator[p][1];
        integrator[p][3] <= integrator[p][3] + integrator[p][2];
      end
    end

    // COMBS
    assign difference[p][0] = sample[p];

    for (genvar m = 0; m < 4; m++) begin : g_comb
      assign difference[p][m+1] = difference[p][m] - delay[p][m];
    end

    always_ff @(posedge clk_d4 or negedge rst_n) begin
      if (!rst_n) begin
        sample[p] <= '0;
        delay[p]  <= '0;
        result[p] <= '0;
      end else begin
        sample[p]   <= integrator[p][3];
        delay[p][0] <= difference[p][0];
        delay[p][1] <= difference[p][1];
        delay[p][2] <= difference[p][2];
        delay[p][3] <= difference[p][3];
        result[p]   <= difference[p][4];
      end
    end

  end

  assign cic1_i = result[0];
  assign cic1_q = result[1];

endmodule
