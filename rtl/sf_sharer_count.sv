module sf_sharer_count (
  input  logic [23:0] presence,
  output logic [2:0]  count
);

  logic [5:0] agents;
  logic [1:0] cpu_count;
  logic [1:0] other_count;

  always_comb begin
    for (int a = 0; a < 6; a++) begin
      agents[a] = |presence[4*a +: 4];
    end
  end

  assign cpu_count = 2'(agents[0]) + 2'(agents[1]) + 2'(agents[2]);
  assign other_count = 2'(agents[3]) + 2'(agents[4]) + 2'(agents[5]);
  assign count = 3'(cpu_count) + 3'(other_count);

endmodule
