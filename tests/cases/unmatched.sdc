source constraints/sf_slice.sdc

# a misspelled port
set_input_delay -clock clk_core 400 [get_ports hn_req_vaild]
