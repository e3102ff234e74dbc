# Netlists of one level
set design $::env(DESIGN)
read_db $::env(DATABASE)

# Find the masters without a signal pin: filler, decap and tap cells
set block [ord::get_db_block]
set physical {}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
  set signals 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
puts "handoff: physical cells [lsort $physical]"

# Write the logical netlist without them, and the one with supply pins with every cell
write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(PG_NETLIST)

# Check that each holds the level's module
foreach file [list $::env(NETLIST) $::env(PG_NETLIST)] {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp "\nmodule $design \\(" "\n$text"] || ![string match "*endmodule*" $text]} {
    error "handoff: $file holds no module $design"
  }
}
set stream [open $::env(PG_NETLIST)]
set text [read $stream]
close $stream
if {![regexp {\.VDD\(VDD\)} $text] || ![regexp {\.VSS\(VSS\)} $text]} {
  error "handoff: $::env(PG_NETLIST) has no supply connection"
}
puts "handoff: wrote $::env(NETLIST) and $::env(PG_NETLIST)"
