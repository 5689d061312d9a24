package sf_scoreboard_pkg;

  import sf_bench_pkg::*;
  import sf_ref_pkg::*;
  import sf_agents_pkg::*;

  typedef struct {
    request_t request;
    bit from_agent;
    longint unsigned accepted;
    longint unsigned serial;
    bit reported;
  } pending_t;

  typedef struct {
    flit_t flit;
    longint unsigned seen;
  } stray_probe_t;

  function automatic string describe(request_t request);
    return $sformatf("tid %03h op %0d agent %0d sectors %b line %09h (bank %0d set %0d)", request.tid,
                     request.opcode, request.agent, request.sectors, request.line, bank_of(request.line),
                     set_of(request.line));
  endfunction

  function automatic string describe_response(response_t response);
    return $sformatf("status %0d victim %0d way %0d sharers %0d presence %06h", response.status,
                     response.victim, response.way, response.sharers, response.presence);
  endfunction

  class sf_scoreboard;
    sf_ref_model model;
    sf_agents agents;
    int slice_id = 0;
    int depth = 24;

    pending_t outstanding [int];
    longint unsigned set_order [int][$];
    bit tid_busy [4096];
    longint unsigned next_serial = 0;
    stray_probe_t strays [$];

    longint unsigned accepted = 0;
    longint unsigned responses = 0;
    longint unsigned status_count [4];
    longint unsigned reads_with_victim = 0;
    longint unsigned probes = 0;
    longint unsigned acks = 0;
    longint unsigned retired = 0;
    int peak_queue = 0;
    int largest_latency = 0;
    int last_latency = 0;
    longint unsigned last_response_cycle = 0;
    longint unsigned latency_total = 0;
    response_t last_response;
    request_t last_request;
    int allocated_way [$];
    bit possible_injection [int];
    longint unsigned injections_found = 0;

    function new(sf_ref_model reference_model, sf_agents agent_models);
      model = reference_model;
      agents = agent_models;
      for (int i = 0; i < 4; i++) begin
        status_count[i] = 0;
      end
      for (int t = 0; t < 4096; t++) begin
        tid_busy[t] = 0;
      end
      reset();
    endfunction

    function automatic void reset();
      outstanding.delete();
      set_order.delete();
      strays.delete();
      for (int t = 0; t < 4096; t++) begin
        tid_busy[t] = 0;
      end
      model.reset();
      agents.reset();
    endfunction

    function automatic int claim_tid(ref int next_tid);
      for (int i = 0; i < 4096; i++) begin
        int tid = (next_tid + i) % 4096;
        if (!tid_busy[tid]) begin
          tid_busy[tid] = 1;
          next_tid = (tid + 1) % 4096;
          return tid;
        end
      end
      fail("tid_exhausted", "no free transaction ID");
      return 0;
    endfunction

    function automatic bit quiet();
      return outstanding.size() == 0 && model.queue.size() == 0 && strays.size() == 0 && agents.quiet();
    endfunction

    function automatic void accept(request_t request, bit from_agent, longint unsigned now);
      pending_t entry;
      int key = bank_of(request.line) * SETS + set_of(request.line);
      entry.request = request;
      entry.from_agent = from_agent;
      entry.accepted = now;
      entry.serial = next_serial++;
      entry.reported = 0;
      if (outstanding.exists(int'(request.tid))) begin
        fail("tid_reuse", $sformatf("bench reused %s", describe(request)));
      end
      outstanding[int'(request.tid)] = entry;
      trace(request.line, $sformatf("accepted %s", describe(request)));
      accepted++;
      if (!field_check_fails(request)) begin
        set_order[key].push_back(entry.serial);
      end
    endfunction

    local function automatic void compare(string field, longint unsigned seen, longint unsigned expected,
                                          request_t request, response_t response, response_t model_response);
      if (seen != expected) begin
        fail(field, $sformatf("%s: expected %s, seen %s", describe(request), describe_response(model_response),
                              describe_response(response)));
      end
    endfunction

    function automatic void response(logic [47:0] data, longint unsigned now);
      response_t seen = data;
      pending_t entry;
      outcome_t outcome;
      request_t request;
      int key;
      responses++;
      if (!outstanding.exists(int'(seen.tid))) begin
        fail("rsp_unknown_tid", $sformatf("response %012h names no outstanding request", data));
        return;
      end
      entry = outstanding[int'(seen.tid)];
      request = entry.request;
      outstanding.delete(int'(seen.tid));
      tid_busy[int'(seen.tid)] = 0;
      last_latency = int'(now - entry.accepted);
      last_response_cycle = now;
      latency_total += longint'(last_latency);
      if (last_latency > largest_latency) begin
        largest_latency = last_latency;
      end

      if (!field_check_fails(request)) begin
        key = bank_of(request.line) * SETS + set_of(request.line);
        if (set_order[key].size() == 0 || set_order[key][0] != entry.serial) begin
          fail("same_set_order", $sformatf("%s answered ahead of an earlier request to its set",
                                           describe(request)));
        end
        for (int i = 0; i < set_order[key].size(); i++) begin
          if (set_order[key][i] == entry.serial) begin
            set_order[key].delete(i);
            break;
          end
        end
        if (model.find_victim(request.line) >= 0) begin
          fail("biq_hold", $sformatf("%s answered while its line waits for acknowledgments", describe(request)));
        end
      end

      // a row that may hold the armed setting's double error: the slice's status decides where it landed
      if (possible_injection.exists(int'(seen.tid))) begin
        if (seen.status == STATUS_UNTRACKED && !field_check_fails(request)) begin
          model.place_injection(bank_of(request.line), set_of(request.line));
          injections_found++;
        end
        possible_injection.delete(int'(seen.tid));
      end

      model.now = now;
      outcome = model.lookup(request);
      trace(request.line, $sformatf("response %s for %s", describe_response(seen), describe(request)));
      if (outcome.victim_valid) begin
        trace(outcome.victim.line, $sformatf("queued as victim with presence %06h", outcome.victim.presence));
      end
      last_request = request;
      last_response = outcome.response;
      status_count[outcome.response.status]++;
      compare("rsp_opcode", seen.opcode, outcome.response.opcode, request, seen, outcome.response);
      compare("rsp_status", seen.status, outcome.response.status, request, seen, outcome.response);
      if (seen.status == outcome.response.status) begin
        compare("rsp_presence", seen.presence, outcome.response.presence, request, seen, outcome.response);
        compare("rsp_way", seen.way, outcome.response.way, request, seen, outcome.response);
        compare("rsp_sharers", seen.sharers, outcome.response.sharers, request, seen, outcome.response);
        compare("rsp_victim", seen.victim, outcome.response.victim, request, seen, outcome.response);
      end

      if (outcome.response.status == STATUS_MISS && request.opcode != OP_EVICT) begin
        allocated_way.push_back(int'(outcome.response.way));
      end
      if (outcome.victim_valid) begin
        reads_with_victim++;
        model.queue[model.queue.size() - 1].queued_cycle = now;
        if (outcome.victim.presence == '0) begin
          fail("model_victim_empty", $sformatf("victim %09h without presence", outcome.victim.line));
        end
        if (model.queue.size() > depth) begin
          fail("biq_overflow", $sformatf("%0d victims wait for acknowledgments, the queue has %0d entries",
                                         model.queue.size(), depth));
        end
        if (model.queue.size() > peak_queue) begin
          peak_queue = model.queue.size();
        end
      end

      if (entry.from_agent) begin
        agents.response(request, outcome.response, now);
      end
      if (!field_check_fails(request)) begin
        check_line(request.line, "response");
      end
      if (outcome.victim_valid) begin
        check_line(outcome.victim.line, "victim");
      end
      match_strays(now, 0);
    endfunction

    // a probe can leave before its lookup's response, so an unmatched probe waits here for two cycles
    function automatic void probe(flit_t flit, longint unsigned now);
      probes++;
      trace(flit.line, $sformatf("probe %016h to agent %0d sectors %b entry %0d", flit, flit.agent, flit.sectors,
                                 flit.entry));
      if (int'(flit.slice) != slice_id) begin
        fail("probe_slice_id", $sformatf("probe %016h carries slice %0d, expected %0d", flit, flit.slice, slice_id));
      end
      if (flit.reserved != '0) begin
        fail("probe_reserved", $sformatf("probe %016h has reserved bits set", flit));
      end
      if (flit.agent > 3'd5) begin
        fail("probe_agent", $sformatf("probe %016h targets agent %0d", flit, flit.agent));
      end
      if (int'(flit.entry) >= depth) begin
        fail("probe_entry", $sformatf("probe %016h names entry %0d of %0d", flit, flit.entry, depth));
      end
      if (!match_probe(flit, now)) begin
        stray_probe_t stray;
        stray.flit = flit;
        stray.seen = now;
        strays.push_back(stray);
      end
    endfunction

    local function automatic bit match_probe(flit_t flit, longint unsigned now);
      int index = model.find_victim(flit.line);
      int a = int'(flit.agent);
      if (index < 0 || a >= AGENTS) begin
        return 0;
      end
      if (!model.queue[index].unprobed[a]) begin
        if (agents_of(model.queue[index].presence)[a]) begin
          fail("probe_duplicate", $sformatf("second probe %016h for victim %09h", flit, flit.line));
        end else begin
          fail("probe_agent", $sformatf("probe %016h to an agent without presence in victim %09h (%06h)", flit,
                                        flit.line, model.queue[index].presence));
        end
        return 1;
      end
      if (flit.sectors != model.queue[index].presence[4*a +: 4]) begin
        fail("probe_sectors", $sformatf("probe %016h, victim presence %06h", flit, model.queue[index].presence));
      end
      if (model.queue[index].entry < 0) begin
        int other = model.find_entry(int'(flit.entry));
        if (other >= 0) begin
          fail("probe_entry_reuse", $sformatf("probe %016h names entry %0d, still held by victim %09h", flit,
                                              flit.entry, model.queue[other].line));
        end
        model.queue[index].entry = int'(flit.entry);
      end else if (model.queue[index].entry != int'(flit.entry)) begin
        fail("probe_entry_mismatch", $sformatf("probe %016h, earlier probes of victim %09h named entry %0d",
                                               flit, flit.line, model.queue[index].entry));
      end
      model.queue[index].unprobed &= ~(6'(1) << a);
      agents.probe(flit, now);
      return 1;
    endfunction

    function automatic void match_strays(longint unsigned now, bit final_call);
      for (int i = 0; i < strays.size(); i++) begin
        if (match_probe(strays[i].flit, now)) begin
          strays.delete(i);
          i--;
        end else if (final_call || now > strays[i].seen + 2) begin
          fail("probe_unexpected", $sformatf("probe %016h matches no queued victim", strays[i].flit));
          strays.delete(i);
          i--;
        end
      end
    endfunction

    function automatic void ack_delivered(ack_t ack, longint unsigned now);
      int index;
      if (ack.bad) begin
        return;
      end
      acks++;
      trace(ack.line, $sformatf("acknowledgment %016h from agent %0d entry %0d", ack.flit, ack.flit.agent,
                                ack.flit.entry));
      index = model.find_victim(ack.line);
      if (index < 0 || !model.queue[index].waiting[int'(ack.flit.agent)]) begin
        fail("bench_ack", $sformatf("acknowledgment %016h for no waiting victim", ack.flit));
        return;
      end
      if (model.acknowledge(index, int'(ack.flit.agent))) begin
        retired++;
      end
      check_line(ack.line, "acknowledgment");
    endfunction

    // coherence invariant
    function automatic void check_line(logic [32:0] line, string event_name);
      logic [23:0] tracked = model.line_presence(line);
      int index = model.find_victim(line);
      for (int a = 0; a < AGENTS; a++) begin
        line_state_t entry = agents.state(a, line);
        logic [3:0] exposed = exposed_sectors(entry);
        bit acknowledging = index >= 0 && model.queue[index].waiting[a];
        for (int s = 0; s < 4; s++) begin
          if (exposed[s] && !tracked[4*a + s] && !acknowledging && entry.invalidations[s] == 0) begin
            fail("coherence_invariant", $sformatf("after %s: agent %0d holds sector %0d of line %09h untracked",
                                                  event_name, a, s, line));
          end
        end
      end
    endfunction

    function automatic void check_all(string event_name);
      logic [32:0] seen [logic [32:0]];
      foreach (agents.lines[key]) begin
        logic [32:0] line = key[32:0];
        if (!seen.exists(line)) begin
          seen[line] = line;
          check_line(line, event_name);
        end
      end
    endfunction

    function automatic void check_age(longint unsigned now, int limit);
      foreach (outstanding[tid]) begin
        if (now > outstanding[tid].accepted + longint'(limit) && !outstanding[tid].reported) begin
          fail("rsp_timeout", $sformatf("%s accepted at cycle %0d has no response after %0d cycles",
                                        describe(outstanding[tid].request), outstanding[tid].accepted, limit));
          outstanding[tid].reported = 1;
          stop_requested = 1;
        end
      end
      foreach (model.queue[i]) begin
        if (now > model.queue[i].queued_cycle + longint'(limit) && model.queue[i].unprobed != '0) begin
          fail("probe_missing", $sformatf("victim %09h presence %06h still lacks probes to agents %b",
                                          model.queue[i].line, model.queue[i].presence, model.queue[i].unprobed));
          model.queue[i].queued_cycle = now;
        end
      end
    endfunction
  endclass

endpackage
