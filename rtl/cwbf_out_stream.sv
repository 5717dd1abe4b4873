// Output FIFO and valid/ready stream on CLK_D4.
module cwbf_out_stream (
    input  logic        clk,             // CLK_D4
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [23:0] in_i,
    input  logic [23:0] in_q,
    input  logic        out_ready,
    output logic        out_valid,
    output logic [23:0] out_i,
    output logic [23:0] out_q,
    output logic        drop_pulse
);

  logic [3:0]       settle_count;  // samples seen, up to 8
  logic             push;
  logic             pop;
  logic             drop;
  logic [3:0]       entry_valid;
  logic [3:0][23:0] entry_i;
  logic [3:0][23:0] entry_q;
  logic [3:0]       kept_valid;
  logic [3:0][23:0] kept_i;
  logic [3:0][23:0] kept_q;
  logic [3:0]       insert;
  logic             entry_clk;

  // SETTLING
  // The first eight samples are computed but never offered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 4'd0;
    end else if (in_valid & (settle_count != 4'd8)) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign push = in_valid & (settle_count == 4'd8);
  assign pop  = entry_valid[0] & out_ready;

  // FIFO
  // Entry 0 drives the ports. A pop moves every entry down one place, and a
  // push fills the lowest free entry after that move, so a full FIFO takes a
  // push in the cycle it pops.
  assign kept_valid = pop ? {1'b0, entry_valid[3:1]} : entry_valid;
  assign kept_i     = pop ? {24'd0, entry_i[3:1]} : entry_i;
  assign kept_q     = pop ? {24'd0, entry_q[3:1]} : entry_q;
  assign insert     = ~kept_valid & {kept_valid[2:0], 1'b1};
  assign drop       = push & kept_valid[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 4'd0;
      drop_pulse  <= 1'b0;
    end else begin
      entry_valid <= kept_valid | (insert & {4{push}});
      drop_pulse  <= drop;
    end
  end

  cwbf_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (push | pop),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
  );

  for (genvar e = 0; e < 4; e++) begin : g_entry
    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_i[e] <= 24'd0;
        entry_q[e] <= 24'd0;
      end else if (push & insert[e]) begin
        entry_i[e] <= in_i;
        entry_q[e] <= in_q;
      end else begin
        entry_i[e] <= kept_i[e];
        entry_q[e] <= kept_q[e];
      end
    end
  end

  assign out_valid = entry_valid[0];
  assign out_i     = entry_i[0];
  assign out_q     = entry_q[0];

endmodule
