module sf_secded_pres_dec (
  input  logic [29:0] entry,
  output logic [23:0] data,
  output logic        single,
  output logic        double,
  output logic [5:0]  syndrome
);

  // same h matrix as sf_secded_pres_enc
  localparam logic [6*24-1:0] ROW = {
    24'b111011111111110000000000,
    24'b110111110000001111110000,
    24'b101110001110001110001110,
    24'b011101001001101001101101,
    24'b111100100101010101011011,
    24'b111100010010110010110111
  };

  logic [23:0] flip;

  for (genvar r = 0; r < 6; r++) begin : g_syndrome
    assign syndrome[r] = ^(entry[23:0] & ROW[24*r +: 24]) ^ entry[24 + r];
  end

  // data correction
  for (genvar i = 0; i < 24; i++) begin : g_flip
    assign flip[i] = syndrome == {ROW[120 + i], ROW[96 + i], ROW[72 + i], ROW[48 + i], ROW[24 + i], ROW[i]};
  end

  assign data = entry[23:0] ^ flip;

  // 111101 and 111110 have odd weight but match no column, so only three or more flipped bits
  // produce them
  assign single = (^syndrome) & (syndrome != 6'b111101) & (syndrome != 6'b111110);
  assign double = (syndrome != 6'b000000) & ~single;

endmodule
