# Scan shift constraints of the top's shift repair
source flow/sdc/sienna_top_shift.sdc

# Registers on a partition output's own net
# The partitions' shift views (flow/top/scan_insertion.tcl), timed with the
# partition's derates and its outputs' early arrival, read the paths across
# the partition's edge within 3.7 ps of flat timing on top-route-11, where
# their stream outputs had read 15 to 38 ps late before. The landing registers
# that capture a partition output take BLOCK_SHIFT_EXTRA_PS more hold
# uncertainty here, in the repair only, for the views' own error. An output
# that reaches its register through logic is not counted. A pin's uncertainty
# takes the place of its clock's, so the clock's is added.
set block_outputs [get_pins -of_objects [get_cells u_part*] -filter "direction == output"]
set block_captures {}
foreach net [get_nets -of_objects $block_outputs] {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set clock [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
    if {[llength $clock]} {
      lappend block_captures {*}$clock
    }
  }
}
if {![llength $block_captures]} {
  error "shift_stage.sdc: no register captures a partition output"
}
set_clock_uncertainty -hold [expr {$::env(BLOCK_SHIFT_EXTRA_PS) + $::env(SHIFT_HOLD_UNCERTAINTY_PS)}] \
  [lsort -unique $block_captures]

# PHY inputs, counted from their partition's registers
# The sign-off constraints count every input from the register nearest the
# die's mean scan_clk arrival, which with the partitions as views is a top
# register. On top-route-11 it came 57 ps (FF) and 85 ps (SS) before the
# partitions' registers, from which flat timing counts the PHY inputs, so the
# repair read their hold that much short. Each partition's PHY inputs count
# here from the top register whose early arrival comes nearest, at both
# corners alike, to the mean arrival at the partition's registers (its
# scan_clk pin plus the insertion that its views give). The distance left is
# added as a number, the smaller of the two corners'. The input delays keep a
# reference pin because the two corners need different figures. A session
# reads this file at global level, so the work is kept inside a proc.
proc count_phy_inputs {block clock_name} {
  source $::env(VIEW_DIR)/${block}_scan.tcl
  set block_insertion [set ${block}_scan_insertion]
  lassign [::clock_arrival::measure $clock_name] clock sinks means
  foreach partition [get_cells -filter "ref_name == $block" *] {
    set name [get_full_name $partition]
    if {![regexp {(\d+)$} $name -> index]} {
      error "shift_stage.sdc: $name has no subchannel number"
    }
    set phy_ports [get_ports phy${index}_*]

    # Mean arrival at the partition's registers at each corner
    set pin [lindex [get_pins $name/$clock_name] 0]
    set targets [dict create]
    dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock] {
      if {![dict exists $block_insertion $corner]} {
        error "shift_stage.sdc: no $clock insertion of $block at $corner"
      }
      dict set targets $corner [expr {$time + [sta::time_ui_sta [dict get $block_insertion $corner]]}]
    }

    # Take the top register whose early arrival keeps the most even distance
    set best ""
    dict for {sink corners} $sinks {
      if {[get_property [$sink instance] ref_name] eq $block} {
        continue
      }
      set early [::clock_arrival::edges [lindex [$sink vertices] 0] rise min]
      set distances {}
      dict for {corner target} $targets {
        if {![dict exists $early [list $clock $corner rise]]} {
          set distances {}
          break
        }
        lappend distances [expr {$target - [dict get $early [list $clock $corner rise]]}]
      }
      if {![llength $distances]} {
        continue
      }
      set spread [expr {[tcl::mathfunc::max {*}$distances] - [tcl::mathfunc::min {*}$distances]}]
      if {$best eq "" || $spread < [lindex $best 0]} {
        set best [list $spread $sink [tcl::mathfunc::min {*}$distances]]
      }
    }
    if {$best eq ""} {
      error "shift_stage.sdc: no top register reaches $clock at every corner for the PHY inputs of $name"
    }
    lassign $best spread reference distance
    set distance [sta::time_sta_ui $distance]
    set_input_delay -clock $clock -reference_pin $reference -max [expr {$distance + 5000}] $phy_ports
    set_input_delay -clock $clock -reference_pin $reference -min $distance $phy_ports
    puts [format "shift_stage.sdc: PHY inputs of %s count from %s plus %.1f ps, %.1f ps apart at the other corner" \
      $name [get_full_name $reference] $distance [sta::time_sta_ui $spread]]
  }
}
count_phy_inputs $::env(BLOCK) scan_clk
