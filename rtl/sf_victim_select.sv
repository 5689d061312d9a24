module sf_victim_select (
  input  logic [7:0]      enabled,
  input  logic [7:0]      valid,
  input  logic [7:0][2:0] sharers,
  input  logic [2:0]      pointer,
  output logic [7:0]      victim,
  output logic            free
);

  logic [7:0] empty;
  logic [7:0] fewest;
  logic [7:0] onward;
  logic [7:0] fewest_onward;

  function automatic logic [7:0] lowest(input logic [7:0] mask);
    for (int w = 0; w < 8; w++) begin
      lowest[w] = mask[w] & ~|(mask & ((8'd1 << w) - 8'd1));
    end
  endfunction

  assign empty = enabled & ~valid;
  assign free = |empty;

  // parallel minimum of the sharer counts
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      fewest[w] = enabled[w];
      for (int v = 0; v < 8; v++) begin
        fewest[w] = fewest[w] & ~(enabled[v] & (sharers[v] < sharers[w]));
      end
    end
  end

  // ties go to the first way at or after the pointer
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      onward[w] = 3'(w) >= pointer;
    end
  end

  assign fewest_onward = fewest & onward;

  always_comb begin
    if (free) begin
      victim = lowest(empty);
    end
    else if (|fewest_onward) begin
      victim = lowest(fewest_onward);
    end
    else begin
      victim = lowest(fewest);
    end
  end

endmodule
