module sf_bank_encode (
  input  logic [7:0][24:0] tag_entry,
  input  logic [7:0][23:0] presence,
  input  logic             inject,
  input  logic [30:0]      inject_flip,
  input  logic [7:0]       inject_tag_way,
  input  logic [7:0]       inject_presence_way,
  output logic [7:0][30:0] tag_code,
  output logic [7:0][29:0] presence_code
);

  logic [7:0][30:0] tag_encoded;
  logic [7:0][29:0] presence_encoded;

  for (genvar w = 0; w < 8; w++) begin : g_way
    sf_secded_tag_enc u_tag (
      .data  (tag_entry[w]),
      .entry (tag_encoded[w])
    );

    sf_secded_pres_enc u_presence (
      .data  (presence[w]),
      .entry (presence_encoded[w])
    );
  end

  // error injection
  for (genvar w = 0; w < 8; w++) begin : g_inject
    assign tag_code[w] = tag_encoded[w] ^ (inject & inject_tag_way[w] ? inject_flip : 31'd0);
    assign presence_code[w] = presence_encoded[w] ^ (inject & inject_presence_way[w] ? inject_flip[29:0] : 30'd0);
  end

endmodule
