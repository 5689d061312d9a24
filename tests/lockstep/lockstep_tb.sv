`timescale 1ns / 1fs

module lockstep_tb;

  localparam int DEPTH = 28;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;

  localparam logic [15:0] WAY_DISABLE0 = 16'h0004;
  localparam logic [15:0] STATUS = 16'h000C;
  localparam logic [15:0] ERR_INJECT = 16'h0010;
  localparam logic [15:0] ECC_COUNT = 16'h0020;
  localparam logic [15:0] BIQ_LEVEL = 16'h0040;
  localparam logic [15:0] ACK_DROPPED = 16'h0044;

  typedef struct packed {
    logic        hn_req_ready;
    logic        hn_rsp_valid;
    logic [47:0] hn_rsp_data;
    logic        prb_tx_valid;
    logic [63:0] prb_tx_data;
    logic        prb_rx_credit;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;
    logic [7:0]  scan_out;
  } outputs_t;

  typedef struct {
    logic [63:0] flit;
    longint      due;
  } probe_t;

  // run settings
  longint cycles = 300000;
  int seed = 1;
  real core_period_ns = 0.9375;
  real cfg_period_ns = 10.0;
  real cfg_phase_ns = 0.0;

  // inputs shared by both slices
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic [2:0]  slice_id = 3'd0;
  logic        hn_req_valid = 1'b0;
  logic [63:0] hn_req_data = '0;
  logic        prb_tx_credit = 1'b0;
  logic        prb_rx_valid = 1'b0;
  logic [63:0] prb_rx_data = '0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

  outputs_t base;
  outputs_t changed;

  old_sf_slice #(
    .BIQ_DEPTH (DEPTH)
  ) u_base (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .slice_id      (slice_id),
    .hn_req_valid  (hn_req_valid),
    .hn_req_ready  (base.hn_req_ready),
    .hn_req_data   (hn_req_data),
    .hn_rsp_valid  (base.hn_rsp_valid),
    .hn_rsp_data   (base.hn_rsp_data),
    .prb_tx_valid  (base.prb_tx_valid),
    .prb_tx_data   (base.prb_tx_data),
    .prb_tx_credit (prb_tx_credit),
    .prb_rx_valid  (prb_rx_valid),
    .prb_rx_data   (prb_rx_data),
    .prb_rx_credit (base.prb_rx_credit),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (base.cfg_ack),
    .cfg_rdata     (base.cfg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (base.scan_out)
  );

  sf_slice #(
    .BIQ_DEPTH (DEPTH)
  ) u_changed (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .slice_id      (slice_id),
    .hn_req_valid  (hn_req_valid),
    .hn_req_ready  (changed.hn_req_ready),
    .hn_req_data   (hn_req_data),
    .hn_rsp_valid  (changed.hn_rsp_valid),
    .hn_rsp_data   (changed.hn_rsp_data),
    .prb_tx_valid  (changed.prb_tx_valid),
    .prb_tx_data   (changed.prb_tx_data),
    .prb_tx_credit (prb_tx_credit),
    .prb_rx_valid  (prb_rx_valid),
    .prb_rx_data   (prb_rx_data),
    .prb_rx_credit (changed.prb_rx_credit),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (changed.cfg_ack),
    .cfg_rdata     (changed.cfg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (changed.scan_out)
  );

  // random numbers
  longint unsigned random_state;

  function automatic int unsigned next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[40:9];
  endfunction

  function automatic int below(int limit);
    return int'(next() % 32'($unsigned(limit)));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // the two copies start from unrelated states, so the ports are compared from the end of the first reset on
  bit comparing = 0;

  // figures
  longint core_edges = 0;
  longint cfg_edges = 0;
  longint accepted = 0;
  longint responses = 0;
  longint status_count [4] = '{0, 0, 0, 0};
  longint victims = 0;
  longint probes = 0;
  longint acks = 0;
  longint bogus_acks = 0;
  longint credits_returned = 0;
  longint reads = 0;
  longint writes = 0;
  longint inject_writes = 0;
  longint refused_writes = 0;
  longint core_resets = 0;
  longint minimum_core_resets = 0;
  longint cfg_resets = 0;
  longint cfg_resets_in_transfer = 0;
  longint both_resets = 0;
  longint scan_episodes = 0;
  longint full_queue_reads = 0;
  int     high_water = 0;
  int     phases = 0;
  longint mismatch_edges = 0;
  longint stop_at = -1;

  // traffic phase
  int          offer_rate;
  int          read_shared;
  int          read_unique;
  int          malformed;
  int          set_count;
  int          tag_count;
  logic [7:0]  set_base;
  logic [23:0] tag_base;
  bit          uniform;
  int          credit_rate;
  int          delay_min;
  int          delay_span;
  int          bogus_rate;
  longint      phase_end = 0;

  function automatic void new_phase();
    int rates [5] = '{100, 95, 70, 35, 10};
    int credit_rates [5] = '{100, 100, 85, 40, 3};
    int delay_mins [4] = '{1, 2, 6, 20};
    int delay_spans [4] = '{3, 10, 30, 70};
    int pick;
    phases++;
    offer_rate = rates[below(5)];
    read_shared = 25 + below(40);
    read_unique = below(30);
    malformed = chance(50) ? below(5) : 0;
    uniform = chance(20);
    set_count = chance(50) ? 1 + below(4) : 4 + below(40);
    tag_count = 9 + below(24);
    set_base = 8'(below(256));
    tag_base = 24'(next());
    credit_rate = credit_rates[below(5)];
    pick = below(4);
    delay_min = delay_mins[pick];
    delay_span = delay_spans[pick];
    bogus_rate = chance(30) ? below(6) : 0;
    phase_end = core_edges + 1000 + longint'(below(9000));
  endfunction

  function automatic logic [63:0] new_request();
    logic [2:0]  opcode;
    logic [2:0]  agent;
    logic [3:0]  sectors;
    logic [8:0]  reserved;
    logic [7:0]  set;
    logic [23:0] tag;
    int          roll = below(100);
    opcode = roll < read_shared ? 3'd0 : (roll < read_shared + read_unique ? 3'd1 : 3'd2);
    agent = 3'(below(6));
    sectors = 4'(1 + below(15));
    reserved = '0;
    if (uniform) begin
      set = 8'(next());
      tag = 24'(next());
    end else begin
      set = set_base + 8'(3 * below(set_count));
      tag = tag_base + 24'(below(tag_count));
    end
    if (chance(malformed)) begin
      case (below(4))
        0: opcode = 3'(3 + below(5));
        1: agent = 3'(6 + below(2));
        2: sectors = 4'd0;
        default: reserved = 9'(1 << below(9));
      endcase
    end
    return {opcode, agent, sectors, 12'(next()), reserved, tag, set, 1'(below(2))};
  endfunction

  // home node
  // a request stays offered until it is taken, and the fabric reset withdraws it
  always @(posedge clk_core) begin
    core_edges++;
    if (core_edges >= phase_end) begin
      new_phase();
    end
    if (!rst_core_n) begin
      hn_req_valid <= 1'b0;
      hn_req_data <= {next(), next()};
    end else begin
      if (hn_req_valid && changed.hn_req_ready) begin
        accepted++;
      end
      if (!hn_req_valid || changed.hn_req_ready) begin
        if (chance(offer_rate)) begin
          hn_req_valid <= 1'b1;
          hn_req_data <= new_request();
        end else begin
          hn_req_valid <= 1'b0;
          hn_req_data <= {next(), next()};
        end
      end
    end
    if (changed.hn_rsp_valid) begin
      responses++;
      status_count[changed.hn_rsp_data[32:31]]++;
      victims += longint'(changed.hn_rsp_data[30]);
    end
  end

  // probe network and agents
  // probes wait in the network's buffer for their agent's acknowledgment, which returns against a credit
  probe_t pending [$];
  int     probe_slots;
  int     probe_credits_owed = 0;
  int     ack_credits = 0;
  bit     credits_started = 0;

  function automatic void fabric_reset();
    hn_req_valid = 1'b0;
    prb_tx_credit = 1'b0;
    prb_rx_valid = 1'b0;
    pending.delete();
    probe_credits_owed = probe_slots;
    ack_credits = 0;
    credits_started = 0;
  endfunction

  function automatic logic [63:0] bogus_ack();
    logic [63:0] flit = {3'(below(6)), slice_id, 5'(below(DEPTH)), 53'd0};
    case (below(4))
      0: flit[60:58] = slice_id ^ 3'(1 + below(7));
      1: flit[63:61] = 3'(6 + below(2));
      2: flit[57:53] = 5'(DEPTH + below(32 - DEPTH));
      default: flit[below(53)] = 1'b1;
    endcase
    return flit;
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      prb_tx_credit <= 1'b0;
      prb_rx_valid <= 1'b0;
    end else begin
      if (changed.prb_rx_credit) begin
        ack_credits++;
        credits_started = 1;
      end
      if (changed.prb_tx_valid) begin
        probe_t probe;
        probe.flit = changed.prb_tx_data;
        probe.due = core_edges + 64'(delay_min) + 64'(below(delay_span));
        pending.push_back(probe);
        probe_credits_owed++;
        probes++;
      end

      if (credits_started && probe_credits_owed > 0 && chance(credit_rate)) begin
        prb_tx_credit <= 1'b1;
        probe_credits_owed--;
        credits_returned++;
      end else begin
        prb_tx_credit <= 1'b0;
      end

      prb_rx_valid <= 1'b0;
      prb_rx_data <= {next(), next()};
      if (ack_credits > 0) begin
        int ready_at;
        ready_at = -1;
        for (int i = 0; i < pending.size(); i++) begin
          if (pending[i].due <= core_edges) begin
            ready_at = i;
            break;
          end
        end
        if (chance(bogus_rate)) begin
          prb_rx_valid <= 1'b1;
          prb_rx_data <= bogus_ack();
          ack_credits--;
          bogus_acks++;
        end else if (ready_at >= 0) begin
          prb_rx_valid <= 1'b1;
          prb_rx_data <= {pending[ready_at].flit[63:53], 53'd0};
          pending.delete(ready_at);
          ack_credits--;
          acks++;
        end
      end
    end
  end

  // register requester
  typedef enum logic [1:0] {CFG_IDLE, CFG_WAIT_ACK, CFG_WAIT_LOW} cfg_state_t;

  cfg_state_t  cfg_state = CFG_IDLE;
  int          cfg_gap = 0;
  bit          cfg_reading;
  logic [15:0] cfg_reading_address;

  function automatic void cfg_junk();
    cfg_write = 1'(below(2));
    cfg_addr = 16'(next());
    cfg_wdata = next();
  endfunction

  function automatic void cfg_start();
    logic [15:0] mapped [18] = '{16'h00, 16'h04, 16'h08, 16'h0C, 16'h10, 16'h20, 16'h24, 16'h28, 16'h2C,
                                 16'h30, 16'h34, 16'h38, 16'h3C, 16'h40, 16'h44, 16'h14, 16'h48, 16'h1FC};
    int roll = below(100);
    cfg_wdata = next();
    cfg_write = 1'b1;
    if (roll < 40) begin
      cfg_write = 1'b0;
      cfg_addr = chance(30) ? BIQ_LEVEL : mapped[below(18)];
    end else if (roll < 55) begin
      cfg_addr = WAY_DISABLE0 + 16'(4 * below(2));
      if (chance(4)) begin
        cfg_wdata[7:0] = 8'hFF;
        refused_writes++;
      end else if (chance(50)) begin
        cfg_wdata[7:0] = 8'h00;
      end else begin
        cfg_wdata[7:0] = 8'(1 << below(8)) | (chance(40) ? 8'(1 << below(8)) : 8'h00);
      end
    end else if (roll < 67) begin
      cfg_addr = ERR_INJECT;
      cfg_wdata[0] = chance(90);
      cfg_wdata[15:11] = chance(50) ? cfg_wdata[10:6] : cfg_wdata[15:11];
      inject_writes++;
    end else if (roll < 77) begin
      cfg_addr = STATUS;
    end else if (roll < 87) begin
      cfg_addr = ECC_COUNT + 16'(4 * below(8));
    end else if (roll < 92) begin
      cfg_addr = BIQ_LEVEL;
    end else if (roll < 96) begin
      cfg_addr = ACK_DROPPED;
    end else begin
      cfg_addr = 16'(next()) | 16'h0100;
    end
    cfg_reading = !cfg_write;
    cfg_reading_address = cfg_addr;
    cfg_req = 1'b1;
  endfunction

  always @(negedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_req = 1'b0;
      cfg_junk();
      cfg_state = CFG_IDLE;
      cfg_gap = below(3);
    end else begin
      case (cfg_state)
        CFG_IDLE: begin
          if (cfg_gap > 0) begin
            cfg_gap--;
            cfg_junk();
          end else begin
            cfg_start();
            cfg_state = CFG_WAIT_ACK;
          end
        end
        CFG_WAIT_ACK: begin
          if (changed.cfg_ack) begin
            if (cfg_reading) begin
              reads++;
              if (cfg_reading_address == BIQ_LEVEL) begin
                high_water = int'(changed.cfg_rdata[15:8]) > high_water ? int'(changed.cfg_rdata[15:8]) : high_water;
                full_queue_reads += longint'(changed.cfg_rdata[7:0] == 8'(DEPTH));
              end
            end else begin
              writes++;
            end
            cfg_req = 1'b0;
            cfg_state = CFG_WAIT_LOW;
          end
        end
        default: begin
          if (!changed.cfg_ack) begin
            cfg_state = CFG_IDLE;
            cfg_gap = chance(70) ? below(3) : below(20);
          end else begin
            cfg_junk();
          end
        end
      endcase
    end
  end

  // resets
  // rst_core_n falls at a fraction of a cycle changed an edge and rises at the same fraction changed its last edge,
  // so a reset of length cycles lasts exactly that long; the fabric resets with it
  bit cfg_resetting = 0;

  task automatic core_reset(int length);
    real fraction = 0.05 + 0.9 * real'(below(1000)) / 1000.0;
    @(posedge clk_core);
    #(core_period_ns * fraction);
    rst_core_n = 1'b0;
    fabric_reset();
    core_resets++;
    minimum_core_resets += longint'(length == CORE_RESET_CYCLES);
    repeat (length) @(posedge clk_core);
    #(core_period_ns * fraction);
    rst_core_n = 1'b1;
  endtask

  task automatic cfg_reset(int length);
    real fraction = 0.05 + 0.9 * real'(below(1000)) / 1000.0;
    wait (!cfg_resetting);
    cfg_resetting = 1;
    @(posedge clk_cfg);
    #(cfg_period_ns * fraction);
    rst_cfg_n = 1'b0;
    cfg_resets++;
    cfg_resets_in_transfer += longint'(cfg_state != CFG_IDLE);
    repeat (length) @(posedge clk_cfg);
    #(cfg_period_ns * fraction);
    rst_cfg_n = 1'b1;
    cfg_resetting = 0;
  endtask

  // scan shift with traffic running scrambles the state, and both resets at their minimum lengths must then
  // bring the two copies back to the same port behaviour
  task automatic scan_episode();
    comparing = 0;
    scan_episodes++;
    @(negedge clk_core);
    scan_en = 1'b1;
    repeat (20 + below(200)) begin
      @(negedge clk_core);
      scan_in = 8'(next());
    end
    scan_en = 1'b0;
    fork
      core_reset(CORE_RESET_CYCLES);
      cfg_reset(CFG_RESET_CYCLES);
    join
    comparing = 1;
  endtask

  function automatic int core_length();
    return chance(50) ? CORE_RESET_CYCLES : CORE_RESET_CYCLES + 1 + below(12);
  endfunction

  function automatic int cfg_length();
    return chance(50) ? CFG_RESET_CYCLES : CFG_RESET_CYCLES + 1 + below(3);
  endfunction

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'd1_000_003);
    void'(next());

    // clk_cfg is up to 0.5% off 100 MHz, so that its edges sweep every offset from the clk_core edges
    cfg_period_ns = 10.0 * (1.0 + real'(below(2001) - 1000) * 5.0e-6);
    void'($value$plusargs("cfg_period_ns=%f", cfg_period_ns));
    cfg_phase_ns = cfg_period_ns * real'(below(1000)) / 1000.0;
    slice_id = 3'(below(8));
    probe_slots = 4 + below(13);
    fabric_reset();
    new_phase();
    $display("lockstep: seed %0d, %0d clk_core cycles of %0.4f ns, clk_cfg %0.4f ns from %0.3f ns, slice %0d, %0d probe slots",
             seed, cycles, core_period_ns, cfg_period_ns, cfg_phase_ns, slice_id, probe_slots);

    // clocks
    fork
      forever begin
        #(core_period_ns / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(cfg_phase_ns);
        forever begin
          #(cfg_period_ns / 2.0);
          clk_cfg = ~clk_cfg;
        end
      end
    join_none
  end

  initial begin : core_resets_process
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #(0.5 * core_period_ns);
        rst_core_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
        #(0.3 * cfg_period_ns);
        rst_cfg_n = 1'b1;
      end
    join
    comparing = 1;
    forever begin
      repeat (3000 + below(30000)) @(posedge clk_core);
      case (below(7))
        0, 1: core_reset(core_length());
        2, 3: begin
          fork
            core_reset(core_length());
            begin
              repeat (below(12)) @(posedge clk_core);
              cfg_reset(cfg_length());
            end
          join
          both_resets++;
        end
        4, 5: begin
          // core reset while an access is waiting, so that the port holds it through initialization
          wait (cfg_state == CFG_WAIT_ACK);
          core_reset(core_length());
        end
        default: scan_episode();
      endcase
    end
  end

  initial begin : cfg_resets_process
    repeat (20) @(posedge clk_cfg);
    forever begin
      repeat (100 + below(2000)) @(posedge clk_cfg);
      if (chance(60)) begin
        // within a transfer, at a random edge of it
        wait (cfg_state != CFG_IDLE);
        repeat (below(4)) @(posedge clk_cfg);
      end
      cfg_reset(cfg_length());
    end
  end

  // comparison
  function automatic void report_port(string name, logic [63:0] base_value, logic [63:0] changed_value);
    if (base_value !== changed_value) begin
      $display("lockstep:   %-14s base %h changed %h", name, base_value, changed_value);
    end
  endfunction

  function automatic void compare(string clock);
    outputs_t base_ports = base;
    outputs_t changed_ports = changed;
    if (!comparing || base_ports === changed_ports) begin
      return;
    end
    mismatch_edges++;
    if (mismatch_edges <= 5) begin
      $display("lockstep: MISMATCH at %0.3f ns, %s edge, clk_core edge %0d, clk_cfg edge %0d, rst_core_n %b rst_cfg_n %b",
               $realtime, clock, core_edges, cfg_edges, rst_core_n, rst_cfg_n);
      report_port("hn_req_ready", 64'(base_ports.hn_req_ready), 64'(changed_ports.hn_req_ready));
      report_port("hn_rsp_valid", 64'(base_ports.hn_rsp_valid), 64'(changed_ports.hn_rsp_valid));
      report_port("hn_rsp_data", 64'(base_ports.hn_rsp_data), 64'(changed_ports.hn_rsp_data));
      report_port("prb_tx_valid", 64'(base_ports.prb_tx_valid), 64'(changed_ports.prb_tx_valid));
      report_port("prb_tx_data", base_ports.prb_tx_data, changed_ports.prb_tx_data);
      report_port("prb_rx_credit", 64'(base_ports.prb_rx_credit), 64'(changed_ports.prb_rx_credit));
      report_port("cfg_ack", 64'(base_ports.cfg_ack), 64'(changed_ports.cfg_ack));
      report_port("cfg_rdata", 64'(base_ports.cfg_rdata), 64'(changed_ports.cfg_rdata));
      report_port("scan_out", 64'(base_ports.scan_out), 64'(changed_ports.scan_out));
    end
    if (stop_at < 0) begin
      stop_at = core_edges + 20;
    end
  endfunction

  always @(posedge clk_core) begin
    compare("clk_core");
    if (core_edges >= cycles || (stop_at >= 0 && core_edges >= stop_at)) begin
      finish_run();
    end
  end

  always @(posedge clk_cfg) begin
    cfg_edges++;
    compare("clk_cfg");
  end

  // cases that the restructured logic handles a cycle ahead, counted inside the base copy, whose names are fixed
  longint retire_and_load = 0;
  longint load_into_retired = 0;
  longint held_by_stage = 0;

  always @(posedge clk_core) begin
    if (comparing && rst_core_n) begin
      retire_and_load += longint'(u_base.u_biq.insert && u_base.u_biq.retire_any);
      load_into_retired += longint'(u_base.u_biq.insert && u_base.u_biq.retire_valid
                                    && u_base.u_biq.insert_index == u_base.u_biq.retire_index);
      held_by_stage += longint'((u_base.u_ingress.decide[0] && |(u_base.u_conflict.g_bank[0].busy & u_base.queue_valid[0]))
                                || (u_base.u_ingress.decide[1] && |(u_base.u_conflict.g_bank[1].busy & u_base.queue_valid[1])));
    end
  end

  // a run that leaves a case out fails, so that a weak stimulus cannot pass
  int coverage_missed = 0;

  function automatic void require(bit met, string what);
    if (!met) begin
      $display("lockstep: COVERAGE MISS %s", what);
      coverage_missed++;
    end
  endfunction

  function automatic void finish_run();
    $display("lockstep: %0d clk_core edges, %0d clk_cfg edges, %0d traffic phases", core_edges, cfg_edges, phases);
    $display("lockstep: %0d requests accepted, %0d responses (hit %0d, miss %0d, untracked %0d, rejected %0d), %0d victims queued",
             accepted, responses, status_count[0], status_count[1], status_count[2], status_count[3], victims);
    $display("lockstep: %0d probes, %0d acknowledgments, %0d malformed or foreign acknowledgments, %0d probe credits",
             probes, acks, bogus_acks, credits_returned);
    $display("lockstep: %0d register reads, %0d writes (%0d ERR_INJECT, %0d refused way disables offered)",
             reads, writes, inject_writes, refused_writes);
    $display("lockstep: %0d core resets (%0d of 8 cycles), %0d cfg resets (%0d during a transfer), %0d together, %0d after scan shift",
             core_resets, minimum_core_resets, cfg_resets, cfg_resets_in_transfer, both_resets, scan_episodes);
    $display("lockstep: BIQ_LEVEL high-water mark %0d, %0d reads of a full queue", high_water, full_queue_reads);
    $display("lockstep: %0d edges with a retirement and a load, %0d loads into the entry retired at the edge before, %0d decisions with a queued set busy in E2 or E4",
             retire_and_load, load_into_retired, held_by_stage);
    if (stop_at < 0) begin
      require(responses > cycles / 4, "responses under a quarter of the cycles");
      require(status_count[0] > 0 && status_count[1] > 0 && status_count[2] > 0 && status_count[3] > 0,
              "a response status");
      require(victims > 1000 && acks > 1000, "victims and acknowledgments");
      require(bogus_acks > 0, "dropped acknowledgments");
      require(high_water == DEPTH, "a full queue");
      require(retire_and_load > 0 && load_into_retired > 0 && held_by_stage > 0, "a case of the restructured logic");
      require(reads > 100 && writes > 100 && inject_writes > 10, "register accesses");
      require(minimum_core_resets > 0 && cfg_resets_in_transfer > 0 && both_resets > 0 && scan_episodes > 0, "resets");
    end
    $display("lockstep: %0d mismatching edges", mismatch_edges);
    if (mismatch_edges == 0 && coverage_missed == 0) begin
      $display("LOCKSTEP PASS");
    end else begin
      $display("LOCKSTEP FAIL");
    end
    $finish;
  endfunction

endmodule
