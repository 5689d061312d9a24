module sf_bank_masks (
  input  logic [1:0]  opcode,
  input  logic [2:0]  agent,
  input  logic [3:0]  sectors,
  output logic [23:0] touched,
  output logic [23:0] requester,
  output logic [23:0] clear,
  output logic [23:0] add
);

  for (genvar a = 0; a < 6; a++) begin : g_agent
    assign touched[4*a +: 4] = sectors;
    assign requester[4*a +: 4] = (agent == 3'(a)) ? sectors : 4'b0000;
  end

  // read shared adds, read unique also clears the others, an eviction notice clears
  assign clear = opcode[0] ? touched : (opcode[1] ? requester : 24'd0);
  assign add = opcode[1] ? 24'd0 : requester;

endmodule
