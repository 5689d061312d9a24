package sf_network_pkg;

  import sf_bench_pkg::*;
  import sf_ref_pkg::*;
  import sf_agents_pkg::*;

  localparam int ACK_BUFFER = 8;

  class sf_network;
    sf_random random;

    int initial_credits = 8;
    int credit_return_low = 1;
    int credit_return_high = 4;
    int ack_credit_delay = 2;
    bit hold_credits = 0;
    bit hold_acks = 0;
    int hold_agent = -1;
    longint unsigned single_credit_at = 0;

    bit enabled;
    longint unsigned credit_due [$];
    longint unsigned ack_credit_ready [$];
    ack_t waiting [$];

    longint unsigned probes_seen;
    longint unsigned credits_delivered;
    longint unsigned rx_pulses;
    longint unsigned acks_delivered;

    bit next_credit;
    bit next_ack_valid;
    ack_t next_ack;

    function new(sf_random generator);
      random = generator;
      reset();
    endfunction

    function automatic void reset();
      enabled = 0;
      credit_due.delete();
      ack_credit_ready.delete();
      waiting.delete();
      probes_seen = 0;
      credits_delivered = 0;
      rx_pulses = 0;
      acks_delivered = 0;
      next_credit = 0;
      next_ack_valid = 0;
      next_ack = '{flit: '0, line: '0, bad: 0, earliest: 0};
      single_credit_at = 0;
    endfunction

    function automatic bit quiet();
      return waiting.size() == 0;
    endfunction

    // credits after reset
    function automatic void rx_credit_pulse(longint unsigned now);
      rx_pulses++;
      if (rx_pulses - acks_delivered > ACK_BUFFER) begin
        fail("rx_credit_overrun", $sformatf("%0d acknowledgment credits outstanding, the buffer holds %0d",
                                            rx_pulses - acks_delivered, ACK_BUFFER));
      end
      ack_credit_ready.push_back(now + longint'(ack_credit_delay));
      if (!enabled) begin
        enabled = 1;
        for (int i = 0; i < initial_credits; i++) begin
          credit_due.push_back(now);
        end
      end
    endfunction

    function automatic void probe_seen(longint unsigned now);
      probes_seen++;
      if (probes_seen > credits_delivered) begin
        fail("probe_credit_overrun", $sformatf("probe %0d sent with %0d credits given", probes_seen,
                                               credits_delivered));
      end
      credit_due.push_back(now + longint'(random.range(credit_return_low, credit_return_high)));
    endfunction

    function automatic void credit_seen();
      credits_delivered++;
    endfunction

    function automatic void ack_seen();
      acks_delivered++;
    endfunction

    function automatic void add(ack_t ack);
      int position = waiting.size();
      while (position > 0 && waiting[position - 1].earliest > ack.earliest) begin
        position--;
      end
      waiting.insert(position, ack);
    endfunction

    // drives for the next edge
    function automatic void plan(longint unsigned now);
      longint unsigned edge_cycle = now + 1;
      next_credit = 0;
      if (!hold_credits && credit_due.size() != 0 && credit_due[0] < edge_cycle) begin
        void'(credit_due.pop_front());
        next_credit = 1;
      end
      // one credit at a chosen edge while the others are held
      if (single_credit_at == edge_cycle && !next_credit) begin
        if (credit_due.size() != 0) begin
          void'(credit_due.pop_front());
        end
        next_credit = 1;
      end
      next_ack_valid = 0;
      if (ack_credit_ready.size() == 0 || ack_credit_ready[0] > edge_cycle) begin
        return;
      end
      for (int i = 0; i < waiting.size() && waiting[i].earliest <= edge_cycle; i++) begin
        if ((hold_acks || int'(waiting[i].flit.agent) == hold_agent) && !waiting[i].bad) begin
          continue;
        end
        void'(ack_credit_ready.pop_front());
        next_ack = waiting[i];
        waiting.delete(i);
        next_ack_valid = 1;
        break;
      end
    endfunction
  endclass

endpackage
