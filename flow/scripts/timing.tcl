# Parasitic estimate and constraints of every stage

# Estimate wires from the platform's layer values
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, where the tree is routed, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)

# Read the constraints so that any name matching nothing stops the stage
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query flow_$query
  proc $query {args} [string map [list QUERY $query] {
    if {[llength $args] && "-quiet" ni $args && "-of_objects" ni $args} {
      foreach pattern [lindex $args end] {
        if {![llength [flow_QUERY {*}[lrange $args 0 end-1] $pattern]]} {
          error "QUERY $pattern matches nothing"
        }
      }
    }
    return [flow_QUERY {*}$args]
  }]
}
read_sdc $::env(SDC_FILE)
foreach query $queries {
  rename $query {}
  rename flow_$query $query
}

# Stop on unconstrained endpoints, unclocked registers and loops
# A stage may keep only some of the checks (SETUP_CHECKS, in check_setup's flags).
set setup_checks [expr {[info exists ::env(SETUP_CHECKS)] ? $::env(SETUP_CHECKS) : ""}]
if {![check_setup -verbose {*}$setup_checks]} {
  error "check_setup found constraint problems"
}

# Free the test inputs after the check
# The functional constraints hold them constant. Repair leaves a constant net
# unbuffered (the scan enable reaches 7,900 scan flops, the inverted scan_mode
# 36 gates across the partition), and buffer_ports skips a port under case
# analysis. The shift stage frees none.
foreach port $::env(FREE_PORTS) {
  unset_case_analysis [get_ports $port]
}
