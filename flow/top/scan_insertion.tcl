# Mean scan clock insertion of the partition in the shift mode, one corner a session
#
# The top's flat timing in shift (top-route-8 on part-route-10) launched the
# partitions' stream registers at 482 ps from the scan_clk port at SS and
# captured them in the top's landing registers at 860 ps, since the top's own
# scan clock runs through its test muxes and its mrg_clk tree while the
# partition's scan_clk pin hangs near the port. The top delays each
# partition's scan_clk pin by what it needs (flow/top/scan_root.tcl),
# and this gives the part behind the pin: the mean arrival of scan_clk at the
# partition's registers, counted from the pin, on its extracted wires.
set block $::env(BLOCK)
set corner $::env(VIEW)
set views $::env(VIEW_DIR)
file mkdir $views

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(BLOCK_DB)

# The partition's shift constraints without set_driving_cell, as its timing
# views are written: the top drives the pin with a cell of its own.
set source [open $::env(BLOCK_SHIFT_SDC)]
set sdc $views/${block}_${corner}_shift.sdc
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
  error "scan_insertion: no set_driving_cell in $::env(BLOCK_SHIFT_SDC)"
}

set ::clock_tree_built 1
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(BLOCK_SPEF)
report_parasitic_annotation
set_propagated_clock [all_clocks]

if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
set insertion [mean_clock_arrival scan_clk]
if {![string is double -strict $insertion] || $insertion <= 0} {
  error "scan_insertion: no scan_clk arrival at the registers of $block ($insertion)"
}
set file [open $views/${block}_$corner.scan_insertion w]
puts $file [format "scan_clk %.1f" $insertion]
close $file
puts [format "scan_insertion: mean scan_clk insertion of %s at %s is %.1f ps" $block $corner $insertion]

# Write the partition's timing view of this corner in the shift mode
# The functional views have no scan_clk arcs, so the top's shift stages saw
# nothing across the partition's edge: flat timing in shift (top-route-9)
# missed hold by 20.1 ps at FF from the partitions' stream registers into the
# top's landing registers, and by 26.0 ps at SS from the PHY inputs into the
# partitions' capture registers. This view times both, for the top's shift
# stages. As in the top's shift stages, scan_en is freed once the insertion
# is read: OpenSTA passes no clock through a clock gate whose SE is held at 1,
# and the capture cycle, with scan_en low, uses the data pins on this clock.
unset_case_analysis [get_ports scan_en]
set_clock_latency -source 0 [all_clocks]
set lib $views/${block}_${corner}_shift.lib
write_timing_model -library_name ${block}_${corner}_shift -cell_name $block $lib

# Time the view's checks again with the derates
# write_timing_model moves the constraints' derates aside while it times the
# model, and the top derates the view's delay arcs but never its checks. The
# configuration and PHY inputs' hold checks therefore read 18 ps short of flat
# timing at FF and 32 ps at SS on top-route-11. Each check is taken here as
# write_timing_model takes it, the worst over the registers behind the pin of
# the clock latency less the data delay from the pin plus the library check,
# with the late clock and the early data for hold and the other way for setup.
set checks [dict create]
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name eq "scan_clk"} {
    continue
  }
  # Count a port without an input delay, such as scan_en, from the clock edge
  set loose [find_timing_paths -path_delay min -from $port -unconstrained -group_path_count 1]
  if {[llength $loose] && [[lindex $loose 0] is_unconstrained]} {
    set_input_delay -clock scan_clk 0 $port
  }
  foreach rf {rise fall} {
    foreach {min_max type} {min hold max setup} {
      set worst ""
      foreach path_end [find_timing_paths -path_delay $min_max -${rf}_from $port \
                          -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$path_end is_unconstrained] || [$path_end is_output_delay] || [$path_end is_path_delay]} {
          continue
        }
        if {[[$path_end target_clk_edge] time] != 0} {
          error "scan_insertion: $name reaches a check on the falling scan_clk edge, which the view has no arc for"
        }
        set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
        set clock [$path_end target_clk_delay]
        set value [expr {$min_max eq "min" ? $clock - $data : $data - $clock}]
        set value [sta::time_sta_ui [expr {$value + [$path_end margin]}]]
        if {$worst eq "" || $value > $worst} {
          set worst $value
        }
      }
      if {$worst ne ""} {
        dict set checks $name $type $rf $worst
      }
    }
  }
}

# Take the early arrival at each output for its arc
# write_timing_model keeps only the latest arrival at an output, which at FF
# read the partitions' stream outputs 18 ps after flat timing's early arrival
# into the landing registers (top-route-11), and the top's hold repair
# times the arc as the early one. The arc is moved by the early less the late
# arrival, both timed as write_timing_model times them, without derates or
# port loads. Setup in shift has over 4 ns of slack to cover the change.
unset_timing_derate
set_load 0 [all_outputs]
set arcs [dict create]
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    set times {}
    foreach min_max {min max} {
      set time ""
      foreach path_end [find_timing_paths -path_delay $min_max -${rf}_to $port -group_path_count 1 -endpoint_path_count 20] {
        # A register's pin has its instance in its name, a port not
        if {[string first / [get_full_name [[[$path_end path] start_path] pin]]] >= 0} {
          set time [sta::time_sta_ui [$path_end data_arrival_time]]
          break
        }
      }
      lappend times $time
    }
    lassign $times early late
    if {$early ne "" && $late ne ""} {
      dict set arcs $name $rf [expr {$early - $late}]
    }
  }
}

# Write the new values into the view
set source [open $lib]
set lines [split [read $source] "\n"]
close $source
set pin ""
set type ""
set table ""
set changed 0
set kept {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
    set rf [string map {rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall} $table]
    if {$type in {hold_rising setup_rising} && $table in {rise_constraint fall_constraint}} {
      set check [string map {_rising ""} $type]
      if {![dict exists $checks $pin $check $rf]} {
        error "scan_insertion: no $check path from $pin on the $rf edge, where the view has one"
      }
      set line [format {%s%.5f%s} $head [dict get $checks $pin $check $rf] $tail]
      incr changed
    } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
      if {![dict exists $arcs $pin $rf]} {
        error "scan_insertion: no early and late arrival at $pin on the $rf edge, where the view has an arc"
      }
      set shift [dict get $arcs $pin $rf]
      set line $head[join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]$tail
      incr changed
    }
  }
  lappend kept $line
}
if {!$changed} {
  error "scan_insertion: found no check or clock arc to correct in $lib"
}
set target [open $lib w]
puts -nonewline $target [join $kept "\n"]
close $target
puts "scan_insertion: $changed values of $lib timed again with the derates and the early arrival"
puts "scan_insertion: wrote $lib"
