/u_state_gate/,/gated_clk/s/ | reset)/)/
