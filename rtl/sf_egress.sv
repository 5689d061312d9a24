module sf_egress #(
  parameter int DEPTH = 24
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             init_done,
  input  logic [2:0]       slice_id,
  input  logic [1:0]       rsp_valid,
  input  logic [1:0][47:0] rsp_data,
  output logic             hn_rsp_valid,
  output logic [47:0]      hn_rsp_data,
  input  logic             probe_take,
  input  logic             probe_valid,
  input  logic [2:0]       probe_agent,
  input  logic [4:0]       probe_index,
  input  logic [3:0]       probe_sectors,
  input  logic [32:0]      probe_line,
  output logic             probe_ready,
  output logic             prb_tx_valid,
  output logic [63:0]      prb_tx_data,
  input  logic             prb_tx_credit,
  input  logic             prb_rx_valid,
  input  logic [63:0]      prb_rx_data,
  output logic             prb_rx_credit,
  output logic             ack_valid,
  output logic [5:0]       ack_agent_select,
  output logic [DEPTH-1:0] ack_entry_select,
  output logic [4:0]       ack_index,
  input  logic             ack_hit,
  output logic             ack_dropped
);

  logic        credit_return;
  logic [7:0]  credits;
  logic        flit_clk;
  logic [2:0]  flit_agent;
  logic [2:0]  flit_slice;
  logic [4:0]  flit_index;
  logic [3:0]  flit_sectors;
  logic [32:0] flit_line;

  logic        rx_valid;
  logic        rx_clk;
  logic [60:0] rx_data;
  logic [5:0]  rx_agent_select;
  logic [DEPTH-1:0] rx_entry_select;
  logic        well_formed;
  logic [3:0]  credits_owed;
  logic        owed_credit;

  // response selector
  // the banks load their response registers on edges of opposite parity
  assign hn_rsp_valid = |rsp_valid;
  assign hn_rsp_data = rsp_valid[1] ? rsp_data[1] : rsp_data[0];

  // probe credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
      credits <= '0;
    end
    else begin
      credit_return <= prb_tx_credit;
      if (probe_take & ~credit_return) begin
        credits <= credits - 8'd1;
      end
      else if (~probe_take & credit_return) begin
        credits <= credits + 8'd1;
      end
    end
  end

  assign probe_ready = credit_return | (|credits);

  // probe flit
  always_ff @(posedge clk) begin
    if (reset) begin
      prb_tx_valid <= 1'b0;
    end
    else begin
      prb_tx_valid <= probe_valid;
    end
  end

  sf_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (probe_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit_agent <= probe_agent;
    flit_slice <= slice_id;
    flit_index <= probe_index;
    flit_sectors <= probe_sectors;
    flit_line <= probe_line;
  end

  assign prb_tx_data = {flit_agent, flit_slice, flit_index, flit_sectors, 16'd0, flit_line};

  // acknowledgment register
  always_ff @(posedge clk) begin
    if (reset) begin
      rx_valid <= 1'b0;
    end
    else begin
      rx_valid <= prb_rx_valid & init_done;
    end
  end

  sf_clock_gate u_rx_gate (
    .clk         (clk),
    .enable      (prb_rx_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (rx_clk)
  );

  // the agent and the entry are decoded on the way in, because every queue entry compares them early
  // in the next cycle
  always_ff @(posedge rx_clk) begin
    rx_data <= prb_rx_data[60:0];
    rx_agent_select <= 6'd1 << prb_rx_data[63:61];
    for (int e = 0; e < DEPTH; e++) begin
      rx_entry_select[e] <= prb_rx_data[57:53] == 5'(e);
    end
  end

  // acknowledgment check
  assign well_formed = (rx_data[60:58] == slice_id) & (|rx_agent_select) & ~|rx_data[52:0];
  assign ack_valid = rx_valid & well_formed;
  assign ack_agent_select = rx_agent_select;
  assign ack_entry_select = rx_entry_select;
  assign ack_index = rx_data[57:53];

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_dropped <= 1'b0;
    end
    else begin
      ack_dropped <= rx_valid & ~ack_hit;
    end
  end

  // acknowledgment credits
  // the back-invalidation queue takes the registered acknowledgment in the next cycle without fail,
  // so its credit is pulsed in that cycle; credits still owed from initialization fill the gaps.
  // prb_rx_valid arrives late from the probe network, so it only selects between prepared values.
  assign owed_credit = init_done & (|credits_owed);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_owed <= 4'd8;
      prb_rx_credit <= 1'b0;
    end
    else begin
      prb_rx_credit <= prb_rx_valid ? init_done : owed_credit;
      if (~prb_rx_valid & owed_credit) begin
        credits_owed <= credits_owed - 4'd1;
      end
    end
  end

endmodule
