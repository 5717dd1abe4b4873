// The design's group and a changed copy on group 0's clocks, compared at the SRAM pins.
module bank_ports_miter #(
    parameter bit FREE_TEST_MODE = 1'b0
) (
    input logic        clk,
    input logic        rst_n,
    input logic        test_mode_in,
    input logic        scan_en,
    input logic [15:0] mod_bit,
    input logic        cfg_valid,
    input logic        cfg_write,
    input logic        cfg_apply,
    input logic [ 3:0] cfg_addr,
    input logic [12:0] cfg_wdata
);

  logic       test_mode;
  logic [3:0] group_clk;
  logic [3:0] group_clk_d2;
  logic [3:0] group_rst_n;

  // Functional mode unless the dividers are to be bypassed
  assign test_mode = FREE_TEST_MODE ? test_mode_in : 1'b0;

  // CLOCKS AND RESETS
  cwbf_clkgen u_clkgen (
      .clk           (clk),
      .rst_n         (rst_n),
      .hclk          (1'b0),
      .hresetn       (1'b1),
      .test_mode     (test_mode),
      .group_clk     (group_clk),
      .group_clk_d2  (group_clk_d2),
      .group_rst_n   (group_rst_n),
      .core_clk      (),
      .core_clk_d4   (),
      .core_rst_n    (),
      .stream_rst_n  (),
      .test_rst_n    (),
      .clk_side_ready()
  );

  // GROUPS
  cwbf_group u_design (
      .clk      (group_clk[0]),
      .clk_d2   (group_clk_d2[0]),
      .rst_n    (group_rst_n[0]),
      .mod_bit  (mod_bit),
      .cfg_valid(cfg_valid),
      .cfg_write(cfg_write),
      .cfg_apply(cfg_apply),
      .cfg_addr (cfg_addr),
      .cfg_wdata(cfg_wdata),
      .cfg_rdata(),
      .beam_sum (),
      .test_mode(test_mode),
      .scan_en  (scan_en),
      .scan_in  (4'd0),
      .scan_out ()
  );

  cwbf_group_mutant u_mutant (
      .clk      (group_clk[0]),
      .clk_d2   (group_clk_d2[0]),
      .rst_n    (group_rst_n[0]),
      .mod_bit  (mod_bit),
      .cfg_valid(cfg_valid),
      .cfg_write(cfg_write),
      .cfg_apply(cfg_apply),
      .cfg_addr (cfg_addr),
      .cfg_wdata(cfg_wdata),
      .cfg_rdata(),
      .beam_sum (),
      .test_mode(test_mode),
      .scan_en  (scan_en),
      .scan_in  (4'd0),
      .scan_out ()
  );

  // START IN RESET
  // rst_n is held low until the first CLK edge, so every register of both
  // groups and of the clock generator starts from its reset value. After that
  // rst_n and every other input are free at every step.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // SRAM PINS
  logic [42:0] design_pins0;
  logic [42:0] design_pins1;
  logic [42:0] mutant_pins0;
  logic [42:0] mutant_pins1;

  assign design_pins0 = {u_design.g_bank[0].u_bank.u_sram.enable, u_design.g_bank[0].u_bank.u_sram.write,
                         u_design.g_bank[0].u_bank.u_sram.address, u_design.g_bank[0].u_bank.u_sram.write_data};
  assign design_pins1 = {u_design.g_bank[1].u_bank.u_sram.enable, u_design.g_bank[1].u_bank.u_sram.write,
                         u_design.g_bank[1].u_bank.u_sram.address, u_design.g_bank[1].u_bank.u_sram.write_data};
  assign mutant_pins0 = {u_mutant.g_bank[0].u_bank.u_sram.enable, u_mutant.g_bank[0].u_bank.u_sram.write,
                         u_mutant.g_bank[0].u_bank.u_sram.address, u_mutant.g_bank[0].u_bank.u_sram.write_data};
  assign mutant_pins1 = {u_mutant.g_bank[1].u_bank.u_sram.enable, u_mutant.g_bank[1].u_bank.u_sram.write,
                         u_mutant.g_bank[1].u_bank.u_sram.address, u_mutant.g_bank[1].u_bank.u_sram.write_data};

  // SAMPLED AT CLK_D2
  // These registers take the pins at the SRAM's own clock edges, so they
  // hold exactly what each macro samples.
  logic bank0_differs = 1'b0;
  logic bank1_differs = 1'b0;

  always_ff @(posedge group_clk_d2[0]) begin
    bank0_differs <= design_pins0 != mutant_pins0;
    bank1_differs <= design_pins1 != mutant_pins1;
  end

  always_comb begin
    assert (!bank0_differs);
    assert (!bank1_differs);
  end

  // REGISTERS APART
  // The mutant's port registers do hold other values between some edges.
  always_comb begin
    cover (design_pins0 != mutant_pins0);
    cover (design_pins1 != mutant_pins1);
  end

endmodule
