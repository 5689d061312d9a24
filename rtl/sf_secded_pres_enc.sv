module sf_secded_pres_enc (
  input  logic [23:0] data,
  output logic [29:0] entry
);

  // hsiao h matrix with rows listed from 5 down to 0, and bit i of row r is bit r of data column i.
  // data column i is the i-th weight-3 pattern in ascending order for i < 20 and the weight-5
  // pattern with bit 25 - i clear for i >= 20. check bit r has the unit column r. this is the
  // tag code without data column 24, and the all-zero entry is the code word of an empty vector.
  localparam logic [6*24-1:0] ROW = {
    24'b111011111111110000000000,
    24'b110111110000001111110000,
    24'b101110001110001110001110,
    24'b011101001001101001101101,
    24'b111100100101010101011011,
    24'b111100010010110010110111
  };

  // entry layout {check[5:0], presence[23:0]}
  assign entry[23:0] = data;

  for (genvar r = 0; r < 6; r++) begin : g_check
    assign entry[24 + r] = ^(data & ROW[24*r +: 24]);
  end

endmodule
