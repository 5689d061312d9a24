module sf_ingress (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  init_done,
  input  logic                  hn_req_valid,
  output logic                  hn_req_ready,
  input  logic [63:0]           hn_req_data,
  output logic [1:0]            read_slot,
  output logic                  arrival_valid,
  output logic                  arrival_bank,
  output logic [7:0]            arrival_set,
  output logic [32:0]           match_line,
  output logic                  arrival_ordered,
  output logic                  arrival_reserve,
  output logic [1:0][7:0]       queue_valid,
  output logic [1:0][7:0][31:0] queue_line,
  output logic [1:0][7:0]       queue_ordered,
  output logic [1:0][7:0]       queue_reserve,
  output logic [1:0][7:0]       arrival_slot,
  input  logic [1:0][7:0]       eligible,
  input  logic                  arrival_free,
  input  logic                  arrival_eligible,
  output logic                  reserve_queued,
  output logic                  reserve_arrival,
  output logic [1:0]            issue_valid,
  output logic [1:0][2:0]       issue_opcode,
  output logic [1:0][2:0]       issue_agent,
  output logic [1:0][3:0]       issue_sectors,
  output logic [1:0][11:0]      issue_txn,
  output logic [1:0][32:0]      issue_line,
  output logic [1:0]            issue_reject
);

  typedef struct packed {
    logic        reject;
    logic [2:0]  opcode;
    logic [2:0]  agent;
    logic [3:0]  sectors;
    logic [11:0] txn;
    logic [31:0] line;
  } request_t;

  logic         request_reject;
  logic         arrival_clk;
  logic         compare_clk;
  logic         match_clk;
  logic [63:42] arrival_fields;
  logic [32:0]  arrival_line;
  logic         arrival_reject;
  request_t     arrival;

  logic         slot;
  logic [1:0]   decide;
  logic [1:0]   room;
  logic [1:0]   queued_reserve;
  logic [1:0]   arrival_may_reserve;

  // field check
  // done on the request pins and registered with the request, because the reject bit steers the
  // arrival's bypass and reservation, which settle late in the next cycle
  assign request_reject = (hn_req_data[63:61] > 3'd2) | (hn_req_data[60:58] > 3'd5) | (hn_req_data[57:54] == 4'd0)
                        | (|hn_req_data[41:33]);

  // ingress register
  sf_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (hn_req_ready | reset),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_fields <= hn_req_data[63:42];
    arrival_line <= hn_req_data[32:0];
    arrival_reject <= request_reject;
    arrival_reserve <= ~request_reject & ~hn_req_data[62];
  end

  // copies of the line for the set compares of the conflict tracker and for the queue's address match
  // each copy has a clock gate of its own, so that synthesis keeps it apart from the stored line and
  // placement puts it beside its compares
  sf_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (hn_req_ready | reset),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    arrival_set <= hn_req_data[8:1];
  end

  sf_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (hn_req_ready | reset),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_line <= hn_req_data[32:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end
    else begin
      arrival_valid <= hn_req_valid & hn_req_ready;
    end
  end

  assign arrival_bank = arrival_line[0];
  assign arrival_ordered = ~arrival_reject;

  assign arrival = '{
    reject:  arrival_reject,
    opcode:  arrival_fields[63:61],
    agent:   arrival_fields[60:58],
    sectors: arrival_fields[57:54],
    txn:     arrival_fields[53:42],
    line:    arrival_line[32:1]
  };

  // read slot toggle
  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 1'b0;
    end
    else begin
      slot <= ~slot;
    end
  end

  // bank b chooses in the cycle whose closing edge loads its issue register for the next read slot
  assign read_slot = {slot, ~slot};
  assign decide = {~slot, slot};

  // bank queues and issue registers
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic            here;
    logic [7:0]      valid;
    logic [7:0]      free;
    logic [7:0]      pick;
    logic            queue_fire;
    logic            bypass;
    logic            ahead_clk;
    logic [7:0][7:0] ahead;
    request_t [7:0]  entry;
    request_t        selected;
    logic            issue_clk;
    request_t        issue;
    logic [3:0]      count;

    assign here = arrival_valid & (arrival_bank == 1'(b));
    assign free = ~valid & (valid + 8'd1);

    // oldest eligible entry
    always_comb begin
      for (int i = 0; i < 8; i++) begin
        pick[i] = decide[b] & eligible[b][i] & ~|(eligible[b] & ahead[i]);
      end
    end

    assign queue_fire = decide[b] & (|eligible[b]);
    assign bypass = decide[b] & here & arrival_eligible & ~(|eligible[b]);
    assign arrival_slot[b] = {8{here}} & free;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid <= '0;
      end
      else begin
        valid <= (valid & ~pick) | ({8{~bypass}} & arrival_slot[b]);
      end
    end

    // arrival order
    // the free slot takes the arrival's row even when the arrival bypasses the queue, because the
    // slot stays free then; the column clear makes each new occupant younger than all others
    sf_clock_gate u_ahead_gate (
      .clk         (clk),
      .enable      (here | reset),
      .test_enable (scan_en),
      .gated_clk   (ahead_clk)
    );

    always_ff @(posedge ahead_clk) begin
      for (int i = 0; i < 8; i++) begin
        if (arrival_slot[b][i]) begin
          ahead[i] <= valid;
        end
        else begin
          ahead[i] <= ahead[i] & ~arrival_slot[b];
        end
      end
    end

    // queue entries
    for (genvar i = 0; i < 8; i++) begin : g_entry
      logic     entry_clk;
      request_t stored;

      sf_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (arrival_slot[b][i] | reset),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= arrival;
      end

      assign entry[i] = stored;

      assign queue_line[b][i] = entry[i].line;
      assign queue_ordered[b][i] = ~entry[i].reject;
      assign queue_reserve[b][i] = ~entry[i].reject & ~entry[i].opcode[1];
    end

    assign queue_valid[b] = valid;

    // issue register
    always_comb begin
      selected = '0;
      for (int i = 0; i < 8; i++) begin
        selected = selected | ({$bits(request_t){pick[i]}} & entry[i]);
      end
    end

    sf_clock_gate u_issue_gate (
      .clk         (clk),
      .enable      ((decide[b] & (here | |valid)) | reset),
      .test_enable (scan_en),
      .gated_clk   (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
      issue <= queue_fire ? selected : arrival;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        issue_valid[b] <= 1'b0;
      end
      else begin
        issue_valid[b] <= queue_fire | bypass;
      end
    end

    assign issue_opcode[b] = issue.opcode;
    assign issue_agent[b] = issue.agent;
    assign issue_sectors[b] = issue.sectors;
    assign issue_txn[b] = issue.txn;
    assign issue_line[b] = {issue.line, 1'(b)};
    assign issue_reject[b] = issue.reject;

    // a bypass that reserves needs the queue's set match too, which the queue applies itself
    assign queued_reserve[b] = |(pick & queue_reserve[b]);
    assign arrival_may_reserve[b] = decide[b] & here & ~(|eligible[b]) & arrival_reserve & arrival_free;

    // room for the next request
    // the arrival register always empties at the next edge, so a request is taken only while its
    // queue can hold it and the one ahead of it, counting a request taken at the coming edge;
    // a bypass is not counted as a departure, which keeps the arrival's match off this path
    always_comb begin
      count = '0;
      for (int i = 0; i < 8; i++) begin
        count = count + 4'(valid[i]);
      end
    end

    assign room[b] = (5'(count) + 5'(here) + 5'(hn_req_ready)) <= (5'd7 + 5'(queue_fire));
  end

  assign reserve_queued = |queued_reserve;
  assign reserve_arrival = |arrival_may_reserve;

  // request ready
  always_ff @(posedge clk) begin
    if (reset) begin
      hn_req_ready <= 1'b0;
    end
    else begin
      hn_req_ready <= init_done & (&room);
    end
  end

endmodule
