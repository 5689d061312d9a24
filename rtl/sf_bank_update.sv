module sf_bank_update (
  input  logic             valid,
  input  logic             reject,
  input  logic [1:0]       opcode,
  input  logic [2:0]       agent,
  input  logic [3:0]       sectors,
  input  logic [7:0][24:0] tag_entry,
  input  logic [7:0][23:0] presence,
  input  logic [7:0]       hit,
  input  logic [7:0][2:0]  sharers,
  input  logic             row_corrected,
  input  logic             row_uncorrectable,
  input  logic [7:0]       way_disable,
  input  logic [2:0]       pointer,
  output logic             lookup_read,
  output logic             allocate,
  output logic             write,
  output logic [7:0]       fill,
  output logic             drop_line,
  output logic [1:0]       status,
  output logic             victim_valid,
  output logic [2:0]       way,
  output logic [2:0]       sharer_count,
  output logic [23:0]      others,
  output logic [23:0]      victim_tag,
  output logic [23:0]      victim_presence
);

  logic        lookup;
  logic        tracked;
  logic        read;
  logic        hit_any;
  logic [23:0] touched;
  logic [23:0] requester;
  logic [23:0] clear;
  logic [23:0] add;
  logic [23:0] hit_presence;
  logic [23:0] hit_updated;
  logic [2:0]  hit_way;
  logic [2:0]  hit_sharers;
  logic [7:0]  valid_ways;
  logic [7:0]  victim;
  logic        victim_free;
  logic [2:0]  victim_way;
  logic [24:0] victim_entry;

  // request decode
  assign lookup = valid & ~reject;
  assign tracked = lookup & ~row_uncorrectable;
  assign read = ~opcode[1];
  assign hit_any = |hit;

  sf_bank_masks u_masks (
    .opcode    (opcode),
    .agent     (agent),
    .sectors   (sectors),
    .touched   (touched),
    .requester (requester),
    .clear     (clear),
    .add       (add)
  );

  // hit line
  always_comb begin
    hit_presence = '0;
    hit_way = '0;
    for (int w = 0; w < 8; w++) begin
      hit_presence = hit_presence | (hit[w] ? presence[w] : 24'd0);
      hit_way = hit_way | (hit[w] ? 3'(w) : 3'd0);
    end
  end

  assign hit_updated = (hit_presence & ~clear) | add;
  assign drop_line = ~|hit_updated;

  sf_sharer_count u_hit_sharers (
    .presence (hit_updated),
    .count    (hit_sharers)
  );

  // victim
  for (genvar w = 0; w < 8; w++) begin : g_valid
    assign valid_ways[w] = tag_entry[w][24];
  end

  sf_victim_select u_victim (
    .enabled (~way_disable),
    .valid   (valid_ways),
    .sharers (sharers),
    .pointer (pointer),
    .victim  (victim),
    .free    (victim_free)
  );

  always_comb begin
    victim_way = '0;
    victim_entry = '0;
    victim_presence = '0;
    for (int w = 0; w < 8; w++) begin
      victim_way = victim_way | (victim[w] ? 3'(w) : 3'd0);
      victim_entry = victim_entry | (victim[w] ? tag_entry[w] : 25'd0);
      victim_presence = victim_presence | (victim[w] ? presence[w] : 24'd0);
    end
  end

  assign victim_tag = victim_entry[23:0];

  // the fill ignores reject and uncorrectable errors, because such a row is never written, and
  // that keeps the error check off the long path through the victim choice
  assign fill = (read & ~hit_any) ? victim : 8'd0;

  assign lookup_read = lookup & read;
  assign allocate = tracked & read & ~hit_any;
  assign victim_valid = allocate & ~victim_free;
  assign write = tracked & (allocate | (hit_any & (hit_updated != hit_presence)) | row_corrected);

  // response fields
  always_comb begin
    status = 2'd1;
    way = '0;
    sharer_count = '0;
    others = '0;
    if (reject) begin
      status = 2'd3;
    end
    else if (row_uncorrectable) begin
      status = 2'd2;
      others = touched & ~requester;
    end
    else if (hit_any) begin
      status = 2'd0;
      way = hit_way;
      sharer_count = hit_sharers;
      others = hit_presence & touched & ~requester;
    end
    else if (allocate) begin
      way = victim_way;
      sharer_count = 3'd1;
    end
  end

endmodule
