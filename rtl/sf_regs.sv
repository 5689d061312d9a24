module sf_regs #(
  parameter int BIQ_DEPTH = 24
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic [2:0]           slice_id,
  input  logic                 cfg_req_level,
  input  logic                 cfg_fwd_write,
  input  logic [15:0]          cfg_fwd_addr,
  // write data bits 31:17 reach no register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          cfg_fwd_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 core_ack_level,
  output logic [31:0]          core_rdata,
  input  logic                 init_done,
  input  logic [7:0]           biq_occupancy,
  input  logic                 ack_dropped,
  input  logic [1:0]           inject_done,
  input  logic [1:0][1:0]      ecc_event,
  input  logic [1:0][1:0][3:0] ecc_corrected,
  input  logic [1:0][1:0][3:0] ecc_uncorrectable,
  input  logic [1:0][7:0]      ecc_set,
  input  logic [1:0][1:0][2:0] ecc_way,
  input  logic [1:0][1:0][5:0] ecc_syndrome,
  input  logic [1:0][1:0]      ecc_last_uncorrectable,
  output logic [1:0][7:0]      way_disable,
  output logic [1:0]           inject_armed,
  output logic                 inject_array,
  output logic [2:0]           inject_way,
  output logic [4:0]           inject_bit_a,
  output logic [4:0]           inject_bit_b,
  output logic                 inject_double
);

  localparam logic [15:0] ADDR_SLICE_INFO = 16'h0000;
  localparam logic [15:0] ADDR_WAY_DISABLE0 = 16'h0004;
  localparam logic [15:0] ADDR_WAY_DISABLE1 = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_ERR_INJECT = 16'h0010;
  localparam logic [15:0] ADDR_ECC_COUNT = 16'h0020;
  localparam logic [15:0] ADDR_ECC_LAST = 16'h0030;
  localparam logic [15:0] ADDR_BIQ_LEVEL = 16'h0040;
  localparam logic [15:0] ADDR_ACK_DROPPED = 16'h0044;

  logic        request_seen;
  logic        access_start;
  logic        perform;
  logic        capture_clk;
  logic        access_write;
  logic [15:0] access_address;
  logic [16:0] access_wdata;
  logic        write;
  logic [31:0] read_value;
  logic        rdata_clk;

  logic        write_status;
  logic        write_inject;
  logic        write_biq_level;
  logic        write_ack_dropped;
  logic [1:0]  write_way_disable;
  logic        way_disable_all_ones;
  logic        way_disable_refused;
  logic        status_refused;
  logic [1:0][1:0] corrected_counted;
  logic [1:0][1:0] uncorrectable_counted;
  logic        status_corrected;
  logic        status_uncorrectable;

  logic        inject_clk;
  logic        inject_armed_bit;
  logic        inject_bank;
  logic        inject_written;

  logic [31:0] ecc_count_word [2][2];
  logic [31:0] ecc_last_word [2][2];

  logic        high_water_clk;
  logic [7:0]  high_water;
  logic        high_water_rising;
  logic [7:0]  high_water_now;

  logic        dropped_clk;
  logic [15:0] dropped_count;

  // request synchronizer
  sf_sync u_request_sync (
    .clk (clk),
    .d   (cfg_req_level),
    .q   (request_seen)
  );

  // access start and field capture
  // the fields are captured a cycle before use, so every crossing path ends on a flop enabled by the
  // synchronized request
  assign access_start = request_seen & ~core_ack_level & ~perform & init_done;

  sf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (access_start | reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (reset) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_wdata <= '0;
    end else begin
      access_write <= cfg_fwd_write;
      access_address <= cfg_fwd_addr;
      access_wdata <= cfg_fwd_wdata[16:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      perform <= 1'b0;
    end else begin
      perform <= access_start;
    end
  end

  // acknowledgment level
  always_ff @(posedge clk) begin
    if (reset) begin
      core_ack_level <= 1'b0;
    end else begin
      core_ack_level <= request_seen & (core_ack_level | perform);
    end
  end

  // read data
  always_comb begin
    case (access_address)
      ADDR_SLICE_INFO:        read_value = {15'b0, init_done, 3'b0, 5'(BIQ_DEPTH), 5'b0, slice_id};
      ADDR_WAY_DISABLE0:      read_value = {24'b0, way_disable[0]};
      ADDR_WAY_DISABLE1:      read_value = {24'b0, way_disable[1]};
      ADDR_STATUS:            read_value = {29'b0, status_uncorrectable, status_corrected, status_refused};
      ADDR_ERR_INJECT:        read_value = {15'b0, inject_double, inject_bit_b, inject_bit_a, inject_way, inject_array, inject_bank, inject_armed_bit};
      ADDR_ECC_COUNT:         read_value = ecc_count_word[0][0];
      ADDR_ECC_COUNT + 16'h4: read_value = ecc_count_word[0][1];
      ADDR_ECC_COUNT + 16'h8: read_value = ecc_count_word[1][0];
      ADDR_ECC_COUNT + 16'hC: read_value = ecc_count_word[1][1];
      ADDR_ECC_LAST:          read_value = ecc_last_word[0][0];
      ADDR_ECC_LAST + 16'h4:  read_value = ecc_last_word[0][1];
      ADDR_ECC_LAST + 16'h8:  read_value = ecc_last_word[1][0];
      ADDR_ECC_LAST + 16'hC:  read_value = ecc_last_word[1][1];
      ADDR_BIQ_LEVEL:         read_value = {16'b0, high_water_now, biq_occupancy};
      ADDR_ACK_DROPPED:       read_value = {16'b0, dropped_count};
      default:                read_value = '0;
    endcase
  end

  // read data keeps its value through a core reset, because the port side can
  // still capture an acknowledgment that the reset cuts short
  sf_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (perform),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata <= read_value;
  end

  // write decode
  assign write = perform & access_write;
  assign write_way_disable[0] = write & (access_address == ADDR_WAY_DISABLE0);
  assign write_way_disable[1] = write & (access_address == ADDR_WAY_DISABLE1);
  assign write_status = write & (access_address == ADDR_STATUS);
  assign write_inject = write & (access_address == ADDR_ERR_INJECT);
  assign write_biq_level = write & (access_address == ADDR_BIQ_LEVEL);
  assign write_ack_dropped = write & (access_address == ADDR_ACK_DROPPED);

  // status
  assign way_disable_all_ones = &access_wdata[7:0];
  assign way_disable_refused = |write_way_disable & way_disable_all_ones;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_refused <= 1'b0;
    end else if (way_disable_refused) begin
      status_refused <= 1'b1;
    end else if (write_status & access_wdata[0]) begin
      status_refused <= 1'b0;
    end
  end

  // error summary
  // an error counted at the edge of a clearing write keeps its bit set
  always_ff @(posedge clk) begin
    if (reset) begin
      status_corrected <= 1'b0;
    end else if (|corrected_counted) begin
      status_corrected <= 1'b1;
    end else if (write_status & access_wdata[1]) begin
      status_corrected <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status_uncorrectable <= 1'b0;
    end else if (|uncorrectable_counted) begin
      status_uncorrectable <= 1'b1;
    end else if (write_status & access_wdata[2]) begin
      status_uncorrectable <= 1'b0;
    end
  end

  // error injection
  // a write-back reports done a cycle after it used the fields, so a done in the cycle after a write
  // belongs to the previous setting and leaves the new one armed
  always_ff @(posedge clk) begin
    if (reset) begin
      inject_armed_bit <= 1'b0;
    end else if (write_inject) begin
      inject_armed_bit <= access_wdata[0];
    end else if (inject_done[inject_bank] & ~inject_written) begin
      inject_armed_bit <= 1'b0;
    end
  end

  sf_clock_gate u_inject_gate (
    .clk         (clk),
    .enable      (write_inject | reset),
    .test_enable (scan_en),
    .gated_clk   (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    if (reset) begin
      inject_bank <= 1'b0;
      inject_array <= 1'b0;
      inject_way <= '0;
      inject_bit_a <= '0;
      inject_bit_b <= '0;
      inject_double <= 1'b0;
    end else begin
      inject_bank <= access_wdata[1];
      inject_array <= access_wdata[2];
      inject_way <= access_wdata[5:3];
      inject_bit_a <= access_wdata[10:6];
      inject_bit_b <= access_wdata[15:11];
      inject_double <= access_wdata[16];
    end
  end

  // the banks decode the fields into flops first, so the armed bit reaches them a cycle after a write
  always_ff @(posedge clk) begin
    if (reset) begin
      inject_written <= 1'b0;
    end else begin
      inject_written <= write_inject;
    end
  end

  assign inject_armed[0] = inject_armed_bit & ~inject_bank & ~inject_written;
  assign inject_armed[1] = inject_armed_bit & inject_bank & ~inject_written;

  // per bank registers
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       mask_clk;
    logic [7:0] mask;

    // way disable mask
    sf_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      ((write_way_disable[b] & ~way_disable_all_ones) | reset),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      if (reset) begin
        mask <= '0;
      end else begin
        mask <= access_wdata[7:0];
      end
    end

    assign way_disable[b] = mask;

    for (genvar a = 0; a < 2; a++) begin : g_array
      logic        count_clear;
      logic        last_clear;
      logic        count_clk;
      logic        last_clk;
      logic [15:0] corrected_base;
      logic [15:0] uncorrectable_base;
      logic [16:0] corrected_sum;
      logic [16:0] uncorrectable_sum;
      logic [15:0] corrected_count;
      logic [15:0] uncorrectable_count;
      logic [7:0]  last_set;
      logic [2:0]  last_way;
      logic [5:0]  last_syndrome;
      logic        last_uncorrectable;
      logic        last_valid;

      assign count_clear = write & (access_address == ADDR_ECC_COUNT + 16'(8 * b + 4 * a));
      assign last_clear = write & (access_address == ADDR_ECC_LAST + 16'(8 * b + 4 * a));

      // error counts
      // a clearing write and an event of the same cycle leave the event counted
      sf_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (ecc_event[b][a] | count_clear | reset),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      assign corrected_base = count_clear ? '0 : corrected_count;
      assign uncorrectable_base = count_clear ? '0 : uncorrectable_count;
      assign corrected_sum = {1'b0, corrected_base} + {13'b0, ecc_corrected[b][a] & {4{ecc_event[b][a]}}};
      assign uncorrectable_sum = {1'b0, uncorrectable_base} + {13'b0, ecc_uncorrectable[b][a] & {4{ecc_event[b][a]}}};

      always_ff @(posedge count_clk) begin
        if (reset) begin
          corrected_count <= '0;
          uncorrectable_count <= '0;
        end else begin
          corrected_count <= corrected_sum[15:0] | {16{corrected_sum[16]}};
          uncorrectable_count <= uncorrectable_sum[15:0] | {16{uncorrectable_sum[16]}};
        end
      end

      assign ecc_count_word[b][a] = {uncorrectable_count, corrected_count};
      assign corrected_counted[b][a] = ecc_event[b][a] & |ecc_corrected[b][a];
      assign uncorrectable_counted[b][a] = ecc_event[b][a] & |ecc_uncorrectable[b][a];

      // last error
      // a write clears the fields unless an event of the same cycle records new ones
      sf_clock_gate u_last_gate (
        .clk         (clk),
        .enable      (ecc_event[b][a] | last_clear | reset),
        .test_enable (scan_en),
        .gated_clk   (last_clk)
      );

      always_ff @(posedge last_clk) begin
        if (reset | ~ecc_event[b][a]) begin
          last_set <= '0;
          last_way <= '0;
          last_syndrome <= '0;
          last_uncorrectable <= 1'b0;
          last_valid <= 1'b0;
        end else begin
          last_set <= ecc_set[b];
          last_way <= ecc_way[b][a];
          last_syndrome <= ecc_syndrome[b][a];
          last_uncorrectable <= ecc_last_uncorrectable[b][a];
          last_valid <= 1'b1;
        end
      end

      assign ecc_last_word[b][a] = {last_valid, 13'b0, last_uncorrectable, last_syndrome, last_way, last_set};
    end
  end

  // queue high-water mark
  // a clearing write restarts the mark at the live occupancy. the mark follows the occupancy an edge
  // late, so a read takes the occupancy where it has just risen above the mark.
  assign high_water_rising = biq_occupancy > high_water;
  assign high_water_now = high_water_rising ? biq_occupancy : high_water;

  sf_clock_gate u_high_water_gate (
    .clk         (clk),
    .enable      (high_water_rising | write_biq_level | reset),
    .test_enable (scan_en),
    .gated_clk   (high_water_clk)
  );

  always_ff @(posedge high_water_clk) begin
    if (reset) begin
      high_water <= '0;
    end else begin
      high_water <= biq_occupancy;
    end
  end

  // dropped acknowledgments
  sf_clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (ack_dropped | write_ack_dropped | reset),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  always_ff @(posedge dropped_clk) begin
    if (reset) begin
      dropped_count <= '0;
    end else if (write_ack_dropped) begin
      dropped_count <= {15'b0, ack_dropped};
    end else begin
      dropped_count <= dropped_count + {15'b0, ~&dropped_count};
    end
  end

endmodule
