# Sienna-MCC top, scan shift mode
# Times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 60 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test controls
# Select scan_clk at every test clock mux and hold the resets released.
set_case_analysis 1 [get_ports scan_mode]
# Hold every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]
# Hold the resets inactive, as the plan's shift mode does (Architecture,
# clocks and modes): the tester leaves them high while it shifts.
set_case_analysis 1 [get_ports {ch_rst_n0 ch_rst_n1 ch_rst_n2 ch_rst_n3 mrg_rst_n host_rst_n}]
# Park the functional clocks, which reach only the partitions' own test clock muxes in this mode.
set_case_analysis 0 [get_ports {ch_clk0 ch_clk1 ch_clk2 ch_clk3 mrg_clk host_clk}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Ports on scan_clk
# The tester drives and samples every port on scan_clk, with half of the
# 10 ns cycle outside the top.
set outside [at_mean_arrival scan_clk]
set test_inputs [get_ports {phy* cfg_data* cfg_valid rec_ready scan_in*}]
set_input_delay {*}$outside -max 5000 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register-file model has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
