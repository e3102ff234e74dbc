# Sienna-MCC top, scan shift mode, flat timing only
# Times in ps

source /opt/signoff/sdc.tcl

# Levels of the budgeted ports
# A level is a partition (a hierarchical instance of the top) or the top's
# own logic. An input belongs to the level of the registers that its fan-out
# reaches, an output to the level of the registers that launch it. Returns
# the level, the mean arrival at all of its registers and its inputs and
# outputs, for each level in turn. A session reads this file at global level,
# so the work is kept inside a proc to leave the session's variables alone.
proc port_levels {clock_name inputs outputs} {
  set partitions [lmap instance [get_cells -filter "is_hierarchical == 1" *] {get_full_name $instance}]
  if {![llength $partitions]} {
    error "flat shift constraints: the top holds no partition"
  }

  # Take the level and the arrival of every register
  lassign [::clock_arrival::measure $clock_name] clock sinks die_means
  if {[dict size $die_means] != 1} {
    error "flat shift constraints: $clock_name reaches no register through a propagated tree, or the session has more than one corner"
  }
  set corner [lindex [dict keys $die_means] 0]
  set level_of [dict create]
  set times [dict create]
  dict for {pin corners} $sinks {
    set register [sta::get_full_name [$pin instance]]
    set level top
    foreach partition $partitions {
      if {[string match $partition/* $register]} {
        set level $partition
      }
    }
    dict set level_of $register $level
    dict lappend times $level [dict get $corners $corner]
  }

  # Give each port to the one level that it reaches
  set ports_of [dict create]
  foreach port [concat $inputs $outputs] {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -flat -endpoints_only]
    } else {
      set pins [get_fanin -to $port -flat -startpoints_only]
    }
    set reached {}
    foreach pin $pins {
      set register [sta::get_full_name [$pin instance]]
      if {[dict exists $level_of $register] && [dict get $level_of $register] ni $reached} {
        lappend reached [dict get $level_of $register]
      }
    }
    if {[llength $reached] != 1} {
      error "flat shift constraints: [get_full_name $port] reaches [expr {[llength $reached] ? "registers of each of [join $reached {, }]" : "no $clock register"}], where it must reach the registers of exactly one level"
    }
    dict lappend ports_of [lindex $reached 0] $port
  }

  # Mean arrival of each level's registers
  set corner_name [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : $corner}]
  set found {}
  foreach level [lsort [dict keys $ports_of]] {
    set values [dict get $times $level]
    set mean [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    set level_inputs {}
    set level_outputs {}
    foreach port [dict get $ports_of $level] {
      if {[get_property $port direction] eq "input"} {
        lappend level_inputs $port
      } else {
        lappend level_outputs $port
      }
    }
    puts [format "timing: %s: %d inputs and %d outputs, %s mean %.1f ps at %s over its %d registers (%.1f ps over all registers)" \
      $level [llength $level_inputs] [llength $level_outputs] $clock $mean $corner_name [llength $values] \
      [sta::time_sta_ui [dict get $die_means $corner]]]
    lappend found $level $mean $level_inputs $level_outputs
  }
  return $found
}

# Ports on scan_clk, counted at their own level
# The top's shift SDC counts every port from the register nearest the mean
# scan_clk arrival of the whole die. Timed flat, that is a partition register,
# as the partitions hold most registers, while each level's own sign-off
# counts its ports from the mean of its own registers. Set the same budgets
# again from the mean arrival at the registers of each port's level, as a
# number, because OpenSTA gives a reference pin's clock path no reconvergence
# credit and 5% derating would act on it in full. Stop when a port reaches no
# level or more than one, so that no port is left counted from the die's mean.
set shift_inputs [get_ports {phy* cfg_data* cfg_valid rec_ready scan_in*}]
foreach {port_level level_mean level_inputs level_outputs} [port_levels scan_clk $shift_inputs [all_outputs]] {
  if {[llength $level_inputs]} {
    set_input_delay -clock scan_clk -network_latency_included -max [expr {$level_mean + 5000}] $level_inputs
    set_input_delay -clock scan_clk -network_latency_included -min $level_mean $level_inputs
  }
  if {[llength $level_outputs]} {
    set_output_delay -clock scan_clk -network_latency_included -max [expr {5000 - $level_mean}] $level_outputs
    set_output_delay -clock scan_clk -network_latency_included -min [expr {-$level_mean}] $level_outputs
  }
}
