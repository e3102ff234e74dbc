# Timing model of one level, mode and corner
set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)

# Load the libraries of this one corner only
# With several corners loaded, write_timing_model takes the delays of the
# first, so the fast view would carry slow delays.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# Copy the mode's constraints without set_driving_cell
# write_timing_model would count the clock ports' driving cell into every arc.
set source [open $::env(MODE_SDC)]
set sdc $::env(SDC_AS_READ)
set target [open $sdc w]
set command ""
set dropped 0
while {[gets $source line] >= 0} {
  append command $line "\n"
  if {![info complete $command] || [string index [string trimright $line] end] eq "\\"} {
    continue
  }
  if {[regexp {^\s*set_driving_cell\s} $command]} {
    incr dropped
  } else {
    puts -nonewline $target $command
  }
  set command ""
}
close $source
close $target
if {!$dropped} {
  error "handoff: no set_driving_cell in $::env(MODE_SDC)"
}
puts "handoff: dropped $dropped set_driving_cell commands from $::env(MODE_SDC)"

# Read the constraints so that any name matching nothing stops the session
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query handoff_$query
  proc $query {args} [string map [list QUERY $query] {
    if {[llength $args] && "-quiet" ni $args && "-of_objects" ni $args} {
      foreach pattern [lindex $args end] {
        if {![llength [handoff_QUERY {*}[lrange $args 0 end-1] $pattern]]} {
          error "QUERY $pattern matches nothing"
        }
      }
    }
    return [handoff_QUERY {*}$args]
  }]
}
set ::clock_tree_built 1
read_sdc $sdc
foreach query $queries {
  rename $query {}
  rename handoff_$query $query
}

# Time the routed level on the parasitics of this corner
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)
puts "handoff: read parasitics from $::env(SPEF)"
report_parasitic_annotation
set_propagated_clock [all_clocks]
puts "handoff: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"

# Write the timing model
set_clock_latency -source 0 [all_clocks]
set library ${design}_${mode}_$corner
write_timing_model -library_name $library -cell_name $design $::env(LIBERTY)

puts "handoff: wrote $::env(LIBERTY)"
