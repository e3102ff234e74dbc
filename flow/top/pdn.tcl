# Power grid of the top
source flow/top/load.tcl

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Band grid with M7 straps across the whole top
# The M7 straps are the top's supply pins. M1 rails and M5 and M6 straps stop
# at the partitions, whose abstracts block M1 to M6.
set cut_pitch {0.34 0.08}
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(STRAP_PITCH) -offset 0.513

# Put a VSS and a VDD M7 strap side by side over the middle of each partition
# The IR analysis draws a partition's current at its middle. With the VSS
# strap 5.6 um away from it there, the partition's M6 supply pin carried that
# current alone and the top's VSS drop read 2.58%. The partitions repeat at a
# multiple of the strap pitch, so one offset serves all four.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_width 0.544
set strap_pitch 10.8
set pair_pitch 0.8
set phases {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BLOCK)} {
    set middle [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    lappend phases [expr {$middle % round($strap_pitch * $dbu)}]
  }
}
set phases [lsort -unique -integer $phases]
if {[llength $phases] != 1} {
  error "partitions sit at different phases of the $strap_pitch um M7 pitch: $phases"
}
set strap_offset [expr {double($phases) / $dbu - $pair_pitch / 2}]
puts "pdn: M7 straps every $strap_pitch um from $strap_offset um, VSS and VDD $pair_pitch um apart"
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing [expr {$pair_pitch - $strap_width}] \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the M6 to M7 cuts 45 nm apart, as the kit's rules need and pdngen's defaults miss
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $cut_pitch

# Partitions, joined from the M7 straps at their M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::env(BLOCK)
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch

# Register files, joined from the M5 straps at their M4 supply pins
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo [list $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y) $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)]
add_pdn_connect -grid register_files -layers {M4 M5}

pdngen

# Keep the M5 straps of the south strip off the PHY ports' pins
# The ports sit on M5 at the die's edge, below their partition pins. Where a
# strap ran on above a pin, its end stood 7 nm from the pin's (M5.S.2, 40 nm,
# four markers in top-route-4). Such a strap starts one row higher instead,
# without its vias to the lowest rail, which the straps beside it still feed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set end_spacing [expr {round(0.048 * $dbu)}]
set row_pitch [expr {round(0.54 * $dbu)}]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M5" && [$box yMin] == 0} {
        lappend pins [list [$box xMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set trimmed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set straps {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      foreach pin $pins {
        lassign $pin px0 px1 py1
        if {[$box xMax] + $end_spacing > $px0 && [$box xMin] - $end_spacing < $px1
            && [$box yMin] < $py1 + $end_spacing} {
          lappend straps $box
          break
        }
      }
    }
    foreach box $straps {
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      set start [expr {$y0 + $row_pitch}]
      # Its via stack to the lowest rail goes too; the rails' own via rows,
      # which run the die's width, stay.
      foreach piece [$swire getWires] {
        if {$piece ne $box && [$piece xMin] >= $x0 && [$piece xMax] <= $x1 && [$piece yMax] <= $start} {
          odb::dbSBox_destroy $piece
        }
      }
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x0 $start $x1 $y1 $shape
      puts [format "pdn: %s M5 strap at x %.3f um starts at y %.3f um, clear of the PHY pins" \
        $net_name [expr {double($x0) / $dbu}] [expr {double($start) / $dbu}]]
      incr trimmed
    }
  }
}
puts "pdn: $trimmed M5 straps moved off the PHY pins"

# Keep the supply pins on M7 only
# pdngen also pins the rails and M6 straps where they meet the die's east and
# west edges, which would feed the grid there.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set kept {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] eq $::env(MAX_LAYER)} {
        lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  foreach shape $kept {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$shape
    $bpin setPlacementStatus FIRM
  }
  puts "pdn: [llength $kept] $net_name pins on $::env(MAX_LAYER)"
}

# Check that every supply net reaches its pins
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_DIR)/3_pdn.odb
