// Four-phase request and acknowledge bridge from HCLK to CLK for register accesses.
module cwbf_cdc_bridge (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        clk,
    input  logic        clk_rst_n,
    input  logic        read_rst_n,       // test mode only
    input  logic        scan_en,
    input  logic        capture_address,
    input  logic [ 6:0] bus_address,
    input  logic        bus_write,
    input  logic        request_start,
    input  logic [31:0] bus_wdata,
    input  logic        request_cancel,
    output logic        bridge_idle,
    output logic        response_valid,
    output logic [31:0] response_data,
    output logic        access_valid,
    output logic        access_write,
    output logic [ 6:0] access_address,
    output logic [31:0] access_wdata,
    input  logic        access_done,
    input  logic [31:0] access_rdata
);

  logic [ 6:0] held_address;
  logic        held_write;
  logic [ 6:0] request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        request;
  logic        acknowledge_synced;
  logic        wdata_clk;
  logic        request_synced;
  logic        request_seen_idle;
  logic        start;
  logic        finish;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        capture_clk;
  logic        read_clk;

  // HCLK END
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      held_address <= 7'd0;
      held_write   <= 1'b0;
    end else if (capture_address) begin
      held_address <= bus_address;
      held_write   <= bus_write;
    end
  end

  // PAYLOAD
  // Loaded only when the bridge is idle, and kept through both resets. A
  // reset that catches an access then never changes what the CLK end captures.
  cwbf_clock_gate u_wdata_gate (
      .clk        (hclk),
      .enable     (request_start),
      .test_enable(scan_en),
      .gated_clk  (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    request_address <= held_address;
    request_write   <= held_write;
    request_wdata   <= bus_wdata;
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (request_start) begin
      request <= 1'b1;
    end else if (request_cancel | acknowledge_synced) begin
      request <= 1'b0;
    end
  end

  // Resets high, so that after hresetn the end waits to see the acknowledge
  // low before it raises a request.
  cwbf_sync #(
      .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
      .clk     (hclk),
      .rst_n   (hresetn),
      .data_in (acknowledge),
      .data_out(acknowledge_synced)
  );

  assign bridge_idle    = ~request & ~acknowledge_synced;
  assign response_valid = request & acknowledge_synced;
  assign response_data  = read_data;

  // CLK END
  // Resets high, and the end starts an access only after it has seen the
  // request low, so a request from before rst_n is never performed after it.
  cwbf_sync #(
      .RESET_VALUE(1'b1)
  ) u_request_sync (
      .clk     (clk),
      .rst_n   (clk_rst_n),
      .data_in (request),
      .data_out(request_synced)
  );

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      request_seen_idle <= 1'b0;
    end else if (!request_synced) begin
      request_seen_idle <= 1'b1;
    end
  end

  assign start  = request_synced & request_seen_idle & ~acknowledge & ~access_valid;
  assign finish = access_valid & access_done;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      access_valid <= 1'b0;
    end else if (start) begin
      access_valid <= 1'b1;
    end else if (finish) begin
      access_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      acknowledge <= 1'b0;
    end else if (finish) begin
      acknowledge <= 1'b1;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  // Address and data are stable while the request is high
  cwbf_clock_gate u_capture_gate (
      .clk        (clk),
      .enable     (start),
      .test_enable(scan_en),
      .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      access_write   <= 1'b0;
      access_address <= 7'd0;
      access_wdata   <= 32'd0;
    end else begin
      access_write   <= request_write;
      access_address <= request_address;
      access_wdata   <= request_wdata;
    end
  end

  // The read data is not cleared by rst_n. A read whose acknowledge is already
  // crossing when rst_n falls then still returns the value from before it.
  cwbf_clock_gate u_read_gate (
      .clk        (clk),
      .enable     (finish),
      .test_enable(scan_en),
      .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_data <= 32'd0;
    end else begin
      read_data <= access_rdata;
    end
  end

endmodule
