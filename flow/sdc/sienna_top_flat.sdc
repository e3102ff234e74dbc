# Sienna-MCC top, functional mode, flat timing only
# Times in ps

source /opt/signoff/sdc.tcl

# ch_clk to mrg_clk inside each partition
# Each partition bounds its crossings from ch_clk to mrg_clk (the stream
# FIFO's Gray write pointer, the flush handshake and the activity toggle) at
# one cycle and puts no hold check on them, since the clocks are asynchronous.
# Timed with its partitions flat, the top sees these paths start at its own
# ch_clk0 to ch_clk3, which its constraints relate to mrg_clk only the other
# way. Restate the partition's bound for them.
set partition_ch_clocks [get_clocks {ch_clk0 ch_clk1 ch_clk2 ch_clk3}]
set_max_delay 1000 -ignore_clock_latency -from $partition_ch_clocks -to [get_clocks mrg_clk]
set_false_path -hold -from $partition_ch_clocks -to [get_clocks mrg_clk]

# PHY and fabric ports, counted at their own level
# The top's SDC counts each budget from the register nearest its clock's mean
# arrival, as a reference pin. OpenSTA gives that pin's clock path no
# reconvergence credit, so timed flat, 5% derating acts on it in full. Set
# the same budgets again from the mean as a number. Every ch_clkN register
# lies in partition N and every host_clk register in the top, so each
# clock's mean is that of its ports' level.
foreach {port_clock port_pattern} {ch_clk0 phy0_* ch_clk1 phy1_* ch_clk2 phy2_* ch_clk3 phy3_*} {
  set port_mean [mean_clock_arrival $port_clock]
  if {$port_mean <= 0} {
    error "flat constraints: $port_clock reaches no register through a propagated tree"
  }
  puts [format "timing: %s mean %.1f ps for %s" $port_clock $port_mean $port_pattern]
  set_input_delay -clock $port_clock -network_latency_included -max [expr {$port_mean + 450}] [get_ports $port_pattern]
  set_input_delay -clock $port_clock -network_latency_included -min $port_mean [get_ports $port_pattern]
}

set port_mean [mean_clock_arrival host_clk]
if {$port_mean <= 0} {
  error "flat constraints: host_clk reaches no register through a propagated tree"
}
puts [format "timing: host_clk mean %.1f ps for the fabric port" $port_mean]
set fabric_inputs [get_ports {cfg_data* cfg_valid rec_ready}]
set_input_delay -clock host_clk -network_latency_included -max [expr {$port_mean + 900}] $fabric_inputs
set_input_delay -clock host_clk -network_latency_included -min $port_mean $fabric_inputs
set fabric_outputs [get_ports {rec_data* rec_valid cfg_ready}]
set_output_delay -clock host_clk -network_latency_included -max [expr {1000 - $port_mean}] $fabric_outputs
set_output_delay -clock host_clk -network_latency_included -min [expr {-$port_mean}] $fabric_outputs
