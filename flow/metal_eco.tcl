# Metal-only ECO on a finished layout: a change list applied to spare cells and tie pairs, then routing

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set eco_dir [setting_from_env ECO_DIR $root_dir/build/grade_1200_a1/pnr]
set change_list [setting_from_env ECO_CHANGES $root_dir/eco/grade_1200_a1_changes.txt]
read_db $pnr_dir/12_finish.odb
set ::clock_tree_built 1
source $flow_dir/corners.tcl
set block [ord::get_db_block]

# Cells of the start database
# A metal-only change keeps every cell, fill included, with its master, place and orientation.
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [cell_state $inst]
}

# Flat names keep the brackets of their hierarchy escaped, as the netlist reader stores them
proc db_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

# Spares, ties and their nets are held dont_touch. The hold is lifted for the edit and put back
# afterwards.
set held_cells {}
set held_nets {}
proc release_cell {inst} {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    dict set ::held_cells [$inst getName] 1
  }
}

proc release_net {net} {
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    dict set ::held_nets [$net getName] 1
  }
}

proc find_iterm {pin} {
  set split [string last / $pin]
  set inst [$::block findInst [db_name [string range $pin 0 [expr {$split - 1}]]]]
  if {$inst eq "NULL"} {
    error "metal eco: no instance for $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "metal eco: no pin $pin"
  }
  return $iterm
}

proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "metal eco: no net $name"
  }
  return $net
}

# Spare cells and the revision ties serve a fix. Any other cell may only have an input moved onto a net
# that the list makes, so that existing logic is never driven from elsewhere.
proc serves_fix {inst} {
  set name [$inst getName]
  return [expr {[string match spare_* $name] || [regexp {g_revision\\?\[[0-9]+\\?\]\.u_bit\.g_(high|low)\.u_tie$} $name]}]
}

# Incremental routing session
# It starts before any edit, so that the router knows which wires belong to the start database.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -start_incremental

# Change list
set new_nets {}
set touched_nets {}
set changed_pins {}
set channel [open $change_list]
set line_number 0
foreach line [split [read $channel] \n] {
  incr line_number
  set fields [regexp -inline -all {\S+} [lindex [split $line #] 0]]
  if {[llength $fields] == 0} continue
  set where "$change_list:$line_number"
  switch -- [lindex $fields 0] {
    net {
      if {[llength $fields] != 2} {
        error "metal eco: $where: expected net NAME"
      }
      set name [db_name [lindex $fields 1]]
      if {[$block findNet $name] ne "NULL"} {
        error "metal eco: $where: net $name exists already"
      }
      odb::dbNet_create $block $name
      dict set new_nets $name 1
      dict set touched_nets $name 1
    }
    connect {
      if {[llength $fields] != 3} {
        error "metal eco: $where: expected connect INSTANCE/PIN NET"
      }
      lassign $fields kind pin net_name
      set iterm [find_iterm $pin]
      set net [find_net $net_name]
      set output [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
      if {![serves_fix [$iterm getInst]] && ($output || ![dict exists $new_nets [$net getName]])} {
        error "metal eco: $where: $pin is neither on a spare nor an input moved to a new net"
      }
      release_cell [$iterm getInst]
      release_net $net
      set old_net [$iterm getNet]
      release_net $old_net
      if {$old_net ne "NULL"} {
        dict set touched_nets [$old_net getName] 1
        $iterm disconnect
      }
      $iterm connect $net
      dict set touched_nets [$net getName] 1
      dict set changed_pins $pin [expr {$old_net eq "NULL" ? "open" : [$old_net getName]}]
    }
    disconnect {
      if {[llength $fields] != 2} {
        error "metal eco: $where: expected disconnect INSTANCE/PIN"
      }
      set pin [lindex $fields 1]
      set iterm [find_iterm $pin]
      if {![serves_fix [$iterm getInst]] || [[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        error "metal eco: $where: only an output of a spare or a revision tie may be left open"
      }
      release_cell [$iterm getInst]
      set old_net [$iterm getNet]
      release_net $old_net
      if {$old_net eq "NULL"} {
        error "metal eco: $where: $pin is open already"
      }
      dict set touched_nets [$old_net getName] 1
      $iterm disconnect
      dict set changed_pins $pin [$old_net getName]
    }
    default {
      error "metal eco: $where: unknown change '[lindex $fields 0]'"
    }
  }
}
close $channel
foreach name [dict keys $held_cells] {
  [$block findInst $name] setDoNotTouch 1
}
foreach name [dict keys $held_nets] {
  [$block findNet $name] setDoNotTouch 1
}
puts "metal eco: [dict size $changed_pins] pins moved, [dict size $new_nets] nets made, [dict size $touched_nets] nets touched"

# Connections after the edit
# Every touched net has one driver and at least one load. An input can't be left open, because only
# outputs may be disconnected.
foreach net_name [dict keys $touched_nets] {
  set drivers 0
  set loads 0
  set net [$block findNet $net_name]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "metal eco: net $net_name has $drivers drivers and $loads loads"
  }
}

# Distance from each changed cell to the farthest pin of the nets that it joins
set report [open $eco_dir/13_metal_eco_changes.txt w]
puts $report "# pin, net before, net after, cell, farthest pin on the net after (um)"
foreach pin [dict keys $changed_pins] {
  set iterm [find_iterm $pin]
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set farthest 0
  set net [$iterm getNet]
  set net_name open
  if {$net ne "NULL"} {
    set net_name [$net getName]
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set other_box [[$other getInst] getBBox]
      set distance [expr {abs(([$other_box xMin] + [$other_box xMax]) / 2 - $x) \
        + abs(([$other_box yMin] + [$other_box yMax]) / 2 - $y)}]
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  puts $report [format "%s %s %s %s %.2f" $pin [dict get $changed_pins $pin] $net_name \
    [[$inst getMaster] getName] [ord::dbu_to_microns $farthest]]
}
close $report

set report [open $eco_dir/13_metal_eco_touched.txt w]
puts $report [join [lsort [dict keys $touched_nets]] \n]
close $report

# Routes of the touched nets
foreach net_name [dict keys $touched_nets] {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $eco_dir/13_metal_eco_congestion.rpt

set drc_report $eco_dir/13_metal_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set antenna_violations [check_antennas -report_file $eco_dir/13_metal_eco_antenna.rpt]
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $channel
}
puts "metal eco: $violations routing violations, $antenna_violations antenna violations"
if {$violations > 0 || $antenna_violations > 0} {
  write_db $eco_dir/13_metal_eco_failed.odb
  error "metal eco routing left $violations violations and $antenna_violations antenna violations"
}

# Cells against the start
set added 0
set removed 0
set changed 0
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[dict get $start_cells $name] ne [cell_state $inst]} {
    incr changed
    puts "metal eco: $name was [dict get $start_cells $name], is [cell_state $inst]"
  }
}
foreach name [dict keys $start_cells] {
  if {![dict exists $present $name]} {
    incr removed
  }
}
puts "metal eco: cells added $added, removed $removed, changed $changed"
if {$added > 0 || $removed > 0 || $changed > 0} {
  write_db $eco_dir/13_metal_eco_failed.odb
  error "metal eco changed cells"
}
global_connect
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# Final views
write_db $eco_dir/13_metal_eco.odb
write_def $eco_dir/kalemie_sce.final.def
set physical_masters [list $tap_master]
foreach vt $vt_tags {
  lappend physical_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical_masters $eco_dir/kalemie_sce.final.v

# Timing on the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/kalemie_sce.final.spef
read_spef $eco_dir/kalemie_sce.final.spef
read_constraints

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_count 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $eco_dir/13_metal_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $eco_dir/13_metal_eco_hold.rpt
set changed_outputs {}
foreach pin [dict keys $changed_pins] {
  set iterm [find_iterm $pin]
  if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
    lappend changed_outputs [get_pins [string map {\\ {}} $pin]]
  }
}
report_checks -path_delay min_max -through $changed_outputs -format full_clock_expanded > $eco_dir/13_metal_eco_paths.rpt
