// Second CIC decimator on CLK_D4, decimating by 64.
module cwbf_cic2 (
    input  logic        clk,         // CLK_D4
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [25:0] cic1_i,
    input  logic [25:0] cic1_q,
    output logic        sample_valid,
    output logic [23:0] sample_i,
    output logic [23:0] sample_q
);

  logic [1:0][49:0]      input_wide;
  logic [1:0][3:0][49:0] integrator;
  logic [5:0]            count;       // CLK_D4 edges mod 64
  logic                  decimate;
  logic                  comb_clk;
  logic [1:0][49:0]      sample;
  logic [1:0][3:0][49:0] delay;
  logic [1:0][4:0][49:0] difference;

  assign input_wide[0] = {{24{cic1_i[25]}}, cic1_i};
  assign input_wide[1] = {{24{cic1_q[25]}}, cic1_q};

  // DECIMATION
  assign decimate = (count == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count        <= 6'd0;
      sample_valid <= 1'b0;
    end else begin
      count        <= count + 6'd1;
      sample_valid <= decimate;
    end
  end

  cwbf_clock_gate u_comb_gate (
      .clk        (clk),
      .enable     (decimate),
      .test_enable(scan_en),
      .gated_clk  (comb_clk)
  );

  for (genvar p = 0; p < 2; p++) begin : g_path

    // INTEGRATORS
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        integrator[p] <= '0;
      end else begin
        integrator[p][0] <= integrator[p][0] + input_wide[p];
        integrator[p][1] <= integrator[p][1] + integrator[p][0];
        integrator[p][2] <= integrator[p][2] + integrator[p][1];
        integrator[p][3] <= integrator[p][3] + integrator[p][2];
      end
    end

    // COMBS
    // The output is read straight from the comb chain, which holds still for
    // the 64 CLK_D4 cycles between decimation edges.
    assign difference[p][0] = sample[p];

    for (genvar m = 0; m < 4; m++) begin : g_comb
      assign difference[p][m+1] = difference[p][m] - delay[p][m];
    end

    always_ff @(posedge comb_clk or negedge rst_n) begin
      if (!rst_n) begin
        sample[p] <= '0;
        delay[p]  <= '0;
      end else begin
        sample[p]   <= integrator[p][3];
        delay[p][0] <= difference[p][0];
        delay[p][1] <= difference[p][1];
        delay[p][2] <= difference[p][2];
        delay[p][3] <= difference[p][3];
      end
    end

  end

  assign sample_i = difference[0][4][49:26];
  assign sample_q = difference[1][4][49:26];

endmodule
