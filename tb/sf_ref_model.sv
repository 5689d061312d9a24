package sf_ref_pkg;

  localparam int BANKS = 2;
  localparam int SETS = 256;
  localparam int WAYS = 8;
  localparam int AGENTS = 6;

  localparam logic [2:0] OP_READ_SHARED = 3'd0;
  localparam logic [2:0] OP_READ_UNIQUE = 3'd1;
  localparam logic [2:0] OP_EVICT = 3'd2;

  localparam logic [1:0] STATUS_HIT = 2'd0;
  localparam logic [1:0] STATUS_MISS = 2'd1;
  localparam logic [1:0] STATUS_UNTRACKED = 2'd2;
  localparam logic [1:0] STATUS_REJECTED = 2'd3;

  localparam int ARRAY_TAG = 0;
  localparam int ARRAY_PRESENCE = 1;

  typedef struct packed {
    logic [2:0] opcode;
    logic [2:0] agent;
    logic [3:0] sectors;
    logic [11:0] tid;
    logic [8:0] reserved;
    logic [32:0] line;
  } request_t;

  typedef struct packed {
    logic [11:0] tid;
    logic [2:0] opcode;
    logic [1:0] status;
    logic victim;
    logic [2:0] way;
    logic [2:0] sharers;
    logic [23:0] presence;
  } response_t;

  // probe and acknowledgment flits share one layout
  typedef struct packed {
    logic [2:0] agent;
    logic [2:0] slice;
    logic [4:0] entry;
    logic [3:0] sectors;
    logic [15:0] reserved;
    logic [32:0] line;
  } flit_t;

  typedef struct {
    logic [32:0] line;
    logic [23:0] presence;
    logic [5:0] unprobed;
    logic [5:0] waiting;
    int entry;
    longint unsigned queued_cycle;
  } victim_t;

  typedef struct {
    response_t response;
    bit victim_valid;
    victim_t victim;
    bit wrote_back;
    bit injected;
  } outcome_t;

  typedef struct {
    bit armed;
    int bank;
    int array;
    int way;
    int first_bit;
    int second_bit;
    bit both;
    longint unsigned certain_cycle;
  } injection_t;

  typedef struct {
    int unsigned corrected;
    int unsigned uncorrectable;
    bit last_valid;
    bit last_uncorrectable;
    bit last_ambiguous;
    int last_set;
    int last_way;
    logic [5:0] last_syndrome;
  } ecc_record_t;

  // parity-check columns of data bits 0 to 24, the presence code taking the first 24
  localparam logic [5:0] DATA_COLUMNS [25] = '{
    6'd7, 6'd11, 6'd13, 6'd14, 6'd19, 6'd21, 6'd22, 6'd25, 6'd26, 6'd28, 6'd35, 6'd37, 6'd38, 6'd41, 6'd42, 6'd44,
    6'd49, 6'd50, 6'd52, 6'd56, 6'd31, 6'd47, 6'd55, 6'd59, 6'd61
  };

  function automatic logic [23:0] spread(logic [3:0] sectors, logic [5:0] agents);
    logic [23:0] bits;
    bits = '0;
    for (int a = 0; a < AGENTS; a++) begin
      if (agents[a]) begin
        bits[4*a +: 4] = sectors;
      end
    end
    return bits;
  endfunction

  function automatic logic [5:0] agents_of(logic [23:0] presence);
    logic [5:0] agents;
    for (int a = 0; a < AGENTS; a++) begin
      agents[a] = |presence[4*a +: 4];
    end
    return agents;
  endfunction

  function automatic int sharers_of(logic [23:0] presence);
    return $countones(agents_of(presence));
  endfunction

  function automatic int entry_width(int array);
    return (array == ARRAY_TAG) ? 31 : 30;
  endfunction

  // parity-check column of an entry bit
  function automatic logic [5:0] column_of(int array, int position);
    int data_width = entry_width(array) - 6;
    if (position < data_width) begin
      return DATA_COLUMNS[position];
    end
    return 6'd1 << (position - data_width);
  endfunction

  function automatic bit field_check_fails(request_t request);
    return request.opcode > OP_EVICT || request.agent > 3'd5 || request.sectors == 4'd0 ||
           request.reserved != '0;
  endfunction

  function automatic int bank_of(logic [32:0] line);
    return int'(line[0]);
  endfunction

  function automatic int set_of(logic [32:0] line);
    return int'(line[8:1]);
  endfunction

  function automatic logic [32:0] make_line(logic [23:0] tag, int set, int bank);
    return {tag, 8'(set), 1'(bank)};
  endfunction

  class sf_ref_model;
    logic [23:0] tag [BANKS][SETS][WAYS];
    bit valid [BANKS][SETS][WAYS];
    logic [23:0] presence [BANKS][SETS][WAYS];
    int unsigned error_bits [BANKS][SETS][2][WAYS];
    logic [5:0] error_syndrome [BANKS][SETS][2][WAYS];
    int unsigned pointer [BANKS];
    logic [7:0] disabled [BANKS];
    injection_t injection;
    ecc_record_t ecc [BANKS][2];
    logic [2:0] status_bits;
    victim_t queue [$];
    longint unsigned now = 0;
    int window_sets [$];

    function new();
      reset();
    endfunction

    function automatic void reset();
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SETS; s++) begin
          for (int w = 0; w < WAYS; w++) begin
            tag[b][s][w] = '0;
            valid[b][s][w] = 0;
            presence[b][s][w] = '0;
            error_bits[b][s][ARRAY_TAG][w] = 0;
            error_bits[b][s][ARRAY_PRESENCE][w] = 0;
            error_syndrome[b][s][ARRAY_TAG][w] = '0;
            error_syndrome[b][s][ARRAY_PRESENCE][w] = '0;
          end
        end
        pointer[b] = 0;
        disabled[b] = '0;
        for (int array = 0; array < 2; array++) begin
          clear_ecc(b, array);
        end
      end
      injection = '{armed: 0, bank: 0, array: 0, way: 0, first_bit: 0, second_bit: 0, both: 0, certain_cycle: 0};
      status_bits = '0;
      window_sets.delete();
      queue.delete();
    endfunction

    function automatic void clear_ecc(int bank, int array);
      ecc[bank][array] = '{corrected: 0, uncorrectable: 0, last_valid: 0, last_uncorrectable: 0,
                           last_ambiguous: 0, last_set: 0, last_way: 0, last_syndrome: '0};
    endfunction

    function automatic void clear_last(int bank, int array);
      ecc[bank][array].last_valid = 0;
      ecc[bank][array].last_uncorrectable = 0;
      ecc[bank][array].last_ambiguous = 0;
      ecc[bank][array].last_set = 0;
      ecc[bank][array].last_way = 0;
      ecc[bank][array].last_syndrome = '0;
    endfunction

    function automatic void clear_counts(int bank, int array);
      ecc[bank][array].corrected = 0;
      ecc[bank][array].uncorrectable = 0;
    endfunction

    // STATUS bits: 0 refused way disable write, 1 corrected error counted, 2 uncorrectable error counted
    function automatic logic [31:0] status();
      return {29'b0, status_bits};
    endfunction

    function automatic void refuse_way_disable();
      status_bits[0] = 1'b1;
    endfunction

    function automatic void clear_status(logic [31:0] data);
      status_bits &= ~data[2:0];
    endfunction

    function automatic void set_disabled(int bank, logic [7:0] mask);
      disabled[bank] = mask;
    endfunction

    function automatic void arm(injection_t request);
      injection = request;
      window_sets.delete();
    endfunction

    // write-backs loaded from this cycle on are injected
    function automatic void confirm_injection(longint unsigned cycle);
      injection.certain_cycle = cycle;
    endfunction

    function automatic int injection_pattern(output logic [5:0] syndrome);
      int flips = 0;
      syndrome = '0;
      if (injection.first_bit < entry_width(injection.array)) begin
        flips++;
        syndrome ^= column_of(injection.array, injection.first_bit);
      end
      if (injection.both && injection.second_bit != injection.first_bit &&
          injection.second_bit < entry_width(injection.array)) begin
        flips++;
        syndrome ^= column_of(injection.array, injection.second_bit);
      end
      return flips;
    endfunction

    // the injection landed on the window write-back of this set, and a later lookup of the row has counted it
    function automatic void resolve_window(int set);
      logic [5:0] syndrome;
      int flips = injection_pattern(syndrome);
      ecc_record_t record = ecc[injection.bank][injection.array];
      if (flips == 0) begin
        window_sets.delete();
        return;
      end
      record.corrected = saturate(record.corrected + (flips == 1));
      record.uncorrectable = saturate(record.uncorrectable + (flips == 2));
      record.last_valid = 1;
      record.last_uncorrectable = flips == 2;
      record.last_ambiguous = 0;
      record.last_set = set;
      record.last_way = injection.way;
      record.last_syndrome = syndrome;
      ecc[injection.bank][injection.array] = record;
      status_bits[1] |= flips == 1;
      status_bits[2] |= flips == 2;
      window_sets.delete();
    endfunction

    function automatic void place_injection(int bank, int set);
      logic [5:0] syndrome;
      error_bits[bank][set][injection.array][injection.way] = injection_pattern(syndrome);
      error_syndrome[bank][set][injection.array][injection.way] = syndrome;
    endfunction

    function automatic int find_way(logic [32:0] line);
      int b = bank_of(line);
      int s = set_of(line);
      for (int w = 0; w < WAYS; w++) begin
        if (valid[b][s][w] && tag[b][s][w] == line[32:9]) begin
          return w;
        end
      end
      return -1;
    endfunction

    function automatic logic [23:0] line_presence(logic [32:0] line);
      int w = find_way(line);
      if (w < 0) begin
        return '0;
      end
      return presence[bank_of(line)][set_of(line)][w];
    endfunction

    function automatic int find_victim(logic [32:0] line);
      foreach (queue[i]) begin
        if (queue[i].line == line) begin
          return i;
        end
      end
      return -1;
    endfunction

    function automatic int find_entry(int entry);
      foreach (queue[i]) begin
        if (queue[i].entry == entry) begin
          return i;
        end
      end
      return -1;
    endfunction

    // 1 when the entry retires
    function automatic bit acknowledge(int index, int agent);
      queue[index].waiting &= ~(6'(1) << agent);
      if (queue[index].waiting == '0) begin
        queue.delete(index);
        return 1;
      end
      return 0;
    endfunction

    // row check and error counts
    local function automatic bit check_row(int bank, int set, output bit correctable);
      bit uncorrectable = 0;
      correctable = 0;
      for (int array = 0; array < 2; array++) begin
        int double_errors = 0;
        int single_errors = 0;
        int double_way = 0;
        int single_way = 0;
        for (int w = 0; w < WAYS; w++) begin
          if (error_bits[bank][set][array][w] >= 2) begin
            double_errors++;
            double_way = w;
          end else if (error_bits[bank][set][array][w] == 1) begin
            single_errors++;
            single_way = w;
          end
        end
        if (double_errors + single_errors == 0) begin
          continue;
        end
        ecc[bank][array].corrected = saturate(ecc[bank][array].corrected + single_errors);
        ecc[bank][array].uncorrectable = saturate(ecc[bank][array].uncorrectable + double_errors);
        ecc[bank][array].last_valid = 1;
        ecc[bank][array].last_set = set;
        ecc[bank][array].last_uncorrectable = double_errors > 0;
        ecc[bank][array].last_way = (double_errors > 0) ? double_way : single_way;
        ecc[bank][array].last_syndrome = error_syndrome[bank][set][array][ecc[bank][array].last_way];
        ecc[bank][array].last_ambiguous = (double_errors > 0) ? double_errors > 1 : single_errors > 1;
        uncorrectable |= double_errors > 0;
        correctable |= single_errors > 0;
        // a count that finds its counter saturated still sets the bit
        status_bits[1] |= single_errors > 0;
        status_bits[2] |= double_errors > 0;
      end
      return uncorrectable;
    endfunction

    local function automatic int unsigned saturate(int unsigned count);
      return (count > 16'hFFFF) ? 16'hFFFF : count;
    endfunction

    local function automatic int choose_way(int bank, int set);
      int way = -1;
      int fewest = AGENTS + 1;
      for (int w = 0; w < WAYS; w++) begin
        if (!disabled[bank][w] && !valid[bank][set][w]) begin
          return w;
        end
      end
      for (int k = 0; k < WAYS; k++) begin
        int w = (pointer[bank] + k) % WAYS;
        if (!disabled[bank][w] && sharers_of(presence[bank][set][w]) < fewest) begin
          fewest = sharers_of(presence[bank][set][w]);
          way = w;
        end
      end
      return way;
    endfunction

    // write-back with injection
    local function automatic bit write_back(int bank, int set);
      int flips;
      logic [5:0] syndrome;
      for (int array = 0; array < 2; array++) begin
        for (int w = 0; w < WAYS; w++) begin
          error_bits[bank][set][array][w] = 0;
          error_syndrome[bank][set][array][w] = '0;
        end
      end
      if (!injection.armed || injection.bank != bank) begin
        return 0;
      end
      // a write register loaded less than two cycles after the register write completed may or may not carry the
      // injection, so such write-backs, and the first certain one after them, are kept for the bench to read back
      if (now < injection.certain_cycle || window_sets.size() != 0) begin
        window_sets.push_back(set);
        if (now >= injection.certain_cycle) begin
          injection.armed = 0;
        end
        return 0;
      end
      flips = injection_pattern(syndrome);
      error_bits[bank][set][injection.array][injection.way] = flips;
      error_syndrome[bank][set][injection.array][injection.way] = syndrome;
      injection.armed = 0;
      return 1;
    endfunction

    function automatic outcome_t lookup(request_t request);
      outcome_t outcome;
      int b = bank_of(request.line);
      int s = set_of(request.line);
      int a = int'(request.agent);
      logic [5:0] others;
      logic [23:0] own_bits;
      logic [23:0] touched_others;
      bit uncorrectable;
      bit correctable;
      bit changed = 0;
      int way;

      outcome.response = '0;
      outcome.response.tid = request.tid;
      outcome.response.opcode = request.opcode;
      outcome.victim_valid = 0;
      outcome.victim = '{line: '0, presence: '0, unprobed: '0, waiting: '0, entry: -1, queued_cycle: 0};
      outcome.wrote_back = 0;
      outcome.injected = 0;

      if (field_check_fails(request)) begin
        outcome.response.status = STATUS_REJECTED;
        return outcome;
      end

      others = 6'h3F & ~(6'd1 << a);
      own_bits = spread(request.sectors, 6'd1 << a);
      touched_others = spread(request.sectors, others);

      uncorrectable = check_row(b, s, correctable);
      if (uncorrectable) begin
        outcome.response.status = STATUS_UNTRACKED;
        outcome.response.presence = touched_others;
        return outcome;
      end

      way = find_way(request.line);
      if (way >= 0) begin
        logic [23:0] old_bits = presence[b][s][way];
        logic [23:0] new_bits = old_bits;
        case (request.opcode)
          OP_READ_SHARED: new_bits = old_bits | own_bits;
          OP_READ_UNIQUE: new_bits = (old_bits & ~touched_others) | own_bits;
          default: new_bits = old_bits & ~own_bits;
        endcase
        presence[b][s][way] = new_bits;
        if (new_bits == '0) begin
          valid[b][s][way] = 0;
        end
        changed = new_bits != old_bits;
        outcome.response.status = STATUS_HIT;
        outcome.response.way = 3'(way);
        outcome.response.sharers = 3'(sharers_of(new_bits));
        outcome.response.presence = old_bits & touched_others;
      end else if (request.opcode == OP_EVICT) begin
        outcome.response.status = STATUS_MISS;
      end else begin
        way = choose_way(b, s);
        pointer[b] = (pointer[b] + 1) % WAYS;
        if (valid[b][s][way]) begin
          outcome.victim_valid = 1;
          outcome.victim.line = make_line(tag[b][s][way], s, b);
          outcome.victim.presence = presence[b][s][way];
          outcome.victim.unprobed = agents_of(presence[b][s][way]);
          outcome.victim.waiting = agents_of(presence[b][s][way]);
          queue.push_back(outcome.victim);
        end
        tag[b][s][way] = request.line[32:9];
        valid[b][s][way] = 1;
        presence[b][s][way] = own_bits;
        changed = 1;
        outcome.response.status = STATUS_MISS;
        outcome.response.victim = outcome.victim_valid;
        outcome.response.way = 3'(way);
        outcome.response.sharers = 3'd1;
      end

      if (changed || correctable) begin
        outcome.wrote_back = 1;
        outcome.injected = write_back(b, s);
      end
      return outcome;
    endfunction
  endclass

endpackage
