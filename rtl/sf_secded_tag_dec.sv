module sf_secded_tag_dec (
  input  logic [30:0] entry,
  output logic [24:0] data,
  output logic        single,
  output logic        double,
  output logic [5:0]  syndrome
);

  // same h matrix as sf_secded_tag_enc
  localparam logic [6*25-1:0] ROW = {
    25'b1111011111111110000000000,
    25'b1110111110000001111110000,
    25'b1101110001110001110001110,
    25'b1011101001001101001101101,
    25'b0111100100101010101011011,
    25'b1111100010010110010110111
  };

  logic [24:0] flip;

  for (genvar r = 0; r < 6; r++) begin : g_syndrome
    assign syndrome[r] = ^(entry[24:0] & ROW[25*r +: 25]) ^ entry[25 + r];
  end

  // data correction
  for (genvar i = 0; i < 25; i++) begin : g_flip
    assign flip[i] = syndrome == {ROW[125 + i], ROW[100 + i], ROW[75 + i], ROW[50 + i], ROW[25 + i], ROW[i]};
  end

  assign data = entry[24:0] ^ flip;

  // 111110 has odd weight but matches no column, so only three or more flipped bits produce it
  assign single = (^syndrome) & (syndrome != 6'b111110);
  assign double = (syndrome != 6'b000000) & ~single;

endmodule
