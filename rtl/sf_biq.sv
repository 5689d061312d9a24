module sf_biq #(
  parameter int DEPTH = 24
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             reserve_queued,
  input  logic             reserve_arrival,
  input  logic [1:0]       lookup_done,
  input  logic [1:0]       victim_valid,
  input  logic [1:0][32:0] victim_line,
  input  logic [1:0][23:0] victim_presence,
  input  logic [32:0]      arrival_line,
  output logic             set_match,
  output logic             match,
  output logic [4:0]       match_index,
  output logic [4:0]       insert_index,
  output logic             reserve_ok,
  output logic             retire_valid,
  output logic [4:0]       retire_index,
  output logic             probe_take,
  output logic             probe_valid,
  output logic [2:0]       probe_agent,
  output logic [4:0]       probe_index,
  output logic [3:0]       probe_sectors,
  output logic [32:0]      probe_line,
  input  logic             probe_ready,
  input  logic             ack_valid,
  input  logic [5:0]       ack_agent_select,
  input  logic [DEPTH-1:0] ack_entry_select,
  input  logic [4:0]       ack_index,
  output logic             ack_hit,
  output logic [7:0]       occupancy
);

  // lowest set bit by a log-depth prefix OR, since the carry chain of x & (~x + 1) set the probe pick's timing
  function automatic logic [DEPTH-1:0] lowest(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] below;
    below = bits << 1;
    for (int span = 1; span < DEPTH; span = span * 2) begin
      below = below | (below << span);
    end
    lowest = bits & ~below;
  endfunction

  // positions below the lowest set bit, all of them when no bit is set
  function automatic logic [DEPTH-1:0] below_lowest(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] seen;
    seen = bits;
    for (int span = 1; span < DEPTH; span = span * 2) begin
      seen = seen | (seen << span);
    end
    below_lowest = ~seen;
  endfunction

  function automatic logic [4:0] index_of(input logic [DEPTH-1:0] select);
    index_of = '0;
    for (int e = 0; e < DEPTH; e++) begin
      index_of = index_of | (select[e] ? 5'(e) : 5'd0);
    end
  endfunction

  function automatic logic [3:0] sectors_of(input logic [5:0] agent, input logic [23:0] presence);
    sectors_of = '0;
    for (int a = 0; a < 6; a++) begin
      sectors_of = sectors_of | ({4{agent[a]}} & presence[4*a +: 4]);
    end
  endfunction

  function automatic logic [2:0] agent_of(input logic [5:0] agent);
    agent_of = '0;
    for (int a = 0; a < 6; a++) begin
      agent_of = agent_of | (agent[a] ? 3'(a) : 3'd0);
    end
  endfunction

  logic [DEPTH-1:0][32:0] line;
  logic [DEPTH-1:0][23:0] presence;
  logic [DEPTH-1:0][5:0]  due;
  logic [DEPTH-1:0][5:0]  pending;
  logic [DEPTH-1:0]       occupied;
  logic [DEPTH-1:0]       has_due;
  logic [DEPTH-1:0][5:0]  first_due;

  logic                   insert;
  logic                   release_reservation;
  logic [32:0]            new_line;
  logic [23:0]            new_presence;
  logic [1:0][5:0]        victim_agents;
  logic [1:0][5:0]        victim_first;
  logic [1:0][3:0]        victim_first_sectors;
  logic [5:0]             new_agents;
  logic [5:0]             new_first;
  logic [3:0]             new_first_sectors;
  logic [DEPTH-1:0]       loaded;
  logic [DEPTH-1:0]       held;
  logic [DEPTH-1:0]       free_ahead;
  logic [DEPTH-1:0]       pick_ahead;
  logic [DEPTH-1:0]       lower_ahead;
  logic [4:0]             index_ahead;
  logic [DEPTH-1:0]       retired;
  logic                   take_retired;
  logic [DEPTH-1:0]       insert_select;

  logic [DEPTH-1:0]       set_hit;
  logic [DEPTH-1:0]       line_match;
  logic                   victim_match;

  logic [DEPTH-1:0]       masked_due;
  logic [DEPTH-1:0]       grant;
  logic [5:0]             grant_agent;
  logic                   entry_probe;
  logic                   choose;
  logic                   send_new;
  logic                   choose_clk;
  logic [DEPTH-1:0]       priority_mask;
  logic [DEPTH-1:0]       chosen;
  logic [5:0]             chosen_agent;
  logic                   chosen_valid;
  logic [32:0]            chosen_line;
  logic [23:0]            chosen_presence;

  logic                   launch_valid;
  logic [DEPTH-1:0]       launch_select;
  logic [5:0]             launch_agent;
  logic [DEPTH-1:0][5:0]  unlaunched;

  logic [DEPTH-1:0]       ack_select;
  logic [DEPTH-1:0]       ack_match;
  logic [DEPTH-1:0]       retire;
  logic                   retire_any;

  logic                   reserve;
  logic [4:0]             used;
  logic [4:0]             used_base;
  logic [4:0]             used_up;
  logic [4:0]             used_down;
  logic [4:0]             count;

  // victim of this cycle
  // the two banks never reach E5 in the same cycle
  assign insert = |victim_valid;
  assign release_reservation = |(lookup_done & ~victim_valid);
  assign new_line = victim_valid[1] ? victim_line[1] : victim_line[0];
  assign new_presence = victim_valid[1] ? victim_presence[1] : victim_presence[0];

  // the first probe of each bank's victim is worked out before the bank select, which comes late
  for (genvar b = 0; b < 2; b++) begin : g_victim
    always_comb begin
      for (int a = 0; a < 6; a++) begin
        victim_agents[b][a] = |victim_presence[b][4*a +: 4];
      end
    end

    assign victim_first[b] = victim_agents[b] & (~victim_agents[b] + 6'd1);
    assign victim_first_sectors[b] = sectors_of(victim_first[b], victim_presence[b]);
  end

  assign new_agents = victim_valid[1] ? victim_agents[1] : victim_agents[0];
  assign new_first = victim_valid[1] ? victim_first[1] : victim_first[0];
  assign new_first_sectors = victim_valid[1] ? victim_first_sectors[1] : victim_first_sectors[0];

  // free entry
  // picked a cycle ahead among the entries that the coming edge leaves free, not counting a retirement at
  // that edge. the retired entry is taken instead when it lies below the pick.
  assign loaded = {DEPTH{insert}} & insert_select;
  assign held = occupied | loaded;
  assign free_ahead = lowest(~held);

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_ahead <= DEPTH'(1);
      lower_ahead <= '0;
      index_ahead <= '0;
      retired <= '0;
    end
    else begin
      pick_ahead <= free_ahead;
      lower_ahead <= below_lowest(~held);
      index_ahead <= index_of(free_ahead);
      retired <= retire;
    end
  end

  assign take_retired = |(retired & lower_ahead);
  assign insert_select = take_retired ? retired : pick_ahead;
  assign insert_index = take_retired ? retire_index : index_ahead;

  // address match for the conflict tracker
  // the set match leaves out the tag compare and the victim of this cycle, which belongs to the bank
  // that does not issue in this cycle; it is quick enough to decide whether an arrival may skip its
  // bank queue
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      set_hit[e] = occupied[e] & (line[e][8:0] == arrival_line[8:0]);
      line_match[e] = set_hit[e] & (line[e][32:9] == arrival_line[32:9]);
    end
  end

  assign set_match = |set_hit;

  assign victim_match = (victim_valid[0] & (victim_line[0] == arrival_line))
                      | (victim_valid[1] & (victim_line[1] == arrival_line));
  assign match = |line_match | victim_match;
  assign match_index = victim_match ? insert_index : index_of(line_match);

  // probe selection
  // a waiting probe takes its credit when chosen and its flit is loaded a cycle later, so the wide
  // entry multiplexer starts from a register; a new victim sends its first probe straight from the
  // bank's victim register when no probe waits
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      has_due[e] = |due[e];
      first_due[e] = due[e] & (~due[e] + 6'd1);
    end
  end

  assign masked_due = has_due & priority_mask;
  assign grant = |masked_due ? lowest(masked_due) : lowest(has_due);
  assign entry_probe = |has_due;
  assign choose = entry_probe & probe_ready;
  assign send_new = ~entry_probe & ~chosen_valid & insert & probe_ready;
  assign probe_take = choose | send_new;

  always_comb begin
    grant_agent = '0;
    for (int e = 0; e < DEPTH; e++) begin
      grant_agent = grant_agent | ({6{grant[e]}} & first_due[e]);
    end
  end

  sf_clock_gate u_choose_gate (
    .clk         (clk),
    .enable      (choose | reset),
    .test_enable (scan_en),
    .gated_clk   (choose_clk)
  );

  always_ff @(posedge choose_clk) begin
    if (reset) begin
      priority_mask <= '0;
    end
    else begin
      priority_mask <= ~(grant | (grant - DEPTH'(1)));
    end
    chosen <= grant;
    chosen_agent <= grant_agent;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      chosen_valid <= 1'b0;
    end
    else begin
      chosen_valid <= choose;
    end
  end

  // probe fields
  always_comb begin
    chosen_line = '0;
    chosen_presence = '0;
    for (int e = 0; e < DEPTH; e++) begin
      chosen_line = chosen_line | ({33{chosen[e]}} & line[e]);
      chosen_presence = chosen_presence | ({24{chosen[e]}} & presence[e]);
    end
  end

  assign probe_valid = chosen_valid | send_new;
  assign probe_agent = chosen_valid ? agent_of(chosen_agent) : agent_of(new_first);
  assign probe_index = chosen_valid ? index_of(chosen) : insert_index;
  assign probe_sectors = chosen_valid ? sectors_of(chosen_agent, chosen_presence) : new_first_sectors;
  assign probe_line = chosen_valid ? chosen_line : new_line;

  // probe launch
  // the egress launches the flit at the edge after probe_valid. the pending bit is set earlier, at the
  // choice or at the victim's load, so the probe is masked until the edge after its launch, and an
  // acknowledgment sampled at or before that edge cannot take it.
  always_ff @(posedge clk) begin
    if (reset) begin
      launch_valid <= 1'b0;
    end
    else begin
      launch_valid <= probe_valid;
    end
    launch_select <= chosen_valid ? chosen : loaded;
    launch_agent <= chosen_valid ? chosen_agent : new_first;
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      unlaunched[e] = ({6{chosen_valid & chosen[e]}} & chosen_agent)
                    | ({6{launch_valid & launch_select[e]}} & launch_agent);
    end
  end

  // acknowledgment match
  // an acknowledgment counts only while the probe to that agent is outstanding
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      ack_select[e] = ack_valid & ack_entry_select[e];
      ack_match[e] = ack_select[e] & |(pending[e] & ~unlaunched[e] & ack_agent_select);
      retire[e] = ack_match[e] & ~has_due[e] & ~|(pending[e] & ~ack_agent_select);
    end
  end

  assign ack_hit = |ack_match;
  assign retire_any = |retire;

  // entries
  // an entry is occupied while a probe or an acknowledgment is owed, because every victim has a sharer.
  // the occupied bit has a flop of its own, set on loading and cleared with the last acknowledgment,
  // because the free-entry pick and the set match read it early in the cycle.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        load;
    logic        data_clk;
    logic        state_clk;
    logic [5:0]  sent;
    logic [32:0] stored_line;
    logic [23:0] stored_presence;
    logic [5:0]  stored_due;
    logic [5:0]  stored_pending;
    logic        stored_occupied;

    assign load = loaded[e];
    assign sent = {6{choose & grant[e]}} & first_due[e];

    sf_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load | reset),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      stored_line <= new_line;
      stored_presence <= new_presence;
    end

    assign line[e] = stored_line;
    assign presence[e] = stored_presence;

    sf_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (load | (probe_ready & has_due[e]) | ack_select[e] | reset),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (reset) begin
        stored_due <= '0;
        stored_pending <= '0;
        stored_occupied <= 1'b0;
      end
      else if (load) begin
        stored_due <= new_agents & ~({6{send_new}} & new_first);
        stored_pending <= {6{send_new}} & new_first;
        stored_occupied <= 1'b1;
      end
      else begin
        stored_due <= stored_due & ~sent;
        stored_pending <= (stored_pending | sent) & ~({6{ack_match[e]}} & ack_agent_select);
        stored_occupied <= stored_occupied & ~retire[e];
      end
    end

    assign due[e] = stored_due;
    assign pending[e] = stored_pending;
    assign occupied[e] = stored_occupied;
  end

  // reservations and occupancy
  // reserve and retire settle late in the cycle, so they only select among precomputed counts. a
  // reserving arrival that bypasses its bank queue needs the set match of this queue, which is applied here.
  assign reserve = reserve_queued | (reserve_arrival & ~set_match);

  assign used_base = used - 5'(release_reservation);
  assign used_up = used_base + 5'd1;
  assign used_down = used_base - 5'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      used <= '0;
      reserve_ok <= 1'b0;
    end
    else begin
      case ({reserve, retire_any})
        2'b10: begin
          used <= used_up;
          reserve_ok <= used_up < 5'(DEPTH);
        end
        2'b01: begin
          used <= used_down;
          reserve_ok <= used_down < 5'(DEPTH);
        end
        default: begin
          used <= used_base;
          reserve_ok <= used_base < 5'(DEPTH);
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      retire_valid <= 1'b0;
    end
    else begin
      count <= count + 5'(insert) - 5'(retire_any);
      retire_valid <= retire_any;
    end
  end

  always_ff @(posedge clk) begin
    retire_index <= ack_index;
  end

  assign occupancy = 8'(count);

endmodule
