# Scan shift constraints of the top's shift ECO
# The sign-off constraints (flow/sdc/sienna_top_shift.sdc) and one margin on
# top. The partition's shift timing view (flow/top/scan_insertion.tcl) gives
# the top's shift ECO the paths across the partition's edge, but it reads
# the partitions' stream outputs into the top's landing registers later than
# flat timing does: on top-route-9 at FF it read hold -1.5 ps at
# u_landing3.landed_data[69]_reg where flat timing read -20.1 ps. The landing
# registers that capture a partition output therefore take
# BLOCK_SHIFT_EXTRA_PS more hold uncertainty here, in the repair only. A pin's
# uncertainty takes the place of its clock's, so the clock's is added.
source flow/sdc/sienna_top_shift.sdc
set block_outputs [get_pins -of_objects [get_cells u_part*] -filter "direction == output"]
set block_captures {}
# Registers on a partition output's own net; an output that reaches its
# register through logic is not counted.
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
