# Sienna-MCC top, scan shift mode, flat timing only
# Times in ps

source /opt/signoff/sdc.tcl

# Capture registers of every partition's PHY inputs
# The top's hierarchical instances are its partitions. Returns the partition,
# the mean arrival at its capture registers and its PHY inputs, for each
# partition in turn. A
# session reads this file at global level, so the work is kept inside a proc
# to leave the session's variables alone.
proc phy_capture_references {clock_name} {
  set partitions [lmap instance [get_cells -filter "is_hierarchical == 1" *] {get_full_name $instance}]
  if {![llength $partitions]} {
    error "flat shift constraints: the top holds no partition"
  }
  set phy_inputs [get_ports -quiet -filter "direction == input" phy*]
  if {![llength $phy_inputs]} {
    error "flat shift constraints: no phy* input port"
  }

  # Take the arrival of every register
  lassign [::clock_arrival::measure $clock_name] clock sinks die_means
  if {![dict size $die_means]} {
    error "flat shift constraints: $clock reaches no register through a propagated tree"
  }
  set clock_pins_of [dict create]
  dict for {pin corners} $sinks {
    dict lappend clock_pins_of [sta::get_full_name [$pin instance]] $pin
  }

  # Give each PHY input to the one partition that it reaches
  set ports_of [dict create]
  set captures_of [dict create]
  foreach port $phy_inputs {
    set reached {}
    foreach pin [get_fanout -from $port -flat] {
      foreach partition $partitions {
        if {[string match $partition/* [get_full_name $pin]] && $partition ni $reached} {
          lappend reached $partition
        }
      }
    }
    if {[llength $reached] != 1} {
      error "flat shift constraints: [get_full_name $port] reaches [expr {[llength $reached] ? "each of $reached" : "none of $partitions"}], where it must reach exactly one partition"
    }
    set partition [lindex $reached 0]
    dict lappend ports_of $partition $port
    foreach pin [get_fanout -from $port -flat -endpoints_only] {
      set register [sta::get_full_name [$pin instance]]
      if {[string match $partition/* $register] && [dict exists $clock_pins_of $register]} {
        dict set captures_of $partition $register 1
      }
    }
  }

  set found {}
  foreach partition $partitions {
    if {![dict exists $ports_of $partition]} {
      error "flat shift constraints: no phy* input reaches $partition"
    }
    set ports [dict get $ports_of $partition]
    if {![dict exists $captures_of $partition]} {
      error "flat shift constraints: none of the [llength $ports] phy* inputs of $partition reaches a $clock register in it"
    }
    set registers [dict keys [dict get $captures_of $partition]]

    # Mean arrival of the capture registers at each corner
    set times {}
    set clock_pins {}
    foreach register $registers {
      foreach pin [dict get $clock_pins_of $register] {
        lappend clock_pins $pin
        dict for {corner time} [dict get $sinks $pin] {
          dict lappend times $corner $time
        }
      }
    }
    set means [dict map {corner values} $times {
      expr {[tcl::mathop::+ {*}$values] / [llength $values]}
    }]

    # Report the mean against the die's
    set units [lsort -unique [lmap register $registers {
      lindex [split [string range $register [string length $partition/] end] .] 0
    }]]
    if {[dict size $means] != 1} {
      error "flat shift constraints: one corner a session, found [dict keys $means]"
    }
    set corner [lindex [dict keys $means] 0]
    set corner_name [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : $corner}]
    puts [format "timing: %s: %d PHY inputs to %d capture registers in %s, %s mean %.1f ps at %s (%.1f ps over all registers)" \
      $partition [llength $ports] [llength $registers] [join [lmap unit $units {string cat $partition/ $unit}] {, }] \
      $clock [sta::time_sta_ui [dict get $means $corner]] $corner_name [sta::time_sta_ui [dict get $die_means $corner]]]
    lappend found $partition [sta::time_sta_ui [dict get $means $corner]] $ports
  }
  return $found
}

# PHY inputs of each partition
# The top's shift SDC counts every input from the register nearest the mean
# scan_clk arrival of the whole die. Timed flat, that is one of the top's own
# registers, on a branch that shares only the scan_clk port with the
# partitions, so 5% derating acted in full on two unrelated clock paths. A
# PHY budget is defined at its partition's capture registers, as the
# functional budgets carry the partition's mean insertion. Count the inputs
# of PHY N again, with the same budgets, from the mean scan_clk arrival at
# partition N's capture registers. Stop when an input or a capture register
# can't be found, so that no PHY input is left counted from the die's mean.
foreach {phy_partition phy_mean phy_ports} [phy_capture_references scan_clk] {
  set_input_delay -clock scan_clk -network_latency_included -max [expr {$phy_mean + 5000}] $phy_ports
  set_input_delay -clock scan_clk -network_latency_included -min $phy_mean $phy_ports
}
