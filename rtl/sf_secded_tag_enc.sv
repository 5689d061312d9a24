module sf_secded_tag_enc (
  input  logic [24:0] data,
  output logic [30:0] entry
);

  // hsiao h matrix with rows listed from 5 down to 0, and bit i of row r is bit r of data column i.
  // data column i is the i-th weight-3 pattern in ascending order for i < 20 and the weight-5
  // pattern with bit 25 - i clear for i >= 20. check bit r has the unit column r. the code is
  // linear, so the all-zero entry is the code word of an invalid line (valid 0, tag 0).
  localparam logic [6*25-1:0] ROW = {
    25'b1111011111111110000000000,
    25'b1110111110000001111110000,
    25'b1101110001110001110001110,
    25'b1011101001001101001101101,
    25'b0111100100101010101011011,
    25'b1111100010010110010110111
  };

  // entry layout {check[5:0], valid, tag[23:0]}
  assign entry[24:0] = data;

  for (genvar r = 0; r < 6; r++) begin : g_check
    assign entry[25 + r] = ^(data & ROW[25*r +: 25]);
  end

endmodule
