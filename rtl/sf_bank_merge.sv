module sf_bank_merge (
  input  logic [1:0]       opcode,
  input  logic [2:0]       agent,
  input  logic [3:0]       sectors,
  input  logic [23:0]      tag,
  input  logic [7:0][24:0] tag_entry,
  input  logic [7:0][23:0] presence,
  input  logic [7:0]       hit,
  input  logic [7:0]       fill,
  input  logic             drop_line,
  output logic [7:0][24:0] new_tag_entry,
  output logic [7:0][23:0] new_presence
);

  logic [23:0] requester;
  logic [23:0] clear;
  logic [23:0] add;

  sf_bank_masks u_masks (
    .opcode    (opcode),
    .agent     (agent),
    .sectors   (sectors),
    .touched   (),
    .requester (requester),
    .clear     (clear),
    .add       (add)
  );

  // a filled way takes the new tag and the requester's sectors, the hit way takes the update
  for (genvar w = 0; w < 8; w++) begin : g_way
    assign new_tag_entry[w][24] = fill[w] | (tag_entry[w][24] & ~(hit[w] & drop_line));
    assign new_tag_entry[w][23:0] = fill[w] ? tag : tag_entry[w][23:0];
    assign new_presence[w] = fill[w] ? requester : (hit[w] ? (presence[w] & ~clear) | add : presence[w]);
  end

endmodule
