# Clock arrival at every sink, with the scheduled groups

# Take the arrival helpers that the SDC files use, where the SDC did not load them
if {[info commands ::clock_arrival::at_vertex] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Mean of the early and late arrival of one edge at a pin, by clock, in ps
proc sink_arrivals {pin edge} {
  set found {}
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge 1]
  dict for {clock corners} $times {
    dict for {corner seconds} $corners {
      dict set found $clock [ps $seconds]
    }
  }
  return $found
}

# Read one schedule file and name its groups under a prefix
# The top's schedule reads the partition's views for the offset of its
# partition pins, while the flat SDC must see none, so the views folder is
# given for the schedule alone.
proc schedule_lines {path prefix} {
  set lines {}
  set skew_schedule {}
  set saved [array get ::env VIEW_DIR]
  if {[setting CHECK_SCHEDULE_VIEW_DIR] ne ""} {
    set ::env(VIEW_DIR) [setting CHECK_SCHEDULE_VIEW_DIR]
  }
  set failed [catch {source $path} message]
  unset -nocomplain ::env(VIEW_DIR)
  array set ::env $saved
  if {$failed} {
    error "$path: $message"
  }
  if {![llength $skew_schedule] || [llength $skew_schedule] % 4} {
    error "$path gives no skew_schedule list of group, clock, offset and pins"
  }
  foreach {group clock offset pins} $skew_schedule {
    if {![string is double -strict $offset]} {
      error "$path: group $group has offset '$offset'"
    }
    foreach pin $pins {
      set name [expr {$prefix eq "" ? $pin : "$prefix/$pin"}]
      if {[sta::find_pin $name] eq "NULL"} {
        error "$path: no pin $name for group $group"
      }
      set label [expr {$prefix eq "" ? $group : "$prefix/$group"}]
      lappend lines "group\t$label\t$clock\t$offset\t$name"
    }
  }
  return $lines
}

proc write_arrivals {path} {
  set macros [setting CHECK_MACROS]
  sta::worst_slack_cmd max
  set channel [open_output $path]
  puts $channel "# group NAME CLOCK OFFSET_PS PIN | block INSTANCE | sink CLOCK KIND ARRIVAL_PS PIN"
  puts $channel "top\t[setting CHECK_TOP]\t[setting CHECK_MODE]\t[setting CHECK_CORNER]\t[setting CHECK_ROLE]"
  puts $channel "parasitics\t[setting CHECK_SPEF]"

  # Scheduled groups of the level, and of the block in each of its copies
  set top_schedule [setting CHECK_TOP_SCHEDULE]
  if {$top_schedule ne ""} {
    need_file $top_schedule "skew schedule"
    foreach line [schedule_lines $top_schedule ""] {
      puts $channel $line
    }
  }
  set block_schedule [setting CHECK_BLOCK_SCHEDULE]
  if {$block_schedule ne ""} {
    need_file $block_schedule "skew schedule"
    foreach instance [setting CHECK_BLOCK_INSTANCES] {
      foreach line [schedule_lines $block_schedule $instance] {
        puts $channel $line
      }
    }
  }

  # Register clock pins, and every clock pin of a macro
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
    if {$edge ne ""} {
      dict set sinks [get_full_name $pin] [list $pin $edge]
    }
  }
  foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance ref_name] ni $macros} {
      continue
    }
    foreach pin [get_pins -of_objects $instance] {
      if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
        set name [get_full_name $pin]
        if {![dict exists $sinks $name]} {
          dict set sinks $name [list $pin rise]
        }
      }
    }
  }
  set count 0
  dict for {name entry} $sinks {
    lassign $entry pin edge
    set kind [expr {[get_property [$pin instance] ref_name] in $macros ? "macro" : "register"}]
    dict for {clock arrival} [sink_arrivals $pin $edge] {
      puts $channel "sink\t$clock\t$kind\t$arrival\t$name"
      incr count
    }
  }

  # First cells inside each copy of the block on its clock ports
  foreach instance [setting CHECK_BLOCK_INSTANCES] {
    puts $channel "block\t$instance"
    foreach port [setting CHECK_BLOCK_CLOCK_PORTS] {
      set net [get_nets -quiet $instance/$port]
      if {$net eq ""} {
        error "no net $instance/$port"
      }
      set loads 0
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
          continue
        }
        dict for {clock arrival} [sink_arrivals $pin rise] {
          puts $channel "sink\t$clock\tentry\t$arrival\t[get_full_name $pin]"
          incr loads
        }
      }
      if {!$loads} {
        error "no clock arrives at a cell on $instance/$port"
      }
    }
  }
  close_output $channel $path
  puts "arrivals: $count sink clock pins written to $path"
}
