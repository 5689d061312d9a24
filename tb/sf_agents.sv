package sf_agents_pkg;

  import sf_bench_pkg::*;
  import sf_ref_pkg::*;

  typedef struct {
    int agent;
    bit invalidation;
    logic [32:0] line;
    logic [3:0] sectors;
    longint unsigned due;
  } message_t;

  // reads of one line that an agent may have outstanding, answered or not
  localparam int READS_PER_LINE = 2;

  typedef struct {
    logic [3:0] held;
    int reads;
    bit evicting;
    int fills;
    logic [3:0] fill_sectors [READS_PER_LINE];
    int invalidations [4];
    bit probe_waiting;
    int probe_fills;
    logic [3:0] probe_sectors;
    int probe_entry;
  } line_state_t;

  typedef struct {
    flit_t flit;
    logic [32:0] line;
    bit bad;
    longint unsigned earliest;
  } ack_t;

  // a conditional on two string literals pads the shorter one, hence the variable
  function automatic string kind_name(bit invalidation);
    string name = invalidation ? "invalidation" : "fill";
    return name;
  endfunction

  function automatic logic [35:0] key_of(int agent, logic [32:0] line);
    return {3'(agent), line};
  endfunction

  // held sectors and sectors of fills on the way
  function automatic logic [3:0] exposed_sectors(line_state_t entry);
    logic [3:0] sectors = entry.held;
    for (int i = 0; i < entry.fills; i++) begin
      sectors |= entry.fill_sectors[i];
    end
    return sectors;
  endfunction

  class sf_agents;
    line_state_t lines [logic [35:0]];
    message_t inbox [$];
    longint unsigned last_due [AGENTS];
    ack_t acks [$];
    logic [32:0] touched [$];
    sf_random random;

    int fill_delay_low = 2;
    int fill_delay_high = 8;
    int round_trip_low = 4;
    int round_trip_high = 20;
    int return_delay = 2;
    int slice_id = 0;

    longint unsigned fills = 0;
    longint unsigned invalidations_sent = 0;
    longint unsigned probes_held_for_fill = 0;
    longint unsigned probes_during_read = 0;
    longint unsigned reads_behind_fill = 0;
    longint unsigned probes_with_held_read = 0;

    function new(sf_random generator);
      random = generator;
      reset();
    endfunction

    function automatic void reset();
      lines.delete();
      inbox.delete();
      for (int a = 0; a < AGENTS; a++) begin
        last_due[a] = 0;
      end
      acks.delete();
      touched.delete();
    endfunction

    function automatic line_state_t state(int agent, logic [32:0] line);
      line_state_t empty;
      if (lines.exists(key_of(agent, line))) begin
        return lines[key_of(agent, line)];
      end
      empty.held = '0;
      empty.reads = 0;
      empty.evicting = 0;
      empty.fills = 0;
      empty.fill_sectors = '{default: '0};
      empty.invalidations = '{0, 0, 0, 0};
      empty.probe_waiting = 0;
      empty.probe_fills = 0;
      empty.probe_sectors = '0;
      empty.probe_entry = -1;
      return empty;
    endfunction

    local function automatic void store(int agent, logic [32:0] line, line_state_t entry);
      bit idle = entry.held == '0 && entry.reads == 0 && !entry.evicting && entry.fills == 0 && !entry.probe_waiting;
      for (int s = 0; s < 4; s++) begin
        idle &= entry.invalidations[s] == 0;
      end
      if (idle) begin
        lines.delete(key_of(agent, line));
      end else begin
        lines[key_of(agent, line)] = entry;
      end
    endfunction

    // fill in flight: no other read of the line while a probe waits for fills
    function automatic bit can_read(int agent, logic [32:0] line);
      line_state_t entry = state(agent, line);
      return !entry.evicting && !entry.probe_waiting && entry.reads + entry.fills < READS_PER_LINE;
    endfunction

    // eviction before read: no notice while a read of the line is outstanding
    function automatic bit can_evict(int agent, logic [32:0] line);
      line_state_t entry = state(agent, line);
      return !entry.evicting && !entry.probe_waiting && entry.reads == 0 && entry.fills == 0;
    endfunction

    // a line of the agent with a fill on the way, for a second read
    function automatic bit line_filling(int agent, output logic [32:0] line);
      logic [32:0] candidates [$];
      line = '0;
      foreach (lines[key]) begin
        if (int'(key[35:33]) == agent && lines[key].fills != 0) begin
          candidates.push_back(key[32:0]);
        end
      end
      if (candidates.size() == 0) begin
        return 0;
      end
      line = candidates[random.below(candidates.size())];
      return 1;
    endfunction

    function automatic bit quiet();
      foreach (lines[key]) begin
        if (lines[key].reads != 0 || lines[key].evicting || lines[key].fills != 0 || lines[key].probe_waiting) begin
          return 0;
        end
        for (int s = 0; s < 4; s++) begin
          if (lines[key].invalidations[s] != 0) begin
            return 0;
          end
        end
      end
      return inbox.size() == 0 && acks.size() == 0;
    endfunction

    function automatic string pending();
      int requesting = 0;
      int filling = 0;
      int invalidating = 0;
      int messages = 0;
      foreach (lines[key]) begin
        requesting += lines[key].reads + int'(lines[key].evicting);
        filling += lines[key].fills;
        for (int s = 0; s < 4; s++) begin
          invalidating += lines[key].invalidations[s] != 0;
        end
      end
      messages = inbox.size();
      return $sformatf("agents: %0d requests, %0d fills, %0d invalidations pending, %0d messages, %0d acks", requesting,
                       filling, invalidating, messages, acks.size());
    endfunction

    function automatic void begin_read(int agent, logic [32:0] line);
      line_state_t entry = state(agent, line);
      if (entry.fills != 0) begin
        reads_behind_fill++;
      end
      entry.reads++;
      store(agent, line, entry);
    endfunction

    // eviction before read
    function automatic void begin_eviction(int agent, logic [32:0] line, logic [3:0] sectors);
      line_state_t entry = state(agent, line);
      trace(line, $sformatf("agent %0d drops %b of %b for an eviction notice", agent, sectors, entry.held));
      entry.held &= ~sectors;
      entry.evicting = 1;
      store(agent, line, entry);
    endfunction

    local function automatic void post(int agent, bit invalidation, logic [32:0] line, logic [3:0] sectors,
                                       longint unsigned now);
      message_t message;
      longint unsigned due = now + longint'(random.range(fill_delay_low, fill_delay_high));
      if (due < last_due[agent]) begin
        due = last_due[agent];
      end
      last_due[agent] = due;
      message.agent = agent;
      message.invalidation = invalidation;
      message.line = line;
      message.sectors = sectors;
      message.due = due;
      inbox.push_back(message);
      trace(line, $sformatf("%s for agent %0d sectors %b due at cycle %0d", kind_name(invalidation), agent, sectors,
                            due));
    endfunction

    // fills and invalidations from the home node
    function automatic void response(request_t request, response_t expected, longint unsigned now);
      int a = int'(request.agent);
      line_state_t entry = state(a, request.line);
      if (request.opcode == OP_EVICT) begin
        entry.evicting = 0;
      end else begin
        entry.reads--;
      end
      // read held in the slice: the fill installs only the sectors that the lookup recorded
      if (request.opcode != OP_EVICT && (expected.status == STATUS_HIT || expected.status == STATUS_MISS)) begin
        entry.fill_sectors[entry.fills] = request.sectors;
        entry.fills++;
        post(a, 0, request.line, request.sectors, now);
        fills++;
      end
      store(a, request.line, entry);
      if (request.opcode == OP_READ_UNIQUE &&
          (expected.status == STATUS_HIT || expected.status == STATUS_UNTRACKED)) begin
        for (int b = 0; b < AGENTS; b++) begin
          logic [3:0] sectors = expected.presence[4*b +: 4];
          if (b == a || sectors == '0) begin
            continue;
          end
          entry = state(b, request.line);
          for (int s = 0; s < 4; s++) begin
            entry.invalidations[s] += sectors[s];
          end
          store(b, request.line, entry);
          post(b, 1, request.line, sectors, now);
          invalidations_sent++;
        end
      end
    endfunction

    local function automatic void acknowledge(int agent, int entry, logic [32:0] line, longint unsigned earliest);
      ack_t ack;
      ack.flit = '0;
      ack.flit.agent = 3'(agent);
      ack.flit.slice = 3'(slice_id);
      ack.flit.entry = 5'(entry);
      ack.line = line;
      ack.bad = 0;
      ack.earliest = earliest;
      acks.push_back(ack);
    endfunction

    // probe rules of an agent
    function automatic void probe(flit_t flit, longint unsigned now);
      int a = int'(flit.agent);
      line_state_t entry = state(a, flit.line);
      longint unsigned earliest = now + longint'(random.range(round_trip_low, round_trip_high));
      trace(flit.line, $sformatf("agent %0d probed for %b, holds %b, %0d fills on the way, %0d reads unanswered", a,
                                 flit.sectors, entry.held, entry.fills, entry.reads));
      // fill in flight: wait for the fills of every answered read; unanswered reads are held in the slice
      if (entry.fills != 0) begin
        entry.probe_waiting = 1;
        entry.probe_fills = entry.fills;
        entry.probe_sectors |= flit.sectors;
        entry.probe_entry = int'(flit.entry);
        probes_held_for_fill++;
        probes_with_held_read += entry.reads != 0;
      end else begin
        probes_during_read += entry.reads != 0 || entry.evicting;
        entry.held &= ~flit.sectors;
        acknowledge(a, int'(flit.entry), flit.line, earliest);
      end
      store(a, flit.line, entry);
    endfunction

    // one queue holds every agent's messages, because this Verilator returns empty elements from an array of
    // queues; each agent's due cycles never decrease, so its messages still land in order
    function automatic void step(longint unsigned now);
      message_t message;
      line_state_t entry;
      int a;
      for (int i = 0; i < inbox.size(); i++) begin
        if (inbox[i].due > now) begin
          continue;
        end
        message = inbox[i];
        inbox.delete(i);
        i--;
        a = message.agent;
        entry = state(a, message.line);
        if (!message.invalidation) begin
          if (entry.fills == 0 || entry.fill_sectors[0] != message.sectors) begin
            fail("bench_fill_order", $sformatf("fill of %b for agent %0d line %09h, expected %0d fills, first %b",
                                               message.sectors, a, message.line, entry.fills, entry.fill_sectors[0]));
          end
          entry.held |= message.sectors;
          for (int f = 1; f < READS_PER_LINE; f++) begin
            entry.fill_sectors[f - 1] = entry.fill_sectors[f];
          end
          entry.fill_sectors[READS_PER_LINE - 1] = '0;
          entry.fills--;
          if (entry.probe_waiting) begin
            entry.held &= ~entry.probe_sectors;
            entry.probe_fills--;
            if (entry.probe_fills == 0) begin
              entry.probe_waiting = 0;
              entry.probe_sectors = '0;
              acknowledge(a, entry.probe_entry, message.line, now + longint'(return_delay));
            end
          end
        end else begin
          entry.held &= ~message.sectors;
          for (int s = 0; s < 4; s++) begin
            entry.invalidations[s] -= message.sectors[s];
          end
        end
        trace(message.line, $sformatf("agent %0d %s sectors %b lands, holds %b", a, kind_name(message.invalidation),
                                      message.sectors, entry.held));
        store(a, message.line, entry);
        touched.push_back(message.line);
      end
    endfunction
  endclass

endpackage
