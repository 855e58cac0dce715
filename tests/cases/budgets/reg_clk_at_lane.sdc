set_input_delay -clock reg_clk -add_delay 1.0 [get_ports lane0_sd_ready]
