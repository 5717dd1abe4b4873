// Register file on CLK: settings, apply, counters and the configuration bus (the sample counter on CLK_D4).
module cwbf_regs (
    input  logic              clk,
    input  logic              clk_d4,                // for the sample counter
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              access_valid,
    input  logic              access_write,
    input  logic       [ 6:0] access_address,
    input  logic       [31:0] access_wdata,
    output logic              access_done,
    output logic       [31:0] access_rdata,
    output logic       [ 3:0] cfg_valid,
    output logic              cfg_write,
    output logic              cfg_apply,
    output logic       [ 3:0] cfg_addr,
    output logic       [12:0] cfg_wdata,
    input  logic [ 3:0][12:0] cfg_rdata,
    output logic       [31:0] nco_shadow,
    output logic       [15:0] clutter_coefficient,   // active
    output logic              clutter_bypass,        // active
    input  logic              sample_pulse,          // CLK_D4
    input  logic              drop_pulse             // CLK_D4
);

  localparam logic [31:0] BLOCK_ID = 32'h4357_4246;

  localparam logic [3:0] INDEX_APPLY = 4'd1;
  localparam logic [3:0] INDEX_STATUS = 4'd2;
  localparam logic [3:0] INDEX_DROP_COUNT = 4'd3;
  localparam logic [3:0] INDEX_NCO_FREQ = 4'd4;
  localparam logic [3:0] INDEX_CLUTTER = 4'd5;
  localparam logic [3:0] INDEX_FRAME = 4'd6;
  localparam logic [3:0] INDEX_APPLY_FRAME = 4'd7;
  localparam logic [3:0] INDEX_SAMPLE_COUNT = 4'd8;

  logic [ 9:0] frame_phase;         // n mod 1024
  logic [31:0] frame_count;
  logic [31:0] frame_next;
  logic [31:0] apply_frame;
  logic        apply_pending;
  logic        overflow;
  logic [15:0] drop_count;
  logic [31:0] sample_count;
  logic [ 1:0] channel_step;
  logic [15:0] coefficient_shadow;
  logic        bypass_shadow;
  logic [12:0] channel_rdata;

  logic        channel_access;
  logic [ 3:0] register_index;
  logic [ 1:0] group_index;
  logic        register_access;
  logic        register_write;
  logic        channel_start;
  logic        write_apply;
  logic        write_status;
  logic        write_nco;
  logic        write_clutter;
  logic        frame_end;
  logic        d4_edge_next;
  logic        apply_due;
  logic        drop_event;
  logic        frame_clk;
  logic        sample_clk;
  logic        apply_clk;
  logic        nco_clk;
  logic        bus_clk;

  // ACCESS DECODE
  assign channel_access  = access_address[6];
  assign register_index  = access_address[3:0];
  assign group_index     = access_address[5:4];
  assign register_access = access_valid & ~channel_access;
  assign register_write  = register_access & access_write;
  assign channel_start   = access_valid & channel_access & (channel_step == 2'd0);

  assign write_apply   = register_write & (register_index == INDEX_APPLY) & access_wdata[0];
  assign write_status  = register_write & (register_index == INDEX_STATUS) & access_wdata[0];
  assign write_nco     = register_write & (register_index == INDEX_NCO_FREQ);
  assign write_clutter = register_write & (register_index == INDEX_CLUTTER);

  assign access_done = register_access | (channel_step == 2'd2);

  always_comb begin
    case (group_index)
      2'd0: channel_rdata = cfg_rdata[0];
      2'd1: channel_rdata = cfg_rdata[1];
      2'd2: channel_rdata = cfg_rdata[2];
      default: channel_rdata = cfg_rdata[3];
    endcase
  end

  // ID sits at index 0 and is read through the default arm
  always_comb begin
    access_rdata = 32'd0;
    if (channel_access) begin
      access_rdata[12:0] = channel_rdata;
    end else begin
      case (register_index)
        INDEX_APPLY: access_rdata[0] = apply_pending;
        INDEX_STATUS: access_rdata[1:0] = {apply_pending, overflow};
        INDEX_DROP_COUNT: access_rdata[15:0] = drop_count;
        INDEX_NCO_FREQ: access_rdata = nco_shadow;
        INDEX_CLUTTER: access_rdata[16:0] = {bypass_shadow, coefficient_shadow};
        INDEX_FRAME: access_rdata = frame_count;
        INDEX_APPLY_FRAME: access_rdata = apply_frame;
        INDEX_SAMPLE_COUNT: access_rdata = sample_count;
        default: access_rdata = BLOCK_ID;
      endcase
    end
  end

  // CONFIGURATION BUS
  // A channel access drives cfg_valid for one cycle and answers two cycles
  // later, when the group's cfg_rdata holds the addressed shadow.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_step <= 2'd0;
      cfg_valid    <= 4'd0;
    end else begin
      case (channel_step)
        2'd0: begin
          if (channel_start) begin
            channel_step           <= 2'd1;
            cfg_valid[group_index] <= 1'b1;
          end
        end
        2'd1: begin
          channel_step <= 2'd2;
          cfg_valid    <= 4'd0;
        end
        default: begin
          channel_step <= 2'd0;
        end
      endcase
    end
  end

  cwbf_clock_gate u_bus_gate (
      .clk        (clk),
      .enable     (channel_start),
      .test_enable(scan_en),
      .gated_clk  (bus_clk)
  );

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
      cfg_addr  <= 4'd0;
      cfg_wdata <= 13'd0;
    end else begin
      cfg_write <= access_write;
      cfg_addr  <= access_address[3:0];
      cfg_wdata <= access_wdata[12:0];
    end
  end

  // FRAME COUNTER
  assign frame_end    = (frame_phase == 10'd1023);
  assign d4_edge_next = (frame_phase[1:0] == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_phase <= 10'd0;
    end else begin
      frame_phase <= frame_phase + 10'd1;
    end
  end

  cwbf_clock_gate u_frame_gate (
      .clk        (clk),
      .enable     (frame_end),
      .test_enable(scan_en),
      .gated_clk  (frame_clk)
  );

  assign frame_next = frame_count + 32'd1;

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 32'd0;
    end else begin
      frame_count <= frame_next;
    end
  end

  // APPLY
  // cfg_apply is high in the cycle before a frame start. A request written in
  // that frame's last cycle is still taken.
  assign apply_due = (frame_phase == 10'd1022) & (apply_pending | write_apply);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_apply     <= 1'b0;
      apply_pending <= 1'b0;
    end else begin
      cfg_apply <= apply_due;
      if (write_apply) begin
        apply_pending <= 1'b1;
      end else if (cfg_apply) begin
        apply_pending <= 1'b0;
      end
    end
  end

  cwbf_clock_gate u_apply_gate (
      .clk        (clk),
      .enable     (cfg_apply),
      .test_enable(scan_en),
      .gated_clk  (apply_clk)
  );

  always_ff @(posedge apply_clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_frame <= 32'd0;
    end else begin
      apply_frame <= frame_next;
    end
  end

  // SHADOW REGISTERS
  cwbf_clock_gate u_nco_gate (
      .clk        (clk),
      .enable     (write_nco),
      .test_enable(scan_en),
      .gated_clk  (nco_clk)
  );

  always_ff @(posedge nco_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_shadow <= 32'd0;
    end else begin
      nco_shadow <= access_wdata;
    end
  end

  // The clutter settings reset to a value other than zero. They stay on the
  // free-running clock, so they take that value from the first CLK edges of a
  // reset even in a simulator that sees no reset edge at time zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_shadow <= 16'hFF00;
      bypass_shadow      <= 1'b0;
    end else if (write_clutter) begin
      coefficient_shadow <= access_wdata[15:0];
      bypass_shadow      <= access_wdata[16];
    end
  end

  // ACTIVE CLUTTER SETTINGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clutter_coefficient <= 16'hFF00;
      clutter_bypass      <= 1'b0;
    end else if (cfg_apply) begin
      clutter_coefficient <= coefficient_shadow;
      clutter_bypass      <= bypass_shadow;
    end
  end

  // SAMPLE AND DROP COUNTERS
  // The pulses come from CLK_D4 registers and last four CLK cycles. The sample
  // counter runs on a CLK_D4 gate opened by the pulse, so it counts at the
  // CLK_D4 edge that ends the pulse. A CLK gate with the pulse as its enable
  // would put a CLK_D4 launch into a gate enable that sits above its own
  // subtree on the CLK tree, and that path cannot be balanced within the
  // launch-to-capture limit.
  assign drop_event = drop_pulse & d4_edge_next;

  cwbf_clock_gate u_sample_gate (
      .clk        (clk_d4),
      .enable     (sample_pulse),
      .test_enable(scan_en),
      .gated_clk  (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= 32'd0;
    end else begin
      sample_count <= sample_count + 32'd1;
    end
  end

  // A drop in the cycle that OVERFLOW is cleared wins, and the count restarts at 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow   <= 1'b0;
      drop_count <= 16'd0;
    end else if (drop_event) begin
      overflow <= 1'b1;
      if (write_status) begin
        drop_count <= 16'd1;
      end else if (drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
    end else if (write_status) begin
      overflow   <= 1'b0;
      drop_count <= 16'd0;
    end
  end

endmodule
