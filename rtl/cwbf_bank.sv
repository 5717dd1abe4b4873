// Delay bank of eight channels with its slot schedule and read register.
module cwbf_bank (
    input  logic             clk,
    input  logic             clk_d2,
    input  logic             rst_n,
    input  logic [ 4:0]      phase,
    input  logic [7:0][31:0] packed_word,
    input  logic [7:0][ 5:0] coarse,
    output logic [ 7:0]      serial_load,
    output logic [31:0]      load_word
);

  localparam logic [31:0] IDLE_WORD = 32'hAAAA_AAAA;

  logic [ 2:0] slot_channel;
  logic [ 5:0] slot_coarse;
  logic [ 6:0] read_offset;    // bit 6 is the borrow of period - coarse
  logic [ 5:0] slot_period;
  logic [ 5:0] period;         // word period mod 64
  logic        history_full;   // 64 word periods seen since reset
  logic        sram_write;
  logic [ 8:0] sram_address;
  logic [31:0] write_word;
  logic [31:0] sram_read_data;
  logic [31:0] read_word;
  logic        read_valid;

  // SLOT DECODE
  assign slot_channel = phase[4:2];
  assign slot_coarse  = coarse[slot_channel];
  assign read_offset  = {1'b0, period} - {1'b0, slot_coarse};
  assign slot_period  = phase[1] ? read_offset[5:0] : period;

  // WORD PERIODS SINCE RESET
  // The period wraps at 64 for the address, and history_full holds the count
  // once it saturates at 64.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period       <= '0;
      history_full <= 1'b0;
    end else if (phase == 5'd31) begin
      period <= period + 6'd1;
      if (period == 6'd63) begin
        history_full <= 1'b1;
      end
    end
  end

  // SRAM PORT REGISTERS
  // They load only while the phase is even, so they change at odd edges and
  // hold across every CLK_D2 edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_write   <= 1'b0;
      sram_address <= '0;
    end else if (!phase[0]) begin
      sram_write   <= !phase[1];
      sram_address <= {slot_channel, slot_period};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
    end else if (phase[1:0] == 2'b00) begin
      write_word <= packed_word[slot_channel];
    end
  end

  // READ VALID
  // Decided with the read address, so an apply between the read and the load
  // (channel 7 at a frame start) applies to both or to neither.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (phase[1:0] == 2'b10) begin
      read_valid <= history_full | !read_offset[6];
    end
  end

  // MEMORY
  // Every CLK_D2 edge is a write or a read slot, so the macro is always enabled.
  cwbf_sram_512x32 u_sram (
      .clk       (clk_d2),
      .enable    (1'b1),
      .write     (sram_write),
      .address   (sram_address),
      .write_data(write_word),
      .read_data (sram_read_data)
  );

  // READ REGISTER
  always_ff @(posedge clk_d2 or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= sram_read_data;
    end
  end

  // SERIALIZER LOADS
  // Channel j loads at edge 4j + 7, one edge after the read register takes its
  // word. For channel 7 that edge falls in the next period.
  for (genvar j = 0; j < 8; j++) begin : g_load
    localparam logic [4:0] LOAD_PHASE = 5'((4 * j + 6) % 32);
    assign serial_load[j] = (phase == LOAD_PHASE);
  end

  // Words written before the reset are replaced by the idle word.
  assign load_word = read_valid ? read_word : IDLE_WORD;

endmodule
