# Filler and the final views

source flow/scripts/load_corners.tcl
read_db $::env(STAGE_DIR)/$::env(INPUT).odb

# Fill the empty sites and tie every supply pin
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
# global_connect leaves dont-touch cells alone: lift the flag around it, so
# that the scan clock's kept buffers get their supplies too (part-route-7's
# first sign-off found 15 of them on no supply net)
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
if {[catch {check_placement -verbose} message]} {
  error "illegal placement: $message"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
report_design_area

# Rename each net that shares its name with an instance
# insert_buffer numbers a buffer and its net from one counter, so the two can
# meet, and a Verilog module cannot hold a cell and a wire of one name.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL" && [$block findBTerm $name] eq "NULL"} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from instances"

set output $::env(STAGE_DIR)/$::env(OUTPUT)
write_db $output.odb
write_def $output.def
write_verilog $output.v
