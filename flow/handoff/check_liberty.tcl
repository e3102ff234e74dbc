# Timing model read back
set design $::env(DESIGN)
set library [file rootname [file tail $::env(LIBERTY)]]
read_liberty $::env(LIBERTY)
set cell [get_lib_cells -quiet $library/$design]
if {![llength $cell]} {
  error "handoff: $::env(LIBERTY) holds no cell $library/$design"
}
set pins [llength [get_lib_pins -quiet $library/$design/*]]
if {!$pins} {
  error "handoff: $library/$design has no pins"
}

# Compare the model's operating point with its corner's cell library
proc nominal {file} {
  set stream [open $file]
  set values {}
  while {[gets $stream line] >= 0 && [dict size $values] < 2} {
    if {[regexp {^\s*(nom_voltage|nom_temperature)\s*:\s*([-0-9.]+)} $line -> key value]} {
      dict set values $key $value
    }
  }
  close $stream
  return $values
}
set model [nominal $::env(LIBERTY)]
set reference [nominal $::env(REFERENCE)]
if {[dict size $reference] != 2} {
  error "handoff: no nominal voltage and temperature in $::env(REFERENCE)"
}
dict for {key value} $reference {
  if {![dict exists $model $key] || abs([dict get $model $key] - $value) > 1e-6} {
    error "handoff: $::env(LIBERTY) has $key [expr {[dict exists $model $key] ? [dict get $model $key] : "none"}], its corner's cells $value"
  }
}
puts "handoff: $library/$design has $pins pins at [dict get $model nom_voltage] V and [dict get $model nom_temperature] C"
