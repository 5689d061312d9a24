module sf_conflict (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  arrival_valid,
  input  logic                  arrival_bank,
  input  logic [7:0]            arrival_set,
  input  logic                  arrival_ordered,
  input  logic                  arrival_reserve,
  input  logic [1:0][7:0]       queue_valid,
  input  logic [1:0][7:0][31:0] queue_line,
  input  logic [1:0][7:0]       queue_ordered,
  input  logic [1:0][7:0]       queue_reserve,
  input  logic [1:0][7:0]       arrival_slot,
  input  logic [1:0][1:0]       busy_valid,
  input  logic [1:0][1:0][7:0]  busy_set,
  input  logic [1:0][1:0][7:0]  next_busy_set,
  input  logic                  biq_set_match,
  input  logic                  biq_match,
  input  logic [4:0]            biq_match_index,
  input  logic [1:0]            victim_valid,
  input  logic [1:0][31:0]      victim_line,
  input  logic [4:0]            insert_index,
  input  logic                  retire_valid,
  input  logic [4:0]            retire_index,
  input  logic                  reserve_ok,
  output logic [1:0][7:0]       eligible,
  output logic                  arrival_free,
  output logic                  arrival_eligible
);

  logic [1:0] arrival_busy;
  logic [1:0] arrival_behind;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic            here;
    logic [7:0]      same_set;
    logic [1:0]      arrival_next_match;
    logic [7:0][1:0] next_match;
    logic [7:0][1:0] stage_match;
    logic [7:0]      busy;
    logic            order_clk;
    logic [7:0][7:0] older_same_set;
    logic [7:0]      victim_match;
    logic [7:0]      retired;
    logic            block_clk;
    logic [7:0]      blocked;
    logic [7:0][4:0] block_index;

    assign here = arrival_valid & (arrival_bank == 1'(b));

    // sets in the bank pipeline
    // queued sets are compared a cycle ahead with the sets that E2 and E4 load at the coming edge, and the
    // stages' valid bits qualify the result. only the decision cycle reads it, and the cycle before it
    // never picks, so each entry then holds its own request or the arrival that it takes.
    always_comb begin
      arrival_busy[b] = 1'b0;
      for (int k = 0; k < 2; k++) begin
        arrival_busy[b] = arrival_busy[b] | (busy_valid[b][k] & (arrival_set == busy_set[b][k]));
        arrival_next_match[k] = arrival_set == next_busy_set[b][k];
      end
      for (int i = 0; i < 8; i++) begin
        for (int k = 0; k < 2; k++) begin
          next_match[i][k] = queue_line[b][i][7:0] == next_busy_set[b][k];
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < 8; i++) begin
        stage_match[i] <= arrival_slot[b][i] ? arrival_next_match : next_match[i];
      end
    end

    always_comb begin
      for (int i = 0; i < 8; i++) begin
        busy[i] = |(busy_valid[b] & stage_match[i]);
      end
    end

    // same-set order
    always_comb begin
      for (int i = 0; i < 8; i++) begin
        same_set[i] = queue_valid[b][i] & queue_ordered[b][i] & (queue_line[b][i][7:0] == arrival_set);
      end
    end

    assign arrival_behind[b] = |same_set;

    sf_clock_gate u_order_gate (
      .clk         (clk),
      .enable      (here | reset),
      .test_enable (scan_en),
      .gated_clk   (order_clk)
    );

    // bits of entries that have left are masked by their valid bit and cleared when the slot is reused
    always_ff @(posedge order_clk) begin
      for (int i = 0; i < 8; i++) begin
        if (arrival_slot[b][i]) begin
          older_same_set[i] <= {8{arrival_ordered}} & same_set;
        end
        else begin
          older_same_set[i] <= older_same_set[i] & ~arrival_slot[b];
        end
      end
    end

    // lines in the back-invalidation queue
    // an entry is matched once, when it arrives or when a victim enters the queue, and is released
    // by the retirement of that queue entry
    always_comb begin
      for (int i = 0; i < 8; i++) begin
        victim_match[i] = queue_line[b][i] == victim_line[b];
        retired[i] = retire_valid & (block_index[i] == retire_index);
      end
    end

    sf_clock_gate u_block_gate (
      .clk         (clk),
      .enable      (here | victim_valid[b] | retire_valid | reset),
      .test_enable (scan_en),
      .gated_clk   (block_clk)
    );

    always_ff @(posedge block_clk) begin
      for (int i = 0; i < 8; i++) begin
        if (arrival_slot[b][i]) begin
          blocked[i] <= biq_match;
          block_index[i] <= biq_match_index;
        end
        else if (victim_valid[b] & victim_match[i]) begin
          blocked[i] <= 1'b1;
          block_index[i] <= insert_index;
        end
        else if (retired[i]) begin
          blocked[i] <= 1'b0;
        end
      end
    end

    // eligibility
    always_comb begin
      for (int i = 0; i < 8; i++) begin
        eligible[b][i] = queue_valid[b][i]
                       & (~queue_ordered[b][i]
                          | (~busy[i] & ~|(older_same_set[i] & queue_valid[b]) & ~blocked[i]
                             & (~queue_reserve[b][i] | reserve_ok)));
      end
    end
  end

  // the queue's set match comes last, and the queue applies it to a reservation on its own side
  assign arrival_free = ~arrival_busy[arrival_bank] & ~arrival_behind[arrival_bank] & (~arrival_reserve | reserve_ok);
  assign arrival_eligible = ~arrival_ordered | (arrival_free & ~biq_set_match);

endmodule
