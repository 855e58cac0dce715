# One port delay of the lane changed, read after a written hand-off SDC
set_input_delay -clock core_clk -max 9.0 [get_ports sd_ready]
