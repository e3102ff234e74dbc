# Scan shift mode of the partition
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 60 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test controls
# Select scan_clk at every test clock mux and hold the resets released.
set_case_analysis 1 [get_ports scan_mode]

# Hold the scan flops in shift.
set_case_analysis 1 [get_ports scan_en]

# Hold the resets inactive, as the plan's shift mode does (Architecture,
# clocks and modes): the tester leaves ch_rst_n and mrg_rst_n high while it
# shifts, so their synchronizers see no release to time.
set_case_analysis 1 [get_ports {ch_rst_n mrg_rst_n}]

# Port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# Ports on scan_clk
# The tester drives and samples every port on scan_clk in this mode, with
# half of the 10 ns cycle outside the partition.
set test_inputs [get_ports {phy_* strm_ready ts_gray* pcfg_* host_flush scan_in*}]
set_input_delay -max 5000 {*}[at_mean_arrival scan_clk] $test_inputs
set_input_delay -min 0 {*}[at_mean_arrival scan_clk] $test_inputs
set_output_delay -max 5000 {*}[at_mean_arrival scan_clk] [all_outputs]
set_output_delay -min 0 {*}[at_mean_arrival scan_clk] [all_outputs]
