`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 100;
  localparam int MAX_CYCLES = 8192;

  logic              clk_core = 1'b0;
  logic              clk_cfg = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic              hn_req_ready;
  logic              hn_rsp_valid;
  logic [47:0]       hn_rsp_data;
  logic              prb_tx_valid;
  logic [63:0]       prb_tx_data;
  logic              prb_rx_credit;
  logic              cfg_ack;
  logic [31:0]       cfg_rdata;

  int                length [CHAINS];
  bit                invert [CHAINS];
  bit [PATTERN_BITS-1:0] pattern [CHAINS];
  logic [MAX_CYCLES-1:0] observed [CHAINS];
  int                cycles;
  bit                failed;

  sf_slice dut (
    .clk_core      (clk_core),
    .rst_core_n    (1'b1),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (1'b1),
    .slice_id      (3'd0),
    .hn_req_valid  (1'b0),
    .hn_req_ready  (hn_req_ready),
    .hn_req_data   (64'd0),
    .hn_rsp_valid  (hn_rsp_valid),
    .hn_rsp_data   (hn_rsp_data),
    .prb_tx_valid  (prb_tx_valid),
    .prb_tx_data   (prb_tx_data),
    .prb_tx_credit (1'b0),
    .prb_rx_valid  (1'b0),
    .prb_rx_data   (64'd0),
    .prb_rx_credit (prb_rx_credit),
    .cfg_req       (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (16'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // shift clocks
  always #5 clk_core = ~clk_core;
  always #5 clk_cfg = ~clk_cfg;

  // patterns
  // a 0011 preamble, then a 16-bit LFSR seeded differently for each chain, so that swapped chains show
  function automatic bit [PATTERN_BITS-1:0] make_pattern(int chain);
    bit [15:0]             lfsr;
    bit [PATTERN_BITS-1:0] bits;
    lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
    bits[0] = 1'b0;
    bits[1] = 1'b0;
    bits[2] = 1'b1;
    bits[3] = 1'b1;
    for (int i = 4; i < PATTERN_BITS; i++) begin
      bits[i] = lfsr[0];
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
    return bits;
  endfunction

  function automatic int matching_bits(int chain, int delay, bit polarity);
    int count = 0;
    for (int i = 0; i < PATTERN_BITS; i++) begin
      if (observed[chain][delay + i] === (pattern[chain][i] ^ polarity)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int longest;
    longest = 0;

    // chains from the runner
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan_shift: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("scan_shift: no polarity for chain %0d", chain);
        $finish;
      end
      invert[chain] = value[0];
      pattern[chain] = make_pattern(chain);
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + PATTERN_BITS + 1;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: a chain of %0d flip-flops is longer than the bench holds", longest);
      $finish;
    end

    // shift
    // scan_in changes and scan_out is read at the falling edge, so a bit driven at cycle c leaves a chain of
    // length L at cycle c + L
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
    end

    // compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    toggles;
      int    wrong;
      int    first_wrong;
      int    seen_at;
      string polarity;
      string seen_polarity;
      toggles = 0;
      wrong = 0;
      first_wrong = -1;
      seen_at = -1;
      polarity = invert[chain] ? "inverting" : "non-inverting";
      if (length[chain] == 0) begin
        $display("scan_shift: chain %0d length 0 FAIL", chain);
        failed = 1'b1;
        continue;
      end

      for (int i = 0; i < PATTERN_BITS; i++) begin
        int cycle;
        cycle = length[chain] + i;
        if (i > 0 && observed[chain][cycle] !== observed[chain][cycle - 1]) begin
          toggles++;
        end
        if (observed[chain][cycle] !== (pattern[chain][i] ^ invert[chain])) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = i;
          end
        end
      end
      if (wrong == 0 && toggles > 0) begin
        $display("scan_shift: chain %0d length %0d %s, %0d bits returned PASS", chain, length[chain], polarity,
                 PATTERN_BITS);
        continue;
      end

      // where the pattern did come out, if anywhere
      for (int delay = 0; delay + PATTERN_BITS <= cycles && seen_at < 0; delay++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (seen_at < 0 && matching_bits(chain, delay, inverted[0]) == PATTERN_BITS) begin
            seen_at = delay;
            seen_polarity = inverted ? "inverted" : "non-inverted";
          end
        end
      end
      if (toggles == 0) begin
        $display("scan_shift: scan_out[%0d] never toggles", chain);
      end
      if (seen_at >= 0) begin
        $display("scan_shift: scan_out[%0d] returns the pattern %s after %0d cycles", chain, seen_polarity, seen_at);
      end
      else begin
        $display("scan_shift: scan_out[%0d] never returns the pattern", chain);
      end
      $display("scan_shift: chain %0d length %0d %s, %0d of %0d bits wrong from bit %0d FAIL", chain, length[chain],
               polarity, wrong, PATTERN_BITS, first_wrong);
      failed = 1'b1;
    end

    if (failed) begin
      $display("SCAN SHIFT FAIL");
    end
    else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
