module sf_cfg_port (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        scan_en,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_req_level,
  output logic        cfg_fwd_write,
  output logic [15:0] cfg_fwd_addr,
  output logic [31:0] cfg_fwd_wdata,
  input  logic        core_ack_level,
  input  logic [31:0] core_rdata
);

  logic reset_sync_n;
  logic reset;
  logic ack_seen;
  logic access_start;
  logic ack_rise;
  logic fields_clk;
  logic rdata_clk;

  // synchronizers
  sf_sync u_reset_sync (
    .clk (clk_cfg),
    .d   (rst_cfg_n),
    .q   (reset_sync_n)
  );

  assign reset = ~reset_sync_n;

  sf_sync u_ack_sync (
    .clk (clk_cfg),
    .d   (core_ack_level),
    .q   (ack_seen)
  );

  // handshake
  // a new access also waits for the core acknowledgment to be low, which matters only after rst_cfg_n
  assign access_start = cfg_req & ~cfg_req_level & ~cfg_ack & ~ack_seen & ~reset;
  assign ack_rise = cfg_req_level & ack_seen;

  always_ff @(posedge clk_cfg) begin
    if (reset) begin
      cfg_req_level <= 1'b0;
    end else if (access_start) begin
      cfg_req_level <= 1'b1;
    end else if (ack_rise) begin
      cfg_req_level <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (reset) begin
      cfg_ack <= 1'b0;
    end else if (ack_rise) begin
      cfg_ack <= 1'b1;
    end else if (~cfg_req & ~ack_seen) begin
      cfg_ack <= 1'b0;
    end
  end

  // forwarded fields
  // the reset is left out of this enable, so the fields hold through rst_cfg_n while the core may still
  // perform the access that was in flight
  sf_clock_gate u_fields_gate (
    .clk         (clk_cfg),
    .enable      (access_start),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    cfg_fwd_write <= cfg_write;
    cfg_fwd_addr <= cfg_addr;
    cfg_fwd_wdata <= cfg_wdata;
  end

  // read data
  sf_clock_gate u_rdata_gate (
    .clk         (clk_cfg),
    .enable      (ack_rise | reset),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (reset) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= core_rdata;
    end
  end

endmodule
