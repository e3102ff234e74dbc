# Timing session on extracted parasitics, one mode and one corner

fconfigure stdout -buffering line

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path what} {
  if {$path eq "" || ![file isfile $path]} {
    error "no $what '$path'"
  }
}

# Write to a temporary file and rename it at the end, so that a session that
# stops halfway leaves nothing that make would take as done.
proc open_output {path} {
  file mkdir [file dirname $path]
  return [open $path.partial w]
}

proc close_output {channel path} {
  close $channel
  file rename -force $path.partial $path
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Read a SPEF with its own hierarchy divider
proc read_parasitics {path args} {
  set channel [open $path]
  set divider "/"
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
    if {[regexp {^\*D_NET} $line]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  read_spef {*}$args $path
  sta::set_path_divider "/"
}

# Copy a level's SPEF without the nets that a block drives
# A net across a block's edge has two parasitic networks: the level's, from
# the block's pin outwards, and the block's, from its driver to its pin. Read
# flat, the one read last stands for the whole net, and only the network that
# holds the net's driver times it. Read after the blocks, the level's network
# left u_part1/output362 driving 0.6 fF in place of 8.6 fF, so flat hold read
# -1.6 ps where it is +16.8 ps (top-route-7, FF). The copy keeps the nets that
# the level drives, into a block or not, so that they are read again over the
# blocks' networks of their input ports; those into a block are then joined
# with the block's wires (spef_join_block_inputs). The level's own wire beyond
# a block's output pin is left out, as the block's network ends at that pin.
proc spef_without_block_drivers {path masters copy} {
  set source [open $path]
  set target [open $copy w]
  set section {}
  set dropped 0
  set kept 0
  set in_net 0
  while {[gets $source line] >= 0} {
    if {!$in_net} {
      if {[string match {\*D_NET *} $line]} {
        set in_net 1
        set section [list $line]
        set block_driven 0
      } else {
        puts $target $line
      }
      continue
    }
    lappend section $line
    if {[regexp {^\*I\s+\S+\s+O\s+\*D\s+(\S+)} $line -> master] && $master in $masters} {
      set block_driven 1
    }
    if {[string match {\*END*} $line]} {
      if {$block_driven} {
        incr dropped
      } else {
        puts $target [join $section "\n"]
        incr kept
      }
      set in_net 0
    }
  }
  close $source
  close $target
  if {$in_net} {
    error "$path ends inside a net"
  }
  if {!$dropped} {
    error "$path names no net driven by a block of [join $masters {, }]; its boundary nets would keep the level's wires only"
  }
  puts "timing: $dropped nets driven by a block left out of the level's SPEF, $kept kept"
}

# Read a SPEF's name map and its nets, keeping only the nets that keep asks
# Returns {map nets header}: map from index to name, nets a dict from the
# net's name token to its lines, header the lines up to the name map.
proc spef_scan {path keep} {
  set source [open $path]
  set map [dict create]
  set nets [dict create]
  set header {}
  set state header
  set section {}
  while {[gets $source line] >= 0} {
    switch $state {
      header {
        if {[string match {\*NAME_MAP*} $line]} {
          set state map
        } elseif {[string match {\*D_NET *} $line]} {
          set state net
          set section [list $line]
        } else {
          lappend header $line
        }
      }
      map {
        if {[regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
          dict set map $index $name
        } elseif {[string match {\*D_NET *} $line]} {
          set state net
          set section [list $line]
        }
      }
      between {
        if {[string match {\*D_NET *} $line]} {
          set state net
          set section [list $line]
        }
      }
      net {
        lappend section $line
        if {[string match {\*END*} $line]} {
          if {[{*}$keep $section]} {
            dict set nets [lindex [lindex $section 0] 1] $section
          }
          set state between
        }
      }
    }
  }
  close $source
  if {$state eq "net"} {
    error "$path ends inside a net"
  }
  return [list $map $nets $header]
}

# Name a SPEF token in full: a mapped index, with its node or pin suffix, and
# with a hierarchy prefix for a block's own names
proc spef_name {token map prefix} {
  if {[regexp {^(\*\d+)(:.*)?$} $token -> index suffix]} {
    if {![dict exists $map $index]} {
      error "SPEF index $index has no name"
    }
    set token [dict get $map $index]$suffix
  }
  return $prefix$token
}

proc spef_has_block_load {masters section} {
  foreach line $section {
    if {[regexp {^\*I\s+\S+\s+I\s+\*D\s+(\S+)} $line -> master] && $master in $masters} {
      return 1
    }
  }
  return 0
}

proc spef_is_input_port {section} {
  return [regexp {\n\*P\s+\S+\s+I} "\n[join $section \n]"]
}

# Join the nets that the level drives into a block with the block's
# networks of those input ports
# The level's network ends at the block's pin, and the block's starts at its
# port: read alone, the block's wire from its pin to its input buffer is left
# out (1,147 drivers partly unannotated at FF on top-route-7). Each joined net
# keeps the level's nodes and takes the block's with the instance's path; the
# port node becomes the level's node at the block's pin. Coupling capacitance
# is kept to ground on this net's node, as the reader would reduce it.
proc spef_join_block_inputs {level_path block_path instances masters copy} {
  lassign [spef_scan $level_path [list spef_has_block_load $masters]] level_map level_nets level_header
  lassign [spef_scan $block_path spef_is_input_port] block_map block_nets block_header
  foreach unit {T_UNIT C_UNIT R_UNIT} {
    set level_unit [lsearch -inline -glob $level_header "\\*$unit *"]
    set block_unit [lsearch -inline -glob $block_header "\\*$unit *"]
    if {$level_unit ne $block_unit} {
      error "the level's SPEF has '$level_unit' and the block's '$block_unit'"
    }
  }
  # The block's input ports by name
  set ports [dict create]
  dict for {token section} $block_nets {
    foreach line $section {
      if {[regexp {^\*P\s+(\S+)\s+I} $line -> port]} {
        dict set ports $port $section
      }
    }
  }
  set target [open $copy w]
  foreach line $level_header {
    if {![string match {\*NAME_MAP*} $line]} {
      puts $target $line
    }
  }
  set joined 0
  set joined_pins 0
  set missing {}
  dict for {token section} $level_nets {
    set net [spef_name $token $level_map ""]
    set total [lindex [lindex $section 0] 2]
    # Split the level's lines, and take the block pins out of the connections
    set parts [dict create conn {} cap {} res {}]
    set part conn
    foreach line [lrange $section 1 end-1] {
      switch -glob -- $line {
        {\*CONN*} { set part conn; continue }
        {\*CAP*} { set part cap; continue }
        {\*RES*} { set part res; continue }
      }
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields]} {
        dict lappend parts $part $fields
      }
    }
    set conn {}
    set pins {}
    set rename [dict create]
    set block_driven 0
    foreach fields [dict get $parts conn] {
      set name [spef_name [lindex $fields 1] $level_map ""]
      if {[lindex $fields 0] eq "*I" && [regexp {^(\S+):(\S+)$} $name -> inst pin]
          && [lsearch -exact $instances $inst] >= 0} {
        if {[lindex $fields 2] ne "I"} {
          set block_driven 1
        }
        if {[dict exists $ports $pin]} {
          lappend pins [list $inst $pin]
          dict set rename [lindex $fields 1] "$net:[expr {[llength $pins] * 1000000000}]"
        } else {
          # A port that the block leaves unconnected has no network inside
          lappend missing $inst/$pin
          lappend conn [lreplace $fields 1 1 $name]
        }
      } else {
        lappend conn [lreplace $fields 1 1 $name]
      }
    }
    if {$block_driven} {
      continue
    }
    # The joined nodes are numbered from 1e9 up, clear of the level's own
    foreach fields [concat [dict get $parts cap] [dict get $parts res]] {
      foreach node [lrange $fields 1 end-1] {
        if {[regexp {:(\d+)$} $node -> number] && $number >= 1000000000} {
          error "node $node of $net is numbered beyond the joined nodes' range"
        }
      }
    }
    # A coupling capacitance names this net's node and another net's, in
    # either order: keep this net's
    set own_nodes [dict create]
    foreach fields [dict get $parts conn] {
      dict set own_nodes [lindex $fields 1] 1
    }
    set own_prefix "$token:"
    set caps {}
    foreach fields [dict get $parts cap] {
      set node [lindex $fields 1]
      if {[llength $fields] == 4 && ![dict exists $own_nodes $node] && [string first $own_prefix $node] != 0} {
        set node [lindex $fields 2]
      }
      lappend caps [list [expr {[dict exists $rename $node] ? [dict get $rename $node] : [spef_name $node $level_map ""]}] [lindex $fields end]]
    }
    set ress {}
    foreach fields [dict get $parts res] {
      set names {}
      foreach node [lrange $fields 1 2] {
        lappend names [expr {[dict exists $rename $node] ? [dict get $rename $node] : [spef_name $node $level_map ""]}]
      }
      lappend ress [list {*}$names [lindex $fields 3]]
    }
    # The block's lines for each of its pins on this net
    set count 0
    foreach entry $pins {
      lassign $entry inst pin
      incr count
      incr joined_pins
      set block_section [dict get $ports $pin]
      set block_token [lindex [lindex $block_section 0] 1]
      set own "^[string map {* \\*} $block_token]:(\\d+)$"
      set own_pins [dict create $pin 1]
      foreach line $block_section {
        if {[regexp {^\*I\s+(\S+)} $line -> name]} {
          dict set own_pins $name 1
        }
      }
      set total [expr {$total + [lindex [lindex $block_section 0] 2]}]
      set part conn
      foreach line [lrange $block_section 1 end-1] {
        switch -glob -- $line {
          {\*CONN*} { set part conn; continue }
          {\*CAP*} { set part cap; continue }
          {\*RES*} { set part res; continue }
        }
        set fields [regexp -all -inline {\S+} $line]
        if {![llength $fields]} {
          continue
        }
        set nodes [lrange $fields 1 [expr {$part eq "res" ? 2 : 1}]]
        if {$part eq "cap" && [llength $fields] == 4 && ![regexp $own [lindex $fields 1]] && ![dict exists $own_pins [lindex $fields 1]]} {
          # Coupling written from the other net's side
          set nodes [list [lindex $fields 2]]
        }
        set names {}
        foreach field $nodes {
          if {$field eq $pin} {
            lappend names "$net:[expr {$count * 1000000000}]"
          } elseif {[regexp $own $field -> number]} {
            lappend names "$net:[expr {$count * 1000000000 + 1 + $number}]"
          } else {
            lappend names [spef_name $field $block_map $inst/]
          }
        }
        switch $part {
          conn {
            if {[lindex $fields 0] eq "*I"} {
              lappend conn [lreplace $fields 1 1 [lindex $names 0]]
            }
          }
          cap {
            lappend caps [list [lindex $names 0] [lindex $fields end]]
          }
          res {
            lappend ress [list {*}$names [lindex $fields 3]]
          }
        }
      }
    }
    puts $target "\n*D_NET $net [format %.6g $total]\n*CONN"
    foreach fields $conn {
      puts $target [join $fields " "]
    }
    puts $target "*CAP"
    set index 0
    foreach cap $caps {
      puts $target "[incr index] [join $cap { }]"
    }
    puts $target "*RES"
    set index 0
    foreach res $ress {
      puts $target "[incr index] [join $res { }]"
    }
    puts $target "*END"
    incr joined
  }
  close $target
  if {!$joined} {
    error "$level_path names no net that the level drives into a block of [join $masters {, }]"
  }
  if {!$joined_pins} {
    error "the block's SPEF has no input port net for any of [llength $missing] pins, such as [lindex $missing 0]"
  }
  puts "timing: $joined nets that the level drives into a block joined with the block's input wires at $joined_pins pins; [llength $missing] pins without a net inside the block kept as they are"
}

# Worst and total negative slack of one path group, in ps
# Each search frees the paths of the one before, so take the worst slack
# before searching again.
proc group_slack {group min_max} {
  set worst [find_timing_paths -path_delay $min_max -group_path_count 1 -path_group $group]
  if {![llength $worst]} {
    return {- -}
  }
  set worst_slack [[lindex $worst 0] slack]
  set violators [find_timing_paths -path_delay $min_max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.0 -path_group $group]
  set total 0.0
  foreach path $violators {
    set total [expr {$total + [$path slack]}]
  }
  return [list [ps $worst_slack] [ps $total]]
}

set mode [setting CHECK_MODE]
set corner [setting CHECK_CORNER]
set role [setting CHECK_ROLE]
set top [setting CHECK_TOP]
foreach name {CHECK_MODE CHECK_CORNER CHECK_ROLE CHECK_TOP CHECK_SDC CHECK_LIBS CHECK_NETLISTS CHECK_SPEF} {
  if {[setting $name] eq ""} {
    error "$name is not set"
  }
}
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $role
puts "timing: $top, mode $mode, corner $corner ($role)"

# Libraries
foreach lib [setting CHECK_LIBS] {
  need_file $lib "Liberty file"
  read_liberty $lib
}

# Netlists
foreach netlist [setting CHECK_NETLISTS] {
  need_file $netlist netlist
  read_verilog $netlist
}
link_design $top

# Parasitics of the level and of each copy of the block
# A SPEF of none leaves the wires unannotated, which every judge refuses.
set spef [setting CHECK_SPEF]
if {$spef ne "none"} {
  need_file $spef SPEF
  read_parasitics $spef
}
set block_spef [setting CHECK_BLOCK_SPEF]
set block_instances [setting CHECK_BLOCK_INSTANCES]
if {[llength $block_instances] && $spef ne "none"} {
  need_file $block_spef "block SPEF"
}
set block_masters {}
foreach instance $block_instances {
  if {[get_cells -quiet $instance] eq ""} {
    error "no instance $instance in $top"
  }
  set master [get_property [get_cells $instance] ref_name]
  if {$master ni $block_masters} {
    lappend block_masters $master
  }
  if {$spef ne "none"} {
    read_parasitics $block_spef -path $instance
  }
}

# Read the level's nets again over the blocks' input-port networks
set level_spef $spef
if {[llength $block_instances] && $spef ne "none"} {
  set level_spef [file join [file dirname [setting CHECK_SLACK [setting CHECK_ARRIVALS]]] \
    [file rootname [file tail [setting CHECK_SLACK [setting CHECK_ARRIVALS]]]].level.spef]
  file mkdir [file dirname $level_spef]
  spef_without_block_drivers $spef $block_masters $level_spef
  read_parasitics $level_spef
  set joined_spef [file rootname $level_spef].joined.spef
  spef_join_block_inputs $spef $block_spef $block_instances $block_masters $joined_spef
  read_parasitics $joined_spef
}

# Constraints
# The top's SDC adds the partition's mean ch_clk insertion from the partition's
# timing views to the PHY budgets. Timed flat, that insertion is in the netlist
# and at_mean_arrival already counts from the partition's registers, so point
# the SDC at a folder without views.
if {[llength $block_instances]} {
  set ::env(VIEW_DIR) [file join [file dirname [setting CHECK_SLACK [setting CHECK_ARRIVALS]]] no_views]
  if {[file exists $::env(VIEW_DIR)]} {
    error "$::env(VIEW_DIR) must not exist"
  }
}
set ::clock_tree_built 1
set sdc [setting CHECK_SDC]
need_file $sdc SDC
read_sdc $sdc
set_propagated_clock [all_clocks]

# Add the constraints that only a flat session needs
# The partitions' own crossing exceptions, and in shift mode the PHY inputs'
# count from their partition's capture registers, are not in the top's SDC,
# whose sign-off reads the partitions as timing views.
foreach extra [setting CHECK_FLAT_SDC] {
  need_file $extra "flat SDC"
  read_sdc $extra
}

# Read the level's SPEF again, because a load that the SDC sets after the
# parasitics is not timed until they are read once more. With blocks, only
# the nets that the level drives are read again.
if {$spef ne "none"} {
  read_parasitics $level_spef
  if {[info exists joined_spef]} {
    read_parasitics $joined_spef
  }
  report_parasitic_annotation
}

# Slack by clock
set slack_file [setting CHECK_SLACK]
if {$slack_file ne ""} {
  set channel [open_output $slack_file]
  puts $channel "# mode corner clock setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps"
  puts $channel "parasitics $spef"
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  foreach clock $clocks {
    lassign [group_slack $clock max] setup_wns setup_tns
    lassign [group_slack $clock min] hold_wns hold_tns
    puts $channel "$mode $corner $clock $setup_wns $setup_tns $hold_wns $hold_tns"
    puts [format "timing: %-9s setup WNS %8s TNS %10s, hold WNS %8s TNS %10s ps" $clock $setup_wns $setup_tns $hold_wns $hold_tns]
  }

  # Every path group, with recovery, removal and gating checks
  set setup_wns [ps [sta::worst_slack_cmd max]]
  set hold_wns [ps [sta::worst_slack_cmd min]]
  set setup_tns [ps [sta::total_negative_slack_cmd max]]
  set hold_tns [ps [sta::total_negative_slack_cmd min]]
  puts $channel "$mode $corner all $setup_wns $setup_tns $hold_wns $hold_tns"
  puts [format "timing: %-9s setup WNS %8s TNS %10s, hold WNS %8s TNS %10s ps" all $setup_wns $setup_tns $hold_wns $hold_tns]
  report_checks -path_delay max -group_path_count 3 -digits 1 > [file rootname $slack_file].setup.rpt
  report_checks -path_delay min -group_path_count 3 -digits 1 > [file rootname $slack_file].hold.rpt
  close_output $channel $slack_file
}

# Clock arrival at every sink
set arrival_file [setting CHECK_ARRIVALS]
if {$arrival_file ne ""} {
  source [file join [file dirname [info script]] clock_arrivals.tcl]
  write_arrivals $arrival_file
}
