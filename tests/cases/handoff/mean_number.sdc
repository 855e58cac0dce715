# A budget written with the helper's number in place of at_mean_arrival
create_clock -name core_clk -period 7.5 [get_ports core_clk]
source /opt/signoff/sdc.tcl
set_input_delay -clock core_clk -max [expr {[mean_clock_arrival core_clk] + 5.2}] [get_ports sd_ready]
