module sf_bank_ecc (
  input  logic [7:0]      single_error,
  input  logic [7:0]      double_error,
  input  logic            double_any,
  input  logic [7:0][5:0] syndrome,
  output logic [3:0]      corrected,
  output logic [3:0]      uncorrectable,
  output logic [2:0]      way,
  output logic [5:0]      last_syndrome,
  output logic            last_uncorrectable
);

  logic [7:0] last_single;
  logic [7:0] last_double;

  function automatic logic [3:0] count(input logic [7:0] mask);
    count = '0;
    for (int w = 0; w < 8; w++) begin
      count = count + 4'(mask[w]);
    end
  endfunction

  function automatic logic [7:0] highest(input logic [7:0] mask);
    for (int w = 0; w < 8; w++) begin
      highest[w] = mask[w] & ~|(mask & (8'hfe << w));
    end
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] mask);
    encode = '0;
    for (int w = 0; w < 8; w++) begin
      encode = encode | (mask[w] ? 3'(w) : 3'd0);
    end
  endfunction

  function automatic logic [5:0] select(input logic [7:0] mask, input logic [7:0][5:0] value);
    select = '0;
    for (int w = 0; w < 8; w++) begin
      select = select | (mask[w] ? value[w] : 6'd0);
    end
  endfunction

  // error counts
  assign corrected = count(single_error);
  assign uncorrectable = count(double_error);

  // entries are counted from way 0 up, and an uncorrectable entry takes precedence
  assign last_single = highest(single_error);
  assign last_double = highest(double_error);
  assign last_uncorrectable = double_any;
  assign way = last_uncorrectable ? encode(last_double) : encode(last_single);
  assign last_syndrome = last_uncorrectable ? select(last_double, syndrome) : select(last_single, syndrome);

endmodule
