module sf_slice #(
  parameter int BIQ_DEPTH = 28
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic [2:0]  slice_id,
  input  logic        hn_req_valid,
  output logic        hn_req_ready,
  input  logic [63:0] hn_req_data,
  output logic        hn_rsp_valid,
  output logic [47:0] hn_rsp_data,
  output logic        prb_tx_valid,
  output logic [63:0] prb_tx_data,
  input  logic        prb_tx_credit,
  input  logic        prb_rx_valid,
  input  logic [63:0] prb_rx_data,
  output logic        prb_rx_credit,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  // the chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic                  core_reset_n;
  logic                  reset;
  logic                  init_done;

  // ingress and conflict tracker
  logic [1:0]            read_slot;
  logic                  arrival_valid;
  logic                  arrival_bank;
  logic [7:0]            arrival_set;
  logic [32:0]           match_line;
  logic                  arrival_ordered;
  logic                  arrival_reserve;
  logic                  arrival_eligible;
  logic [1:0][7:0]       queue_valid;
  logic [1:0][7:0][31:0] queue_line;
  logic [1:0][7:0]       queue_ordered;
  logic [1:0][7:0]       queue_reserve;
  logic [1:0][7:0]       arrival_slot;
  logic [1:0][7:0]       eligible;
  logic                  arrival_free;
  logic                  reserve_queued;
  logic                  reserve_arrival;
  logic [1:0]            issue_valid;
  logic [1:0][2:0]       issue_opcode;
  logic [1:0][2:0]       issue_agent;
  logic [1:0][3:0]       issue_sectors;
  logic [1:0][11:0]      issue_txn;
  logic [1:0][32:0]      issue_line;
  logic [1:0]            issue_reject;

  // banks
  logic [1:0][1:0]       busy_valid;
  logic [1:0][1:0][7:0]  busy_set;
  logic [1:0][1:0][7:0]  next_busy_set;
  logic [1:0]            rsp_valid;
  logic [1:0][47:0]      rsp_data;
  logic [1:0]            lookup_done;
  logic [1:0]            victim_valid;
  logic [1:0][32:0]      victim_line;
  logic [1:0][23:0]      victim_presence;
  logic [1:0]            bank_init_done;
  logic [1:0]            inject_done;
  logic [1:0][1:0]       ecc_event;
  logic [1:0][1:0][3:0]  ecc_corrected;
  logic [1:0][1:0][3:0]  ecc_uncorrectable;
  logic [1:0][7:0]       ecc_set;
  logic [1:0][1:0][2:0]  ecc_way;
  logic [1:0][1:0][5:0]  ecc_syndrome;
  logic [1:0][1:0]       ecc_last_uncorrectable;

  // back-invalidation queue and egress
  logic                  biq_set_match;
  logic                  biq_match;
  logic [4:0]            biq_match_index;
  logic [4:0]            insert_index;
  logic                  reserve_ok;
  logic                  retire_valid;
  logic [4:0]            retire_index;
  logic                  probe_take;
  logic                  probe_valid;
  logic [2:0]            probe_agent;
  logic [4:0]            probe_index;
  logic [3:0]            probe_sectors;
  logic [32:0]           probe_line;
  logic                  probe_ready;
  logic                  ack_valid;
  logic [5:0]            ack_agent_select;
  logic [BIQ_DEPTH-1:0]  ack_entry_select;
  logic [4:0]            ack_index;
  logic                  ack_hit;
  logic                  ack_dropped;
  logic [7:0]            biq_occupancy;

  // register port
  logic                  cfg_req_level;
  logic                  cfg_fwd_write;
  logic [15:0]           cfg_fwd_addr;
  logic [31:0]           cfg_fwd_wdata;
  logic                  core_ack_level;
  logic [31:0]           core_rdata;
  logic [1:0][7:0]       way_disable;
  logic [1:0]            inject_armed;
  logic                  inject_array;
  logic [2:0]            inject_way;
  logic [4:0]            inject_bit_a;
  logic [4:0]            inject_bit_b;
  logic                  inject_double;

  // core reset
  sf_sync u_reset_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_reset_n)
  );

  assign reset = ~core_reset_n;
  assign init_done = &bank_init_done;

  // ingress
  sf_ingress u_ingress (
    .clk              (clk_core),
    .reset            (reset),
    .scan_en          (scan_en),
    .init_done        (init_done),
    .hn_req_valid     (hn_req_valid),
    .hn_req_ready     (hn_req_ready),
    .hn_req_data      (hn_req_data),
    .read_slot        (read_slot),
    .arrival_valid    (arrival_valid),
    .arrival_bank     (arrival_bank),
    .arrival_set      (arrival_set),
    .match_line       (match_line),
    .arrival_ordered  (arrival_ordered),
    .arrival_reserve  (arrival_reserve),
    .queue_valid      (queue_valid),
    .queue_line       (queue_line),
    .queue_ordered    (queue_ordered),
    .queue_reserve    (queue_reserve),
    .arrival_slot     (arrival_slot),
    .eligible         (eligible),
    .arrival_eligible (arrival_eligible),
    .arrival_free     (arrival_free),
    .reserve_queued   (reserve_queued),
    .reserve_arrival  (reserve_arrival),
    .issue_valid      (issue_valid),
    .issue_opcode     (issue_opcode),
    .issue_agent      (issue_agent),
    .issue_sectors    (issue_sectors),
    .issue_txn        (issue_txn),
    .issue_line       (issue_line),
    .issue_reject     (issue_reject)
  );

  // conflict tracker
  sf_conflict u_conflict (
    .clk              (clk_core),
    .reset            (reset),
    .scan_en          (scan_en),
    .arrival_valid    (arrival_valid),
    .arrival_bank     (arrival_bank),
    .arrival_set      (arrival_set),
    .arrival_ordered  (arrival_ordered),
    .arrival_reserve  (arrival_reserve),
    .queue_valid      (queue_valid),
    .queue_line       (queue_line),
    .queue_ordered    (queue_ordered),
    .queue_reserve    (queue_reserve),
    .arrival_slot     (arrival_slot),
    .busy_valid       (busy_valid),
    .busy_set         (busy_set),
    .next_busy_set    (next_busy_set),
    .biq_set_match    (biq_set_match),
    .biq_match        (biq_match),
    .biq_match_index  (biq_match_index),
    .victim_valid     (victim_valid),
    .victim_line      ({victim_line[1][32:1], victim_line[0][32:1]}),
    .insert_index     (insert_index),
    .retire_valid     (retire_valid),
    .retire_index     (retire_index),
    .reserve_ok       (reserve_ok),
    .eligible         (eligible),
    .arrival_free     (arrival_free),
    .arrival_eligible (arrival_eligible)
  );

  // bank pipelines
  sf_bank #(
    .BANK (0)
  ) u_bank0 (
    .clk                    (clk_core),
    .reset                  (reset),
    .scan_en                (scan_en),
    .read_slot              (read_slot[0]),
    .issue_valid            (issue_valid[0]),
    .issue_opcode           (issue_opcode[0]),
    .issue_agent            (issue_agent[0]),
    .issue_sectors          (issue_sectors[0]),
    .issue_txn              (issue_txn[0]),
    .issue_line             (issue_line[0]),
    .issue_reject           (issue_reject[0]),
    .way_disable            (way_disable[0]),
    .inject_armed           (inject_armed[0]),
    .inject_array           (inject_array),
    .inject_way             (inject_way),
    .inject_bit_a           (inject_bit_a),
    .inject_bit_b           (inject_bit_b),
    .inject_double          (inject_double),
    .inject_done            (inject_done[0]),
    .busy_valid             (busy_valid[0]),
    .busy_set               (busy_set[0]),
    .next_busy_set          (next_busy_set[0]),
    .rsp_valid              (rsp_valid[0]),
    .rsp_data               (rsp_data[0]),
    .lookup_done            (lookup_done[0]),
    .victim_valid           (victim_valid[0]),
    .victim_line            (victim_line[0]),
    .victim_presence        (victim_presence[0]),
    .ecc_event              (ecc_event[0]),
    .ecc_corrected          (ecc_corrected[0]),
    .ecc_uncorrectable      (ecc_uncorrectable[0]),
    .ecc_set                (ecc_set[0]),
    .ecc_way                (ecc_way[0]),
    .ecc_syndrome           (ecc_syndrome[0]),
    .ecc_last_uncorrectable (ecc_last_uncorrectable[0]),
    .init_done              (bank_init_done[0])
  );

  sf_bank #(
    .BANK (1)
  ) u_bank1 (
    .clk                    (clk_core),
    .reset                  (reset),
    .scan_en                (scan_en),
    .read_slot              (read_slot[1]),
    .issue_valid            (issue_valid[1]),
    .issue_opcode           (issue_opcode[1]),
    .issue_agent            (issue_agent[1]),
    .issue_sectors          (issue_sectors[1]),
    .issue_txn              (issue_txn[1]),
    .issue_line             (issue_line[1]),
    .issue_reject           (issue_reject[1]),
    .way_disable            (way_disable[1]),
    .inject_armed           (inject_armed[1]),
    .inject_array           (inject_array),
    .inject_way             (inject_way),
    .inject_bit_a           (inject_bit_a),
    .inject_bit_b           (inject_bit_b),
    .inject_double          (inject_double),
    .inject_done            (inject_done[1]),
    .busy_valid             (busy_valid[1]),
    .busy_set               (busy_set[1]),
    .next_busy_set          (next_busy_set[1]),
    .rsp_valid              (rsp_valid[1]),
    .rsp_data               (rsp_data[1]),
    .lookup_done            (lookup_done[1]),
    .victim_valid           (victim_valid[1]),
    .victim_line            (victim_line[1]),
    .victim_presence        (victim_presence[1]),
    .ecc_event              (ecc_event[1]),
    .ecc_corrected          (ecc_corrected[1]),
    .ecc_uncorrectable      (ecc_uncorrectable[1]),
    .ecc_set                (ecc_set[1]),
    .ecc_way                (ecc_way[1]),
    .ecc_syndrome           (ecc_syndrome[1]),
    .ecc_last_uncorrectable (ecc_last_uncorrectable[1]),
    .init_done              (bank_init_done[1])
  );

  // back-invalidation queue
  sf_biq #(
    .DEPTH (BIQ_DEPTH)
  ) u_biq (
    .clk             (clk_core),
    .reset           (reset),
    .scan_en         (scan_en),
    .reserve_queued  (reserve_queued),
    .reserve_arrival (reserve_arrival),
    .lookup_done     (lookup_done),
    .victim_valid    (victim_valid),
    .victim_line     (victim_line),
    .victim_presence (victim_presence),
    .arrival_line    (match_line),
    .set_match       (biq_set_match),
    .match           (biq_match),
    .match_index     (biq_match_index),
    .insert_index    (insert_index),
    .reserve_ok      (reserve_ok),
    .retire_valid    (retire_valid),
    .retire_index    (retire_index),
    .probe_take      (probe_take),
    .probe_valid     (probe_valid),
    .probe_agent     (probe_agent),
    .probe_index     (probe_index),
    .probe_sectors   (probe_sectors),
    .probe_line      (probe_line),
    .probe_ready     (probe_ready),
    .ack_valid       (ack_valid),
    .ack_agent_select (ack_agent_select),
    .ack_entry_select (ack_entry_select),
    .ack_index       (ack_index),
    .ack_hit         (ack_hit),
    .occupancy       (biq_occupancy)
  );

  // egress
  sf_egress #(
    .DEPTH (BIQ_DEPTH)
  ) u_egress (
    .clk           (clk_core),
    .reset         (reset),
    .scan_en       (scan_en),
    .init_done     (init_done),
    .slice_id      (slice_id),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .hn_rsp_valid  (hn_rsp_valid),
    .hn_rsp_data   (hn_rsp_data),
    .probe_take    (probe_take),
    .probe_valid   (probe_valid),
    .probe_agent   (probe_agent),
    .probe_index   (probe_index),
    .probe_sectors (probe_sectors),
    .probe_line    (probe_line),
    .probe_ready   (probe_ready),
    .prb_tx_valid  (prb_tx_valid),
    .prb_tx_data   (prb_tx_data),
    .prb_tx_credit (prb_tx_credit),
    .prb_rx_valid  (prb_rx_valid),
    .prb_rx_data   (prb_rx_data),
    .prb_rx_credit (prb_rx_credit),
    .ack_valid     (ack_valid),
    .ack_agent_select (ack_agent_select),
    .ack_entry_select (ack_entry_select),
    .ack_index     (ack_index),
    .ack_hit       (ack_hit),
    .ack_dropped   (ack_dropped)
  );

  // registers
  sf_regs #(
    .BIQ_DEPTH (BIQ_DEPTH)
  ) u_regs (
    .clk                    (clk_core),
    .reset                  (reset),
    .scan_en                (scan_en),
    .slice_id               (slice_id),
    .cfg_req_level          (cfg_req_level),
    .cfg_fwd_write          (cfg_fwd_write),
    .cfg_fwd_addr           (cfg_fwd_addr),
    .cfg_fwd_wdata          (cfg_fwd_wdata),
    .core_ack_level         (core_ack_level),
    .core_rdata             (core_rdata),
    .init_done              (init_done),
    .biq_occupancy          (biq_occupancy),
    .ack_dropped            (ack_dropped),
    .inject_done            (inject_done),
    .ecc_event              (ecc_event),
    .ecc_corrected          (ecc_corrected),
    .ecc_uncorrectable      (ecc_uncorrectable),
    .ecc_set                (ecc_set),
    .ecc_way                (ecc_way),
    .ecc_syndrome           (ecc_syndrome),
    .ecc_last_uncorrectable (ecc_last_uncorrectable),
    .way_disable            (way_disable),
    .inject_armed           (inject_armed),
    .inject_array           (inject_array),
    .inject_way             (inject_way),
    .inject_bit_a           (inject_bit_a),
    .inject_bit_b           (inject_bit_b),
    .inject_double          (inject_double)
  );

  sf_cfg_port u_cfg_port (
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (rst_cfg_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .cfg_req_level  (cfg_req_level),
    .cfg_fwd_write  (cfg_fwd_write),
    .cfg_fwd_addr   (cfg_fwd_addr),
    .cfg_fwd_wdata  (cfg_fwd_wdata),
    .core_ack_level (core_ack_level),
    .core_rdata     (core_rdata)
  );

  assign scan_out = '0;

endmodule
