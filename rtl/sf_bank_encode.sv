module sf_bank_encode (
  input  logic [7:0][24:0] tag_entry,
  input  logic [7:0][23:0] presence,
  input  logic             inject,
  input  logic             inject_array,
  input  logic [2:0]       inject_way,
  input  logic [4:0]       inject_bit_a,
  input  logic [4:0]       inject_bit_b,
  input  logic             inject_double,
  output logic [7:0][30:0] tag_code,
  output logic [7:0][29:0] presence_code
);

  logic [7:0][30:0] tag_encoded;
  logic [7:0][29:0] presence_encoded;
  logic [30:0]      flip;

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

  // error injection, positions past the entry width fall off
  for (genvar i = 0; i < 31; i++) begin : g_flip
    assign flip[i] = (inject_bit_a == 5'(i)) | (inject_double & (inject_bit_b == 5'(i)));
  end

  for (genvar w = 0; w < 8; w++) begin : g_inject
    assign tag_code[w] = tag_encoded[w] ^ (inject && !inject_array && inject_way == 3'(w) ? flip : 31'd0);
    assign presence_code[w] = presence_encoded[w] ^ (inject && inject_array && inject_way == 3'(w) ? flip[29:0] : 30'd0);
  end

endmodule
