// Top of the beamformer: four channel groups, sum, mixer, decimators and output stream.
module cwbf_top (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [63:0] mod_bit,
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [ 1:0] htrans,
    input  logic        hwrite,
    input  logic [ 2:0] hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,
    output logic        out_clk,
    output logic        out_valid,
    input  logic        out_ready,
    output logic [23:0] out_i,
    output logic [23:0] out_q,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [19:0] scan_in,
    output logic [19:0] scan_out
);

  logic [3:0] group_clk;
  logic [3:0] group_clk_d2;
  logic [3:0] group_rst_n;
  logic       core_clk;
  logic       core_clk_d4;
  logic       stream_clk_d4;
  logic       core_rst_n;
  logic       cic2_clk_d4;
  logic       cic2_rst_n;
  logic       halfband_clk_d4;
  logic       halfband_rst_n;
  logic       stream_rst_n;
  logic       test_rst_n;
  logic       clk_side_ready;

  logic        capture_address;
  logic        request_start;
  logic        request_cancel;
  logic        bridge_idle;
  logic        response_valid;
  logic [31:0] response_data;
  logic        access_valid;
  logic        access_write;
  logic [ 6:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  logic [ 3:0]      cfg_valid;
  logic             cfg_write;
  logic             cfg_apply;
  logic [ 3:0]      cfg_addr;
  logic [12:0]      cfg_wdata;
  logic [3:0][12:0] cfg_rdata;
  logic [3:0][5:0]  beam_sum;
  logic [31:0]      nco_shadow;
  logic [15:0]      clutter_coefficient;
  logic             clutter_bypass;

  logic        [ 7:0] sum;
  logic        [ 8:0] cos_magnitude;
  logic               cos_negative;
  logic        [ 8:0] msin_magnitude;
  logic               msin_negative;
  logic signed [17:0] mix_i;
  logic signed [17:0] mix_q;
  logic        [25:0] cic1_i;
  logic        [25:0] cic1_q;
  logic               cic2_valid;
  logic        [23:0] cic2_i;
  logic        [23:0] cic2_q;
  logic               halfband1_valid;
  logic        [23:0] halfband1_i;
  logic        [23:0] halfband1_q;
  logic               halfband2_valid;
  logic        [23:0] halfband2_i;
  logic        [23:0] halfband2_q;
  logic               clutter_valid;
  logic        [23:0] clutter_i;
  logic        [23:0] clutter_q;
  logic               drop_pulse;

  // Chains of the top are stitched after placement.
  assign scan_out[19:16] = 4'd0;

  // CLOCKS AND RESETS
  cwbf_clkgen u_clkgen (
      .clk             (clk),
      .rst_n           (rst_n),
      .hclk            (hclk),
      .hresetn         (hresetn),
      .test_mode       (test_mode),
      .group_clk       (group_clk),
      .group_clk_d2    (group_clk_d2),
      .group_rst_n     (group_rst_n),
      .core_clk        (core_clk),
      .core_clk_d4     (core_clk_d4),
      .stream_clk_d4   (stream_clk_d4),
      .core_rst_n      (core_rst_n),
      .cic2_clk_d4     (cic2_clk_d4),
      .cic2_rst_n      (cic2_rst_n),
      .halfband_clk_d4 (halfband_clk_d4),
      .halfband_rst_n  (halfband_rst_n),
      .stream_rst_n    (stream_rst_n),
      .test_rst_n      (test_rst_n),
      .clk_side_ready  (clk_side_ready)
  );

  // CONTROL
  cwbf_ahb_slave u_ahb_slave (
      .hclk           (hclk),
      .hresetn        (hresetn),
      .scan_en        (scan_en),
      .hsel           (hsel),
      .haddr          (haddr),
      .htrans         (htrans),
      .hsize          (hsize),
      .hready         (hready),
      .hrdata         (hrdata),
      .hreadyout      (hreadyout),
      .hresp          (hresp),
      .clk_side_ready (clk_side_ready),
      .capture_address(capture_address),
      .request_start  (request_start),
      .request_cancel (request_cancel),
      .bridge_idle    (bridge_idle),
      .response_valid (response_valid),
      .response_data  (response_data)
  );

  cwbf_cdc_bridge u_cdc_bridge (
      .hclk           (hclk),
      .hresetn        (hresetn),
      .clk            (core_clk),
      .clk_rst_n      (core_rst_n),
      .read_rst_n     (test_rst_n),
      .scan_en        (scan_en),
      .capture_address(capture_address),
      .bus_address    (haddr[8:2]),
      .bus_write      (hwrite),
      .request_start  (request_start),
      .bus_wdata      (hwdata),
      .request_cancel (request_cancel),
      .bridge_idle    (bridge_idle),
      .response_valid (response_valid),
      .response_data  (response_data),
      .access_valid   (access_valid),
      .access_write   (access_write),
      .access_address (access_address),
      .access_wdata   (access_wdata),
      .access_done    (access_done),
      .access_rdata   (access_rdata)
  );

  cwbf_regs u_regs (
      .clk                (core_clk),
      .clk_d4             (core_clk_d4),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .access_valid       (access_valid),
      .access_write       (access_write),
      .access_address     (access_address),
      .access_wdata       (access_wdata),
      .access_done        (access_done),
      .access_rdata       (access_rdata),
      .cfg_valid          (cfg_valid),
      .cfg_write          (cfg_write),
      .cfg_apply          (cfg_apply),
      .cfg_addr           (cfg_addr),
      .cfg_wdata          (cfg_wdata),
      .cfg_rdata          (cfg_rdata),
      .nco_shadow         (nco_shadow),
      .clutter_coefficient(clutter_coefficient),
      .clutter_bypass     (clutter_bypass),
      .sample_pulse       (clutter_valid),
      .drop_pulse         (drop_pulse)
  );

  // CHANNEL GROUPS
  cwbf_group u_group0 (
      .clk      (group_clk[0]),
      .clk_d2   (group_clk_d2[0]),
      .rst_n    (group_rst_n[0]),
      .mod_bit  (mod_bit[15:0]),
      .cfg_valid(cfg_valid[0]),
      .cfg_write(cfg_write),
      .cfg_apply(cfg_apply),
      .cfg_addr (cfg_addr),
      .cfg_wdata(cfg_wdata),
      .cfg_rdata(cfg_rdata[0]),
      .beam_sum (beam_sum[0]),
      .test_mode(test_mode),
      .scan_en  (scan_en),
      .scan_in  (scan_in[3:0]),
      .scan_out (scan_out[3:0])
  );

  cwbf_group u_group1 (
      .clk      (group_clk[1]),
      .clk_d2   (group_clk_d2[1]),
      .rst_n    (group_rst_n[1]),
      .mod_bit  (mod_bit[31:16]),
      .cfg_valid(cfg_valid[1]),
      .cfg_write(cfg_write),
      .cfg_apply(cfg_apply),
      .cfg_addr (cfg_addr),
      .cfg_wdata(cfg_wdata),
      .cfg_rdata(cfg_rdata[1]),
      .beam_sum (beam_sum[1]),
      .test_mode(test_mode),
      .scan_en  (scan_en),
      .scan_in  (scan_in[7:4]),
      .scan_out (scan_out[7:4])
  );

  cwbf_group u_group2 (
      .clk      (group_clk[2]),
      .clk_d2   (group_clk_d2[2]),
      .rst_n    (group_rst_n[2]),
      .mod_bit  (mod_bit[47:32]),
      .cfg_valid(cfg_valid[2]),
      .cfg_write(cfg_write),
      .cfg_apply(cfg_apply),
      .cfg_addr (cfg_addr),
      .cfg_wdata(cfg_wdata),
      .cfg_rdata(cfg_rdata[2]),
      .beam_sum (beam_sum[2]),
      .test_mode(test_mode),
      .scan_en  (scan_en),
      .scan_in  (scan_in[11:8]),
      .scan_out (scan_out[11:8])
  );

  cwbf_group u_group3 (
      .clk      (group_clk[3]),
      .clk_d2   (group_clk_d2[3]),
      .rst_n    (group_rst_n[3]),
      .mod_bit  (mod_bit[63:48]),
      .cfg_valid(cfg_valid[3]),
      .cfg_write(cfg_write),
      .cfg_apply(cfg_apply),
      .cfg_addr (cfg_addr),
      .cfg_wdata(cfg_wdata),
      .cfg_rdata(cfg_rdata[3]),
      .beam_sum (beam_sum[3]),
      .test_mode(test_mode),
      .scan_en  (scan_en),
      .scan_in  (scan_in[15:12]),
      .scan_out (scan_out[15:12])
  );

  // SUM AND MIXER
  cwbf_beam_sum u_beam_sum (
      .clk     (core_clk),
      .rst_n   (core_rst_n),
      .beam_sum(beam_sum),
      .sum     (sum)
  );

  cwbf_nco u_nco (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .cfg_apply       (cfg_apply),
      .frequency_shadow(nco_shadow),
      .cos_magnitude   (cos_magnitude),
      .cos_negative    (cos_negative),
      .msin_magnitude  (msin_magnitude),
      .msin_negative   (msin_negative)
  );

  cwbf_mixer u_mixer (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .sum           (sum),
      .cos_magnitude (cos_magnitude),
      .cos_negative  (cos_negative),
      .msin_magnitude(msin_magnitude),
      .msin_negative (msin_negative),
      .mix_i         (mix_i),
      .mix_q         (mix_q)
  );

  // DECIMATION
  cwbf_cic1 u_cic1 (
      .clk   (core_clk),
      .clk_d4(core_clk_d4),
      .rst_n (core_rst_n),
      .mix_i (mix_i),
      .mix_q (mix_q),
      .cic1_i(cic1_i),
      .cic1_q(cic1_q)
  );

  cwbf_cic2 u_cic2 (
      .clk         (cic2_clk_d4),
      .rst_n       (cic2_rst_n),
      .scan_en     (scan_en),
      .cic1_i      (cic1_i),
      .cic1_q      (cic1_q),
      .sample_valid(cic2_valid),
      .sample_i    (cic2_i),
      .sample_q    (cic2_q)
  );

  cwbf_halfband u_halfband1 (
      .clk      (halfband_clk_d4),
      .rst_n    (halfband_rst_n),
      .scan_en  (scan_en),
      .in_valid (cic2_valid),
      .in_i     (cic2_i),
      .in_q     (cic2_q),
      .out_valid(halfband1_valid),
      .out_i    (halfband1_i),
      .out_q    (halfband1_q)
  );

  cwbf_halfband u_halfband2 (
      .clk      (halfband_clk_d4),
      .rst_n    (halfband_rst_n),
      .scan_en  (scan_en),
      .in_valid (halfband1_valid),
      .in_i     (halfband1_i),
      .in_q     (halfband1_q),
      .out_valid(halfband2_valid),
      .out_i    (halfband2_i),
      .out_q    (halfband2_q)
  );

  // CLUTTER FILTER AND OUTPUT
  cwbf_clutter u_clutter (
      .clk               (stream_clk_d4),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .coefficient_active(clutter_coefficient),
      .bypass_active     (clutter_bypass),
      .in_valid          (halfband2_valid),
      .in_i              (halfband2_i),
      .in_q              (halfband2_q),
      .out_valid         (clutter_valid),
      .out_i             (clutter_i),
      .out_q             (clutter_q)
  );

  cwbf_out_stream u_out_stream (
      .clk       (stream_clk_d4),
      .rst_n     (stream_rst_n),
      .scan_en   (scan_en),
      .in_valid  (clutter_valid),
      .in_i      (clutter_i),
      .in_q      (clutter_q),
      .out_ready (out_ready),
      .out_valid (out_valid),
      .out_i     (out_i),
      .out_q     (out_q),
      .drop_pulse(drop_pulse)
  );

  assign out_clk = stream_clk_d4;

endmodule
