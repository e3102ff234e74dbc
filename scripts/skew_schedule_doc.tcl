# Skew schedule figures of one level, mode and corner

source [file join [file dirname [info script]] timing_session.tcl]

# Groups that the plan names but that a level may leave out of its schedule,
# with the paths that would call for them
set plan_only_groups {
  sienna_part {
    tracker_command ch_clk -60 {u_tracker.command_*} {u_tracker.g_entry*}
  }
}

proc data_line {channel args} {
  puts $channel [join $args "\t"]
}

proc in_block {name} {
  foreach block [setting CHECK_BLOCK_INSTANCES] {
    if {[string first "$block/" $name] == 0} {
      return 1
    }
  }
  return 0
}

# Early and late arrival of the rising clock edge at a pin, in ps, by clock
proc edge_arrivals {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock corner edge
      if {$edge eq "rise"} {
        dict set found $clock $side [expr {$seconds * 1e12}]
      }
    }
  }
  return $found
}

# The one clock that reaches a pin, or the given one, with its early and late arrival
proc pin_arrival {pin {clock ""}} {
  set found [edge_arrivals $pin]
  if {$clock eq ""} {
    if {[dict size $found] != 1} {
      error "[get_full_name $pin] is reached by [dict size $found] clocks ([dict keys $found]), not one"
    }
    set clock [lindex [dict keys $found] 0]
  }
  if {![dict exists $found $clock min] || ![dict exists $found $clock max]} {
    error "$clock reaches [get_full_name $pin] with no rising edge"
  }
  return [list $clock [dict get $found $clock min] [dict get $found $clock max]]
}

# Mean register arrival of each clock at the level's own registers, from the arrivals file
proc register_means {path} {
  set sums {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] ne "sink" || [lindex $fields 2] ne "register" || [in_block [lindex $fields 4]]} {
      continue
    }
    set clock [lindex $fields 1]
    lassign [expr {[dict exists $sums $clock] ? [dict get $sums $clock] : {0.0 0}}] sum count
    dict set sums $clock [list [expr {$sum + [lindex $fields 3]}] [incr count]]
  }
  close $channel
  return $sums
}

# Worst path of one check among the given options: slack, startpoint and endpoint
proc worst_path {min_max args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 1 {*}$args] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    return [list none - -]
  }
  return [list [ps [$worst slack]] [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# Pins that a macro clock pin launches, and the pins that it checks
proc clock_pin_arcs {clock_pin} {
  set name [get_full_name $clock_pin]
  set launched {}
  set checked {}
  foreach edge [concat {*}[get_timing_edges -of_objects [$clock_pin instance]]] {
    if {[get_full_name [$edge from_pin]] ne $name} {
      continue
    }
    set to [$edge to_pin]
    switch -- [$edge role] {
      "Reg Clk to Q" { dict set launched [get_full_name $to] $to }
      setup { dict set checked [get_full_name $to] $to }
    }
  }
  return [list [dict values $launched] [dict values $checked]]
}

# Worst setup and hold of the paths that a group launches and captures
proc group_paths {channel group launch_from capture_to state} {
  foreach check {setup hold} min_max {max min} {
    if {[llength $launch_from]} {
      data_line $channel path $group launch $check $state {*}[worst_path $min_max -from $launch_from]
    }
    if {[llength $capture_to]} {
      data_line $channel path $group capture $check $state {*}[worst_path $min_max -to $capture_to]
    }
  }
}

# Move each pin's clock by its delta on the wire from its driver
# The wire's delay is assigned so that, once derated, the pin's early and late
# arrival both move by the delta; the clock keeps its path and its common
# part with the other registers.
proc move_pins {moves} {
  foreach {pin driver delta} $moves {
    set pin_name [get_full_name $pin]
    set driver_name [get_full_name $driver]
    set edges [concat {*}[get_timing_edges -from $driver -to $pin]]
    if {[llength $edges] != 1} {
      error "no single wire arc from $driver_name to $pin_name"
    }
    set edge [lindex $edges 0]
    lassign [pin_arrival $pin] clock pin_early pin_late
    lassign [pin_arrival $driver $clock] clock driver_early driver_late
    foreach side {min max} pin_time [list $pin_early $pin_late] driver_time [list $driver_early $driver_late] {
      set raw [get_property $edge delay_${side}_rise]
      if {$raw < 0.1} {
        error "wire from $driver_name to $pin_name has $raw ps, too little to scale"
      }
      set derated [expr {$pin_time - $driver_time}]
      set assigned [expr {($derated + $delta) * $raw / $derated}]
      set_assigned_delay -net -rise -$side -from $driver -to $pin $assigned
    }
    lassign [pin_arrival $pin $clock] clock early late
    set error [expr {($early + $late) / 2 - ($pin_early + $pin_late) / 2 - $delta}]
    if {abs($error) > 0.2} {
      error [format "moving %s by %.1f ps moved it %.1f ps off" $pin_name $delta $error]
    }
  }
}

# Registers that hang below a clock net, leaving out some instances
proc tree_registers {net skip register_pins} {
  set registers {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
        continue
      }
      set inst [$pin instance]
      set inst_name [get_full_name $inst]
      if {$inst_name in $skip} {
        continue
      }
      if {[dict exists $register_pins [get_full_name $pin]]} {
        dict set registers $inst_name $inst
      } elseif {[sta::is_clock $pin]} {
        foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ne "" && $next ne "NULL"} {
            lappend queue $next
          }
        }
      }
    }
  }
  return $registers
}

set design [setting CHECK_TOP]
set mode [setting CHECK_MODE]
set data_file [setting DOC_DATA]
set arrival_file [setting CHECK_ARRIVALS]
set slack_file [setting CHECK_SLACK]
foreach name {DOC_DATA CHECK_ARRIVALS CHECK_SLACK CHECK_TOP_SCHEDULE} {
  if {[setting $name] eq ""} {
    error "$name is not set"
  }
}
puts "skew_schedule_doc: $design $mode [setting CHECK_CORNER]"
set channel [open_output $data_file]
puts $channel "# session | files | nominal | group | sink | path | neighbours | plan | worst | macro"
data_line $channel session $design $mode [setting CHECK_CORNER] [setting CHECK_ROLE] $spef
data_line $channel files $arrival_file $slack_file

# Nominal of each clock: the mean arrival at the level's own registers
set nominal {}
dict for {clock entry} [register_means $arrival_file] {
  lassign $entry sum count
  dict set nominal $clock [expr {$sum / $count}]
  data_line $channel nominal $clock [format %.2f [dict get $nominal $clock]] $count
}

# Groups of the level's own schedule
set groups {}
foreach line [schedule_lines [setting CHECK_TOP_SCHEDULE] ""] {
  lassign [split $line "\t"] kind group clock offset pin
  set pins [expr {[dict exists $groups $group pins] ? [dict get $groups $group pins] : {}}]
  dict set groups $group [dict create clock $clock offset $offset pins [lappend pins $pin]]
}
if {![dict size $groups]} {
  error "[setting CHECK_TOP_SCHEDULE] gives no group"
}

# Deltas of the functional session at this corner, for the shift mode
set reference_deltas {}
if {$mode ne "func"} {
  set reference [setting DOC_REFERENCE]
  need_file $reference "functional figures of this corner"
  set reference_channel [open $reference]
  while {[gets $reference_channel line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "sink"} {
      dict set reference_deltas [lindex $fields 2] [lindex $fields 8]
    }
  }
  close $reference_channel
}

# Every macro clock pin of the level, by query
set macros [setting CHECK_MACROS]
set scheduled {}
dict for {group entry} $groups {
  foreach pin [dict get $entry pins] {
    dict set scheduled $pin $group
  }
}
set macro_count 0
foreach inst [concat {*}[lmap master $macros {get_cells -quiet -hierarchical -filter "ref_name == $master"}]] {
  set inst_name [get_full_name $inst]
  if {[in_block $inst_name]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set name [get_full_name $pin]
    set clocks [dict keys [edge_arrivals $pin]]
    set group [expr {[dict exists $scheduled $name] ? [dict get $scheduled $name] : "-"}]
    data_line $channel macro $name [get_property $inst ref_name] [join $clocks ,] $group
    incr macro_count
  }
}
if {!$macro_count} {
  error "no clock pin of a macro of [join $macros {, }] found"
}

# Register clock pins, for the walk down the tree
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}

dict for {group entry} $groups {
  set clock [dict get $entry clock]
  set pins [dict get $entry pins]
  set block_pins [lmap pin $pins {get_property [sta::find_pin $pin] is_hierarchical}]
  if {1 in $block_pins} {
    # Block clock pins set the delivery to the blocks, judged by the skew check
    data_line $channel group $group $clock [dict get $entry offset] delivery
    continue
  }
  data_line $channel group $group $clock [dict get $entry offset] sinks

  # Sinks, their drivers and the tree nets that they hang on
  set launch_from {}
  set capture_to {}
  set moves {}
  set drivers {}
  set taps {}
  set before {}
  foreach pin_name $pins {
    set pin [sta::find_pin $pin_name]
    set net [get_nets -of_objects $pin]
    set driver ""
    foreach load [get_pins -of_objects $net] {
      if {![get_property $load is_hierarchical] && [get_property $load direction] eq "output"} {
        set driver $load
      }
    }
    if {$driver eq ""} {
      error "no driver on the clock net of $pin_name"
    }
    set driver_inst [$driver instance]
    lappend drivers [get_full_name $driver_inst]
    set tap_net -
    set tap_driver -
    foreach input [get_pins -of_objects $driver_inst -filter "direction == input"] {
      set input_net [get_nets -quiet -of_objects $input]
      if {$input_net ne "" && [sta::is_clock $input]} {
        set tap_net [get_full_name $input_net]
        lappend taps $input_net
        foreach load [get_pins -of_objects $input_net] {
          if {![get_property $load is_hierarchical] && [get_property $load direction] eq "output"} {
            set tap_driver [get_full_name [$load instance]]
          }
        }
      }
    }
    lassign [pin_arrival $pin [expr {$mode eq "func" ? $clock : ""}]] pin_clock early late
    set mean [expr {($early + $late) / 2}]
    if {$mode eq "func"} {
      if {![dict exists $nominal $clock]} {
        error "no $clock register at this level to give $group its nominal"
      }
      set delta [expr {[dict get $nominal $clock] - $mean}]
    } elseif {[dict exists $reference_deltas $pin_name]} {
      set delta [dict get $reference_deltas $pin_name]
    } else {
      error "the functional figures of this corner give no delta for $pin_name"
    }
    data_line $channel sink $group $pin_name [get_property [$pin instance] ref_name] $pin_clock \
      [format %.2f $early] [format %.2f $late] [format %.2f $mean] [format %.2f $delta] \
      [get_full_name $driver] [get_property $driver_inst ref_name] $tap_net $tap_driver
    lassign [clock_pin_arcs $pin] launched checked
    if {[llength $launched]} {
      lappend launch_from $pin
    }
    lappend capture_to {*}$checked
    lappend moves $pin $driver $delta
    dict set before $pin_name $mean
  }

  # Paths with the offset, then with the group's pins moved to nominal
  group_paths $channel $group $launch_from $capture_to with
  move_pins $moves
  group_paths $channel $group $launch_from $capture_to without
  sta::remove_delay_slew_annotations
  foreach {pin driver delta} $moves {
    lassign [pin_arrival $pin] pin_clock early late
    if {abs(($early + $late) / 2 - [dict get $before [get_full_name $pin]]) > 0.05} {
      error "[get_full_name $pin] did not return to its arrival once its wire was freed"
    }
  }

  # Registers on the tree nets that the group hangs on
  set neighbours {}
  foreach tap $taps {
    set neighbours [dict merge $neighbours [tree_registers $tap $drivers $register_pins]]
  }
  foreach check {setup hold} min_max {max min} {
    if {[dict size $neighbours]} {
      data_line $channel neighbours $group [dict size $neighbours] $check {*}[worst_path $min_max -to [dict values $neighbours]]
    } else {
      data_line $channel neighbours $group 0 $check none - -
    }
  }
  puts "skew_schedule_doc: $group, [llength $pins] pins, [dict size $neighbours] registers beside them"
}

# Paths of plan groups that the schedule leaves out
if {$mode eq "func" && [dict exists $plan_only_groups $design]} {
  foreach {group clock offset from to} [dict get $plan_only_groups $design] {
    if {[dict exists $groups $group]} {
      continue
    }
    set from_cells [get_cells -quiet $from]
    set to_cells [get_cells -quiet $to]
    if {![llength $from_cells] || ![llength $to_cells]} {
      error "plan group $group: no cells $from or $to"
    }
    data_line $channel plan $group $clock $offset [llength $from_cells] [llength $to_cells] \
      {*}[worst_path max -from $from_cells -to $to_cells]
  }
}

# Worst paths of the session
foreach check {setup hold} min_max {max min} {
  data_line $channel worst $check {*}[worst_path $min_max]
}
close_output $channel $data_file
puts "skew_schedule_doc: written to $data_file"
