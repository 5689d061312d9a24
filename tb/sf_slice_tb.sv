module sf_slice_tb;

  import sf_bench_pkg::*;
  import sf_ref_pkg::*;
  import sf_agents_pkg::*;
  import sf_network_pkg::*;
  import sf_scoreboard_pkg::*;

  localparam logic [15:0] SLICE_INFO = 16'h0000;
  localparam logic [15:0] WAY_DISABLE0 = 16'h0004;
  localparam logic [15:0] WAY_DISABLE1 = 16'h0008;
  localparam logic [15:0] STATUS = 16'h000C;
  localparam logic [15:0] ERR_INJECT = 16'h0010;
  localparam logic [15:0] ECC_COUNT = 16'h0020;
  localparam logic [15:0] ECC_LAST = 16'h0030;
  localparam logic [15:0] BIQ_LEVEL = 16'h0040;
  localparam logic [15:0] ACK_DROPPED = 16'h0044;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int INIT_LOW = 256;
  localparam int INIT_HIGH = 270;

  // outputs are judged from the fourth edge after a reset is asserted, because two synchronizer stages and the
  // output register come first
  localparam int RESET_ACTED_EDGES = 4;

  typedef struct {
    int rate;
    int queue_limit;
    bit uniform;
    bit alternate;
    int phase;
    int bank;
    int set_base;
    int set_count;
    int set_stride;
    int tag_base;
    int tag_count;
    int read_shared;
    int read_unique;
    int evict;
    int malformed;
    int second_read;
  } traffic_t;

  typedef struct {
    request_t request;
    bit from_agent;
  } offer_t;

  real period_ns = 1.0;
  real cfg_period_ns = 10.0;
  real cfg_phase_ns = 0.0;
  int seed = 1;
  string test_name = "smoke";

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic [2:0] slice_id = 3'd0;
  logic hn_req_valid = 1'b0;
  logic [63:0] hn_req_data = '0;
  logic hn_req_ready;
  logic hn_rsp_valid;
  logic [47:0] hn_rsp_data;
  logic prb_tx_valid;
  logic [63:0] prb_tx_data;
  logic prb_tx_credit = 1'b0;
  logic prb_rx_valid = 1'b0;
  logic [63:0] prb_rx_data = '0;
  logic prb_rx_credit;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  sf_slice dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .slice_id(slice_id),
    .hn_req_valid(hn_req_valid),
    .hn_req_ready(hn_req_ready),
    .hn_req_data(hn_req_data),
    .hn_rsp_valid(hn_rsp_valid),
    .hn_rsp_data(hn_rsp_data),
    .prb_tx_valid(prb_tx_valid),
    .prb_tx_data(prb_tx_data),
    .prb_tx_credit(prb_tx_credit),
    .prb_rx_valid(prb_rx_valid),
    .prb_rx_data(prb_rx_data),
    .prb_rx_credit(prb_rx_credit),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  sf_random random;
  sf_ref_model model;
  sf_agents agents;
  sf_network network;
  sf_scoreboard scoreboard;

  offer_t offers [$];
  offer_t driven_offer;
  ack_t driven_ack;
  int next_tid = 0;
  traffic_t traffic;
  bit traffic_on = 0;
  int age_limit = 2000;
  bit junk_inputs = 0;

  event core_edge_done;
  realtime core_edge_time = 0;
  realtime core_period_seen = 0;
  int reset_edges = 0;
  int release_edges = 0;
  bit core_ready = 0;
  bit init_reported = 0;

  realtime core_reset_start = 0;
  realtime core_reset_end = 0;
  int cfg_epoch = 0;
  bit cfg_busy = 0;
  bit cfg_checking = 0;
  int cfg_reset_edges = 0;
  int longest_transfer = 0;
  realtime acknowledged_at = 0;

  int depth = 24;
  int dropped_expected = 0;
  longint unsigned accepted_in_phase [2] = '{0, 0};
  logic [31:0] expected_way_disable [2] = '{32'h0, 32'h0};
  logic [31:0] expected_inject = 32'h0;
  int syndrome_seen [2][32];
  int sweep_reader [WAYS];
  longint unsigned last_probe_cycle = 0;
  flit_t last_probe_flit;

  // clocks and run control

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    tracing = $test$plusargs("trace");
    void'($value$plusargs("trace_line=%h", traced_line));
    random = new(longint'(seed));
    model = new();
    agents = new(random);
    network = new(random);
    scoreboard = new(model, agents);
    slice_id = 3'(random.below(8));
    agents.slice_id = int'(slice_id);
    scoreboard.slice_id = int'(slice_id);
    cfg_period_ns = 10.0 + 0.001 * real'(random.below(40));
    cfg_phase_ns = 0.1 + 0.001 * real'(random.below(9000));
    // A whole ratio of the two periods holds the clocks' phase still, and a register write could then never be
    // aligned clear of the clk_core edges. The register clock is moved 4 ps off such a ratio.
    if (whole_ratio(cfg_period_ns, period_ns)) begin
      cfg_period_ns += 0.004;
    end
    for (int array = 0; array < 2; array++) begin
      for (int position = 0; position < 32; position++) begin
        syndrome_seen[array][position] = -1;
      end
    end
    traffic = default_traffic();
    $display("NOTE run %s seed %0d slice_id %0d clk_core %0.4f ns clk_cfg %0.3f ns phase %0.3f ns", test_name, seed,
             slice_id, period_ns, cfg_period_ns, cfg_phase_ns);
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(cfg_phase_ns);
        forever #(cfg_period_ns / 2.0) clk_cfg = ~clk_cfg;
      end
      core_loop();
      cfg_monitor();
      watchdog();
      // The ecc test runs in a process of its own, since Verilator builds each process as one function with
      // every task inlined, and the bench then compiles in half the time.
      if (test_name == "ecc") begin
        test_ecc();
        end_run();
      end
      if (test_name != "ecc") begin
        run_test();
      end
    join_none
  end

  // a phase drift of under 2 ps for each clk_cfg cycle counts as a whole ratio
  function automatic bit whole_ratio(real slow_period, real fast_period);
    real drift = slow_period - fast_period * $floor(slow_period / fast_period + 0.5);
    return drift < 0.002 && drift > -0.002;
  endfunction

  task automatic watchdog();
    repeat (400_000) @(posedge clk_core);
    fail("watchdog", $sformatf("run %s still going after %0d clk_core cycles", test_name, cycle));
    finish_bench();
  endtask

  function automatic void finish_bench();
    $display("NOTE outcomes hit %0d miss %0d untracked %0d rejected %0d victims %0d probes %0d acks %0d retired %0d",
             scoreboard.status_count[STATUS_HIT], scoreboard.status_count[STATUS_MISS],
             scoreboard.status_count[STATUS_UNTRACKED], scoreboard.status_count[STATUS_REJECTED],
             scoreboard.reads_with_victim, scoreboard.probes, scoreboard.acks, scoreboard.retired);
    $display("NOTE fills %0d invalidations %0d probes held for a fill %0d probes during a read %0d peak queue %0d",
             agents.fills, agents.invalidations_sent, agents.probes_held_for_fill, agents.probes_during_read,
             scoreboard.peak_queue);
    $display("NOTE reads sent with a fill of the line on the way %0d, probes held for a fill with a read unanswered %0d",
             agents.reads_behind_fill, agents.probes_with_held_read);
    $display("NOTE largest latency %0d", scoreboard.largest_latency);
    $display("NOTE %0d clk_core cycles, longest register transfer %0d clk_cfg cycles", cycle, longest_transfer);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed, first %s", failures, first_failure);
      $error("run %s failed", test_name);
    end
    $finish;
  endfunction

  // inputs change at the falling edge and outputs are sampled at the rising one, so that no clock-gated register
  // sees an input change on its own edge

  task automatic core_loop();
    forever begin
      @(posedge clk_core);
      core_period_seen = $realtime - core_edge_time;
      core_edge_time = $realtime;
      cycle++;
      core_edge();
      -> core_edge_done;
      if (stop_requested) begin
        finish_bench();
      end
      @(negedge clk_core);
      core_drive();
    end
  endtask

  function automatic void quiet_outputs(string phase);
    if (hn_rsp_valid) begin
      fail("quiet_response", $sformatf("hn_rsp_valid high %s", phase));
    end
    if (prb_tx_valid) begin
      fail("quiet_probe", $sformatf("prb_tx_valid high %s", phase));
    end
    if (prb_rx_credit) begin
      fail("quiet_credit", $sformatf("prb_rx_credit high %s", phase));
    end
  endfunction

  // The SDC's false paths from slice_id and into the scan ports hold only while the strap is constant and the
  // scan pins rest in functional operation, so every edge checks both.
  function automatic void static_pins();
    if (slice_id != 3'(scoreboard.slice_id)) begin
      fail("static_slice_id", $sformatf("slice_id changed to %0d from %0d", slice_id, scoreboard.slice_id));
    end
    if (scan_en !== 1'b0 || scan_in !== '0) begin
      fail("static_scan", $sformatf("scan_en %b scan_in %b in functional operation", scan_en, scan_in));
    end
  endfunction

  function automatic void core_edge();
    static_pins();
    if (!rst_core_n) begin
      reset_edges++;
      if (reset_edges >= RESET_ACTED_EDGES) begin
        if (hn_req_ready) begin
          fail("reset_ready", "hn_req_ready high while rst_core_n is asserted");
        end
        quiet_outputs("while rst_core_n is asserted");
      end
      return;
    end

    if (!core_ready) begin
      release_edges++;
      if (!hn_req_ready) begin
        quiet_outputs("during initialization");
        if (release_edges > INIT_HIGH && !init_reported) begin
          fail("init_length", $sformatf("hn_req_ready still low %0d cycles after rst_core_n rose", release_edges));
          init_reported = 1;
        end
        plan_drive();
        return;
      end
      core_ready = 1;
      if (release_edges < INIT_LOW || (release_edges > INIT_HIGH && !init_reported)) begin
        fail("init_length", $sformatf("hn_req_ready rose %0d cycles after rst_core_n rose, expected %0d to %0d",
                                      release_edges, INIT_LOW, INIT_HIGH));
      end
    end

    if (hn_req_valid && hn_req_ready) begin
      offer_t taken = offers.pop_front();
      if (taken.request != driven_offer.request) begin
        fail("bench_offer", "request queue changed under a driven request");
      end
      scoreboard.accept(driven_offer.request, driven_offer.from_agent, cycle);
      accepted_in_phase[(cycle + longint'(bank_of(driven_offer.request.line))) % 2]++;
    end
    if (hn_rsp_valid) begin
      scoreboard.response(hn_rsp_data, cycle);
    end
    if (prb_tx_valid) begin
      last_probe_cycle = cycle;
      last_probe_flit = flit_t'(prb_tx_data);
      network.probe_seen(cycle);
      scoreboard.probe(flit_t'(prb_tx_data), cycle);
    end
    if (prb_tx_credit) begin
      network.credit_seen();
    end
    if (prb_rx_valid) begin
      network.ack_seen();
      scoreboard.ack_delivered(driven_ack, cycle);
    end
    if (prb_rx_credit) begin
      network.rx_credit_pulse(cycle);
    end

    agents.step(cycle);
    while (agents.touched.size() != 0) begin
      scoreboard.check_line(agents.touched.pop_front(), "fill or invalidation");
    end
    while (agents.acks.size() != 0) begin
      network.add(agents.acks.pop_front());
    end
    scoreboard.match_strays(cycle, 0);
    if (cycle % 256 == 0) begin
      scoreboard.check_age(cycle, age_limit);
    end
    if (cycle % 4096 == 0) begin
      scoreboard.check_all("periodic sweep");
    end
    plan_drive();
  endfunction

  function automatic void plan_drive();
    if (traffic_on && offers.size() < traffic.queue_limit && random.chance(traffic.rate)) begin
      generate_request();
    end
    network.plan(cycle);
  endfunction

  function automatic void core_drive();
    if (!rst_core_n) begin
      hn_req_valid = junk_inputs ? 1'(random.below(2)) : 1'b0;
      hn_req_data = {random.next()};
      prb_tx_credit = 1'b0;
      prb_rx_valid = 1'b0;
      prb_rx_data = '0;
      return;
    end
    hn_req_valid = offers.size() != 0;
    if (offers.size() != 0) begin
      driven_offer = offers[0];
      hn_req_data = offers[0].request;
    end
    prb_tx_credit = network.next_credit;
    prb_rx_valid = network.next_ack_valid;
    driven_ack = network.next_ack;
    prb_rx_data = network.next_ack_valid ? 64'(network.next_ack.flit) : 64'h0;
    network.next_credit = 0;
    network.next_ack_valid = 0;
  endfunction

  // home node requests

  function automatic traffic_t default_traffic();
    traffic_t profile;
    profile.rate = 60;
    profile.queue_limit = 2;
    profile.uniform = 0;
    profile.alternate = 0;
    profile.phase = 0;
    profile.bank = -1;
    profile.set_base = 3;
    profile.set_count = 12;
    profile.set_stride = 19;
    profile.tag_base = 16'h0a00;
    profile.tag_count = 14;
    profile.read_shared = 40;
    profile.read_unique = 20;
    profile.evict = 30;
    profile.malformed = 4;
    profile.second_read = 0;
    return profile;
  endfunction

  function automatic logic [32:0] pick_line();
    int bank;
    int set;
    logic [23:0] tag;
    // the bank follows the parity of the edge that the request is first offered at, so that the stream keeps its
    // phase against the banks' read slots
    if (traffic.alternate) begin
      bank = int'((cycle + 1 + longint'(traffic.phase)) % 2);
    end else if (traffic.bank >= 0) begin
      bank = traffic.bank;
    end else begin
      bank = random.below(2);
    end
    if (traffic.uniform) begin
      set = random.below(SETS);
      tag = 24'(random.next());
    end else begin
      set = (traffic.set_base + random.below(traffic.set_count) * traffic.set_stride) % SETS;
      tag = 24'(traffic.tag_base + random.below(traffic.tag_count));
    end
    return make_line(tag, set, bank);
  endfunction

  function automatic request_t make_request(logic [2:0] opcode, int agent, logic [3:0] sectors, logic [32:0] line);
    request_t request;
    request.opcode = opcode;
    request.agent = 3'(agent);
    request.sectors = sectors;
    request.tid = 12'(scoreboard.claim_tid(next_tid));
    request.reserved = '0;
    request.line = line;
    return request;
  endfunction

  function automatic void offer(request_t request, bit from_agent);
    offer_t entry;
    entry.request = request;
    entry.from_agent = from_agent;
    offers.push_back(entry);
  endfunction

  function automatic bit send_read(int agent, logic [32:0] line, logic [3:0] sectors, bit exclusive);
    if (!agents.can_read(agent, line)) begin
      return 0;
    end
    agents.begin_read(agent, line);
    offer(make_request(exclusive ? OP_READ_UNIQUE : OP_READ_SHARED, agent, sectors, line), 1);
    return 1;
  endfunction

  function automatic bit send_eviction(int agent, logic [32:0] line, logic [3:0] sectors);
    if (!agents.can_evict(agent, line)) begin
      return 0;
    end
    agents.begin_eviction(agent, line, sectors);
    offer(make_request(OP_EVICT, agent, sectors, line), 1);
    return 1;
  endfunction

  function automatic void send_malformed(int kind);
    request_t request = make_request(3'(random.below(3)), random.below(AGENTS), random.sectors(),
                                     {random.next()});
    case (kind)
      0: request.opcode = 3'(random.range(3, 7));
      1: request.agent = 3'(random.range(6, 7));
      2: request.sectors = 4'b0;
      default: request.reserved = 9'(random.range(1, 511));
    endcase
    offer(request, 0);
  endfunction

  function automatic void generate_request();
    int total = traffic.read_shared + traffic.read_unique + traffic.evict + traffic.malformed;
    int pick = random.below(total);
    int agent = random.below(AGENTS);
    logic [32:0] line;
    if (pick >= traffic.read_shared + traffic.read_unique + traffic.evict) begin
      send_malformed(random.below(4));
      return;
    end
    line = pick_line();
    if (pick < traffic.read_shared + traffic.read_unique) begin
      logic [32:0] filling_line;
      if (traffic.second_read != 0 && random.chance(traffic.second_read) && agents.line_filling(agent, filling_line)) begin
        line = filling_line;
      end
      void'(send_read(agent, line, random.sectors(), pick >= traffic.read_shared));
    end else begin
      line_state_t entry = agents.state(agent, line);
      logic [3:0] sectors = random.sectors();
      if (entry.held != '0 && !random.chance(10)) begin
        sectors = entry.held & sectors;
        if (sectors == '0) begin
          sectors = entry.held;
        end
      end
      void'(send_eviction(agent, line, sectors));
    end
  endfunction

  // test steps wait on core_edge_done, so they always act after the core loop has handled the edge
  task automatic cycles(int count);
    repeat (count) @(core_edge_done);
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (!(rst_core_n && core_ready)) begin
      @(core_edge_done);
      waited++;
      if (waited > 2000) begin
        fail("init_length", "hn_req_ready never rose after rst_core_n");
        return;
      end
    end
  endtask

  task automatic drain(string where, int limit = 20000);
    int waited = 0;
    traffic_on = 0;
    while (!(offers.size() == 0 && scoreboard.quiet() && network.quiet())) begin
      @(core_edge_done);
      waited++;
      if (waited > limit) begin
        fail("drain_timeout", $sformatf("%s: %0d offers, %0d outstanding, %0d victims waiting, %0d acks queued",
                                        where, offers.size(), scoreboard.outstanding.size(), model.queue.size(),
                                        network.waiting.size()));
        note(agents.pending());
        foreach (scoreboard.outstanding[tid]) begin
          note($sformatf("outstanding %s accepted at %0d", describe(scoreboard.outstanding[tid].request),
                         scoreboard.outstanding[tid].accepted));
        end
        report_queue_registers();
        finish_bench();
      end
    end
    cycles(12);
  endtask

  task automatic report_queue_registers();
    logic [31:0] level;
    logic [31:0] dropped;
    cfg_read_register(BIQ_LEVEL, level);
    cfg_read_register(ACK_DROPPED, dropped);
    note($sformatf("BIQ_LEVEL %08h, ACK_DROPPED %08h (%0d dropped on purpose), %0d acknowledgments sent", level,
                   dropped, dropped_expected, network.acks_delivered));
  endtask

  task automatic run_requests(int count, string where);
    longint unsigned target = scoreboard.accepted + longint'(count);
    traffic_on = 1;
    while (scoreboard.accepted < target) begin
      @(core_edge_done);
    end
    drain(where);
  endtask

  // resets

  function automatic void fabric_reset();
    offers.delete();
    scoreboard.reset();
    network.reset();
    reset_edges = 0;
    release_edges = 0;
    core_ready = 0;
    init_reported = 0;
    dropped_expected = 0;
    expected_way_disable[0] = '0;
    expected_way_disable[1] = '0;
    expected_inject = '0;
    hn_req_valid = 1'b0;
    prb_tx_credit = 1'b0;
    prb_rx_valid = 1'b0;
  endfunction

  // rst_core_n falls at a random fraction of a clk_core cycle and rises at the same fraction of the cycle after the
  // last of its length rising edges, so that it lasts length cycles and spans length edges at any period
  task automatic core_reset(int length);
    real fraction = 0.05 + 0.9 * real'(random.below(1000)) / 1000.0;
    @(posedge clk_core);
    #(period_ns * fraction);
    rst_core_n = 1'b0;
    core_reset_start = $realtime;
    fabric_reset();
    repeat (length) @(posedge clk_core);
    #(period_ns * fraction);
    rst_core_n = 1'b1;
    core_reset_end = $realtime;
    if (core_reset_end - core_reset_start < real'(length) * core_period_seen - 1.0e-6) begin
      fail("bench_reset_length", $sformatf("rst_core_n was low for %0.4f ns, under %0d cycles of %0.4f ns",
                                           core_reset_end - core_reset_start, length, core_period_seen));
    end
  endtask

  function automatic void cfg_fields_junk();
    logic [15:0] addresses [3] = '{WAY_DISABLE0, WAY_DISABLE1, STATUS};
    cfg_req = 1'b0;
    cfg_write = 1'(random.below(2));
    cfg_addr = addresses[random.below(3)];
    cfg_wdata = 32'(random.next()) & 32'hFFFF_FF7E;
  endfunction

  task automatic cfg_reset_assert();
    rst_cfg_n = 1'b0;
    cfg_epoch++;
    cfg_busy = 0;
    cfg_fields_junk();
  endtask

  // assert and release in the first half of a clk_cfg cycle, so that an access can start at the next edge
  task automatic cfg_reset(int length);
    @(posedge clk_cfg);
    #(cfg_period_ns * (0.05 + 0.4 * real'(random.below(1000)) / 1000.0));
    cfg_reset_assert();
    repeat (length) begin
      @(negedge clk_cfg);
      cfg_fields_junk();
      @(posedge clk_cfg);
    end
    #(cfg_period_ns * (0.05 + 0.3 * real'(random.below(1000)) / 1000.0));
    rst_cfg_n = 1'b1;
  endtask

  task automatic initial_reset(bit minimum);
    int core_length = CORE_RESET_CYCLES + (minimum ? 0 : random.range(0, 8));
    int cfg_length = CFG_RESET_CYCLES + (minimum ? 0 : random.range(0, 2));
    junk_inputs = 1;
    fabric_reset();
    fork
      begin
        // low from time 0, so 0.8 of a cycle after the last edge gives core_length cycles and a third
        repeat (core_length) @(posedge clk_core);
        #(0.8 * period_ns);
        rst_core_n = 1'b1;
      end
      begin
        repeat (cfg_length) begin
          @(negedge clk_cfg);
          cfg_fields_junk();
          cfg_req = 1'(random.below(2));
          @(posedge clk_cfg);
        end
        @(negedge clk_cfg);
        cfg_req = 1'b0;
        #(cfg_period_ns * 0.2);
        rst_cfg_n = 1'b1;
      end
    join
    junk_inputs = 0;
    cfg_checking = 1;
    wait_ready();
  endtask

  // register port

  task automatic cfg_monitor();
    forever begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) begin
        cfg_reset_edges++;
        if (cfg_reset_edges >= RESET_ACTED_EDGES && cfg_ack) begin
          fail("cfg_ack_in_reset", $sformatf("cfg_ack high at the clk_cfg edge %0d after rst_cfg_n fell", cfg_reset_edges));
        end
      end else begin
        cfg_reset_edges = 0;
        if (cfg_checking && cfg_ack && !cfg_busy) begin
          fail("cfg_ack_spurious", "cfg_ack high with no access in progress");
        end
      end
    end
  endtask

  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    int epoch = cfg_epoch;
    int waited = 0;
    int edges = 0;
    completed = 0;
    read_data = '0;
    @(negedge clk_cfg);
    if (epoch != cfg_epoch || !rst_cfg_n) begin
      return;
    end
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    cfg_busy = 1;
    forever begin
      @(posedge clk_cfg);
      if (epoch != cfg_epoch) begin
        return;
      end
      edges++;
      if (cfg_ack) begin
        break;
      end
      if (++waited > 1000) begin
        fail("cfg_timeout", $sformatf("no cfg_ack for the access to %04h", address));
        finish_bench();
      end
    end
    read_data = cfg_rdata;
    acknowledged_at = $realtime;
    @(negedge clk_cfg);
    if (epoch != cfg_epoch) begin
      return;
    end
    cfg_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge clk_cfg);
      if (epoch != cfg_epoch) begin
        return;
      end
      edges++;
      if (!cfg_ack) begin
        break;
      end
      if (++waited > 1000) begin
        fail("cfg_timeout", $sformatf("cfg_ack stays high after the access to %04h", address));
        finish_bench();
      end
    end
    cfg_busy = 0;
    completed = 1;
    if (edges > longest_transfer) begin
      longest_transfer = edges;
    end
  endtask

  task automatic cfg_write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit completed;
    cfg_access(1'b1, address, data, ignored, completed);
    if (!completed) begin
      fail("cfg_aborted", $sformatf("write of %08h to %04h did not complete", data, address));
    end
  endtask

  task automatic cfg_read_register(logic [15:0] address, output logic [31:0] data);
    bit completed;
    cfg_access(1'b0, address, 32'h0, data, completed);
    if (!completed) begin
      fail("cfg_aborted", $sformatf("read of %04h did not complete", address));
    end
  endtask

  task automatic expect_register(string check, logic [15:0] address, logic [31:0] expected,
                                 logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    cfg_read_register(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail(check, $sformatf("register %04h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
    end
  endtask

  task automatic check_status(string check);
    expect_register(check, STATUS, model.status());
  endtask

  // a value stated by the test, which the model must give too
  task automatic expect_status(string check, logic [31:0] expected);
    if (model.status() != expected) begin
      fail("bench_status_model", $sformatf("%s: the model gives STATUS %08h, the test expects %08h", check,
                                           model.status(), expected));
    end
    expect_register(check, STATUS, expected);
  endtask

  task automatic write_status(logic [31:0] data);
    cfg_write_register(STATUS, data);
    model.clear_status(data);
  endtask

  function automatic logic [31:0] slice_info_value();
    return {15'b0, 1'b1, 3'b0, 5'(depth), 5'b0, slice_id};
  endfunction

  task automatic check_slice_info(string check);
    logic [31:0] data;
    cfg_read_register(SLICE_INFO, data);
    if (data[12:8] < 5'd16 || data[12:8] > 5'd28) begin
      fail(check, $sformatf("SLICE_INFO %08h gives BIQ_DEPTH %0d, outside 16 to 28", data, data[12:8]));
    end else begin
      depth = int'(data[12:8]);
      scoreboard.depth = depth;
    end
    if (data != slice_info_value()) begin
      fail(check, $sformatf("SLICE_INFO reads %08h, expected %08h", data, slice_info_value()));
    end
  endtask

  task automatic write_way_disable(int bank, logic [31:0] data);
    cfg_write_register(bank == 0 ? WAY_DISABLE0 : WAY_DISABLE1, data);
    if (data[7:0] != 8'hFF) begin
      expected_way_disable[bank] = {24'b0, data[7:0]};
      model.set_disabled(bank, data[7:0]);
    end else begin
      model.refuse_way_disable();
    end
  endtask

  task automatic check_ecc_registers(string check);
    for (int b = 0; b < BANKS; b++) begin
      for (int array = 0; array < 2; array++) begin
        ecc_record_t record = model.ecc[b][array];
        logic [15:0] offset = 16'(4 * (2 * b + array));
        logic [31:0] data;
        cfg_read_register(ECC_COUNT + offset, data);
        if (data != {16'(record.uncorrectable), 16'(record.corrected)}) begin
          fail(check, $sformatf("ECC_COUNT bank %0d array %0d reads %08h, expected %0d uncorrectable %0d corrected",
                                b, array, data, record.uncorrectable, record.corrected));
        end
        check_ecc_last(check, b, array);
      end
    end
    check_status(check);
  endtask

  task automatic check_ecc_last(string check, int bank, int array);
    ecc_record_t record = model.ecc[bank][array];
    logic [31:0] data;
    cfg_read_register(ECC_LAST + 16'(4 * (2 * bank + array)), data);
    if (data[31] != record.last_valid || (record.last_valid && data[17] != record.last_uncorrectable)) begin
      fail(check, $sformatf("ECC_LAST bank %0d array %0d reads %08h, expected valid %0d uncorrectable %0d",
                            bank, array, data, record.last_valid, record.last_uncorrectable));
    end else if (record.last_valid && !record.last_ambiguous &&
                 (data[7:0] != 8'(record.last_set) || data[10:8] != 3'(record.last_way) ||
                  data[16:11] != record.last_syndrome)) begin
      fail(check, $sformatf("ECC_LAST bank %0d array %0d reads %08h, expected set %0d way %0d syndrome %02h", bank,
                            array, data, record.last_set, record.last_way, record.last_syndrome));
    end
    if (record.last_valid && data[16:11] == '0) begin
      fail(check, $sformatf("ECC_LAST bank %0d array %0d reads %08h with a zero syndrome", bank, array, data));
    end
    if (!record.last_valid && data != '0) begin
      fail(check, $sformatf("ECC_LAST bank %0d array %0d reads %08h with no error recorded", bank, array, data));
    end
  endtask

  task automatic begin_run(bit minimum_reset = 0);
    initial_reset(minimum_reset);
    check_slice_info("slice_info");
  endtask

  task automatic end_run();
    logic [31:0] data;
    drain("end of run");
    cycles(20);
    if (network.rx_pulses - network.acks_delivered != ACK_BUFFER) begin
      fail("rx_credit_final", $sformatf("%0d acknowledgment credits outstanding at rest, expected %0d",
                                        network.rx_pulses - network.acks_delivered, ACK_BUFFER));
    end
    cfg_read_register(BIQ_LEVEL, data);
    if (data[7:0] != 8'd0) begin
      fail("biq_level_idle", $sformatf("BIQ_LEVEL reads %08h with every victim acknowledged", data));
    end
    expect_register("ack_dropped", ACK_DROPPED, 32'(dropped_expected));
    check_ecc_registers("ecc_registers");
    scoreboard.check_all("end of run");
    finish_bench();
  endtask

  // tests

  task automatic run_test();
    case (test_name)
      "smoke": test_smoke();
      "random_mix": test_random_mix();
      "workload": test_throughput(1);
      "random_addr": test_throughput(0);
      "idle_latency": test_idle_latency();
      "same_set": test_same_set();
      "biq_full": test_biq_full();
      "way_disable": test_way_disable();
      "regs": test_regs();
      "resets": test_resets();
      "reset_cfg_xfer": test_reset_cfg_xfer();
      default: begin
        fail("bench_test", $sformatf("unknown test %s", test_name));
        finish_bench();
      end
    endcase
    end_run();
  endtask

  // until the agent has nothing outstanding on the line
  task automatic wait_line_idle(int agent, logic [32:0] line);
    while (!agents.can_evict(agent, line)) begin
      @(core_edge_done);
    end
  endtask

  task automatic directed_read(int agent, logic [32:0] line, logic [3:0] sectors, bit exclusive);
    wait_line_idle(agent, line);
    void'(send_read(agent, line, sectors, exclusive));
    drain("directed read");
  endtask

  task automatic directed_eviction(int agent, logic [32:0] line, logic [3:0] sectors);
    wait_line_idle(agent, line);
    void'(send_eviction(agent, line, sectors));
    drain("directed eviction");
  endtask

  task automatic expect_last(string check, logic [1:0] status, logic [23:0] presence);
    if (scoreboard.last_response.status != status || scoreboard.last_response.presence != presence) begin
      fail(check, $sformatf("model gives %s for %s", describe_response(scoreboard.last_response),
                            describe(scoreboard.last_request)));
    end
  endtask

  task automatic test_smoke();
    logic [32:0] line = make_line(24'h00_0123, 5, 0);
    begin_run();

    directed_read(0, line, 4'b0011, 0);
    expect_last("smoke_miss", STATUS_MISS, 24'h0);
    directed_read(1, line, 4'b0110, 0);
    expect_last("smoke_hit_shared", STATUS_HIT, 24'h000002);
    directed_read(2, line, 4'b0001, 1);
    expect_last("smoke_hit_unique", STATUS_HIT, 24'h000001);
    directed_eviction(1, line, 4'b0110);
    expect_last("smoke_eviction_hit", STATUS_HIT, 24'h000002);
    directed_eviction(0, line, 4'b0010);
    directed_eviction(2, line, 4'b0001);
    expect_last("smoke_eviction_last", STATUS_HIT, 24'h0);
    directed_eviction(3, line, 4'b1000);
    expect_last("smoke_eviction_miss", STATUS_MISS, 24'h0);
    for (int kind = 0; kind < 4; kind++) begin
      send_malformed(kind);
    end
    drain("malformed requests");

    run_requests(1500, "smoke traffic");
  endtask

  task automatic test_random_mix();
    begin_run();
    agents.round_trip_low = 1;
    agents.round_trip_high = 40;
    agents.fill_delay_low = 1;
    agents.fill_delay_high = 12;
    network.credit_return_low = 1;
    network.credit_return_high = 12;
    network.ack_credit_delay = 3;
    for (int phase = 0; phase < 4; phase++) begin
      traffic = default_traffic();
      traffic.rate = 30 + 20 * phase;
      traffic.queue_limit = 1 + phase;
      traffic.set_count = 4 + 8 * phase;
      traffic.tag_count = 10 + 2 * phase;
      traffic.malformed = 6;
      traffic.second_read = 20;
      run_requests(1200, "random mix");
    end
  endtask

  typedef struct {
    real rate;
    real latency;
    int phase;
    real in_phase;
  } window_t;

  // acceptance phase counts (edge plus bank) modulo 2, and the mean latency of the responses in the window
  task automatic measure_window(int length, output window_t result);
    longint unsigned start_count = scoreboard.accepted;
    longint unsigned start_cycle = cycle;
    longint unsigned start_responses = scoreboard.responses;
    longint unsigned start_latency = scoreboard.latency_total;
    longint unsigned start_phase [2] = accepted_in_phase;
    longint unsigned in_phase [2];
    cycles(length);
    in_phase[0] = accepted_in_phase[0] - start_phase[0];
    in_phase[1] = accepted_in_phase[1] - start_phase[1];
    result.rate = real'(scoreboard.accepted - start_count) / real'(cycle - start_cycle);
    result.latency = real'(scoreboard.latency_total - start_latency) / real'(scoreboard.responses - start_responses);
    result.phase = in_phase[1] > in_phase[0] ? 1 : 0;
    result.in_phase = real'(in_phase[result.phase]) / real'(in_phase[0] + in_phase[1]);
  endtask

  // workload and random_addr
  task automatic test_throughput(bit alternate);
    int window = 4000;
    window_t measured [2];
    int idle_latency [2];
    begin_run();
    agents.round_trip_low = depth - 8;
    agents.round_trip_high = depth - 8;
    agents.fill_delay_low = 4;
    agents.fill_delay_high = 4;
    // the eight-cycle credit loop counts the pulse's own cycle, so a credit is spent seven edges after its pulse;
    // the slice needs one more edge to return it, and eight credits then cover one acknowledgment per cycle
    network.ack_credit_delay = 7;
    network.credit_return_low = 1;
    network.credit_return_high = 1;
    traffic = default_traffic();
    traffic.rate = 100;
    traffic.queue_limit = alternate ? 1 : 2;
    traffic.uniform = 1;
    traffic.alternate = alternate;
    traffic.read_shared = 70;
    traffic.read_unique = 30;
    traffic.evict = 0;
    traffic.malformed = 0;
    // idle latency of one lookup in each acceptance phase, to name the phases of the two windows
    for (int phase = 0; phase < 2 && alternate; phase++) begin
      while (int'((cycle + 1) % 2) != phase) begin
        @(core_edge_done);
      end
      void'(send_read(random.below(AGENTS), make_line(24'(random.next()), random.below(SETS), 0), 4'b0001, 0));
      drain("phase latency");
      idle_latency[phase] = scoreboard.last_latency;
    end
    traffic_on = 1;
    while (scoreboard.accepted < 8000) begin
      @(core_edge_done);
    end
    measure_window(window, measured[0]);
    if (!alternate) begin
      $display("FIGURE random_lookups_per_cycle %0.4f", measured[0].rate);
    end else begin
      // the same stream one edge later against the banks' slots
      traffic.phase = 1;
      cycles(500);
      measure_window(window, measured[1]);
      $display("FIGURE lookups_per_cycle %0.4f", measured[0].rate < measured[1].rate ? measured[0].rate :
               measured[1].rate);
      for (int w = 0; w < 2; w++) begin
        note($sformatf("workload window %0d: %0.4f lookups per cycle, mean latency %0.2f cycles, %0.1f%% accepted in phase %0d (idle latency %0d)",
                       w, measured[w].rate, measured[w].latency, 100.0 * measured[w].in_phase, measured[w].phase,
                       idle_latency[measured[w].phase]));
      end
      if (measured[0].phase == measured[1].phase) begin
        fail("workload_phase", $sformatf("both windows were accepted mostly in phase %0d", measured[0].phase));
      end
    end
    note($sformatf("%0d lookups accepted in %0d cycles, %0d victims queued so far", scoreboard.accepted,
                   cycle, scoreboard.reads_with_victim));
    drain("throughput");
  endtask

  task automatic test_idle_latency();
    int worst = 0;
    logic [32:0] lines [$];
    begin_run();
    for (int round = 0; round < 4; round++) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int parity = 0; parity < 2; parity++) begin
          logic [32:0] line;
          int agent = random.below(AGENTS);
          drain("idle latency");
          cycles(6 + random.below(3));
          while (int'(cycle % 2) == parity) begin
            @(core_edge_done);
          end
          if (round >= 2 && lines.size() != 0) begin
            line = lines[random.below(lines.size())];
            if (bank_of(line) != bank) begin
              line[0] = 1'(bank);
            end
          end else begin
            line = make_line(24'(random.next()), random.below(SETS), bank);
            lines.push_back(line);
          end
          if (round == 3 && !agents.state(agent, line).held) begin
            void'(send_eviction(agent, line, random.sectors()));
          end else begin
            void'(send_read(agent, line, random.sectors(), round == 1));
          end
          drain("idle latency");
          if (scoreboard.last_latency > worst) begin
            worst = scoreboard.last_latency;
          end
          note($sformatf("bank %0d accepted on %s edge: %0d cycles", bank, parity ? "odd" : "even",
                         scoreboard.last_latency));
        end
      end
    end
    $display("FIGURE idle_latency_cycles %0d", worst);
    if (worst > 8) begin
      fail("idle_latency_limit", $sformatf("%0d cycles from acceptance to response, the limit is 8", worst));
    end
  endtask

  // set of one-sharer lines
  task automatic fill_set(int bank, int set, int ways, logic [23:0] tag_base, output logic [32:0] filled [$]);
    filled.delete();
    for (int w = 0; w < ways; w++) begin
      logic [32:0] line = make_line(tag_base + 24'(w), set, bank);
      int agent = w % AGENTS;
      wait_line_idle(agent, line);
      void'(send_read(agent, line, 4'b0001 << (w % 4), 0));
      filled.push_back(line);
    end
    drain("set fill");
  endtask

  task automatic test_same_set();
    logic [32:0] filled [$];
    begin_run();
    agents.round_trip_low = 1;
    agents.round_trip_high = 16;

    traffic = default_traffic();
    traffic.rate = 100;
    traffic.queue_limit = 6;
    traffic.set_count = 2;
    traffic.tag_count = 12;
    traffic.evict = 35;
    traffic.second_read = 15;
    run_requests(1200, "same-set conflicts");

    traffic.set_count = 1;
    traffic.tag_count = 3;
    run_requests(600, "same-line conflicts");

    for (int bank = 0; bank < 2; bank++) begin
      int set = 100 + 7 * bank;
      fill_set(bank, set, WAYS, 24'h30_0000, filled);
      scoreboard.allocated_way.delete();
      for (int i = 0; i < 2 * WAYS; i++) begin
        logic [32:0] line = make_line(24'h31_0000 + 24'(i), set, bank);
        void'(send_read(i % AGENTS, line, 4'b0001 << (i % 4), i % 3 == 0));
      end
      drain("repeated misses");
      if (scoreboard.allocated_way.size() != 2 * WAYS) begin
        fail("victim_rotation", $sformatf("%0d allocations seen, expected %0d", scoreboard.allocated_way.size(),
                                          2 * WAYS));
      end else begin
        for (int start = 0; start + WAYS <= 2 * WAYS; start++) begin
          logic [7:0] ways = '0;
          for (int i = start; i < start + WAYS; i++) begin
            ways[scoreboard.allocated_way[i]] = 1'b1;
          end
          if (ways != 8'hFF) begin
            fail("victim_rotation", $sformatf("bank %0d: misses %0d to %0d of a full set replaced only ways %b", bank,
                                              start, start + WAYS - 1, ways));
          end
        end
      end
    end

    // same-set pairs at every spacing and edge parity, gap 1 being consecutive edges
    for (int bank = 0; bank < 2; bank++) begin
      for (int gap = 1; gap <= 8; gap++) begin
        for (int parity = 0; parity < 2; parity++) begin
          same_set_pair(bank, 60 + 2 * gap + parity, gap, parity, 0);
          same_set_pair(bank, 80 + 2 * gap + parity, gap, parity, 1);
        end
      end
    end

    for (int bank = 0; bank < 2; bank++) begin
      for (int gap = 2; gap <= 6; gap++) begin
        for (int parity = 0; parity < 2; parity++) begin
          reject_behind_lookup(bank, 160 + 2 * gap + parity, gap, parity);
        end
      end
    end

    for (int bank = 0; bank < 2; bank++) begin
      reject_behind_held_set(bank, 190 + bank);
    end

    for (int bank = 0; bank < 2; bank++) begin
      second_read_during_probe(bank, 140 + 2 * bank, 0);
      second_read_during_probe(bank, 141 + 2 * bank, 1);
    end

    traffic = default_traffic();
    traffic.rate = 90;
    traffic.queue_limit = 4;
    traffic.set_count = 3;
    traffic.tag_count = 24;
    traffic.evict = 15;
    traffic.second_read = 15;
    run_requests(800, "full sets");
  endtask

  // the second request reads the first one's line, or another line of the set, and must see the first one's
  // allocation
  task automatic same_set_pair(int bank, int set, int gap, int parity, bit other_line);
    int first = random.below(AGENTS);
    int second = (first + 1 + random.below(AGENTS - 1)) % AGENTS;
    logic [3:0] sectors = random.sectors();
    logic [32:0] line = make_line(24'h32_0000 + 24'(gap), set, bank);
    logic [32:0] second_line = other_line ? make_line(24'h33_0000 + 24'(gap), set, bank) : line;
    longint unsigned target = scoreboard.accepted + 1;
    longint unsigned first_cycle;
    drain("pair spacing");
    scoreboard.allocated_way.delete();
    while (int'(cycle % 2) == parity) begin
      @(core_edge_done);
    end
    void'(send_read(first, line, sectors, random.chance(50)));
    while (scoreboard.accepted < target) begin
      @(core_edge_done);
    end
    first_cycle = cycle;
    cycles(gap - 1);
    void'(send_read(second, second_line, 4'b1111, 0));
    while (scoreboard.accepted < target + 1) begin
      @(core_edge_done);
    end
    if (int'(first_cycle % 2) != parity || cycle != first_cycle + longint'(gap)) begin
      fail("pair_spacing_edges", $sformatf("bank %0d set %0d: pair accepted at cycles %0d and %0d, meant %0d apart from an edge of parity %0d",
                                           bank, set, first_cycle, cycle, gap, parity));
    end
    drain("pair spacing");
    if (!other_line) begin
      expect_last("pair_spacing", STATUS_HIT, spread(sectors, 6'd1 << first));
    end else begin
      expect_last("pair_spacing_other_line", STATUS_MISS, 24'h0);
      if (scoreboard.allocated_way.size() != 2 || scoreboard.allocated_way[0] == scoreboard.allocated_way[1]) begin
        fail("pair_spacing_other_line", $sformatf("bank %0d set %0d gap %0d: two misses allocated ways %p", bank, set,
                                                  gap, scoreboard.allocated_way));
      end
    end
  endtask

  // a rejected request reads and writes no set, so a lookup of its line that is still between read and write-back
  // must not hold it; with the lookup gone from the bank queue it meets no contention and takes 6 or 7 cycles
  task automatic reject_behind_lookup(int bank, int set, int gap, int parity);
    logic [32:0] line = make_line(24'h37_0000 + 24'(gap), set, bank);
    request_t reject = make_request(3'(random.below(3)), random.below(AGENTS), random.sectors(), line);
    longint unsigned target = scoreboard.accepted + 1;
    longint unsigned first_cycle;
    case (random.below(4))
      0: reject.opcode = 3'(random.range(3, 7));
      1: reject.agent = 3'(random.range(6, 7));
      2: reject.sectors = 4'b0;
      default: reject.reserved = 9'(random.range(1, 511));
    endcase
    drain("reject spacing");
    while (int'(cycle % 2) == parity) begin
      @(core_edge_done);
    end
    void'(send_read(random.below(AGENTS), line, random.sectors(), random.chance(50)));
    while (scoreboard.accepted < target) begin
      @(core_edge_done);
    end
    first_cycle = cycle;
    cycles(gap - 1);
    offer(reject, 0);
    while (scoreboard.accepted < target + 1) begin
      @(core_edge_done);
    end
    if (int'(first_cycle % 2) != parity || cycle != first_cycle + longint'(gap)) begin
      fail("reject_spacing_edges", $sformatf("bank %0d set %0d: lookup and reject accepted at cycles %0d and %0d, meant %0d apart from an edge of parity %0d",
                                             bank, set, first_cycle, cycle, gap, parity));
    end

    drain("reject spacing");
    if (scoreboard.last_request.tid != reject.tid || scoreboard.last_response.status != STATUS_REJECTED) begin
      fail("reject_behind_lookup", $sformatf("bank %0d set %0d gap %0d: last response %s for %s, expected the reject",
                                             bank, set, gap, describe_response(scoreboard.last_response),
                                             describe(scoreboard.last_request)));
    end else if (scoreboard.last_latency > 7) begin
      fail("reject_behind_lookup", $sformatf("bank %0d set %0d gap %0d parity %0d: reject answered after %0d cycles, expected 6 or 7",
                                             bank, set, gap, parity, scoreboard.last_latency));
    end
  endtask

  function automatic request_t make_reject(int kind, logic [32:0] line);
    request_t request = make_request(3'(random.below(3)), random.below(AGENTS), random.sectors(), line);
    case (kind)
      0: request.opcode = 3'(random.range(3, 7));
      1: request.agent = 3'(random.range(6, 7));
      2: request.sectors = 4'b0;
      default: request.reserved = 9'(random.range(1, 511));
    endcase
    return request;
  endfunction

  // accepted on an edge of the given parity, with the cycles from acceptance to its response
  task automatic timed_reject(string where, int kind, logic [32:0] line, int parity, output int latency);
    request_t reject = make_reject(kind, line);
    longint unsigned accepted_at = 0;
    int waited = 0;
    latency = -1;
    while (int'(cycle % 2) == parity) begin
      @(core_edge_done);
    end
    offer(reject, 0);
    while (offers.size() != 0) begin
      @(core_edge_done);
    end
    if (scoreboard.outstanding.exists(int'(reject.tid))) begin
      accepted_at = scoreboard.outstanding[int'(reject.tid)].accepted;
    end
    if (int'(accepted_at % 2) != parity) begin
      fail("reject_spacing_edges", $sformatf("%s: reject accepted at cycle %0d, meant an edge of parity %0d", where,
                                             accepted_at, parity));
    end
    while (scoreboard.outstanding.exists(int'(reject.tid)) && waited < 200) begin
      @(core_edge_done);
      waited++;
    end
    if (scoreboard.outstanding.exists(int'(reject.tid))) begin
      fail(where, $sformatf("reject %s not answered in %0d cycles", describe(reject), waited));
    end else if (scoreboard.last_request.tid != reject.tid || scoreboard.last_response.status != STATUS_REJECTED) begin
      fail(where, $sformatf("last response %s for %s, expected the reject %s",
                            describe_response(scoreboard.last_response), describe(scoreboard.last_request),
                            describe(reject)));
    end else begin
      latency = scoreboard.last_latency;
    end
  endtask

  // Requests to one set are held behind a victim whose acknowledgment the network keeps back, and rejects to that
  // set, the victim's line included, must still leave at the idle latency of their edge parity. A reject that
  // joined the set's order would wait two cycles in the bank queue or until the victim retires.
  task automatic reject_behind_held_set(int bank, int set);
    logic [32:0] filled [$];
    logic [32:0] victim;
    logic [32:0] held_line = make_line(24'h39_0002, set, bank);
    logic [5:0] holders;
    int idle [2];
    int reader = -1;
    int latency;
    int worst [2] = '{0, 0};
    longint unsigned target;
    longint unsigned held_from;
    fill_set(bank, set, WAYS, 24'h38_0000 + 24'(16 * bank), filled);

    // idle latency by parity
    for (int parity = 0; parity < 2; parity++) begin
      timed_reject("reject_idle", random.below(4), make_line(24'h39_0000, set, bank), parity, idle[parity]);
    end

    // victim with its acknowledgment held
    network.hold_acks = 1;
    age_limit = 1_000_000;
    void'(send_read(0, make_line(24'h39_0001, set, bank), 4'b0001, 0));
    while (!queue_settled(1)) begin
      @(core_edge_done);
    end
    victim = model.queue[0].line;
    holders = agents_of(model.queue[0].presence);
    for (int a = AGENTS - 1; a >= 0; a--) begin
      if (!holders[a] && agents.can_read(a, victim)) begin
        reader = a;
      end
    end
    if (reader < 0) begin
      fail("reject_behind_held_set", $sformatf("bank %0d set %0d: no agent may read victim %09h", bank, set, victim));
      network.hold_acks = 0;
      drain("reject behind a held set");
      age_limit = 2000;
      return;
    end

    // a read of the victim and two same-set reads behind it
    target = scoreboard.accepted + 3;
    void'(send_read(reader, victim, 4'b0011, 0));
    void'(send_read((reader + 1) % AGENTS, held_line, 4'b0100, 0));
    void'(send_read((reader + 2) % AGENTS, make_line(24'h39_0003, set, bank), 4'b1000, 1));
    while (scoreboard.accepted < target) begin
      @(core_edge_done);
    end
    held_from = cycle;
    cycles(20);

    for (int i = 0; i < 8; i++) begin
      logic [32:0] line = i % 3 == 0 ? victim : i % 3 == 1 ? held_line : make_line(24'h39_0010 + 24'(i), set, bank);
      timed_reject("reject_behind_held_set", i / 2, line, i % 2, latency);
      if (scoreboard.outstanding.size() != 3) begin
        fail("reject_behind_held_set", $sformatf("bank %0d set %0d: %0d requests outstanding after reject %0d, expected the 3 held",
                                                 bank, set, scoreboard.outstanding.size(), i));
      end
      if (latency > worst[i % 2]) begin
        worst[i % 2] = latency;
      end
      if (latency > idle[i % 2]) begin
        fail("reject_behind_held_set", $sformatf("bank %0d set %0d parity %0d: reject %0d to line %09h answered after %0d cycles behind held requests, %0d when idle",
                                                 bank, set, i % 2, i, line, latency, idle[i % 2]));
      end
      cycles(random.below(6));
    end

    cycles(200 - int'(cycle - held_from));
    if (scoreboard.outstanding.size() != 3) begin
      fail("reject_behind_held_set", $sformatf("bank %0d set %0d: %0d requests outstanding %0d cycles into the hold, expected 3",
                                               bank, set, scoreboard.outstanding.size(), cycle - held_from));
    end
    note($sformatf("bank %0d set %0d: 8 rejects behind 3 requests held %0d cycles took at most %0d and %0d cycles on even and odd edges, %0d and %0d when idle",
                   bank, set, cycle - held_from, worst[0], worst[1], idle[0], idle[1]));
    network.hold_acks = 0;
    drain("reject behind a held set");
    age_limit = 2000;
  endtask

  // seven ways shared by two agents each, so that a line of one sharer is the victim of the next miss
  task automatic fill_set_shared(int bank, int set, logic [23:0] tag_base);
    for (int w = 0; w < WAYS - 1; w++) begin
      logic [32:0] line = make_line(tag_base + 24'(w), set, bank);
      void'(send_read(1 + w % 4, line, 4'b0001, 0));
      void'(send_read(1 + (w + 1) % 4, line, 4'b0001, 0));
    end
    drain("shared set fill");
  endtask

  // agent 0 reads sector 1 of a line whose fill is slow, then sector 2 either after a miss of agent 5 that evicts
  // the line (held in the slice) or before it (answered); the probe waits for the fills of the answered reads only
  task automatic second_read_during_probe(int bank, int set, bit answered);
    logic [32:0] line = make_line(24'h34_0000 + 24'(set), set, bank);
    logic [32:0] intruder = make_line(24'h36_0000 + 24'(set), set, bank);
    logic [3:0] probed = answered ? 4'b0110 : 4'b0010;
    logic [3:0] kept = answered ? 4'b0000 : 4'b0100;
    int saved_low = agents.fill_delay_low;
    int saved_high = agents.fill_delay_high;
    int waited = 0;
    line_state_t entry;
    fill_set_shared(bank, set, 24'h35_0000 + 24'(16 * set));

    agents.fill_delay_low = 80;
    agents.fill_delay_high = 80;
    void'(send_read(0, line, 4'b0010, 0));
    while (agents.state(0, line).fills == 0) begin
      @(core_edge_done);
    end
    if (answered) begin
      void'(send_read(0, line, 4'b0100, 0));
      while (agents.state(0, line).fills != 2) begin
        @(core_edge_done);
      end
      void'(send_read(5, intruder, 4'b0001, 0));
    end else begin
      void'(send_read(5, intruder, 4'b0001, 0));
      void'(send_read(0, line, 4'b0100, 0));
    end
    agents.fill_delay_low = saved_low;
    agents.fill_delay_high = saved_high;

    while (!agents.state(0, line).probe_waiting && waited < 60) begin
      @(core_edge_done);
      waited++;
    end
    entry = agents.state(0, line);
    if (!entry.probe_waiting || entry.probe_sectors != probed || entry.probe_fills != (answered ? 2 : 1) ||
        entry.reads != (answered ? 0 : 1)) begin
      fail("second_read_probe", $sformatf("bank %0d set %0d: agent 0 probe waiting %0d for sectors %b behind %0d fills with %0d reads unanswered, expected %b behind %0d fills with %0d",
                                          bank, set, entry.probe_waiting, entry.probe_sectors, entry.probe_fills,
                                          entry.reads, probed, answered ? 2 : 1, answered ? 0 : 1));
    end
    drain("second read during a probe");
    if (!answered) begin
      expect_last("second_read_held", STATUS_MISS, 24'h0);
    end
    entry = agents.state(0, line);
    if (entry.held != kept || model.line_presence(line) != spread(kept, 6'd1)) begin
      fail("second_read_sectors", $sformatf("bank %0d set %0d: agent 0 holds %b of line %09h tracked as %06h, expected %b",
                                            bank, set, entry.held, line, model.line_presence(line), kept));
    end
  endtask

  task automatic test_biq_full();
    logic [32:0] filled [$];
    logic [32:0] victims_seen [$];
    logic [31:0] data;
    int sets [2][4];
    int tag_next = 0;
    int blocked = 0;
    longint unsigned full_cycle;
    longint unsigned read_responses;
    longint unsigned notice_tids [$];
    longint unsigned lookup_tids [$];
    longint unsigned answered_before;

    network.initial_credits = 4;
    begin_run();
    agents.round_trip_low = 2;
    agents.round_trip_high = 6;

    for (int bank = 0; bank < 2; bank++) begin
      for (int i = 0; i < 4; i++) begin
        sets[bank][i] = 20 + 40 * i + bank;
        fill_set(bank, sets[bank][i], WAYS, 24'h40_0000 + 24'(16 * i), filled);
      end
    end

    // network out of credits
    network.hold_credits = 1;
    age_limit = 1_000_000;
    while (blocked == 0) begin
      int bank = tag_next % 2;
      int set = sets[bank][(tag_next / 2) % 4];
      longint unsigned previous = scoreboard.responses;
      int waited = 0;
      void'(send_read(tag_next % AGENTS, make_line(24'h50_0000 + 24'(tag_next), set, bank), 4'b0001, 0));
      tag_next++;
      while (scoreboard.responses == previous && waited < 400) begin
        @(core_edge_done);
        waited++;
      end
      if (scoreboard.responses == previous) begin
        blocked = 1;
      end
      if (tag_next > 4 * depth) begin
        fail("biq_never_full", $sformatf("%0d misses to full sets without running out of queue entries", tag_next));
        blocked = 1;
      end
    end
    full_cycle = cycle;
    if (model.queue.size() != depth) begin
      fail("biq_full_level", $sformatf("lookups stopped with %0d victims waiting, the queue has %0d entries",
                                       model.queue.size(), depth));
    end
    cfg_read_register(BIQ_LEVEL, data);
    if (data[7:0] != 8'(depth) || data[15:8] != 8'(depth)) begin
      fail("biq_level_full", $sformatf("BIQ_LEVEL reads %08h with the queue full, expected %0d occupied", data,
                                       depth));
    end

    // eviction notices with the queue full
    read_responses = scoreboard.status_count[STATUS_HIT] + scoreboard.status_count[STATUS_MISS];
    for (int i = 0; i < 2; i++) begin
      void'(send_read(i, make_line(24'h60_0000 + 24'(i), sets[i][1], i), 4'b0010, 0));
    end

    // lookups to sets without victims, back to back so that each bank takes one on either edge parity
    for (int i = 0; i < 4; i++) begin
      logic [32:0] line = make_line(24'h68_0000 + 24'(i), 230 + i, i / 2);
      void'(send_read(i + 2, line, 4'b0100, 0));
      lookup_tids.push_back(longint'(offers[offers.size() - 1].request.tid));
    end
    for (int i = 0; i < 4; i++) begin
      int bank = i % 2;
      logic [32:0] line = make_line(24'h70_0000 + 24'(i), 200 + i, bank);
      request_t request = make_request(OP_EVICT, 5, 4'b0100, line);
      notice_tids.push_back(longint'(request.tid));
      offer(request, 0);
    end
    offer(make_request(OP_EVICT, 4, 4'b1000, make_line(24'h60_0000, sets[0][1], 0)), 0);
    offer(make_request(OP_EVICT, 3, 4'b0001, model.queue[0].line), 0);
    answered_before = scoreboard.status_count[STATUS_HIT] + scoreboard.status_count[STATUS_MISS];
    cycles(600);
    foreach (notice_tids[i]) begin
      if (scoreboard.outstanding.exists(int'(notice_tids[i]))) begin
        fail("notice_passes", $sformatf("eviction notice tid %03h to a free set waits behind lookups with the queue full",
                                        notice_tids[i]));
      end
    end
    foreach (lookup_tids[i]) begin
      if (!scoreboard.outstanding.exists(int'(lookup_tids[i]))) begin
        fail("lookup_without_entry", $sformatf("lookup tid %03h to a set without victims answered with the queue full",
                                               lookup_tids[i]));
      end
    end
    if (scoreboard.status_count[STATUS_HIT] + scoreboard.status_count[STATUS_MISS] - answered_before !=
        longint'(notice_tids.size())) begin
      fail("lookup_without_entry", $sformatf("%0d responses while the queue was full, expected only the %0d notices",
                                             scoreboard.status_count[STATUS_HIT] +
                                             scoreboard.status_count[STATUS_MISS] - answered_before,
                                             notice_tids.size()));
    end

    // bank queue full
    for (int i = 0; i < 12; i++) begin
      void'(send_read(i % AGENTS, make_line(24'h80_0000 + 24'(i), sets[0][i % 4], 0), 4'b0100, 0));
    end
    offer(make_request(OP_EVICT, 2, 4'b0010, make_line(24'h90_0000, 210, 0)), 0);
    cycles(300);
    cfg_read_register(BIQ_LEVEL, data);
    if (data[7:0] != 8'(depth)) begin
      fail("biq_level_full", $sformatf("BIQ_LEVEL reads %08h with lookups waiting, expected %0d occupied", data,
                                       depth));
    end

    network.hold_credits = 0;
    drain("queue release");
    age_limit = 2000;
    note($sformatf("queue full at cycle %0d after %0d misses", full_cycle, tag_next));

    for (int bank = 0; bank < 2; bank++) begin
      check_queue_depth(bank, 180, 181);
    end
    check_entry_reuse(150, 152);
    check_probe_selector(1, 170);

    // core reset with the queue full
    traffic = default_traffic();
    traffic.rate = 100;
    traffic.queue_limit = 6;
    traffic.set_count = 4;
    traffic.tag_count = 40;
    traffic.evict = 10;
    traffic.read_shared = 60;
    network.hold_credits = 1;
    age_limit = 1_000_000;
    traffic_on = 1;
    cycles(1500);
    traffic_on = 0;
    network.hold_credits = 0;
    network.initial_credits = 1;
    core_reset(CORE_RESET_CYCLES + random.below(4));
    age_limit = 2000;
    wait_ready();
    run_requests(600, "after reset with the queue full");

    check_early_acks();
    check_high_water(48);
  endtask

  // every way held by one agent, so that any victim of the set has that agent alone
  task automatic fill_set_by(int bank, int set, int agent, logic [23:0] tag_base);
    for (int w = 0; w < WAYS; w++) begin
      logic [32:0] line = make_line(tag_base + 24'(w), set, bank);
      wait_line_idle(agent, line);
      void'(send_read(agent, line, 4'b0001 << (w % 4), 0));
    end
    drain("set fill");
  endtask

  // probe credits used up while acknowledgments flow, so that the next probe waits for a credit
  task automatic spend_probe_credits(int bank, int set, ref int tag_next);
    network.hold_credits = 1;
    cycles(2);
    while (network.credits_delivered > network.probes_seen) begin
      void'(send_read(tag_next % AGENTS, make_line(24'hD4_0000 + 24'(tag_next), set, bank), 4'b0001, 0));
      tag_next++;
      drain("probe credits spent");
    end
  endtask

  // One victim of a single holder, and an acknowledgment from that holder for the probe's entry sampled at
  // base + offset. The base is the request's acceptance edge, or with waiting set the edge that samples the one
  // probe credit. With no_ack set the scenario runs alone and measures the launch edge and the entry.
  task automatic early_ack_point(bit waiting, bit no_ack, int bank, int set, int offset, int launch, int entry,
                                 ref int tag_next, output int launch_seen, output int entry_seen);
    int holder = random.below(AGENTS);
    int reader = (holder + 1 + random.below(AGENTS - 1)) % AGENTS;
    int other = (holder + 1 + random.below(AGENTS - 1)) % AGENTS;
    logic [23:0] tag_base = 24'hD0_0000 + 24'(16 * set + 4096 * bank);
    longint unsigned requested;
    longint unsigned base;
    logic [32:0] victim;
    request_t request;
    request_t held;
    ack_t ack;
    int waited = 0;
    bit dropped = offset <= launch;
    string kind = "direct";
    string sign = "+";
    string outcome = "taken";
    string point;
    launch_seen = -100;
    entry_seen = -1;
    // a conditional on two string literals pads the shorter one
    if (waiting) begin
      kind = "credit-waiting";
    end
    if (offset < launch) begin
      sign = "";
    end
    if (no_ack) begin
      outcome = "no early acknowledgment";
      point = $sformatf("%s probe", kind);
    end else begin
      if (dropped) begin
        outcome = "dropped";
      end
      point = $sformatf("%s probe, acknowledgment at launch edge %s%0d", kind, sign, offset - launch);
    end

    fill_set_by(bank, set, holder, tag_base);
    if (waiting) begin
      spend_probe_credits(bank ^ 1, 99, tag_next);
    end
    network.hold_agent = holder;
    age_limit = 1_000_000;
    while (cycle % 2 != 0) begin
      @(core_edge_done);
    end

    // request, then the credit where the probe waits for one
    requested = cycle;
    void'(send_read(reader, make_line(tag_base + 24'd8, set, bank), 4'b0001, 0));
    request = offers[offers.size() - 1].request;
    base = cycle + 1;
    while (offers.size() != 0) begin
      @(core_edge_done);
    end
    if (scoreboard.outstanding.exists(int'(request.tid)) && scoreboard.outstanding[int'(request.tid)].accepted != base) begin
      fail("bench_early_ack", $sformatf("%s: request accepted at %0d, offered for %0d", point,
                                        scoreboard.outstanding[int'(request.tid)].accepted, base));
    end
    if (waiting) begin
      while (scoreboard.outstanding.exists(int'(request.tid))) begin
        @(core_edge_done);
      end
      cycles(8);
      if (last_probe_cycle > requested) begin
        fail("bench_early_ack", $sformatf("%s: probe sent with no credit held", point));
      end
      base = cycle + 3;
      network.single_credit_at = base;
    end

    // the early acknowledgment
    if (!no_ack) begin
      ack.flit = '0;
      ack.flit.agent = 3'(holder);
      ack.flit.slice = slice_id;
      ack.flit.entry = 5'(entry);
      ack.line = '0;
      ack.bad = 1;
      ack.earliest = base + longint'(offset);
      if (ack.earliest < cycle + 2) begin
        fail("bench_early_ack", $sformatf("%s: edge %0d already planned at %0d", point, ack.earliest, cycle));
      end
      network.add(ack);
      dropped_expected += int'(dropped);
    end

    while (last_probe_cycle <= requested || model.queue.size() == 0 || scoreboard.outstanding.exists(int'(request.tid))) begin
      @(core_edge_done);
      if (++waited > 400) begin
        fail("bench_early_ack", $sformatf("%s: no probe or no response", point));
        break;
      end
    end
    launch_seen = int'(last_probe_cycle) - 1 - int'(base);
    entry_seen = int'(last_probe_flit.entry);
    if (int'(last_probe_flit.agent) != holder || model.queue.size() != 1) begin
      fail("bench_early_ack", $sformatf("%s: probe %016h, holder %0d, %0d victims", point, last_probe_flit, holder,
                                        model.queue.size()));
    end
    victim = model.queue[0].line;
    while (cycle < base + longint'(offset) + 4) begin
      @(core_edge_done);
    end

    if (no_ack) begin
    end else if (dropped) begin
      // dropped: the entry waits for the holder's own acknowledgment
      held = make_request(OP_READ_UNIQUE, other, 4'b1111, victim);
      wait_line_idle(other, victim);
      agents.begin_read(other, victim);
      offer(held, 1);
      cycles(40);
      if (!scoreboard.outstanding.exists(int'(held.tid))) begin
        fail("early_ack_taken", $sformatf("%s: read unique of the victim answered before the holder acknowledged",
                                          point));
      end
      expect_register("early_ack_dropped", ACK_DROPPED, 32'(dropped_expected));
      expect_register("early_ack_waiting", BIQ_LEVEL, 32'h1, 32'h0000_00FF);
    end else begin
      // taken: the holder's own acknowledgment is not sent, and the model takes it instead
      expect_register("early_ack_retired", BIQ_LEVEL, 32'h0, 32'h0000_00FF);
      expect_register("early_ack_not_dropped", ACK_DROPPED, 32'(dropped_expected));
      while (!network_has_ack(holder, victim)) begin
        @(core_edge_done);
      end
      foreach (network.waiting[i]) begin
        if (int'(network.waiting[i].flit.agent) == holder && network.waiting[i].line == victim) begin
          scoreboard.ack_delivered(network.waiting[i], cycle);
          network.waiting.delete(i);
          break;
        end
      end
    end

    network.hold_agent = -1;
    network.hold_credits = 0;
    drain("early acknowledgment");
    age_limit = 2000;
    expect_register("early_ack_retired", BIQ_LEVEL, 32'h0, 32'h0000_00FF);
    note($sformatf("%s: launch %0d edges after the base, entry %0d, %s", point, launch_seen, entry_seen, outcome));
  endtask

  function automatic bit network_has_ack(int agent, logic [32:0] line);
    foreach (network.waiting[i]) begin
      if (int'(network.waiting[i].flit.agent) == agent && network.waiting[i].line == line) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // acknowledgments swept across the launch of a probe sent at once and of one that waited for a credit
  task automatic check_early_acks();
    int tag_next = 0;
    int set = 100;
    int launch [2];
    int entry [2];
    int launch_seen;
    int entry_seen;
    logic [32:0] filled [$];
    fill_set(0, 99, WAYS, 24'hD3_0000, filled);
    fill_set(1, 99, WAYS, 24'hD3_0100, filled);
    for (int waiting = 0; waiting < 2; waiting++) begin
      int bank = waiting;
      early_ack_point(waiting, 1, bank, set++, 0, 0, 0, tag_next, launch[waiting], entry[waiting]);
      for (int offset = launch[waiting] - (waiting ? 3 : 2); offset <= launch[waiting] + 2; offset++) begin
        early_ack_point(waiting, 0, bank, set++, offset, launch[waiting], entry[waiting], tag_next, launch_seen,
                        entry_seen);
        if (launch_seen != launch[waiting] || entry_seen != entry[waiting]) begin
          fail("bench_early_ack", $sformatf("probe launched %0d edges after the base with entry %0d, first seen %0d with entry %0d",
                                            launch_seen, entry_seen, launch[waiting], entry[waiting]));
        end
      end
    end
  endtask

  // The mark is read back to back while victims queue every 2 to 4 cycles with acknowledgments held, and every read
  // must show it at or above the occupancy read with it.
  task automatic check_high_water(int rounds);
    int sets [8];
    logic [32:0] filled [$];
    int tag_next = 0;
    int reads = 0;
    int rising = 0;
    for (int i = 0; i < 8; i++) begin
      sets[i] = 60 + 2 * i;
      fill_set(i % 2, sets[i], WAYS, 24'hD8_0000 + 24'(16 * i), filled);
    end
    for (int round = 0; round < rounds; round++) begin
      bit streaming = 1;
      logic [7:0] floor = '0;
      drain("high-water round");
      network.hold_acks = 1;
      age_limit = 1_000_000;
      cfg_write_register(BIQ_LEVEL, 32'h0);
      expect_register("high_water_clear", BIQ_LEVEL, 32'h0);
      fork
        begin
          for (int v = 0; v < depth; v++) begin
            int i = tag_next % 8;
            void'(send_read(tag_next % AGENTS, make_line(24'hD9_0000 + 24'(tag_next), sets[i], i % 2), 4'b0001, 0));
            tag_next++;
            cycles(random.range(2, 4));
          end
          while (model.queue.size() != depth) begin
            @(core_edge_done);
          end
          streaming = 0;
        end
        while (streaming) begin
          logic [31:0] data;
          cfg_read_register(BIQ_LEVEL, data);
          reads++;
          rising += data[7:0] != 8'd0 && data[7:0] != 8'(depth);
          if (data[15:8] < data[7:0]) begin
            fail("high_water_behind", $sformatf("round %0d: BIQ_LEVEL reads %08h, mark below occupancy", round, data));
          end
          if (data[15:8] < floor || data[7:0] > 8'(depth) || data[31:16] != '0) begin
            fail("high_water_fell", $sformatf("round %0d: BIQ_LEVEL reads %08h after a read of mark or occupancy %0d",
                                              round, data, floor));
          end
          floor = data[15:8] > data[7:0] ? data[15:8] : data[7:0];
        end
      join
      network.hold_acks = 0;
      drain("high-water round");
      age_limit = 2000;
    end
    note($sformatf("high-water mark: %0d reads in %0d rounds, %0d of them with the queue partly full", reads, rounds,
                   rising));
  endtask

  function automatic int outstanding_in(int bank);
    int count = 0;
    foreach (scoreboard.outstanding[tid]) begin
      count += bank_of(scoreboard.outstanding[tid].request.line) == bank;
    end
    return count;
  endfunction

  // requests held behind two waiting victims fill the bank queue, which must refill to eight once the two oldest leave
  task automatic check_queue_depth(int bank, int free_set, int held_set);
    logic [32:0] first_victim;
    logic [32:0] second_victim;
    for (int w = 0; w < WAYS; w++) begin
      void'(send_read(2, make_line(24'hF0_0000 + 24'(w), free_set, bank), 4'b0001, 0));
      void'(send_read(5, make_line(24'hF1_0000 + 24'(w), held_set, bank), 4'b0001, 0));
    end
    drain("bank queue depth");
    network.hold_acks = 1;
    age_limit = 1_000_000;
    void'(send_read(2, make_line(24'hF2_0000, free_set, bank), 4'b0010, 0));
    void'(send_read(5, make_line(24'hF2_0001, held_set, bank), 4'b0010, 0));
    while (!queue_settled(2)) begin
      @(core_edge_done);
    end
    first_victim = model.queue[0].line;
    second_victim = model.queue[1].line;

    void'(send_read(4, first_victim, 4'b0001, 0));
    void'(send_read(3, make_line(24'hF2_0002, free_set, bank), 4'b0001, 0));
    void'(send_read(4, second_victim, 4'b0001, 0));
    for (int i = 0; i < 4; i++) begin
      void'(send_read(i, make_line(24'hF3_0000 + 24'(i), held_set, bank), 4'b0100, 0));
    end
    cycles(100);
    network.hold_acks = 0;
    network.hold_agent = 5;
    while (outstanding_in(bank) != 5) begin
      @(core_edge_done);
    end

    for (int i = 0; i < 4; i++) begin
      void'(send_read(i, make_line(24'hF3_0004 + 24'(i), held_set, bank), 4'b1000, 0));
    end
    cycles(100);
    if (outstanding_in(bank) != 8) begin
      fail("bank_queue_depth", $sformatf("bank %0d holds %0d waiting requests with more offered, its queue holds 8",
                                         bank, outstanding_in(bank)));
    end
    network.hold_agent = -1;
    drain("bank queue depth");
    age_limit = 2000;
  endtask

  function automatic bit queue_settled(int size);
    return offers.size() == 0 && scoreboard.outstanding.size() == 0 && model.queue.size() == size &&
           (size == 0 || model.queue[size - 1].unprobed == '0);
  endfunction

  // every queue entry in turn is freed by its last acknowledgment and at once refilled by a victim that probes the same
  // agent, while victims of agent 5, whose acknowledgments are held, keep the lower entries busy
  task automatic check_entry_reuse(int held_set, int free_set);
    int next_line = 0;
    network.hold_agent = 5;
    age_limit = 1_000_000;
    for (int w = 0; w < WAYS; w++) begin
      void'(send_read(5, make_line(24'hF4_0000 + 24'(w), held_set, 0), 4'b0001, 0));
      void'(send_read(2, make_line(24'hF5_0000 + 24'(w), free_set, 1), 4'b0001, 0));
    end
    drain("entry reuse");

    for (int entry = 0; entry < depth; entry++) begin
      for (int i = 0; i < 2; i++) begin
        void'(send_read(2, make_line(24'hF6_0000 + 24'(next_line++), free_set, 1), 4'b0001, 0));
        while (!queue_settled(entry)) begin
          @(core_edge_done);
        end
        cycles(4);
      end
      void'(send_read(5, make_line(24'hF7_0000 + 24'(next_line++), held_set, 0), 4'b0001, 0));
      while (!queue_settled(entry + 1)) begin
        @(core_edge_done);
      end
    end
    expect_register("entry_reuse", ACK_DROPPED, 32'(dropped_expected));
    expect_register("entry_reuse", BIQ_LEVEL, 32'(depth), 32'h0000_00FF);

    network.hold_agent = -1;
    drain("entry reuse");
    age_limit = 2000;
  endtask

  // victims shared by all six agents fill every queue entry while probe credits are held, so that each entry later
  // sends a probe to every agent through the probe selector
  task automatic check_probe_selector(int bank, int set);
    for (int w = 0; w < WAYS; w++) begin
      for (int a = 0; a < AGENTS; a++) begin
        void'(send_read(a, make_line(24'hF8_0000 + 24'(w), set, bank), 4'b1111, 0));
      end
    end
    drain("probe selector");
    network.hold_credits = 1;
    age_limit = 1_000_000;

    for (int entry = 0; entry < depth; entry++) begin
      logic [32:0] line = make_line(24'hF9_0000 + 24'(entry), set, bank);
      for (int a = 0; a < (entry < depth - 1 ? AGENTS : 1); a++) begin
        void'(send_read(a, line, 4'b1111, 0));
      end
      while (offers.size() != 0 || scoreboard.outstanding.size() != 0) begin
        @(core_edge_done);
      end
    end
    if (model.queue.size() != depth) begin
      fail("probe_selector", $sformatf("%0d victims queued, expected %0d", model.queue.size(), depth));
    end

    network.hold_credits = 0;
    drain("probe selector");
    age_limit = 2000;
  endtask

  task automatic arm_injection(int bank, int array, int way, int first_bit, int second_bit, bit both);
    injection_t injection;
    logic [31:0] value = {15'b0, both, 5'(second_bit), 5'(first_bit), 3'(way), 1'(array), 1'(bank), 1'b1};
    injection.armed = 1;
    injection.bank = bank;
    injection.array = array;
    injection.way = way;
    injection.first_bit = first_bit;
    injection.second_bit = second_bit;
    injection.both = both;
    injection.certain_cycle = '1;
    // the write completes on the core side after cfg_req rises and before cfg_ack is seen, so write-backs between
    // the two, and up to two cycles after cfg_ack, may or may not carry the injection
    fork
      cfg_write_register(ERR_INJECT, value);
      begin
        wait (cfg_req);
        model.arm(injection);
        wait (cfg_ack);
        model.confirm_injection(cycle + 2);
      end
    join
    expected_inject = value;
  endtask

  task automatic ecc_case(int bank, int set, int array, int way, int first_bit, int second_bit, bit both,
                          int extra_lookups);
    logic [32:0] filled [$];
    logic [32:0] target;
    logic [31:0] data;
    logic [31:0] counts_before;
    logic [15:0] offset = 16'(4 * (2 * bank + array));
    int holder;
    int reader;
    bit single;
    fill_set(bank, set, WAYS, 24'hA0_0000 + 24'(set), filled);
    target = make_line(model.tag[bank][set][way], set, bank);
    holder = way % AGENTS;
    reader = (holder + 1 + random.below(AGENTS - 1)) % AGENTS;

    if (both && second_bit == first_bit) begin
      cfg_read_register(ECC_COUNT + offset, counts_before);
    end
    arm_injection(bank, array, way, first_bit, second_bit, both);
    cycles(4);
    directed_read(reader, target, 4'b1111, 0);
    if (model.injection.armed) begin
      fail("bench_injection", "the write-back meant to carry the injection did not happen in the model");
    end
    expect_register("inject_armed_clear", ERR_INJECT, expected_inject & ~32'h1);
    expected_inject &= ~32'h1;

    single = (first_bit < entry_width(array)) !=
             (both && second_bit != first_bit && second_bit < entry_width(array));
    directed_read((reader + 1) % AGENTS, filled[random.below(filled.size())], 4'b0010, 0);
    // equal positions flip one bit, or none beyond the entry
    if (both && second_bit == first_bit) begin
      cfg_read_register(ECC_COUNT + offset, data);
      if (data[31:16] != counts_before[31:16] || data[15:0] != counts_before[15:0] + 16'(first_bit < entry_width(array))) begin
        fail("inject_equal_bits", $sformatf("bank %0d array %0d bits %0d and %0d: ECC_COUNT went from %08h to %08h",
                                            bank, array, first_bit, second_bit, counts_before, data));
      end
    end
    check_ecc_registers("ecc_after_error");
    if (single) begin
      int position = (first_bit < entry_width(array)) ? first_bit : second_bit;
      cfg_read_register(ECC_LAST + offset, data);
      if (syndrome_seen[array][position] < 0) begin
        syndrome_seen[array][position] = int'(data[16:11]);
      end else if (syndrome_seen[array][position] != int'(data[16:11])) begin
        fail("ecc_syndrome", $sformatf("array %0d bit %0d gave syndrome %02h, earlier %02h", array, position,
                                       data[16:11], syndrome_seen[array][position]));
      end
    end
    for (int i = 0; i < extra_lookups; i++) begin
      int agent = random.below(AGENTS);
      logic [32:0] line = (i % 2 == 0) ? filled[random.below(filled.size())] :
                                         make_line(24'hB0_0000 + 24'(i), set, bank);
      wait_line_idle(agent, line);
      case (i % 3)
        0: void'(send_read(agent, line, random.sectors(), 1));
        1: void'(send_eviction(agent, line, random.sectors()));
        default: void'(send_read(agent, line, random.sectors(), 0));
      endcase
      drain("lookup after an error");
    end
    check_ecc_registers("ecc_written_back");
  endtask

  // read unique by a new reader, so that the row is always written back
  task automatic sweep_lookup(int bank, int set, int way, int avoid);
    int agent = (sweep_reader[way] + 1) % AGENTS;
    if (agent == avoid) begin
      agent = (agent + 1) % AGENTS;
    end
    sweep_reader[way] = agent;
    directed_read(agent, make_line(model.tag[bank][set][way], set, bank), 4'b1111, 1);
  endtask

  // a single-bit error at every position of every entry, through either bit field; each lookup corrects the previous
  // error and writes back the next, and its reader never owns the bit in error, so a missed correction shows
  task automatic ecc_sweep(int bank, int set);
    logic [32:0] filled [$];
    int found_way = 0;
    int found_array = -1;
    int found_agent = -1;
    bit found_read = 0;
    fill_set(bank, set, WAYS, 24'hD0_0000 + 24'(set), filled);
    for (int w = 0; w < WAYS; w++) begin
      sweep_reader[w] = w % AGENTS;
    end

    for (int array = 0; array < 2; array++) begin
      int width = entry_width(array);
      for (int position = 0; position < width; position++) begin
        for (int way = 0; way < WAYS; way++) begin
          if ((position + way) % 2 == 0) begin
            arm_injection(bank, array, way, position, (position + 1 + random.below(width - 1)) % width, 0);
          end else begin
            arm_injection(bank, array, way, 31, position, 1);
          end
          sweep_lookup(bank, set, found_way, found_agent);
          if (found_read) begin
            check_ecc_last("ecc_sweep", bank, found_array);
          end
          found_way = way;
          found_array = array;
          found_agent = (array == ARRAY_PRESENCE && position < 24) ? position / 4 : -1;
          // ECC_LAST once through each bit field per position
          found_read = way == position % WAYS || way == (position + 3) % WAYS;
        end
      end
    end

    sweep_lookup(bank, set, found_way, found_agent);
    expect_register("inject_armed_clear", ERR_INJECT, expected_inject & ~32'h1);
    expected_inject &= ~32'h1;
    check_ecc_registers("ecc_sweep");
  endtask

  // injection kept across lookups that change nothing
  task automatic ecc_armed_across_idle_lookups(int bank, int set);
    logic [32:0] filled [$];
    fill_set(bank, set, WAYS, 24'hC8_0000 + 24'(set), filled);
    arm_injection(bank, ARRAY_PRESENCE, random.below(WAYS), random.below(24), 0, 0);
    directed_read(0, filled[0], 4'b0001, 0);
    directed_eviction(3, filled[0], 4'b0110);
    directed_eviction(1, make_line(24'hC9_0000, set, bank), 4'b0010);
    send_malformed(random.below(4));
    drain("malformed request");
    expect_register("inject_kept", ERR_INJECT, expected_inject);

    directed_read(1, filled[0], 4'b0001, 0);
    expect_register("inject_armed_clear", ERR_INJECT, expected_inject & ~32'h1);
    expected_inject &= ~32'h1;
    directed_read(2, filled[random.below(WAYS)], 4'b1111, 0);
    check_ecc_registers("ecc_after_idle_lookups");
  endtask

  // a double error in every way, each in its own row because the row stays uncorrectable
  task automatic ecc_double_sweep(int bank, int set_base);
    for (int array = 0; array < 2; array++) begin
      int width = entry_width(array);
      for (int way = 0; way < WAYS; way++) begin
        int set = set_base + WAYS * array + way;
        int first = random.below(width);
        int agent = random.below(AGENTS);
        logic [32:0] line = make_line(24'hE0_0000 + 24'(set), set, bank);
        arm_injection(bank, array, way, first, (first + 1 + random.below(width - 1)) % width, 1);
        directed_read(agent, line, random.sectors(), 0);
        directed_read((agent + 1) % AGENTS, line, 4'b1111, 0);
        expect_last("ecc_double", STATUS_UNTRACKED, spread(4'b1111, 6'h3F & ~(6'd1 << ((agent + 1) % AGENTS))));
        check_ecc_last("ecc_double", bank, array);
      end
    end
    expected_inject &= ~32'h1;
    check_ecc_registers("ecc_double");
  endtask

  // an injection armed while its bank writes back a row every other cycle lands on exactly one write-back, at the
  // latest the first one loaded two cycles after the write completed; every row is then looked up once
  task automatic ecc_window_case(int bank, int set_base, int array);
    int way = random.below(WAYS);
    int position = random.below(entry_width(array));
    int rows = 64;
    int found = -1;
    int window_size;
    logic [15:0] offset = 16'(4 * (2 * bank + array));
    longint unsigned started = scoreboard.responses;
    logic [31:0] counts_armed;
    logic [31:0] counts_probed;
    logic [31:0] last;
    cfg_read_register(ECC_COUNT + offset, counts_armed);
    for (int i = 0; i < rows; i++) begin
      void'(send_read(i % AGENTS, make_line(24'hB8_0000 + 24'(i), set_base + i, bank), 4'b0001, 0));
    end
    while (scoreboard.responses < started + 4) begin
      @(core_edge_done);
    end
    arm_injection(bank, array, way, position, 0, 0);
    drain("injection window");
    window_size = model.window_sets.size();
    if (model.injection.armed) begin
      fail("bench_injection_window", $sformatf("%0d write-backs after the register write, none of them certain",
                                               window_size));
    end

    for (int i = 0; i < rows; i++) begin
      void'(send_eviction((i + 1) % AGENTS, make_line(24'hB9_0000 + 24'(i), set_base + i, bank), 4'b0001));
    end
    drain("injection window lookups");
    if (window_size != 0) begin
      cfg_read_register(ECC_COUNT + offset, counts_probed);
      cfg_read_register(ECC_LAST + offset, last);
      foreach (model.window_sets[i]) begin
        if (model.window_sets[i] == int'(last[7:0])) begin
          found = i;
        end
      end
      if (counts_probed != counts_armed + 32'h1 || found < 0 || last[10:8] != 3'(way)) begin
        fail("inject_window", $sformatf("bank %0d array %0d way %0d: ECC_COUNT %08h to %08h, ECC_LAST %08h, window sets %p",
                                        bank, array, way, counts_armed, counts_probed, last, model.window_sets));
      end else begin
        note($sformatf("injection in bank %0d landed on write-back %0d of %0d, the last being the first certain one",
                       bank, found + 1, window_size));
      end
      model.resolve_window(found >= 0 ? model.window_sets[found] : model.window_sets[window_size - 1]);
    end
    expect_register("inject_armed_clear", ERR_INJECT, expected_inject & ~32'h1);
    expected_inject &= ~32'h1;
    check_ecc_registers("ecc_window");
  endtask

  // STATUS error summary

  int planted = 0;
  // parity of the edges on which bank 0 answers
  int response_parity = 0;
  logic [32:0] corrected_row [BANKS];
  logic [32:0] uncorrectable_row [BANKS];

  function automatic logic [15:0] count_register(int bank, int array);
    return ECC_COUNT + 16'(4 * (2 * bank + array));
  endfunction

  // an eviction notice from the home node for a line that its set does not hold, so the lookup only reads the row
  function automatic request_t row_read(logic [32:0] line);
    request_t request = make_request(OP_EVICT, random.below(AGENTS), 4'b0001, line);
    offer(request, 0);
    return request;
  endfunction

  task automatic count_row(logic [32:0] line);
    void'(row_read(line));
    drain("row read");
  endtask

  function automatic int tag_errors(int bank, int set);
    int count = 0;
    for (int w = 0; w < WAYS; w++) begin
      count += int'(model.error_bits[bank][set][ARRAY_TAG][w]);
    end
    return count;
  endfunction

  // a single-bit tag error written back into a row of the bank, left for a later lookup to count
  task automatic plant_corrected(int bank);
    int set = 230 + planted % 24;
    arm_injection(bank, ARRAY_TAG, random.below(WAYS), random.below(entry_width(ARRAY_TAG)), 0, 0);
    cycles(4);
    directed_read(random.below(AGENTS), make_line(24'hE8_0000 + 24'(planted), set, bank), 4'b0001, 0);
    if (model.injection.armed || tag_errors(bank, set) != 1) begin
      fail("bench_injection", $sformatf("bank %0d set %0d holds no planted tag error", bank, set));
    end
    expected_inject &= ~32'h1;
    corrected_row[bank] = make_line(24'hE9_0000, set, bank);
    planted++;
  endtask

  task automatic count_corrected(int bank);
    count_row(corrected_row[bank]);
    plant_corrected(bank);
  endtask

  // each array alone counts a corrected and then an uncorrectable error
  task automatic status_per_array();
    int set = 210;
    write_status(32'h7);
    expect_status("status_cleared", 32'h0);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int array = 0; array < 2; array++) begin
        int width = entry_width(array);
        int first = random.below(width);
        ecc_case(bank, set, array, random.below(WAYS), first, 0, 0, 0);
        expect_status("status_corrected", 32'h2);
        write_status(32'h2);
        ecc_case(bank, set + 1, array, random.below(WAYS), first, (first + 1 + random.below(width - 1)) % width, 1, 0);
        expect_status("status_uncorrectable", 32'h4);
        write_status(32'h4);
        if (array == ARRAY_TAG) begin
          uncorrectable_row[bank] = make_line(24'hEA_0000, set + 1, bank);
        end
        set += 2;
      end
    end
  endtask

  task automatic status_separate_clears();
    write_way_disable(1, 32'h0000_00FF);
    count_corrected(0);
    count_row(uncorrectable_row[1]);
    expect_status("status_all_set", 32'h7);
    write_status(32'hFFFF_FFF8);
    expect_status("status_write_zero", 32'h7);

    write_status(32'h1);
    expect_status("status_clear_refused", 32'h6);
    write_way_disable(0, 32'h0000_00FF);
    write_status(32'h2);
    expect_status("status_clear_corrected", 32'h5);
    count_corrected(1);
    write_status(32'h4);
    expect_status("status_clear_uncorrectable", 32'h3);
    count_row(uncorrectable_row[0]);
    expect_status("status_all_set", 32'h7);

    for (int bank = 0; bank < BANKS; bank++) begin
      for (int array = 0; array < 2; array++) begin
        cfg_write_register(count_register(bank, array), 32'h0);
        model.clear_counts(bank, array);
        expect_status("status_kept_by_count_clear", 32'h7);
      end
    end
  endtask

  // waits for the falling clk_cfg edge at which a write can start, and gives the first clk_core edge after the
  // rising edge that samples it; with parity 0 or 1 that edge plus offset must have that parity
  task automatic write_edge(int offset, int parity, output longint unsigned start);
    realtime falling;
    realtime cfg_period;
    realtime cfg_low;
    real until_rise;
    real elapsed;
    int edges;
    int waited = 0;
    @(negedge clk_cfg);
    falling = $realtime;
    @(posedge clk_cfg);
    cfg_low = $realtime - falling;
    forever begin
      @(negedge clk_cfg);
      cfg_period = $realtime - falling;
      falling = $realtime;
      // the rising edge after the next falling one, against the last clk_core edge
      until_rise = $realtime + cfg_period + cfg_low - core_edge_time;
      edges = int'($floor(until_rise / core_period_seen));
      elapsed = until_rise - core_period_seen * real'(edges);
      start = cycle + longint'(edges) + 1;
      if (elapsed >= 0.1 * core_period_seen && elapsed <= 0.9 * core_period_seen &&
          (parity < 0 || int'((start + longint'(offset)) % 2) == parity)) begin
        break;
      end
      if (++waited > 2000) begin
        fail("bench_alignment", "no rising clk_cfg edge clear of the clk_core edges");
        finish_bench();
      end
    end
  endtask

  // A write is raised at a falling clk_cfg edge and sampled at the next rising one, from which its request crosses
  // into clk_core through a synchronizer. It therefore takes effect a fixed number of clk_core edges after the
  // first one that follows that rising edge, which is chosen clear of the clk_core edges. Both clocks' periods and
  // the clk_cfg low phase are measured, because the simulator rounds the requested half periods. A lookup's offset
  // against the write is taken from the lookup's response, which follows its error count by a fixed number of edges.
  task automatic aligned_write(logic [15:0] addresses [BANKS], logic [31:0] data, int offset,
                               logic [32:0] lines [BANKS], output int landed, output int bank);
    longint unsigned start;
    longint unsigned seen_start;
    longint unsigned accept;
    request_t request;
    write_edge(offset, -1, start);
    bank = int'((start + longint'(offset) + longint'(response_parity)) % 2);
    accept = start + longint'(offset) - 6;
    if (accept < cycle + 2) begin
      fail("bench_alignment", $sformatf("offset %0d needs a lookup before the next clk_core edge", offset));
    end
    fork
      cfg_write_register(addresses[bank], data);
      begin
        @(negedge clk_cfg);
        @(posedge clk_cfg);
        seen_start = cycle + 1;
      end
      begin
        while (cycle + 1 < accept) begin
          @(core_edge_done);
        end
        request = row_read(lines[bank]);
        while (offers.size() != 0 || scoreboard.outstanding.exists(int'(request.tid))) begin
          @(core_edge_done);
        end
        landed = int'(scoreboard.last_response_cycle) - int'(start);
      end
    join
    drain("aligned write");
    if (seen_start != start) begin
      landed = -100;
    end
  endtask

  // a clear of ECC_COUNT against one counted error; 1 when the count is still there afterwards
  task automatic count_clear_attempt(int offset, bit corrected, output bit kept);
    logic [15:0] addresses [BANKS];
    logic [31:0] data;
    logic [31:0] one = corrected ? 32'h0000_0001 : 32'h0001_0000;
    logic [32:0] lines [BANKS];
    int landed = -100;
    int bank;
    for (int b = 0; b < BANKS; b++) begin
      addresses[b] = count_register(b, ARRAY_TAG);
    end
    for (int attempt = 0; attempt < 3 && landed != offset; attempt++) begin
      for (int b = 0; b < BANKS; b++) begin
        lines[b] = corrected ? corrected_row[b] : uncorrectable_row[b];
      end
      aligned_write(addresses, 32'h0, offset, lines, landed, bank);
      cfg_read_register(addresses[bank], data);
      if (data != 32'h0 && data != one) begin
        fail("count_clear_edge", $sformatf("ECC_COUNT bank %0d tag reads %08h after a clear and one counted error",
                                           bank, data));
      end
      kept = data == one;
      model.ecc[bank][ARRAY_TAG].corrected = int'(data[15:0]);
      model.ecc[bank][ARRAY_TAG].uncorrectable = int'(data[31:16]);
      if (corrected) begin
        plant_corrected(bank);
      end
    end
    if (landed != offset) begin
      fail("bench_alignment", $sformatf("lookups meant for offset %0d answered at offset %0d", offset, landed));
    end
  endtask

  // The first offset at which a cleared counter keeps the count is the one where the count meets the clear at the
  // same edge, because the offset moves one edge per attempt.
  task automatic find_count_edge(int first, bit corrected, output int edge_offset);
    bit kept;
    int confirmed = 0;
    string pattern = "";
    edge_offset = first - 1;
    for (int offset = first; offset < first + 60 && confirmed < 2; offset++) begin
      count_clear_attempt(offset, corrected, kept);
      pattern = {pattern, kept ? "1" : "0"};
      if (kept) begin
        if (confirmed == 0) begin
          edge_offset = offset;
        end
        confirmed++;
      end else if (confirmed != 0) begin
        fail("count_clear_edge", $sformatf("a count at offset %0d was cleared after one at offset %0d was kept",
                                           offset, edge_offset));
      end
    end
    if (confirmed == 0 || edge_offset == first) begin
      fail("status_alignment_range", $sformatf("%s counts from offset %0d on never crossed the clear", corrected ?
                                               "corrected" : "uncorrectable", first));
    end
    note($sformatf("%s count kept by an ECC_COUNT clear from response offset %0d on: %s, so offset %0d is the same edge",
                   corrected ? "corrected" : "uncorrectable", first, pattern, edge_offset));
  endtask

  // A clear of ECC_LAST against one uncorrectable tag error of the bank. The record must stay exactly when the
  // error is counted at the clear's edge or later.
  task automatic last_clear_attempt(int offset, int edge_offset);
    logic [15:0] addresses [BANKS];
    logic [32:0] lines [BANKS];
    logic [31:0] data;
    int landed = -100;
    int bank;
    for (int b = 0; b < BANKS; b++) begin
      addresses[b] = ECC_LAST + 16'(4 * (2 * b + ARRAY_TAG));
      lines[b] = uncorrectable_row[b];
    end
    for (int attempt = 0; attempt < 3 && landed != offset; attempt++) begin
      aligned_write(addresses, 32'h0, offset, lines, landed, bank);
      cfg_read_register(addresses[bank], data);
      if (landed != -100 && data[31] != (landed >= edge_offset)) begin
        fail("last_same_edge", $sformatf("ECC_LAST bank %0d tag reads %08h after a clear, with an uncorrectable error counted %0d edges after the clear's edge",
                                         bank, data, landed - edge_offset));
      end
      if (!data[31]) begin
        model.clear_last(bank, ARRAY_TAG);
      end
      check_ecc_last("last_same_edge", bank, ARRAY_TAG);
      note($sformatf("ECC_LAST clear, uncorrectable error at response offset %0d: ECC_LAST %08h", landed, data));
    end
    if (landed != offset) begin
      fail("bench_alignment", $sformatf("lookups meant for offset %0d answered at offset %0d", offset, landed));
    end
  endtask

  // a clear of one STATUS bit with the bit set beforehand, against one counted error of its kind
  task automatic status_clear_attempt(int offset, int kind, int edge_offset);
    logic [15:0] addresses [BANKS] = '{STATUS, STATUS};
    logic [32:0] lines [BANKS];
    logic [31:0] mask = 32'h1 << kind;
    logic [31:0] status_before;
    logic [31:0] status_after;
    string name = kind == 1 ? "corrected" : "uncorrectable";
    int landed = -100;
    int bank;
    for (int attempt = 0; attempt < 3 && landed != offset; attempt++) begin
      cfg_read_register(STATUS, status_before);
      if ((status_before & mask) == '0) begin
        if (kind == 1) begin
          count_corrected(0);
        end else begin
          count_row(uncorrectable_row[0]);
        end
        cfg_read_register(STATUS, status_before);
      end
      if ((status_before & mask) == '0 || status_before[31:3] != '0) begin
        fail("status_set_before", $sformatf("STATUS reads %08h after a counted %s error", status_before, name));
      end
      for (int b = 0; b < BANKS; b++) begin
        lines[b] = kind == 1 ? corrected_row[b] : uncorrectable_row[b];
      end
      aligned_write(addresses, mask, offset, lines, landed, bank);
      cfg_read_register(STATUS, status_after);
      // an attempt whose rising clk_cfg edge came after another clk_core edge than planned is not judged
      if (landed == -100) begin
        model.status_bits[kind] = status_after[kind];
      end else begin
        model.status_bits[kind] = landed >= edge_offset;
        if (landed == edge_offset && !status_after[kind]) begin
          fail("status_same_edge", $sformatf("STATUS reads %08h, from %08h, after a clear of bit %0d that met a counted %s error at the same clk_core edge",
                                             status_after, status_before, kind, name));
        end else if (landed > edge_offset && !status_after[kind]) begin
          fail("status_set_after_clear", $sformatf("STATUS reads %08h, from %08h, though a %s error was counted %0d edges after the clear of bit %0d",
                                                   status_after, status_before, name, landed - edge_offset, kind));
        end else if (landed < edge_offset && status_after[kind]) begin
          fail("status_clear", $sformatf("STATUS reads %08h, from %08h, after a clear of bit %0d with no error pending, the last counted %0d edges before it",
                                         status_after, status_before, kind, edge_offset - landed));
        end
      end
      if ((status_after & ~mask) != (status_before & ~mask)) begin
        fail("status_other_bits", $sformatf("STATUS went from %08h to %08h with a clear of bit %0d", status_before, status_after, kind));
      end
      note($sformatf("STATUS %08h, clear of bit %0d, %s error at response offset %0d: STATUS %08h",
                     status_before, kind, name, landed, status_after));
      if (kind == 1) begin
        plant_corrected(bank);
      end
    end
    if (landed != offset) begin
      fail("bench_alignment", $sformatf("lookups meant for offset %0d answered at offset %0d", offset, landed));
    end
  endtask

  task automatic status_same_edge();
    int edge_offset [3];
    count_row(uncorrectable_row[0]);
    response_parity = int'(scoreboard.last_response_cycle % 2);
    count_row(uncorrectable_row[1]);
    if (int'(scoreboard.last_response_cycle % 2) == response_parity) begin
      fail("response_parity", "both banks answered on edges of the same parity");
    end

    find_count_edge(-3, 0, edge_offset[2]);
    find_count_edge(edge_offset[2] - 3, 1, edge_offset[1]);
    for (int offset = edge_offset[2] + 1; offset >= edge_offset[2] - 1; offset--) begin
      last_clear_attempt(offset, edge_offset[2]);
    end
    // from the latest offset down, so that only the last attempt needs the bit raised again
    for (int kind = 1; kind <= 2; kind++) begin
      for (int offset = edge_offset[kind] + 1; offset >= edge_offset[kind] - 2; offset--) begin
        status_clear_attempt(offset, kind, edge_offset[kind]);
      end
    end
    check_ecc_registers("status_same_edge");
  endtask

  // rows of bank 0 with an uncorrectable tag entry each, looked up in turn until the counter sits at 0xFFFF
  task automatic status_saturated_count(int set_base);
    int needed = 16'hFFFF - int'(model.ecc[0][ARRAY_TAG].uncorrectable);
    logic [31:0] cleared;
    logic [31:0] data;
    for (int set = set_base; set < set_base + WAYS; set++) begin
      if (model.error_bits[0][set][ARRAY_TAG][set - set_base] < 2) begin
        fail("bench_saturation", $sformatf("bank 0 set %0d holds no uncorrectable tag entry", set));
      end
    end
    for (int i = 0; i < needed; i++) begin
      while (offers.size() >= 4) begin
        @(core_edge_done);
      end
      void'(row_read(make_line(24'hEC_0000, set_base + i % WAYS, 0)));
    end
    drain("saturating count");
    note($sformatf("%0d uncorrectable counts in bank 0 tag rows", needed));
    check_ecc_registers("count_saturated");

    write_status(32'h4);
    cfg_read_register(STATUS, cleared);
    if (cleared[2]) begin
      fail("status_clear", $sformatf("STATUS reads %08h after a clear of bit 2 with no error pending", cleared));
    end
    count_row(make_line(24'hEC_0000, set_base, 0));
    cfg_read_register(count_register(0, ARRAY_TAG), data);
    if (data[31:16] != 16'hFFFF) begin
      fail("count_saturated", $sformatf("ECC_COUNT bank 0 tag reads %08h after the counter saturated", data));
    end
    expect_status("status_saturated_count", cleared | 32'h4);
  endtask

  task automatic status_summary();
    status_per_array();
    plant_corrected(0);
    plant_corrected(1);
    status_separate_clears();
    status_same_edge();
    status_saturated_count(120);
    write_way_disable(1, 32'h0000_00FF);
    count_corrected(1);
    expect_status("status_all_set", 32'h7);
  endtask

  task automatic test_ecc();
    int set = 10;
    int position;
    begin_run();
    agents.round_trip_low = 2;
    agents.round_trip_high = 8;

    for (int bank = 0; bank < 2; bank++) begin
      for (int array = 0; array < 2; array++) begin
        for (int i = 0; i < 3; i++) begin
          ecc_case(bank, set, array, random.below(WAYS), random.below(entry_width(array)), 0, 0, 2);
          set += 3;
        end
        ecc_case(bank, set, array, random.below(WAYS), entry_width(array), random.below(entry_width(array)), 1, 2);
        set += 3;
        ecc_case(bank, set, array, random.below(WAYS), 31, 31, 1, 1);
        set += 3;
        position = random.below(entry_width(array));
        ecc_case(bank, set, array, random.below(WAYS), position, position, 1, 2);
        set += 3;
      end
    end

    for (int array = 0; array < 2; array++) begin
      for (int a = 0; a < 32; a++) begin
        for (int b = a + 1; b < 32; b++) begin
          if (syndrome_seen[array][a] >= 0 && syndrome_seen[array][a] == syndrome_seen[array][b]) begin
            fail("ecc_syndrome", $sformatf("array %0d bits %0d and %0d share syndrome %02h", array, a, b,
                                           syndrome_seen[array][a]));
          end
        end
      end
    end

    for (int bank = 0; bank < 2; bank++) begin
      ecc_armed_across_idle_lookups(bank, 80);
      ecc_sweep(bank, 100);
      ecc_double_sweep(bank, 120);
      ecc_window_case(bank, 136, random.below(2));
    end

    // uncorrectable rows
    ecc_case(0, 200, ARRAY_TAG, random.below(WAYS), 3, 17, 1, 6);
    ecc_case(1, 201, ARRAY_PRESENCE, random.below(WAYS), 0, 29, 1, 6);
    traffic = default_traffic();
    traffic.set_base = 200;
    traffic.set_count = 2;
    traffic.set_stride = 1;
    traffic.tag_count = 10;
    run_requests(300, "traffic around untracked rows");
    status_summary();

    for (int b = 0; b < BANKS; b++) begin
      for (int array = 0; array < 2; array++) begin
        logic [15:0] offset = 16'(4 * (2 * b + array));
        cfg_write_register(ECC_COUNT + offset, 32'hFFFF_FFFF);
        cfg_write_register(ECC_LAST + offset, 32'h0);
        model.clear_ecc(b, array);
      end
    end
    check_ecc_registers("ecc_clear");

    core_reset(CORE_RESET_CYCLES);
    wait_ready();
    expect_status("status_after_core_reset", 32'h0);
    traffic = default_traffic();
    traffic.set_base = 200;
    traffic.set_count = 2;
    traffic.set_stride = 1;
    run_requests(200, "rows after a core reset");

    for (int bank = 0; bank < BANKS; bank++) begin
      inject_write_sweep(bank, 20 + 100 * bank);
    end
    check_ecc_registers("inject_write_edge");
  endtask

  // Setting 1 (tag way 1, one bit) is armed and setting 2 (tag way 2, two bits) is written while the bank loads a
  // stream of write-backs, one every second cycle. The write is placed as in aligned_write, with its edge's parity
  // chosen so that the first write-back lands at the offset. Setting 1 can land only on the stream's first
  // write-back, and setting 2 on exactly one of them.
  task automatic inject_write_attempt(int bank, int offset, int parity, int latency, int set_base, int tag_base,
                                      output int landed, output bit first_injected, output int doubles);
    int width = entry_width(ARRAY_TAG);
    int first = random.below(width);
    int second = (first + 1 + random.below(width - 1)) % width;
    logic [31:0] setting = {15'b0, 1'b1, 5'(second), 5'(first), 3'd2, 1'b0, 1'(bank), 1'b1};
    injection_t previous;
    injection_t armed;
    logic [15:0] offset_count = 16'(4 * (2 * bank + ARRAY_TAG));
    logic [31:0] counts_before;
    logic [31:0] counts_after;
    longint unsigned found_before = scoreboard.injections_found;
    longint unsigned start;
    longint unsigned seen_start;
    longint unsigned accept;
    request_t stream [4];
    request_t row;

    arm_injection(bank, ARRAY_TAG, 1, random.below(width), 0, 0);
    cycles(4);
    previous = model.injection;
    model.injection.armed = 0;
    cfg_read_register(ECC_COUNT + offset_count, counts_before);

    // register write edge
    write_edge(offset, parity, start);
    accept = start + longint'(offset) - longint'(latency);
    if (accept < cycle + 2) begin
      fail("bench_alignment", $sformatf("offset %0d needs a lookup before the next clk_core edge", offset));
    end

    fork
      cfg_write_register(ERR_INJECT, setting);
      begin
        @(negedge clk_cfg);
        @(posedge clk_cfg);
        seen_start = cycle + 1;
      end
      begin
        while (cycle + 1 < accept) begin
          @(core_edge_done);
        end
        for (int i = 0; i < 4; i++) begin
          stream[i] = make_request(OP_READ_SHARED, random.below(AGENTS), 4'b0001,
                                   make_line(24'(tag_base), set_base + i, bank));
          offer(stream[i], 0);
        end
        while (offers.size() != 0 || scoreboard.outstanding.exists(int'(stream[0].tid))) begin
          @(core_edge_done);
        end
        landed = int'(scoreboard.last_response_cycle) - int'(start);
      end
    join
    drain("stream of write-backs");
    if (seen_start != start) begin
      landed = -100;
    end
    expected_inject = setting & ~32'h1;
    expect_register("inject_armed_clear", ERR_INJECT, expected_inject);

    // rows read back in stream order
    armed = previous;
    armed.way = 2;
    armed.first_bit = first;
    armed.second_bit = second;
    armed.both = 1;
    armed.armed = 0;
    model.injection = armed;
    first_injected = 0;
    for (int i = 0; i < 4; i++) begin
      row = row_read(make_line(24'(tag_base + 1), set_base + i, bank));
      scoreboard.possible_injection[int'(row.tid)] = 1;
      drain("stream row read");
      if (i == 0) begin
        cfg_read_register(ECC_COUNT + offset_count, counts_after);
        if (counts_after[15:0] == counts_before[15:0] + 16'd1) begin
          first_injected = 1;
          model.injection = previous;
          model.resolve_window(set_base);
          model.injection = armed;
        end
      end
    end
    doubles = int'(scoreboard.injections_found - found_before);
  endtask

  // The write is swept one edge at a time across the stream's first write-back. Setting 1 lands on it exactly when
  // it is loaded at or before the write's edge, so the last offset at which setting 1 lands is the same edge.
  task automatic inject_write_sweep(int bank, int set_base);
    int parity;
    int latency;
    int landed;
    bit first_injected;
    int doubles;
    int same_edge = -100;
    int first_clear = 100;
    bit seen [int];
    string pattern = "";
    count_row(make_line(24'hEE_0000, set_base, bank));
    parity = int'(scoreboard.last_response_cycle % 2);
    latency = scoreboard.last_latency;
    for (int offset = 0; offset <= 6; offset++) begin
      inject_write_attempt(bank, offset, parity, latency, set_base + 1 + 4 * offset, 24'hEF_0000 + 24'(16 * offset),
                           landed, first_injected, doubles);
      pattern = {pattern, $sformatf(" %0d:%0d%0d", landed, first_injected, doubles)};
      if (landed == -100) begin
        continue;
      end
      seen[landed] = 1;
      if (first_injected && landed > same_edge) begin
        same_edge = landed;
      end
      if (!first_injected && landed < first_clear) begin
        first_clear = landed;
      end
      if (doubles != 1) begin
        fail("inject_setting_lost", $sformatf("bank %0d: first write-back answered %0d edges after the write's edge, setting 1 %0d, %0d double errors of setting 2",
                                              bank, landed, first_injected, doubles));
      end
    end
    note($sformatf("ERR_INJECT bank %0d, offset:setting 1 landed, setting 2 landed%s", bank, pattern));
    if (same_edge >= first_clear) begin
      fail("inject_first_writeback", $sformatf("bank %0d: setting 1 landed at offset %0d but not at %0d", bank,
                                               same_edge, first_clear));
    end
    if (!seen.exists(same_edge) || !seen.exists(same_edge + 1) || !seen.exists(same_edge - 1)) begin
      fail("inject_sweep_range", $sformatf("bank %0d: offsets%s do not surround the write's edge", bank, pattern));
    end
  endtask

  task automatic test_way_disable();
    logic [7:0] masks [$] = '{8'h01, 8'h80, 8'h7F, 8'hFE, 8'h55, 8'h3C, 8'h00};
    begin_run();
    for (int round = 0; round < masks.size(); round++) begin
      logic [7:0] mask0 = masks[round];
      logic [7:0] mask1 = (round % 2 == 0) ? ~masks[round] : 8'(random.below(255));
      if (mask1 == 8'hFF) begin
        mask1 = 8'hEF;
      end
      drain("mask change");
      write_way_disable(0, {24'h0, mask0});
      write_way_disable(1, {24'(random.next()), mask1});
      expect_register("way_disable_readback", WAY_DISABLE0, expected_way_disable[0]);
      expect_register("way_disable_readback", WAY_DISABLE1, expected_way_disable[1]);
      traffic = default_traffic();
      traffic.rate = 80;
      traffic.queue_limit = 3;
      traffic.set_count = 5;
      traffic.tag_count = 14;
      traffic.set_base = 7 + round;
      run_requests(350, "traffic under way disables");
    end

    for (int bank = 0; bank < 2; bank++) begin
      drain("all-ones mask");
      write_way_disable(bank, 32'h0000_00FF);
      expect_register("way_disable_refused", bank == 0 ? WAY_DISABLE0 : WAY_DISABLE1, expected_way_disable[bank]);
      expect_status("way_disable_flag", 32'h1);
      traffic = default_traffic();
      traffic.bank = bank;
      traffic.rate = 80;
      traffic.set_count = 3;
      traffic.tag_count = 16;
      run_requests(300, "traffic after a refused mask");
      write_status(32'h0);
      expect_status("status_write_zero", 32'h1);
      write_status(32'h1);
      expect_status("status_clear", 32'h0);
    end
    drain("masks off");
    write_way_disable(0, 32'h0);
    write_way_disable(1, 32'h0);
  endtask

  task automatic check_writable(string check);
    expect_register(check, WAY_DISABLE0, expected_way_disable[0]);
    expect_register(check, WAY_DISABLE1, expected_way_disable[1]);
    expect_register(check, ERR_INJECT, expected_inject);
    expect_status(check, 32'h0);
  endtask

  task automatic send_bad_ack(logic [2:0] agent, logic [2:0] slice, int entry, logic [52:0] tail);
    ack_t ack;
    ack.flit = {agent, slice, 5'(entry), tail};
    ack.line = '0;
    ack.bad = 1;
    ack.earliest = cycle;
    network.add(ack);
    dropped_expected++;
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [15:0] unmapped [$] = '{16'h0014, 16'h0018, 16'h001C, 16'h0048, 16'h004C, 16'h0080, 16'h0100, 16'h0104,
                                  16'h1000, 16'h8004, 16'h8040, 16'hFFFC};
    logic [32:0] filled [$];
    logic [32:0] victim;
    request_t held_request;
    int entry;
    begin_run();

    expect_register("reset_value", WAY_DISABLE0, 32'h0);
    expect_register("reset_value", WAY_DISABLE1, 32'h0);
    expect_status("reset_value", 32'h0);
    expect_register("reset_value", ERR_INJECT, 32'h0);
    expect_register("reset_value", BIQ_LEVEL, 32'h0);
    expect_register("reset_value", ACK_DROPPED, 32'h0);
    check_ecc_registers("reset_value");

    for (int i = 0; i < 6; i++) begin
      logic [31:0] value = 32'(random.next());
      if (value[7:0] == 8'hFF) begin
        value[0] = 1'b0;
      end
      write_way_disable(i % 2, value);
      expect_register("way_disable_readback", i % 2 == 0 ? WAY_DISABLE0 : WAY_DISABLE1,
                      expected_way_disable[i % 2]);
      value = 32'(random.next()) & ~32'h1;
      cfg_write_register(ERR_INJECT, value);
      expected_inject = value & 32'h0001_FFFF;
      expect_register("err_inject_readback", ERR_INJECT, expected_inject);
    end
    cfg_write_register(ERR_INJECT, 32'h1);
    expect_register("err_inject_readback", ERR_INJECT, 32'h1);
    cfg_write_register(ERR_INJECT, 32'h0);
    expected_inject = 32'h0;

    write_way_disable(1, 32'h0000_00FF);
    expect_register("way_disable_refused", WAY_DISABLE1, expected_way_disable[1]);
    expect_status("way_disable_flag", 32'h1);
    write_status(32'hFFFF_FFFE);
    expect_status("status_write_zero", 32'h1);
    write_status(32'h1);
    expect_status("status_clear", 32'h0);

    cfg_write_register(SLICE_INFO, 32'hFFFF_FFFF);
    check_slice_info("slice_info_read_only");
    foreach (unmapped[i]) begin
      expect_register("unmapped_read", unmapped[i], 32'h0);
      cfg_write_register(unmapped[i], 32'(random.next()));
    end
    check_writable("unmapped_write");
    check_slice_info("unmapped_write");

    // back-to-back accesses with no idle cycle between them
    for (int i = 0; i < 24; i++) begin
      int bank = random.below(2);
      if (i % 3 == 0) begin
        write_way_disable(bank, {24'h0, 8'(random.below(255))});
      end else if (i % 3 == 1) begin
        expect_register("back_to_back", bank == 0 ? WAY_DISABLE0 : WAY_DISABLE1, expected_way_disable[bank]);
      end else begin
        check_slice_info("back_to_back");
      end
    end
    write_way_disable(0, 32'h0);
    write_way_disable(1, 32'h0);

    // dropped acknowledgments
    send_bad_ack(3'd0, 3'(slice_id), 0, '0);
    send_bad_ack(3'd1, 3'(slice_id), depth - 1, '0);
    send_bad_ack(3'd6, 3'(slice_id), 2, '0);
    send_bad_ack(3'd7, 3'(slice_id), 3, '0);
    send_bad_ack(3'd2, 3'(slice_id), 31, '0);
    send_bad_ack(3'd2, slice_id ^ 3'd5, 1, '0);
    cycles(60);
    for (int entry = 0; entry < 32; entry++) begin
      send_bad_ack(3'(random.below(AGENTS)), 3'(slice_id), entry, '0);
    end
    cycles(80);
    expect_register("biq_level", BIQ_LEVEL, 32'h0);
    expect_register("ack_dropped", ACK_DROPPED, 32'(dropped_expected));

    // one held victim
    fill_set(0, 33, WAYS, 24'hC0_0000, filled);
    network.hold_acks = 1;
    age_limit = 1_000_000;
    void'(send_read(5, make_line(24'hC1_0000, 33, 0), 4'b1000, 0));
    while (scoreboard.probes == 0 || model.queue.size() == 0 || model.queue[0].unprobed != '0) begin
      @(core_edge_done);
    end
    victim = model.queue[0].line;
    entry = model.queue[0].entry;
    for (int a = 0; a < AGENTS; a++) begin
      if (!agents_of(model.queue[0].presence)[a]) begin
        send_bad_ack(3'(a), 3'(slice_id), entry, '0);
        break;
      end
    end
    for (int a = 0; a < AGENTS; a++) begin
      if (agents_of(model.queue[0].presence)[a]) begin
        send_bad_ack(3'(a), slice_id ^ 3'd1, entry, '0);
        send_bad_ack(3'(a), 3'(slice_id), entry, 53'h1 << (33 + random.below(20)));
        send_bad_ack(3'(a), 3'(slice_id), entry, 53'h1 << random.below(33));
      end
    end
    held_request = make_request(OP_READ_SHARED, 4, 4'b0001, victim);
    wait_line_idle(4, victim);
    agents.begin_read(4, victim);
    offer(held_request, 1);
    cycles(200);
    cfg_read_register(BIQ_LEVEL, data);
    if (data[7:0] != 8'd1 || data[15:8] == 8'd0) begin
      fail("biq_level", $sformatf("BIQ_LEVEL reads %08h with one victim waiting", data));
    end
    if (!scoreboard.outstanding.exists(int'(held_request.tid))) begin
      fail("biq_hold", "a lookup of a queued victim was answered before its acknowledgment");
    end
    expect_register("ack_dropped", ACK_DROPPED, 32'(dropped_expected));
    network.hold_acks = 0;
    drain("held victim");
    age_limit = 2000;
    cfg_read_register(BIQ_LEVEL, data);
    if (data[7:0] != 8'd0 || data[15:8] == 8'd0) begin
      fail("biq_level", $sformatf("BIQ_LEVEL reads %08h after the victim retired", data));
    end
    cfg_write_register(BIQ_LEVEL, 32'h0);
    expect_register("biq_level_clear", BIQ_LEVEL, 32'h0);
    cfg_write_register(ACK_DROPPED, 32'h0);
    dropped_expected = 0;
    expect_register("ack_dropped_clear", ACK_DROPPED, 32'h0);
  endtask

  task automatic test_resets();
    begin_run();
    agents.round_trip_low = 2;
    agents.round_trip_high = 24;
    for (int round = 0; round < 4; round++) begin
      logic [31:0] data;
      logic [31:0] value;
      bit completed;

      // core reset in mid-traffic
      traffic = default_traffic();
      traffic.rate = 70;
      traffic.queue_limit = 3;
      traffic_on = 1;
      cycles(300 + random.below(500));
      if (round % 2 == 0) begin
        fork
          begin
            realtime started = $realtime;
            cfg_access(1'b0, SLICE_INFO, 32'h0, data, completed);
            if (!completed || data != slice_info_value()) begin
              fail("cfg_across_core_reset", $sformatf("SLICE_INFO read started at %0t reads %08h at %0t, rst_core_n %0t to %0t",
                                                      started, data, $realtime, core_reset_start, core_reset_end));
            end
          end
          begin
            #(cfg_period_ns * real'(random.below(3)));
            core_reset(round == 0 ? CORE_RESET_CYCLES : CORE_RESET_CYCLES + random.below(30));
          end
        join
      end else begin
        value = 32'(random.next()) & 32'h0001_FFFE;
        @(posedge clk_cfg);
        #(cfg_period_ns * 0.1);
        fork
          core_reset(round == 1 ? CORE_RESET_CYCLES : 40);
          begin
            if (round == 3) begin
              #(cfg_period_ns);
            end else begin
              repeat (CORE_RESET_CYCLES + 2) @(posedge clk_core);
            end
            cfg_write_register(ERR_INJECT, value);
            if (!core_ready) begin
              fail("cfg_during_init", "a register write made around rst_core_n completed before initialization ended");
            end
          end
        join
        expected_inject = value;
        expect_register("cfg_after_core_reset", ERR_INJECT, value);
      end
      if (round == 3) begin
        cycles(60 + random.below(100));
        core_reset(CORE_RESET_CYCLES);
      end
      wait_ready();
      cycles(300);

      // register port reset in mid-traffic
      value = 32'(random.next()) & 32'h0001_FFFE;
      fork
        cfg_access(1'b1, ERR_INJECT, value, data, completed);
        begin
          repeat (random.below(6)) @(posedge clk_cfg);
          cfg_reset(CFG_RESET_CYCLES + (round == 0 ? 0 : random.below(4)));
        end
      join
      check_slice_info("cfg_after_cfg_reset");
      cfg_read_register(ERR_INJECT, data);
      if (data != value && data != expected_inject) begin
        fail("cfg_after_cfg_reset", $sformatf("ERR_INJECT reads %08h, written %08h, held %08h before", data, value,
                                              expected_inject));
      end
      expected_inject = data;
      cycles(200);
    end
    drain("reset rounds");

    // rst_core_n across a register transfer
    for (int k = 0; k < 64; k++) begin
      logic [31:0] data;
      logic [31:0] value = 32'(random.next()) & 32'h0001_FFFE;
      bit write = k >= 32;
      int step = k % 32;
      bit completed;
      realtime started;
      traffic = default_traffic();
      traffic_on = 1;
      cycles(50 + random.below(50));
      fork
        begin
          started = $realtime;
          cfg_access(write, write ? ERR_INJECT : SLICE_INFO, value, data, completed);
        end
        begin
          wait (cfg_busy);
          repeat (step / 4) @(posedge clk_cfg);
          #(cfg_period_ns * (0.02 + 0.25 * real'(step % 4) + 0.2 * real'(random.below(1000)) / 1000.0));
          core_reset(CORE_RESET_CYCLES);
        end
      join
      if (!write && (!completed || data != slice_info_value())) begin
        fail("cfg_across_core_reset", $sformatf("SLICE_INFO read raised at %0t reads %08h at %0t, rst_core_n %0t to %0t",
                                                started, data, acknowledged_at, core_reset_start, core_reset_end));
      end
      wait_ready();
      if (write) begin
        // a write acknowledged before rst_core_n fell is complete, and the reset then clears it; one still in
        // flight when the reset starts is either performed before it and cleared, or performed after initialization
        logic [31:0] expected = (acknowledged_at < core_reset_start) ? 32'h0 : value;
        bit either = acknowledged_at >= core_reset_start;
        cfg_read_register(ERR_INJECT, data);
        if (data != expected && !(either && data == 32'h0)) begin
          fail("cfg_across_core_reset", $sformatf("ERR_INJECT write of %08h raised at %0t, acknowledged at %0t, rst_core_n %0t to %0t, reads %08h after initialization",
                                                  value, started, acknowledged_at, core_reset_start, core_reset_end, data));
        end
        expected_inject = data;
      end
    end
    drain("reset sweep");

    // the first acknowledgment credit spent at once, then at each later place in the initial burst
    for (int delay = 1; delay <= ACK_BUFFER; delay++) begin
      ack_in_credit_burst(delay);
    end
  endtask

  // a dropped acknowledgment returns its credit even while the eight initial pulses are still going out
  task automatic ack_in_credit_burst(int delay);
    int saved_delay = network.ack_credit_delay;
    string pulses = "";
    core_reset(CORE_RESET_CYCLES);
    network.ack_credit_delay = delay;
    send_bad_ack(3'(random.below(AGENTS)), slice_id ^ 3'(1 + random.below(7)), random.below(depth), '0);
    wait_ready();
    while (network.rx_pulses == 0) begin
      @(core_edge_done);
    end
    for (int i = 0; i < 24; i++) begin
      longint unsigned counted = network.rx_pulses;
      @(core_edge_done);
      pulses = {pulses, network.rx_pulses != counted ? "1" : "0", prb_rx_valid ? "a" : ""};
    end
    cycles(16);
    if (network.acks_delivered != 1 || network.rx_pulses != ACK_BUFFER + 1) begin
      fail("credit_burst_ack", $sformatf("acknowledgment %0d cycles after the first prb_rx_credit pulse: %0d pulses for %0d acknowledgments, expected %0d (edges %s)",
                                         delay, network.rx_pulses, network.acks_delivered, ACK_BUFFER + 1, pulses));
    end
    if (delay == 1) begin
      note($sformatf("prb_rx_credit at each edge from its first pulse, a where an acknowledgment arrives: 1%s", pulses));
    end
    expect_register("credit_burst_ack", ACK_DROPPED, 32'(dropped_expected));
    network.ack_credit_delay = saved_delay;
  endtask

  // rst_cfg_n across a register transfer
  task automatic cfg_reset_during_transfer(int k, bit write, logic [15:0] address, bit core_initializing);
    logic [31:0] value = {24'h0, 8'(random.below(255))};
    logic [31:0] previous = (address == WAY_DISABLE0) ? expected_way_disable[0] : expected_way_disable[1];
    logic [31:0] data;
    logic [31:0] other_value;
    bit completed;
    fork
      cfg_access(write, address, value, data, completed);
      begin
        wait (cfg_busy);
        if (k == 0) begin
          #(cfg_period_ns * (0.05 + 0.4 * real'(random.below(1000)) / 1000.0));
        end else begin
          repeat (k) @(posedge clk_cfg);
          #(cfg_period_ns * (0.05 + 0.9 * real'(random.below(1000)) / 1000.0));
        end
        cfg_reset_assert();
        repeat (CFG_RESET_CYCLES) begin
          @(negedge clk_cfg);
          cfg_fields_junk();
          @(posedge clk_cfg);
        end
        #(cfg_period_ns * (0.05 + 0.3 * real'(random.below(1000)) / 1000.0));
        rst_cfg_n = 1'b1;
      end
    join
    if (completed && !write && data != previous) begin
      fail("cfg_reset_read", $sformatf("read of %04h ahead of the reset gave %08h, expected %08h", address, data,
                                       previous));
    end
    other_value = 32'(random.next()) & 32'h0001_FFFE;
    cfg_write_register(ERR_INJECT, other_value);
    expected_inject = other_value;
    expect_register("cfg_reset_clean_access", ERR_INJECT, other_value);
    check_slice_info("cfg_reset_clean_access");
    for (int bank = 0; bank < 2; bank++) begin
      logic [15:0] register = bank == 0 ? WAY_DISABLE0 : WAY_DISABLE1;
      cfg_read_register(register, data);
      if (write && register == address && (data == value || data == previous)) begin
        expected_way_disable[bank] = data;
        model.set_disabled(bank, data[7:0]);
      end else if (data != expected_way_disable[bank]) begin
        fail("cfg_reset_corruption", $sformatf("k %0d %s: register %04h reads %08h, expected %08h%s", k,
                                               write ? "write" : "read", register, data, expected_way_disable[bank],
                                               register == address ? $sformatf(" or %08h", value) : ""));
      end
    end
    expect_status("cfg_reset_corruption", 32'h0);
    if (core_initializing) begin
      wait_ready();
    end
  endtask

  task automatic test_reset_cfg_xfer();
    begin_run(1);
    for (int k = 0; k < 12; k++) begin
      cfg_reset_during_transfer(k, k % 3 != 2, k % 2 == 0 ? WAY_DISABLE0 : WAY_DISABLE1, 0);
    end

    // transfers deferred by initialization
    for (int k = 0; k < 38; k++) begin
      fork
        core_reset(CORE_RESET_CYCLES);
      join
      expected_way_disable[0] = '0;
      expected_way_disable[1] = '0;
      model.set_disabled(0, 8'h0);
      model.set_disabled(1, 8'h0);
      cycles(random.below(40));
      cfg_reset_during_transfer(k, 1'b1, WAY_DISABLE1, 1);
    end
    drain("deferred transfers");
    write_way_disable(0, 32'h0);
    write_way_disable(1, 32'h0);

    // both resets together
    for (int round = 0; round < 2; round++) begin
      logic [31:0] data;
      bit completed;
      traffic = default_traffic();
      traffic.rate = 80;
      traffic.queue_limit = 3;
      traffic_on = 1;
      cycles(400 + random.below(300));
      fork
        cfg_access(1'b1, ERR_INJECT, 32'h0000_0A50, data, completed);
        begin
          wait (cfg_busy);
          repeat (random.below(4)) @(posedge clk_cfg);
          #(cfg_period_ns * 0.3);
          @(posedge clk_core);
          #(0.3 * period_ns);
          rst_core_n = 1'b0;
          fabric_reset();
          cfg_reset_assert();
          fork
            begin
              repeat (CORE_RESET_CYCLES) @(posedge clk_core);
              #(0.3 * period_ns);
              rst_core_n = 1'b1;
            end
            begin
              repeat (CFG_RESET_CYCLES) begin
                @(negedge clk_cfg);
                cfg_fields_junk();
                @(posedge clk_cfg);
              end
              #(cfg_period_ns * 0.2);
              rst_cfg_n = 1'b1;
            end
          join
        end
      join
      check_slice_info("cfg_after_both_resets");
      expect_register("cfg_after_both_resets", WAY_DISABLE0, 32'h0);
      expect_register("cfg_after_both_resets", WAY_DISABLE1, 32'h0);
      expect_status("cfg_after_both_resets", 32'h0);
      cfg_read_register(ERR_INJECT, data);
      if (data != 32'h0 && data != 32'h0000_0A50) begin
        fail("cfg_after_both_resets", $sformatf("ERR_INJECT reads %08h, expected 0 or 00000a50", data));
      end
      expected_inject = data;
      wait_ready();
      cycles(300);
      drain("both resets");
    end
    run_requests(400, "after the reset sweep");
  endtask

endmodule
