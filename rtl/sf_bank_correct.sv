module sf_bank_correct (
  input  logic [7:0][30:0]      tag_code,
  input  logic [7:0][29:0]      presence_code,
  input  logic [23:0]           tag,
  output logic [7:0][24:0]      tag_entry,
  output logic [7:0][23:0]      presence,
  output logic [7:0]            hit,
  output logic [7:0][2:0]       sharers,
  output logic [1:0][7:0]       single_error,
  output logic [1:0][7:0]       double_error,
  output logic [1:0][7:0][5:0]  syndrome
);

  // correction and tag compare
  for (genvar w = 0; w < 8; w++) begin : g_way
    sf_secded_tag_dec u_tag (
      .entry    (tag_code[w]),
      .data     (tag_entry[w]),
      .single   (single_error[0][w]),
      .double   (double_error[0][w]),
      .syndrome (syndrome[0][w])
    );

    sf_secded_pres_dec u_presence (
      .entry    (presence_code[w]),
      .data     (presence[w]),
      .single   (single_error[1][w]),
      .double   (double_error[1][w]),
      .syndrome (syndrome[1][w])
    );

    sf_sharer_count u_sharers (
      .presence (presence[w]),
      .count    (sharers[w])
    );

    assign hit[w] = tag_entry[w][24] & (tag_entry[w][23:0] == tag);
  end

endmodule
