// Channel settings of the group: shadow and active registers and the read port.
module cwbf_group_cfg (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             cfg_valid,
    input  logic             cfg_write,
    input  logic             cfg_apply,
    input  logic [ 3:0]      cfg_addr,
    input  logic [12:0]      cfg_wdata,
    output logic [12:0]      cfg_rdata,
    output logic [15:0][5:0] coarse,
    output logic [15:0][4:0] fine,
    output logic [15:0][1:0] weight
);

  logic [15:0][12:0] shadow;
  logic [15:0][12:0] active;
  logic              active_clk;

  // SHADOW REGISTERS
  // The gate enables decode the cfg inputs, which come straight from registers
  // in the top, so they settle while CLK is low.
  for (genvar c = 0; c < 16; c++) begin : g_channel
    logic        shadow_write;
    logic        shadow_clk;
    logic [12:0] shadow_value;

    assign shadow_write = cfg_valid & cfg_write & (cfg_addr == 4'(c));

    cwbf_clock_gate u_shadow_gate (
        .clk        (clk),
        .enable     (shadow_write),
        .test_enable(scan_en),
        .gated_clk  (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_value <= '0;
      end else begin
        shadow_value <= cfg_wdata;
      end
    end

    assign shadow[c] = shadow_value;
    assign coarse[c] = active[c][5:0];
    assign fine[c]   = active[c][10:6];
    assign weight[c] = active[c][12:11];
  end

  // ACTIVE REGISTERS
  // A shadow written at an apply edge passes its old value on and keeps the new one.
  cwbf_clock_gate u_active_gate (
      .clk        (clk),
      .enable     (cfg_apply),
      .test_enable(scan_en),
      .gated_clk  (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      active <= shadow;
    end
  end

  // READ PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (cfg_valid && !cfg_write) begin
      cfg_rdata <= shadow[cfg_addr];
    end
  end

endmodule
