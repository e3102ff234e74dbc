# Functional mode of the partition
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name ch_clk -period 1000 [get_ports ch_clk]
create_clock -name mrg_clk -period 1000 [get_ports mrg_clk]
set_clock_uncertainty -setup 30 [get_clocks {ch_clk mrg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {ch_clk mrg_clk}]

# Test controls
# Select the functional clocks at the test clock muxes.
set_case_analysis 0 [get_ports scan_mode]

# Park the test clock and the scan inputs, which the test controller holds
# low outside test.
set_case_analysis 0 [get_ports {scan_clk scan_in*}]

# Hold the scan flops in capture. Their scan inputs keep their setup and
# hold checks, which carry no condition on scan_en, so hold repair still
# sees the shift paths.
set_case_analysis 0 [get_ports scan_en]

# Port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# PHY capture on ch_clk
set phy_inputs [get_ports {phy_dq* phy_ca*}]
set_input_delay -max 450 {*}[at_mean_arrival ch_clk] $phy_inputs
set_input_delay -min 0 {*}[at_mean_arrival ch_clk] $phy_inputs

# Stream and status ports on mrg_clk
# The partition takes 600 ps of each 1000 ps cycle between its own register
# and the top's. The top keeps 400 ps for its register's clock to output
# (about 60 ps at SS), the wire across the channel (about 100 ps with one
# buffer), 45 ps of clock spread between the levels and 30 ps of setup
# uncertainty, which leaves it about 150 ps of margin.
set stream_inputs [get_ports {strm_ready host_flush}]
set_input_delay -max 400 {*}[at_mean_arrival mrg_clk] $stream_inputs
set_input_delay -min 0 {*}[at_mean_arrival mrg_clk] $stream_inputs
set stream_outputs [get_ports {strm_data* strm_valid stat_*}]
set_output_delay -max 400 {*}[at_mean_arrival mrg_clk] $stream_outputs
set_output_delay -min 0 {*}[at_mean_arrival mrg_clk] $stream_outputs

# Asynchronous inputs
# Launch them on mrg_clk, which drives ts_gray at the top. The bounds below
# take the place of the clock relation for all of them.
set_input_delay 0 -clock mrg_clk [get_ports {ts_gray* pcfg_gen* pcfg_data* ch_rst_n mrg_rst_n}]

# Bound the Gray-coded timestamp and configuration generation to their
# synchronizers at 600 ps, the partition's share of one mrg_clk cycle, so
# that no two bits of one count are captured a cycle apart.
set_max_delay 600 -ignore_clock_latency -from [get_ports {ts_gray* pcfg_gen*}]
set_false_path -hold -from [get_ports {ts_gray* pcfg_gen*}]

# Bound the configuration image at 1000 ps. It is stable for 16 ns after
# each generation step and is only taken two ch_clk cycles after the step
# has passed the synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_ports pcfg_data*]
set_false_path -hold -from [get_ports pcfg_data*]

# Bound the reset inputs to their reset synchronizers at 1000 ps. Reset
# assertion is asynchronous and its release is synchronized.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {ch_rst_n mrg_rst_n}]
set_false_path -hold -from [get_ports {ch_rst_n mrg_rst_n}]

# Scan outputs
# Each scan_out follows the last flop of its chain, which is a functional
# register, and nothing samples it outside test. Time it on mrg_clk and bound
# it at one cycle in place of the clock relation, as for the asynchronous
# inputs, so that it stays a short wire in every mode.
set_output_delay 0 -clock mrg_clk [get_ports scan_out*]
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Crossings between ch_clk and mrg_clk
# Bound every crossing at one cycle of the 1000 ps clocks, so that a Gray
# pointer or a synchronized request changes at most one bit in flight.
# Hold does not apply between the asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ch_clk] -to [get_clocks mrg_clk]
set_false_path -hold -from [get_clocks ch_clk] -to [get_clocks mrg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mrg_clk] -to [get_clocks ch_clk]
set_false_path -hold -from [get_clocks mrg_clk] -to [get_clocks ch_clk]
