`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 3;
  localparam int READY_FIRST = 256;
  localparam int READY_LAST = 270;
  localparam int CYCLES_AFTER_READY = 300;
  localparam int CREDITS = 8;
  localparam int PROBE_CREDITS_AFTER_READY = 150;
  localparam int TIMEOUT_CYCLES = 1000;

  real         period_ns = 1.0;
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        prb_tx_credit = 1'b0;

  logic        hn_req_ready;
  logic        hn_rsp_valid;
  logic [47:0] hn_rsp_data;
  logic        prb_tx_valid;
  logic [63:0] prb_tx_data;
  logic        prb_rx_credit;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0]  scan_out;

  sf_slice dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .slice_id      (3'd5),
    .hn_req_valid  (1'b0),
    .hn_req_ready  (hn_req_ready),
    .hn_req_data   (64'd0),
    .hn_rsp_valid  (hn_rsp_valid),
    .hn_rsp_data   (hn_rsp_data),
    .prb_tx_valid  (prb_tx_valid),
    .prb_tx_data   (prb_tx_data),
    .prb_tx_credit (prb_tx_credit),
    .prb_rx_valid  (1'b0),
    .prb_rx_data   (64'd0),
    .prb_rx_credit (prb_rx_credit),
    .cfg_req       (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (16'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // clocks
  // clk_cfg starts 0.3 of a core period late so that its edges never meet clk_core's
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("reset_xcheck: clk_core period %0.4f ns", period_ns);
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(0.3 * period_ns);
        forever #5 clk_cfg = ~clk_cfg;
      end
    join
  end

  // resets
  int core_cycle = 0;
  int cfg_cycle = 0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #(0.2 * period_ns) rst_core_n = 1'b1;
  end

  initial begin
    repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
    #2 rst_cfg_n = 1'b1;
  end

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      core_cycle <= core_cycle + 1;
    end
  end

  always @(posedge clk_cfg) begin
    if (rst_cfg_n) begin
      cfg_cycle <= cfg_cycle + 1;
    end
  end

  // samples
  localparam int OUTPUTS = 5;

  int  checked [OUTPUTS];
  int  unknown [OUTPUTS];
  int  first_unknown [OUTPUTS];
  int  high [OUTPUTS];
  int  ready_cycle = -1;
  int  end_cycle = -1;
  bit  done;

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      first_unknown[i] = -1;
    end
  end

  function automatic string output_name(int index);
    case (index)
      0: return "hn_req_ready";
      1: return "hn_rsp_valid";
      2: return "prb_tx_valid";
      3: return "prb_rx_credit";
      default: return "cfg_ack";
    endcase
  endfunction

  task automatic sample(int index, logic value, int cycle);
    checked[index]++;
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown[index]++;
      if (first_unknown[index] < 0) begin
        first_unknown[index] = cycle;
      end
    end
    else if (value) begin
      high[index]++;
    end
  endtask

  always @(negedge clk_core) begin
    if (!done && core_cycle >= SETTLE_CYCLES) begin
      sample(0, hn_req_ready, core_cycle);
      sample(1, hn_rsp_valid, core_cycle);
      sample(2, prb_tx_valid, core_cycle);
      sample(3, prb_rx_credit, core_cycle);
      if (ready_cycle < 0 && hn_req_ready === 1'b1) begin
        ready_cycle = core_cycle;
        end_cycle = core_cycle + CYCLES_AFTER_READY;
      end
      if (core_cycle == end_cycle || core_cycle == TIMEOUT_CYCLES) begin
        done = 1'b1;
      end
      prb_tx_credit = ready_cycle >= 0 && core_cycle >= ready_cycle + PROBE_CREDITS_AFTER_READY
                      && core_cycle < ready_cycle + PROBE_CREDITS_AFTER_READY + CREDITS;
    end
  end

  always @(negedge clk_cfg) begin
    if (!done && cfg_cycle >= SETTLE_CYCLES) begin
      sample(4, cfg_ack, cfg_cycle);
    end
  end

  // verdict
  initial begin
    bit failed;
    failed = 1'b0;
    wait (done);
    $display("reset_xcheck: unknown start, rst_core_n low for %0d clk_core cycles, rst_cfg_n for %0d clk_cfg cycles",
             CORE_RESET_CYCLES, CFG_RESET_CYCLES);
    $display("reset_xcheck: requests, acknowledgments and register accesses idle, scan_en 0");
    $display("reset_xcheck: %0d probe credits returned from cycle %0d after hn_req_ready rose, else none",
             CREDITS, PROBE_CREDITS_AFTER_READY);
    for (int i = 0; i < OUTPUTS; i++) begin
      string domain;
      domain = i == 4 ? "clk_cfg" : "clk_core";
      if (unknown[i] == 0 && checked[i] > 0) begin
        $display("reset_xcheck: %s known in %0d %s cycles from cycle %0d after its reset ended PASS", output_name(i),
                 checked[i], domain, SETTLE_CYCLES);
      end
      else begin
        $display("reset_xcheck: %s unknown in %0d of %0d %s cycles, first at cycle %0d after its reset ended FAIL",
                 output_name(i), unknown[i], checked[i], domain, first_unknown[i]);
        failed = 1'b1;
      end
    end

    // idle outputs
    for (int i = 1; i < OUTPUTS; i++) begin
      if (i != 3 && high[i] != 0) begin
        $display("reset_xcheck: %s high in %0d cycles with idle inputs FAIL", output_name(i), high[i]);
        failed = 1'b1;
      end
    end

    // initialization
    if (ready_cycle < READY_FIRST || ready_cycle > READY_LAST) begin
      $display("reset_xcheck: hn_req_ready did not rise %0d to %0d cycles after rst_core_n rose (cycle %0d) FAIL",
               READY_FIRST, READY_LAST, ready_cycle);
      failed = 1'b1;
    end
    else begin
      $display("reset_xcheck: hn_req_ready rose %0d cycles after rst_core_n rose, checked %0d cycles beyond PASS",
               ready_cycle, CYCLES_AFTER_READY);
    end
    if (high[3] != CREDITS) begin
      $display("reset_xcheck: prb_rx_credit high in %0d cycles, not %0d FAIL", high[3], CREDITS);
      failed = 1'b1;
    end
    else begin
      $display("reset_xcheck: prb_rx_credit high in %0d cycles, one for each credit PASS", CREDITS);
    end

    if (failed) begin
      $display("RESET XCHECK FAIL");
    end
    else begin
      $display("RESET XCHECK PASS");
    end
    $finish;
  end

endmodule
