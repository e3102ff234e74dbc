# Sienna-MCC top, scan shift mode, flat timing only
# Times in ps

source /opt/signoff/sdc.tcl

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

# Ports on scan_clk, counted at their own interface
# The top's shift SDC counts every port from the register nearest the mean
# scan_clk arrival of the whole die, which timed flat is a partition register,
# while the fabric port's registers hang on the top's host_clk tree well ahead
# of it. Set the same budgets again from the mean arrival at each interface's
# own registers: the PHY bus of each partition, the fabric inputs, the fabric
# outputs, and each scan bit alone, since each reaches or leaves one chain.
# The mean is given as a number, because OpenSTA gives a reference pin's clock
# path no reconvergence credit and 5% derating would act on it in full.
set shift_interfaces {}
foreach pattern {phy0_* phy1_* phy2_* phy3_* {cfg_data* cfg_valid rec_ready} {rec_data* rec_valid cfg_ready}} {
  set shift_ports [get_ports $pattern]
  if {[llength $shift_ports]} {
    lappend shift_interfaces $shift_ports
  }
}
foreach scan_port [get_ports {scan_in* scan_out*}] {
  lappend shift_interfaces [list $scan_port]
}
foreach shift_ports $shift_interfaces shift_mean [interface_means scan_clk $shift_interfaces] {
  if {[get_property [lindex $shift_ports 0] direction] eq "input"} {
    set_input_delay -clock scan_clk -network_latency_included -max [expr {$shift_mean + 5000}] $shift_ports
    set_input_delay -clock scan_clk -network_latency_included -min $shift_mean $shift_ports
  } else {
    set_output_delay -clock scan_clk -network_latency_included -max [expr {5000 - $shift_mean}] $shift_ports
    set_output_delay -clock scan_clk -network_latency_included -min [expr {-$shift_mean}] $shift_ports
  }
}
