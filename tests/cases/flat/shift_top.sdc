# Flat scan shift case: every port counted from the die's mean register
source /opt/signoff/sdc.tcl

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 5000 [get_ports {phy* scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {phy* scan_in}]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
