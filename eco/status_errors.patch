--- a/rtl/sf_regs.sv
+++ b/rtl/sf_regs.sv
@@ -63,6 +63,10 @@
   logic        way_disable_all_ones;
   logic        way_disable_refused;
   logic        status_refused;
+  logic [1:0][1:0] corrected_counted;
+  logic [1:0][1:0] uncorrectable_counted;
+  logic        status_corrected;
+  logic        status_uncorrectable;
 
   logic        inject_clk;
   logic        inject_armed_bit;
@@ -132,7 +136,7 @@
       ADDR_SLICE_INFO:        read_value = {15'b0, init_done, 3'b0, 5'(BIQ_DEPTH), 5'b0, slice_id};
       ADDR_WAY_DISABLE0:      read_value = {24'b0, way_disable[0]};
       ADDR_WAY_DISABLE1:      read_value = {24'b0, way_disable[1]};
-      ADDR_STATUS:            read_value = {31'b0, status_refused};
+      ADDR_STATUS:            read_value = {29'b0, status_uncorrectable, status_corrected, status_refused};
       ADDR_ERR_INJECT:        read_value = {15'b0, inject_double, inject_bit_b, inject_bit_a, inject_way, inject_array, inject_bank, inject_armed_bit};
       ADDR_ECC_COUNT:         read_value = ecc_count_word[0][0];
       ADDR_ECC_COUNT + 16'h4: read_value = ecc_count_word[0][1];
@@ -184,6 +188,28 @@
     end
   end
 
+  // error summary
+  // an error counted at the edge of a clearing write keeps its bit set
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      status_corrected <= 1'b0;
+    end else if (|corrected_counted) begin
+      status_corrected <= 1'b1;
+    end else if (write_status & access_wdata[1]) begin
+      status_corrected <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      status_uncorrectable <= 1'b0;
+    end else if (|uncorrectable_counted) begin
+      status_uncorrectable <= 1'b1;
+    end else if (write_status & access_wdata[2]) begin
+      status_uncorrectable <= 1'b0;
+    end
+  end
+
   // error injection
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -300,6 +326,8 @@
       end
 
       assign ecc_count_word[b][a] = {uncorrectable_count, corrected_count};
+      assign corrected_counted[b][a] = ecc_event[b][a] & |ecc_corrected[b][a];
+      assign uncorrectable_counted[b][a] = ecc_event[b][a] & |ecc_uncorrectable[b][a];
 
       // last error
       // a write clears the fields unless an event of the same cycle records new ones
--- a/tb/sf_ref_model.sv
+++ b/tb/sf_ref_model.sv
@@ -154,6 +154,7 @@ package sf_ref_pkg;
     logic [7:0] disabled [BANKS];
     injection_t injection;
     ecc_record_t ecc [BANKS][2];
+    logic [2:0] status_bits;
     victim_t queue [$];
     longint unsigned now = 0;
     int window_sets [$];
@@ -182,6 +183,7 @@ package sf_ref_pkg;
         end
       end
       injection = '{armed: 0, bank: 0, array: 0, way: 0, first_bit: 0, second_bit: 0, both: 0, certain_cycle: 0};
+      status_bits = '0;
       window_sets.delete();
       queue.delete();
     endfunction
@@ -191,6 +193,24 @@ package sf_ref_pkg;
                            last_ambiguous: 0, last_set: 0, last_way: 0, last_syndrome: '0};
     endfunction
 
+    function automatic void clear_counts(int bank, int array);
+      ecc[bank][array].corrected = 0;
+      ecc[bank][array].uncorrectable = 0;
+    endfunction
+
+    // STATUS bits: 0 refused way disable write, 1 corrected error counted, 2 uncorrectable error counted
+    function automatic logic [31:0] status();
+      return {29'b0, status_bits};
+    endfunction
+
+    function automatic void refuse_way_disable();
+      status_bits[0] = 1'b1;
+    endfunction
+
+    function automatic void clear_status(logic [31:0] data);
+      status_bits &= ~data[2:0];
+    endfunction
+
     function automatic void set_disabled(int bank, logic [7:0] mask);
       disabled[bank] = mask;
     endfunction
@@ -238,6 +258,8 @@ package sf_ref_pkg;
       record.last_way = injection.way;
       record.last_syndrome = syndrome;
       ecc[injection.bank][injection.array] = record;
+      status_bits[1] |= flips == 1;
+      status_bits[2] |= flips == 2;
       window_sets.delete();
     endfunction
 
@@ -319,6 +341,9 @@ package sf_ref_pkg;
         ecc[bank][array].last_ambiguous = (double_errors > 0) ? double_errors > 1 : single_errors > 1;
         uncorrectable |= double_errors > 0;
         correctable |= single_errors > 0;
+        // a count that finds its counter saturated still sets the bit
+        status_bits[1] |= single_errors > 0;
+        status_bits[2] |= double_errors > 0;
       end
       return uncorrectable;
     endfunction
--- a/tb/sf_scoreboard.sv
+++ b/tb/sf_scoreboard.sv
@@ -50,6 +50,7 @@ package sf_scoreboard_pkg;
     int peak_queue = 0;
     int largest_latency = 0;
     int last_latency = 0;
+    longint unsigned last_response_cycle = 0;
     longint unsigned latency_total = 0;
     response_t last_response;
     request_t last_request;
@@ -138,6 +139,7 @@ package sf_scoreboard_pkg;
       outstanding.delete(int'(seen.tid));
       tid_busy[int'(seen.tid)] = 0;
       last_latency = int'(now - entry.accepted);
+      last_response_cycle = now;
       latency_total += longint'(last_latency);
       if (last_latency > largest_latency) begin
         largest_latency = last_latency;
--- a/tb/sf_slice_tb.sv
+++ b/tb/sf_slice_tb.sv
@@ -125,6 +125,7 @@ module sf_slice_tb;
   bit junk_inputs = 0;
 
   event core_edge_done;
+  realtime core_edge_time = 0;
   int reset_edges = 0;
   int release_edges = 0;
   bit core_ready = 0;
@@ -219,6 +220,7 @@ module sf_slice_tb;
   task automatic core_loop();
     forever begin
       @(posedge clk_core);
+      core_edge_time = $realtime;
       cycle++;
       core_edge();
       -> core_edge_done;
@@ -726,6 +728,24 @@ module sf_slice_tb;
     end
   endtask
 
+  task automatic check_status(string check);
+    expect_register(check, STATUS, model.status());
+  endtask
+
+  // a value stated by the test, which the model must give too
+  task automatic expect_status(string check, logic [31:0] expected);
+    if (model.status() != expected) begin
+      fail("bench_status_model", $sformatf("%s: the model gives STATUS %08h, the test expects %08h", check,
+                                           model.status(), expected));
+    end
+    expect_register(check, STATUS, expected);
+  endtask
+
+  task automatic write_status(logic [31:0] data);
+    cfg_write_register(STATUS, data);
+    model.clear_status(data);
+  endtask
+
   function automatic logic [31:0] slice_info_value();
     return {15'b0, 1'b1, 3'b0, 5'(depth), 5'b0, slice_id};
   endfunction
@@ -749,6 +769,8 @@ module sf_slice_tb;
     if (data[7:0] != 8'hFF) begin
       expected_way_disable[bank] = {24'b0, data[7:0]};
       model.set_disabled(bank, data[7:0]);
+    end else begin
+      model.refuse_way_disable();
     end
   endtask
 
@@ -766,6 +788,7 @@ module sf_slice_tb;
         check_ecc_last(check, b, array);
       end
     end
+    check_status(check);
   endtask
 
   task automatic check_ecc_last(string check, int bank, int array);
@@ -1774,6 +1797,364 @@ module sf_slice_tb;
     check_ecc_registers("ecc_window");
   endtask
 
+  // STATUS error summary
+
+  int planted = 0;
+  // parity of the edges on which bank 0 answers
+  int response_parity = 0;
+  logic [32:0] corrected_row [BANKS];
+  logic [32:0] uncorrectable_row [BANKS];
+
+  function automatic logic [15:0] count_register(int bank, int array);
+    return ECC_COUNT + 16'(4 * (2 * bank + array));
+  endfunction
+
+  // an eviction notice from the home node for a line that its set does not hold, so the lookup only reads the row
+  function automatic request_t row_read(logic [32:0] line);
+    request_t request = make_request(OP_EVICT, random.below(AGENTS), 4'b0001, line);
+    offer(request, 0);
+    return request;
+  endfunction
+
+  task automatic count_row(logic [32:0] line);
+    void'(row_read(line));
+    drain("row read");
+  endtask
+
+  function automatic int tag_errors(int bank, int set);
+    int count = 0;
+    for (int w = 0; w < WAYS; w++) begin
+      count += int'(model.error_bits[bank][set][ARRAY_TAG][w]);
+    end
+    return count;
+  endfunction
+
+  // a single-bit tag error written back into a row of the bank, left for a later lookup to count
+  task automatic plant_corrected(int bank);
+    int set = 230 + planted % 24;
+    arm_injection(bank, ARRAY_TAG, random.below(WAYS), random.below(entry_width(ARRAY_TAG)), 0, 0);
+    cycles(4);
+    directed_read(random.below(AGENTS), make_line(24'hE8_0000 + 24'(planted), set, bank), 4'b0001, 0);
+    if (model.injection.armed || tag_errors(bank, set) != 1) begin
+      fail("bench_injection", $sformatf("bank %0d set %0d holds no planted tag error", bank, set));
+    end
+    expected_inject &= ~32'h1;
+    corrected_row[bank] = make_line(24'hE9_0000, set, bank);
+    planted++;
+  endtask
+
+  task automatic count_corrected(int bank);
+    count_row(corrected_row[bank]);
+    plant_corrected(bank);
+  endtask
+
+  // each array alone counts a corrected and then an uncorrectable error
+  task automatic status_per_array();
+    int set = 210;
+    write_status(32'h7);
+    expect_status("status_cleared", 32'h0);
+    for (int bank = 0; bank < BANKS; bank++) begin
+      for (int array = 0; array < 2; array++) begin
+        int width = entry_width(array);
+        int first = random.below(width);
+        ecc_case(bank, set, array, random.below(WAYS), first, 0, 0, 0);
+        expect_status("status_corrected", 32'h2);
+        write_status(32'h2);
+        ecc_case(bank, set + 1, array, random.below(WAYS), first, (first + 1 + random.below(width - 1)) % width, 1, 0);
+        expect_status("status_uncorrectable", 32'h4);
+        write_status(32'h4);
+        if (array == ARRAY_TAG) begin
+          uncorrectable_row[bank] = make_line(24'hEA_0000, set + 1, bank);
+        end
+        set += 2;
+      end
+    end
+  endtask
+
+  task automatic status_separate_clears();
+    write_way_disable(1, 32'h0000_00FF);
+    count_corrected(0);
+    count_row(uncorrectable_row[1]);
+    expect_status("status_all_set", 32'h7);
+    write_status(32'hFFFF_FFF8);
+    expect_status("status_write_zero", 32'h7);
+
+    write_status(32'h1);
+    expect_status("status_clear_refused", 32'h6);
+    write_way_disable(0, 32'h0000_00FF);
+    write_status(32'h2);
+    expect_status("status_clear_corrected", 32'h5);
+    count_corrected(1);
+    write_status(32'h4);
+    expect_status("status_clear_uncorrectable", 32'h3);
+    count_row(uncorrectable_row[0]);
+    expect_status("status_all_set", 32'h7);
+
+    for (int bank = 0; bank < BANKS; bank++) begin
+      for (int array = 0; array < 2; array++) begin
+        cfg_write_register(count_register(bank, array), 32'h0);
+        model.clear_counts(bank, array);
+        expect_status("status_kept_by_count_clear", 32'h7);
+      end
+    end
+  endtask
+
+  // A write raised at a falling clk_cfg edge clear of the clk_core edges takes effect a fixed number of clk_core
+  // edges later, because its request crosses through synchronizers. A lookup's offset against it is taken from the
+  // lookup's response, which follows its error count by a fixed number of edges.
+  function automatic bit safe_phase(real elapsed, real cfg_period);
+    real rising = elapsed + cfg_period / 2.0;
+    rising -= period_ns * $floor(rising / period_ns);
+    return elapsed >= 0.15 * period_ns && elapsed <= 0.85 * period_ns && rising >= 0.1 * period_ns &&
+           rising <= 0.9 * period_ns;
+  endfunction
+
+  task automatic aligned_write(logic [15:0] addresses [BANKS], logic [31:0] data, int offset,
+                               logic [32:0] lines [BANKS], output int landed, output int bank);
+    realtime previous;
+    real cfg_period;
+    real ratio;
+    bit locked;
+    real whole;
+    real next_elapsed;
+    int edges;
+    int waited = 0;
+    longint unsigned start;
+    longint unsigned seen_start;
+    longint unsigned accept;
+    request_t request;
+    @(negedge clk_cfg);
+    forever begin
+      previous = $realtime;
+      @(negedge clk_cfg);
+      cfg_period = $realtime - previous;
+      ratio = cfg_period / period_ns;
+      whole = $realtime - core_edge_time + cfg_period;
+      edges = int'($floor(whole / period_ns));
+      next_elapsed = whole - period_ns * real'(edges);
+      // with the periods in a whole ratio the phase never moves, and every falling edge behaves alike
+      locked = ratio - $floor(ratio + 0.5) < 1.0e-6 && $floor(ratio + 0.5) - ratio < 1.0e-6;
+      if (locked || safe_phase(next_elapsed, cfg_period)) begin
+        break;
+      end
+      if (++waited > 2000) begin
+        fail("bench_alignment", "no falling clk_cfg edge clear of the clk_core edges");
+        finish_bench();
+      end
+    end
+    start = cycle + longint'(edges) + 1;
+    bank = int'((start + longint'(offset) + longint'(response_parity)) % 2);
+    accept = start + longint'(offset) - 6;
+    if (accept < cycle + 2) begin
+      fail("bench_alignment", $sformatf("offset %0d needs a lookup before the next clk_core edge", offset));
+    end
+    fork
+      cfg_write_register(addresses[bank], data);
+      begin
+        @(negedge clk_cfg);
+        seen_start = cycle + 1;
+      end
+      begin
+        while (cycle + 1 < accept) begin
+          @(core_edge_done);
+        end
+        request = row_read(lines[bank]);
+        while (offers.size() != 0 || scoreboard.outstanding.exists(int'(request.tid))) begin
+          @(core_edge_done);
+        end
+        landed = int'(scoreboard.last_response_cycle) - int'(start);
+      end
+    join
+    drain("aligned write");
+    if (seen_start != start) begin
+      landed = -100;
+    end
+  endtask
+
+  // a clear of ECC_COUNT against one counted error; 1 when the count is still there afterwards
+  task automatic count_clear_attempt(int offset, bit corrected, output bit kept);
+    logic [15:0] addresses [BANKS];
+    logic [31:0] data;
+    logic [31:0] one = corrected ? 32'h0000_0001 : 32'h0001_0000;
+    logic [32:0] lines [BANKS];
+    int landed = -100;
+    int bank;
+    for (int b = 0; b < BANKS; b++) begin
+      addresses[b] = count_register(b, ARRAY_TAG);
+    end
+    for (int attempt = 0; attempt < 3 && landed != offset; attempt++) begin
+      for (int b = 0; b < BANKS; b++) begin
+        lines[b] = corrected ? corrected_row[b] : uncorrectable_row[b];
+      end
+      aligned_write(addresses, 32'h0, offset, lines, landed, bank);
+      cfg_read_register(addresses[bank], data);
+      if (data != 32'h0 && data != one) begin
+        fail("count_clear_edge", $sformatf("ECC_COUNT bank %0d tag reads %08h after a clear and one counted error",
+                                           bank, data));
+      end
+      kept = data == one;
+      model.ecc[bank][ARRAY_TAG].corrected = int'(data[15:0]);
+      model.ecc[bank][ARRAY_TAG].uncorrectable = int'(data[31:16]);
+      if (corrected) begin
+        plant_corrected(bank);
+      end
+    end
+    if (landed != offset) begin
+      fail("bench_alignment", $sformatf("lookups meant for offset %0d answered at offset %0d", offset, landed));
+    end
+  endtask
+
+  // The first offset at which a cleared counter keeps the count is the one where the count meets the clear at the
+  // same edge, because the offset moves one edge per attempt.
+  task automatic find_count_edge(int first, bit corrected, output int edge_offset);
+    bit kept;
+    int confirmed = 0;
+    string pattern = "";
+    edge_offset = first - 1;
+    for (int offset = first; offset < first + 60 && confirmed < 2; offset++) begin
+      count_clear_attempt(offset, corrected, kept);
+      pattern = {pattern, kept ? "1" : "0"};
+      if (kept) begin
+        if (confirmed == 0) begin
+          edge_offset = offset;
+        end
+        confirmed++;
+      end else if (confirmed != 0) begin
+        fail("count_clear_edge", $sformatf("a count at offset %0d was cleared after one at offset %0d was kept",
+                                           offset, edge_offset));
+      end
+    end
+    if (confirmed == 0 || edge_offset == first) begin
+      fail("status_alignment_range", $sformatf("%s counts from offset %0d on never crossed the clear", corrected ?
+                                               "corrected" : "uncorrectable", first));
+    end
+    note($sformatf("%s count kept by an ECC_COUNT clear from response offset %0d on: %s, so offset %0d is the same edge",
+                   corrected ? "corrected" : "uncorrectable", first, pattern, edge_offset));
+  endtask
+
+  // a clear of one STATUS bit with the bit set beforehand, against one counted error of its kind
+  task automatic status_clear_attempt(int offset, int kind, int edge_offset);
+    logic [15:0] addresses [BANKS] = '{STATUS, STATUS};
+    logic [32:0] lines [BANKS];
+    logic [31:0] mask = 32'h1 << kind;
+    logic [31:0] status_before;
+    logic [31:0] status_after;
+    string name = kind == 1 ? "corrected" : "uncorrectable";
+    int landed = -100;
+    int bank;
+    for (int attempt = 0; attempt < 3 && landed != offset; attempt++) begin
+      cfg_read_register(STATUS, status_before);
+      if ((status_before & mask) == '0) begin
+        if (kind == 1) begin
+          count_corrected(0);
+        end else begin
+          count_row(uncorrectable_row[0]);
+        end
+        cfg_read_register(STATUS, status_before);
+      end
+      if ((status_before & mask) == '0 || status_before[31:3] != '0) begin
+        fail("status_set_before", $sformatf("STATUS reads %08h after a counted %s error", status_before, name));
+      end
+      for (int b = 0; b < BANKS; b++) begin
+        lines[b] = kind == 1 ? corrected_row[b] : uncorrectable_row[b];
+      end
+      aligned_write(addresses, mask, offset, lines, landed, bank);
+      cfg_read_register(STATUS, status_after);
+      // an attempt whose falling edge came at another clk_core edge than planned is not judged
+      if (landed == -100) begin
+        model.status_bits[kind] = status_after[kind];
+      end else begin
+        model.status_bits[kind] = landed >= edge_offset;
+        if (landed == edge_offset && !status_after[kind]) begin
+          fail("status_same_edge", $sformatf("STATUS reads %08h, from %08h, after a clear of bit %0d that met a counted %s error at the same clk_core edge",
+                                             status_after, status_before, kind, name));
+        end else if (landed > edge_offset && !status_after[kind]) begin
+          fail("status_set_after_clear", $sformatf("STATUS reads %08h, from %08h, though a %s error was counted %0d edges after the clear of bit %0d",
+                                                   status_after, status_before, name, landed - edge_offset, kind));
+        end else if (landed < edge_offset && status_after[kind]) begin
+          fail("status_clear", $sformatf("STATUS reads %08h, from %08h, after a clear of bit %0d with no error pending, the last counted %0d edges before it",
+                                         status_after, status_before, kind, edge_offset - landed));
+        end
+      end
+      if ((status_after & ~mask) != (status_before & ~mask)) begin
+        fail("status_other_bits", $sformatf("STATUS went from %08h to %08h with a clear of bit %0d", status_before, status_after, kind));
+      end
+      note($sformatf("STATUS %08h, clear of bit %0d, %s error at response offset %0d: STATUS %08h",
+                     status_before, kind, name, landed, status_after));
+      if (kind == 1) begin
+        plant_corrected(bank);
+      end
+    end
+    if (landed != offset) begin
+      fail("bench_alignment", $sformatf("lookups meant for offset %0d answered at offset %0d", offset, landed));
+    end
+  endtask
+
+  task automatic status_same_edge();
+    int edge_offset [3];
+    count_row(uncorrectable_row[0]);
+    response_parity = int'(scoreboard.last_response_cycle % 2);
+    count_row(uncorrectable_row[1]);
+    if (int'(scoreboard.last_response_cycle % 2) == response_parity) begin
+      fail("response_parity", "both banks answered on edges of the same parity");
+    end
+
+    find_count_edge(-3, 0, edge_offset[2]);
+    find_count_edge(edge_offset[2] - 3, 1, edge_offset[1]);
+    // from the latest offset down, so that only the last attempt needs the bit raised again
+    for (int kind = 1; kind <= 2; kind++) begin
+      for (int offset = edge_offset[kind] + 1; offset >= edge_offset[kind] - 2; offset--) begin
+        status_clear_attempt(offset, kind, edge_offset[kind]);
+      end
+    end
+    check_ecc_registers("status_same_edge");
+  endtask
+
+  // rows of bank 0 with an uncorrectable tag entry each, looked up in turn until the counter sits at 0xFFFF
+  task automatic status_saturated_count(int set_base);
+    int needed = 16'hFFFF - int'(model.ecc[0][ARRAY_TAG].uncorrectable);
+    logic [31:0] cleared;
+    logic [31:0] data;
+    for (int set = set_base; set < set_base + WAYS; set++) begin
+      if (model.error_bits[0][set][ARRAY_TAG][set - set_base] < 2) begin
+        fail("bench_saturation", $sformatf("bank 0 set %0d holds no uncorrectable tag entry", set));
+      end
+    end
+    for (int i = 0; i < needed; i++) begin
+      while (offers.size() >= 4) begin
+        @(core_edge_done);
+      end
+      void'(row_read(make_line(24'hEC_0000, set_base + i % WAYS, 0)));
+    end
+    drain("saturating count");
+    note($sformatf("%0d uncorrectable counts in bank 0 tag rows", needed));
+    check_ecc_registers("count_saturated");
+
+    write_status(32'h4);
+    cfg_read_register(STATUS, cleared);
+    if (cleared[2]) begin
+      fail("status_clear", $sformatf("STATUS reads %08h after a clear of bit 2 with no error pending", cleared));
+    end
+    count_row(make_line(24'hEC_0000, set_base, 0));
+    cfg_read_register(count_register(0, ARRAY_TAG), data);
+    if (data[31:16] != 16'hFFFF) begin
+      fail("count_saturated", $sformatf("ECC_COUNT bank 0 tag reads %08h after the counter saturated", data));
+    end
+    expect_status("status_saturated_count", cleared | 32'h4);
+  endtask
+
+  task automatic status_summary();
+    status_per_array();
+    plant_corrected(0);
+    plant_corrected(1);
+    status_separate_clears();
+    status_same_edge();
+    status_saturated_count(120);
+    write_way_disable(1, 32'h0000_00FF);
+    count_corrected(1);
+    expect_status("status_all_set", 32'h7);
+  endtask
+
   task automatic test_ecc();
     int set = 10;
     int position;
@@ -1824,6 +2205,7 @@ module sf_slice_tb;
     traffic.set_stride = 1;
     traffic.tag_count = 10;
     run_requests(300, "traffic around untracked rows");
+    status_summary();
 
     for (int b = 0; b < BANKS; b++) begin
       for (int array = 0; array < 2; array++) begin
@@ -1837,6 +2219,7 @@ module sf_slice_tb;
 
     core_reset(CORE_RESET_CYCLES);
     wait_ready();
+    expect_status("status_after_core_reset", 32'h0);
     traffic = default_traffic();
     traffic.set_base = 200;
     traffic.set_count = 2;
@@ -1871,17 +2254,17 @@ module sf_slice_tb;
       drain("all-ones mask");
       write_way_disable(bank, 32'h0000_00FF);
       expect_register("way_disable_refused", bank == 0 ? WAY_DISABLE0 : WAY_DISABLE1, expected_way_disable[bank]);
-      expect_register("way_disable_flag", STATUS, 32'h1);
+      expect_status("way_disable_flag", 32'h1);
       traffic = default_traffic();
       traffic.bank = bank;
       traffic.rate = 80;
       traffic.set_count = 3;
       traffic.tag_count = 16;
       run_requests(300, "traffic after a refused mask");
-      cfg_write_register(STATUS, 32'h0);
-      expect_register("status_write_zero", STATUS, 32'h1);
-      cfg_write_register(STATUS, 32'h1);
-      expect_register("status_clear", STATUS, 32'h0);
+      write_status(32'h0);
+      expect_status("status_write_zero", 32'h1);
+      write_status(32'h1);
+      expect_status("status_clear", 32'h0);
     end
     drain("masks off");
     write_way_disable(0, 32'h0);
@@ -1892,7 +2275,7 @@ module sf_slice_tb;
     expect_register(check, WAY_DISABLE0, expected_way_disable[0]);
     expect_register(check, WAY_DISABLE1, expected_way_disable[1]);
     expect_register(check, ERR_INJECT, expected_inject);
-    expect_register(check, STATUS, 32'h0);
+    expect_status(check, 32'h0);
   endtask
 
   task automatic send_bad_ack(logic [2:0] agent, logic [2:0] slice, int entry, logic [52:0] tail);
@@ -1917,7 +2300,7 @@ module sf_slice_tb;
 
     expect_register("reset_value", WAY_DISABLE0, 32'h0);
     expect_register("reset_value", WAY_DISABLE1, 32'h0);
-    expect_register("reset_value", STATUS, 32'h0);
+    expect_status("reset_value", 32'h0);
     expect_register("reset_value", ERR_INJECT, 32'h0);
     expect_register("reset_value", BIQ_LEVEL, 32'h0);
     expect_register("reset_value", ACK_DROPPED, 32'h0);
@@ -1943,11 +2326,11 @@ module sf_slice_tb;
 
     write_way_disable(1, 32'h0000_00FF);
     expect_register("way_disable_refused", WAY_DISABLE1, expected_way_disable[1]);
-    expect_register("way_disable_flag", STATUS, 32'h1);
-    cfg_write_register(STATUS, 32'hFFFF_FFFE);
-    expect_register("status_write_zero", STATUS, 32'h1);
-    cfg_write_register(STATUS, 32'h1);
-    expect_register("status_clear", STATUS, 32'h0);
+    expect_status("way_disable_flag", 32'h1);
+    write_status(32'hFFFF_FFFE);
+    expect_status("status_write_zero", 32'h1);
+    write_status(32'h1);
+    expect_status("status_clear", 32'h0);
 
     cfg_write_register(SLICE_INFO, 32'hFFFF_FFFF);
     check_slice_info("slice_info_read_only");
@@ -2240,7 +2623,7 @@ module sf_slice_tb;
                                                register == address ? $sformatf(" or %08h", value) : ""));
       end
     end
-    expect_register("cfg_reset_corruption", STATUS, 32'h0);
+    expect_status("cfg_reset_corruption", 32'h0);
     if (core_initializing) begin
       wait_ready();
     end
@@ -2306,7 +2689,7 @@ module sf_slice_tb;
       check_slice_info("cfg_after_both_resets");
       expect_register("cfg_after_both_resets", WAY_DISABLE0, 32'h0);
       expect_register("cfg_after_both_resets", WAY_DISABLE1, 32'h0);
-      expect_register("cfg_after_both_resets", STATUS, 32'h0);
+      expect_status("cfg_after_both_resets", 32'h0);
       cfg_read_register(ERR_INJECT, data);
       if (data != 32'h0 && data != 32'h0000_0A50) begin
         fail("cfg_after_both_resets", $sformatf("ERR_INJECT reads %08h, expected 0 or 00000a50", data));
