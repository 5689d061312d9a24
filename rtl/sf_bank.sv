module sf_bank #(
  parameter int BANK = 0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             read_slot,
  input  logic             issue_valid,
  input  logic [2:0]       issue_opcode,
  input  logic [2:0]       issue_agent,
  input  logic [3:0]       issue_sectors,
  input  logic [11:0]      issue_txn,
  input  logic [32:0]      issue_line,
  input  logic             issue_reject,
  input  logic [7:0]       way_disable,
  input  logic             inject_armed,
  input  logic             inject_array,
  input  logic [2:0]       inject_way,
  input  logic [4:0]       inject_bit_a,
  input  logic [4:0]       inject_bit_b,
  input  logic             inject_double,
  output logic             inject_done,
  output logic [1:0]       busy_valid,
  output logic [1:0][7:0]  busy_set,
  output logic [1:0][7:0]  next_busy_set,
  output logic             rsp_valid,
  output logic [47:0]      rsp_data,
  output logic             lookup_done,
  output logic             victim_valid,
  output logic [32:0]      victim_line,
  output logic [23:0]      victim_presence,
  output logic [1:0]       ecc_event,
  output logic [1:0][3:0]  ecc_corrected,
  output logic [1:0][3:0]  ecc_uncorrectable,
  output logic [7:0]       ecc_set,
  output logic [1:0][2:0]  ecc_way,
  output logic [1:0][5:0]  ecc_syndrome,
  output logic [1:0]       ecc_last_uncorrectable,
  output logic             init_done
);

  typedef struct packed {
    logic        reject;
    logic [2:0]  opcode;
    logic [2:0]  agent;
    logic [3:0]  sectors;
    logic [11:0] txn;
    logic [7:0]  set;
    logic [23:0] tag;
  } request_t;

  // initialization
  logic       init_clk;
  logic [7:0] init_row;
  logic       init_write;
  logic       write_clear;

  // macro port
  request_t     issue;
  logic         issue_read;
  logic         array_read;
  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [127:0] tag_lo_rdata;
  logic [127:0] tag_hi_rdata;
  logic [127:0] pres_lo_rdata;
  logic [127:0] pres_hi_rdata;

  // read address at E2
  logic     e2_clk;
  logic     e2_valid;
  logic     e2_lookup;
  request_t e2_request;

  // raw row at E3
  logic             e3_clk;
  logic             tag_lo_capture_clk;
  logic             tag_hi_capture_clk;
  logic             pres_lo_capture_clk;
  logic             pres_hi_capture_clk;
  logic             e3_valid;
  logic             e3_lookup;
  request_t         e3_request;
  logic [3:0][30:0] e3_tag_lo;
  logic [3:0][30:0] e3_tag_hi;
  logic [3:0][29:0] e3_pres_lo;
  logic [3:0][29:0] e3_pres_hi;

  // correction and compare
  logic [7:0][24:0]     checked_tag_entry;
  logic [7:0][23:0]     checked_presence;
  logic [7:0]           checked_hit;
  logic [7:0][2:0]      checked_sharers;
  logic [1:0][7:0]      checked_single;
  logic [1:0][7:0]      checked_double;
  logic [1:0][7:0][5:0] checked_syndrome;

  // corrected row at E4
  logic             e4_clk;
  logic             e4_tag_clk;
  logic             e4_presence_clk;
  logic             e4_valid;
  logic             e4_lookup;
  request_t         e4_request;
  logic [7:0][24:0] e4_tag_entry;
  logic [7:0]       e4_hit;
  logic [7:0]       e4_tag_single;
  logic [7:0]       e4_tag_double;
  logic             e4_tag_single_any;
  logic             e4_tag_double_any;
  logic [7:0][5:0]  e4_tag_syndrome;
  logic [7:0][23:0] e4_presence;
  logic [7:0][2:0]  e4_sharers;
  logic [7:0]       e4_presence_single;
  logic [7:0]       e4_presence_double;
  logic             e4_presence_single_any;
  logic             e4_presence_double_any;
  logic [7:0][5:0]  e4_presence_syndrome;

  // update
  logic             update_lookup_read;
  logic             update_allocate;
  logic             update_write;
  logic [7:0]       update_fill;
  logic             update_drop_line;
  logic [1:0]       update_status;
  logic             update_victim_valid;
  logic [2:0]       update_way;
  logic [2:0]       update_sharers;
  logic [23:0]      update_others;
  logic [23:0]      update_victim_tag;
  logic [23:0]      update_victim_presence;
  logic             row_corrected;
  logic             row_uncorrectable;
  logic [1:0]       error_event;
  logic [1:0][3:0]  error_corrected;
  logic [1:0][3:0]  error_uncorrectable;
  logic [1:0][2:0]  error_way;
  logic [1:0][5:0]  error_syndrome;
  logic [1:0]       error_last_uncorrectable;

  // row, response and victim at E5
  logic             e5_row_clk;
  logic             response_clk;
  logic             victim_clk;
  logic             ecc_clk;
  logic             pointer_clk;
  logic             e5_write;
  logic [7:0]       e5_set;
  logic [1:0]       e5_opcode;
  logic [2:0]       e5_agent;
  logic [3:0]       e5_sectors;
  logic [23:0]      e5_tag;
  logic [7:0][24:0] e5_tag_entry;
  logic [7:0][23:0] e5_presence;
  logic [7:0]       e5_hit;
  logic [7:0]       e5_fill;
  logic             e5_drop_line;
  logic [2:0]       pointer;

  // write register at E6
  logic [7:0][24:0] merged_tag_entry;
  logic [7:0][23:0] merged_presence;
  logic             tag_lo_write_clk;
  logic             tag_hi_write_clk;
  logic             pres_lo_write_clk;
  logic             pres_hi_write_clk;
  logic             inject;
  logic [30:0]      flip_pattern;
  logic [30:0]      inject_flip;
  logic [7:0]       inject_tag_way;
  logic [7:0]       inject_presence_way;
  logic [7:0][30:0] encoded_tag;
  logic [7:0][29:0] encoded_presence;
  logic             e6_write;
  logic [7:0]       e6_set;
  logic [3:0][30:0] e6_tag_lo;
  logic [3:0][30:0] e6_tag_hi;
  logic [3:0][29:0] e6_pres_lo;
  logic [3:0][29:0] e6_pres_hi;

  // control flags
  always_ff @(posedge clk) begin
    if (reset) begin
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
      e5_write <= 1'b0;
      e6_write <= 1'b0;
      rsp_valid <= 1'b0;
      lookup_done <= 1'b0;
      victim_valid <= 1'b0;
      ecc_event <= 2'b00;
      inject_done <= 1'b0;
    end
    else begin
      e2_valid <= issue_read;
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
      e5_write <= update_write;
      e6_write <= e5_write;
      rsp_valid <= e4_valid;
      lookup_done <= update_lookup_read;
      victim_valid <= update_victim_valid;
      ecc_event <= error_event;
      inject_done <= inject;
    end
  end

  // initialization engine
  sf_clock_gate u_init_gate (
    .clk         (clk),
    .enable      (~init_done | reset),
    .test_enable (scan_en),
    .gated_clk   (init_clk)
  );

  // write_clear repeats the reset a cycle later for the write register, so that the register is cleared
  // from a flop beside the macros rather than from the far end of the reset tree. the reset lasts at
  // least two cycles and initialization writes only after it ends, so the register is clear by then.
  always_ff @(posedge init_clk) begin
    if (reset) begin
      init_row <= 8'd0;
      init_done <= 1'b0;
    end
    else begin
      init_row <= init_row + 8'd1;
      init_done <= init_row == 8'd255;
    end
    write_clear <= reset;
  end

  assign init_write = ~init_done & ~reset;

  // macro access
  assign issue = {issue_reject, issue_opcode, issue_agent, issue_sectors, issue_txn, issue_line[8:1], issue_line[32:9]};

  assign issue_read = read_slot & issue_valid;
  assign array_read = issue_read & ~issue_reject;
  assign macro_enable = init_write | e6_write | array_read;
  assign macro_write = init_write | e6_write;

  assign macro_address = !init_done ? init_row : (e6_write ? e6_set : issue.set);

  sf_sram u_tag_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_enable),
    .we      (macro_write),
    .addr    (macro_address),
    .wdata   ({4'd0, e6_tag_lo}),
    .rdata   (tag_lo_rdata)
  );

  sf_sram u_tag_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_enable),
    .we      (macro_write),
    .addr    (macro_address),
    .wdata   ({4'd0, e6_tag_hi}),
    .rdata   (tag_hi_rdata)
  );

  sf_sram u_pres_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_enable),
    .we      (macro_write),
    .addr    (macro_address),
    .wdata   ({8'd0, e6_pres_lo}),
    .rdata   (pres_lo_rdata)
  );

  sf_sram u_pres_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_enable),
    .we      (macro_write),
    .addr    (macro_address),
    .wdata   ({8'd0, e6_pres_hi}),
    .rdata   (pres_hi_rdata)
  );

  // E2 request
  sf_clock_gate u_e2_gate (
    .clk         (clk),
    .enable      (issue_read | reset),
    .test_enable (scan_en),
    .gated_clk   (e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    e2_request <= issue;
  end

  assign e2_lookup = e2_valid & ~e2_request.reject;

  // E3 request and capture
  sf_clock_gate u_e3_gate (
    .clk         (clk),
    .enable      (e2_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (e3_clk)
  );

  always_ff @(posedge e3_clk) begin
    e3_request <= e2_request;
  end

  assign e3_lookup = e3_valid & ~e3_request.reject;

  // rd_out goes straight into flip-flops beside the macros, because the read already takes
  // 240 ps of the cycle
  sf_clock_gate u_tag_lo_capture_gate (
    .clk         (clk),
    .enable      (e2_lookup | reset),
    .test_enable (scan_en),
    .gated_clk   (tag_lo_capture_clk)
  );

  sf_clock_gate u_tag_hi_capture_gate (
    .clk         (clk),
    .enable      (e2_lookup | reset),
    .test_enable (scan_en),
    .gated_clk   (tag_hi_capture_clk)
  );

  sf_clock_gate u_pres_lo_capture_gate (
    .clk         (clk),
    .enable      (e2_lookup | reset),
    .test_enable (scan_en),
    .gated_clk   (pres_lo_capture_clk)
  );

  sf_clock_gate u_pres_hi_capture_gate (
    .clk         (clk),
    .enable      (e2_lookup | reset),
    .test_enable (scan_en),
    .gated_clk   (pres_hi_capture_clk)
  );

  always_ff @(posedge tag_lo_capture_clk) begin
    e3_tag_lo <= tag_lo_rdata[123:0];
  end

  always_ff @(posedge tag_hi_capture_clk) begin
    e3_tag_hi <= tag_hi_rdata[123:0];
  end

  always_ff @(posedge pres_lo_capture_clk) begin
    e3_pres_lo <= pres_lo_rdata[119:0];
  end

  always_ff @(posedge pres_hi_capture_clk) begin
    e3_pres_hi <= pres_hi_rdata[119:0];
  end

  // E4 correction and compare
  sf_bank_correct u_correct (
    .tag_code      ({e3_tag_hi, e3_tag_lo}),
    .presence_code ({e3_pres_hi, e3_pres_lo}),
    .tag           (e3_request.tag),
    .tag_entry     (checked_tag_entry),
    .presence      (checked_presence),
    .hit           (checked_hit),
    .sharers       (checked_sharers),
    .single_error  (checked_single),
    .double_error  (checked_double),
    .syndrome      (checked_syndrome)
  );

  sf_clock_gate u_e4_gate (
    .clk         (clk),
    .enable      (e3_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (e4_clk)
  );

  sf_clock_gate u_e4_tag_gate (
    .clk         (clk),
    .enable      (e3_lookup | reset),
    .test_enable (scan_en),
    .gated_clk   (e4_tag_clk)
  );

  sf_clock_gate u_e4_presence_gate (
    .clk         (clk),
    .enable      (e3_lookup | reset),
    .test_enable (scan_en),
    .gated_clk   (e4_presence_clk)
  );

  always_ff @(posedge e4_clk) begin
    e4_request <= e3_request;
  end

  always_ff @(posedge e4_tag_clk) begin
    e4_tag_entry <= checked_tag_entry;
    e4_hit <= checked_hit;
    e4_tag_single <= checked_single[0];
    e4_tag_double <= checked_double[0];
    e4_tag_single_any <= |checked_single[0];
    e4_tag_double_any <= |checked_double[0];
    e4_tag_syndrome <= checked_syndrome[0];
  end

  always_ff @(posedge e4_presence_clk) begin
    e4_presence <= checked_presence;
    e4_sharers <= checked_sharers;
    e4_presence_single <= checked_single[1];
    e4_presence_double <= checked_double[1];
    e4_presence_single_any <= |checked_single[1];
    e4_presence_double_any <= |checked_double[1];
    e4_presence_syndrome <= checked_syndrome[1];
  end

  assign e4_lookup = e4_valid & ~e4_request.reject;

  // E5 victim choice and update
  // the row's error summaries are registered at E4, where the correction leaves time, because
  // they steer the write, the victim and the error records late in the E5 cycle
  assign row_corrected = e4_tag_single_any | e4_presence_single_any;
  assign row_uncorrectable = e4_tag_double_any | e4_presence_double_any;

  sf_bank_update u_update (
    .valid             (e4_valid),
    .reject            (e4_request.reject),
    .opcode            (e4_request.opcode[1:0]),
    .agent             (e4_request.agent),
    .sectors           (e4_request.sectors),
    .tag_entry         (e4_tag_entry),
    .presence          (e4_presence),
    .hit               (e4_hit),
    .sharers           (e4_sharers),
    .row_corrected     (row_corrected),
    .row_uncorrectable (row_uncorrectable),
    .way_disable       (way_disable),
    .pointer           (pointer),
    .lookup_read       (update_lookup_read),
    .allocate          (update_allocate),
    .write             (update_write),
    .fill              (update_fill),
    .drop_line         (update_drop_line),
    .status            (update_status),
    .victim_valid      (update_victim_valid),
    .way               (update_way),
    .sharer_count      (update_sharers),
    .others            (update_others),
    .victim_tag        (update_victim_tag),
    .victim_presence   (update_victim_presence)
  );

  sf_clock_gate u_e5_row_gate (
    .clk         (clk),
    .enable      (update_write | reset),
    .test_enable (scan_en),
    .gated_clk   (e5_row_clk)
  );

  always_ff @(posedge e5_row_clk) begin
    e5_set <= e4_request.set;
    e5_opcode <= e4_request.opcode[1:0];
    e5_agent <= e4_request.agent;
    e5_sectors <= e4_request.sectors;
    e5_tag <= e4_request.tag;
    e5_tag_entry <= e4_tag_entry;
    e5_presence <= e4_presence;
    e5_hit <= e4_hit;
    e5_fill <= update_fill;
    e5_drop_line <= update_drop_line;
  end

  sf_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (update_allocate | reset),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (reset) begin
      pointer <= 3'd0;
    end
    else begin
      pointer <= pointer + 3'd1;
    end
  end

  // response register
  sf_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (e4_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_data <= {
      e4_request.txn,
      e4_request.opcode,
      update_status,
      update_victim_valid,
      update_way,
      update_sharers,
      update_others
    };
  end

  // victim for the back-invalidation queue
  sf_clock_gate u_victim_gate (
    .clk         (clk),
    .enable      (update_victim_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (victim_clk)
  );

  always_ff @(posedge victim_clk) begin
    victim_line <= {update_victim_tag, e4_request.set, 1'(BANK)};
    victim_presence <= update_victim_presence;
  end

  // ecc events
  sf_bank_ecc u_tag_ecc (
    .single_error       (e4_tag_single),
    .double_error       (e4_tag_double),
    .double_any         (e4_tag_double_any),
    .syndrome           (e4_tag_syndrome),
    .corrected          (error_corrected[0]),
    .uncorrectable      (error_uncorrectable[0]),
    .way                (error_way[0]),
    .last_syndrome      (error_syndrome[0]),
    .last_uncorrectable (error_last_uncorrectable[0])
  );

  sf_bank_ecc u_presence_ecc (
    .single_error       (e4_presence_single),
    .double_error       (e4_presence_double),
    .double_any         (e4_presence_double_any),
    .syndrome           (e4_presence_syndrome),
    .corrected          (error_corrected[1]),
    .uncorrectable      (error_uncorrectable[1]),
    .way                (error_way[1]),
    .last_syndrome      (error_syndrome[1]),
    .last_uncorrectable (error_last_uncorrectable[1])
  );

  assign error_event[0] = e4_lookup & (e4_tag_double_any | e4_tag_single_any);
  assign error_event[1] = e4_lookup & (e4_presence_double_any | e4_presence_single_any);

  sf_clock_gate u_ecc_gate (
    .clk         (clk),
    .enable      (|error_event | reset),
    .test_enable (scan_en),
    .gated_clk   (ecc_clk)
  );

  always_ff @(posedge ecc_clk) begin
    ecc_set <= e4_request.set;
    ecc_corrected <= error_corrected;
    ecc_uncorrectable <= error_uncorrectable;
    ecc_way <= error_way;
    ecc_syndrome <= error_syndrome;
    ecc_last_uncorrectable <= error_last_uncorrectable;
  end

  // E6 merge, encode and inject
  sf_bank_merge u_merge (
    .opcode        (e5_opcode),
    .agent         (e5_agent),
    .sectors       (e5_sectors),
    .tag           (e5_tag),
    .tag_entry     (e5_tag_entry),
    .presence      (e5_presence),
    .hit           (e5_hit),
    .fill          (e5_fill),
    .drop_line     (e5_drop_line),
    .new_tag_entry (merged_tag_entry),
    .new_presence  (merged_presence)
  );

  // injection pattern
  // decoded into local flops a cycle ahead, so that the register block's fields do not reach the
  // 496 entry bits through the E5-E6 path; sf_regs holds the armed bit back for that cycle
  for (genvar i = 0; i < 31; i++) begin : g_flip
    assign flip_pattern[i] = (inject_bit_a == 5'(i)) | (inject_double & (inject_bit_b == 5'(i)));
  end

  always_ff @(posedge clk) begin
    inject_flip <= flip_pattern;
    for (int w = 0; w < 8; w++) begin
      inject_tag_way[w] <= ~inject_array & (inject_way == 3'(w));
      inject_presence_way[w] <= inject_array & (inject_way == 3'(w));
    end
  end

  assign inject = e5_write & inject_armed;

  sf_bank_encode u_encode (
    .tag_entry           (merged_tag_entry),
    .presence            (merged_presence),
    .inject              (inject),
    .inject_flip         (inject_flip),
    .inject_tag_way      (inject_tag_way),
    .inject_presence_way (inject_presence_way),
    .tag_code            (encoded_tag),
    .presence_code       (encoded_presence)
  );

  sf_clock_gate u_tag_lo_write_gate (
    .clk         (clk),
    .enable      (e5_write | write_clear),
    .test_enable (scan_en),
    .gated_clk   (tag_lo_write_clk)
  );

  sf_clock_gate u_tag_hi_write_gate (
    .clk         (clk),
    .enable      (e5_write | write_clear),
    .test_enable (scan_en),
    .gated_clk   (tag_hi_write_clk)
  );

  sf_clock_gate u_pres_lo_write_gate (
    .clk         (clk),
    .enable      (e5_write | write_clear),
    .test_enable (scan_en),
    .gated_clk   (pres_lo_write_clk)
  );

  sf_clock_gate u_pres_hi_write_gate (
    .clk         (clk),
    .enable      (e5_write | write_clear),
    .test_enable (scan_en),
    .gated_clk   (pres_hi_write_clk)
  );

  // write_clear clears the write register, and initialization writes its zero rows, which hold
  // invalid entries with correct check bits
  always_ff @(posedge tag_lo_write_clk) begin
    if (write_clear) begin
      e6_set <= 8'd0;
      e6_tag_lo <= '0;
    end
    else begin
      e6_set <= e5_set;
      e6_tag_lo <= encoded_tag[3:0];
    end
  end

  always_ff @(posedge tag_hi_write_clk) begin
    if (write_clear) begin
      e6_tag_hi <= '0;
    end
    else begin
      e6_tag_hi <= encoded_tag[7:4];
    end
  end

  always_ff @(posedge pres_lo_write_clk) begin
    if (write_clear) begin
      e6_pres_lo <= '0;
    end
    else begin
      e6_pres_lo <= encoded_presence[3:0];
    end
  end

  always_ff @(posedge pres_hi_write_clk) begin
    if (write_clear) begin
      e6_pres_hi <= '0;
    end
    else begin
      e6_pres_hi <= encoded_presence[7:4];
    end
  end

  // busy sets
  // the ingress decides in the cycle before a read edge, when only the requests read at the two
  // previous read edges are in flight, in E2 and E4. a request that matches neither may be loaded into
  // the issue register, since its read then comes no earlier than E8 of each, after its write at E7.
  assign busy_valid[0] = e2_lookup;
  assign busy_set[0] = e2_request.set;
  assign busy_valid[1] = e4_lookup;
  assign busy_set[1] = e4_request.set;

  // the sets that enter E2 and E4 at the coming edge, when their stages load
  assign next_busy_set[0] = issue.set;
  assign next_busy_set[1] = e3_request.set;

endmodule
