# Port buffers and electrical repair of the top
source flow/top/load.tcl

# Connect the supplies of any lockup latches on the chains
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

estimate_parasitics -placement

# Buffer the fabric ports
# The PHY nets are held by dont_touch, so they keep their direct connection.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Buffer the test inputs as well
# buffer_ports skips them because the functional constraints hold them constant.
set count 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[regexp {^scan_(clk|mode|en|in)} [$bterm getName]] && [$net getITermCount]} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
      -buffer_name test_input_buffer$count -net_name test_input_net$count
    incr count
  }
}
puts "place: buffered $count test inputs"

# Free the scan enable for the repair
# The functional constraints hold it constant, and repair leaves a constant
# net unbuffered.
unset_case_analysis [get_ports scan_en]
repair_design

# Repair setup before legalization
repair_timing -setup -repair_tns 100

report_design_area
write_db $::env(STAGE_DIR)/4_2_place_rsz.odb
