// AHB-Lite slave on HCLK that passes every valid access to the CDC bridge.
module cwbf_ahb_slave (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        scan_en,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [ 1:0] htrans,
    input  logic [ 2:0] hsize,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,
    input  logic        clk_side_ready,
    output logic        capture_address,
    output logic        request_start,
    output logic        request_cancel,
    input  logic        bridge_idle,
    input  logic        response_valid,
    input  logic [31:0] response_data
);

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  logic transfer;
  logic mapped;
  logic valid;
  logic load_data;
  logic data_clk;

  // ADDRESS PHASE
  assign transfer = hsel & hready & ((htrans == NONSEQ) | (htrans == SEQ));
  assign mapped   = (haddr[11:8] == 4'h1) | ((haddr[11:8] == 4'h0) & (haddr[7:2] <= 6'd8));
  assign valid    = (hsize == 3'b010) & (haddr[1:0] == 2'b00) & mapped;

  assign capture_address = (state == IDLE) & transfer & valid & clk_side_ready;

  // BRIDGE REQUEST
  assign request_start  = (state == START) & clk_side_ready & bridge_idle;
  assign request_cancel = (state == WAIT) & ~clk_side_ready & ~response_valid;

  // DATA PHASE
  // An acknowledge that has crossed wins over a CLK reset seen in the same
  // cycle, because the access was performed and its read data is kept.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state     <= IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (transfer & valid & clk_side_ready) begin
            state     <= START;
            hreadyout <= 1'b0;
            hresp     <= 1'b0;
          end else if (transfer) begin
            state     <= ERROR;
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
          end else begin
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
          end
        end
        START: begin
          if (!clk_side_ready) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (bridge_idle) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (response_valid) begin
            state     <= IDLE;
            hreadyout <= 1'b1;
          end else if (!clk_side_ready) begin
            state <= ERROR;
            hresp <= 1'b1;
          end
        end
        default: begin
          state     <= IDLE;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // READ DATA
  assign load_data = (state == WAIT) & response_valid;

  cwbf_clock_gate u_data_gate (
      .clk        (hclk),
      .enable     (load_data),
      .test_enable(scan_en),
      .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else begin
      hrdata <= response_data;
    end
  end

endmodule
