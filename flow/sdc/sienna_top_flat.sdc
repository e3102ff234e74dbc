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

# Mean arrival at each interface's registers
# An interface is a list of ports. Its registers are those that its inputs
# reach and those that launch its outputs. Returns the mean arrival of the
# clock at each interface's registers, in the order given. A port without a
# load or a driver (unused bits of cfg_data) has no path to count and is only
# listed. A session reads this file at global level, so the work is kept
# inside a proc to leave the session's variables alone.
proc interface_means {clock_name interfaces} {
  lassign [::clock_arrival::measure $clock_name] clock sinks die_means
  if {[dict size $die_means] != 1} {
    error "flat constraints: $clock_name reaches no register through a propagated tree, or the session has more than one corner"
  }
  set corner [lindex [dict keys $die_means] 0]
  set arrival_of [dict create]
  dict for {pin corners} $sinks {
    dict lappend arrival_of [sta::get_full_name [$pin instance]] [dict get $corners $corner]
  }

  set means {}
  set unused {}
  foreach ports $interfaces {
    set registers [dict create]
    foreach port $ports {
      if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -flat -endpoints_only]
      } else {
        set pins [get_fanin -to $port -flat -startpoints_only]
      }
      if {![llength $pins]} {
        lappend unused [get_full_name $port]
      }
      foreach pin $pins {
        set register [sta::get_full_name [$pin instance]]
        if {[dict exists $arrival_of $register]} {
          dict set registers $register 1
        }
      }
    }
    set names [lmap port [lrange $ports 0 2] {get_full_name $port}]
    set label [expr {[llength $ports] > 3 ? "[join $names {, }] and [expr {[llength $ports] - 3}] more" : [join $names {, }]}]
    if {![dict size $registers]} {
      error "flat constraints: no $clock register on the paths of $label"
    }
    set times [concat {*}[lmap register [dict keys $registers] {dict get $arrival_of $register}]]
    set mean [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    puts [format "timing: %s: %d registers, %s mean %.1f ps (%.1f ps over all registers)" \
      $label [dict size $registers] $clock $mean [sta::time_sta_ui [dict get $die_means $corner]]]
    lappend means $mean
  }
  if {[llength $unused]} {
    puts "timing: [llength $unused] ports without a path: [join $unused {, }]"
  }
  return $means
}

# PHY and fabric ports, counted at their own interface
# The top's SDC counts each budget from the register nearest its clock's mean
# arrival, as a reference pin. OpenSTA gives that pin's clock path no
# reconvergence credit, so timed flat, 5% derating acts on it in full. Set the
# same budgets again from the mean arrival at each interface's own registers,
# as a number: the PHY bus of each partition, the fabric inputs and the
# fabric outputs.
foreach {port_clock port_pattern} {ch_clk0 phy0_* ch_clk1 phy1_* ch_clk2 phy2_* ch_clk3 phy3_*} {
  set port_mean [interface_means $port_clock [list [get_ports $port_pattern]]]
  set_input_delay -clock $port_clock -network_latency_included -max [expr {$port_mean + 450}] [get_ports $port_pattern]
  set_input_delay -clock $port_clock -network_latency_included -min $port_mean [get_ports $port_pattern]
}

set fabric_inputs [get_ports {cfg_data* cfg_valid rec_ready}]
set fabric_outputs [get_ports {rec_data* rec_valid cfg_ready}]
lassign [interface_means host_clk [list $fabric_inputs $fabric_outputs]] input_mean output_mean
set_input_delay -clock host_clk -network_latency_included -max [expr {$input_mean + 900}] $fabric_inputs
set_input_delay -clock host_clk -network_latency_included -min $input_mean $fabric_inputs
set_output_delay -clock host_clk -network_latency_included -max [expr {1000 - $output_mean}] $fabric_outputs
set_output_delay -clock host_clk -network_latency_included -min [expr {-$output_mean}] $fabric_outputs
