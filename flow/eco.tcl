# Functional ECO on the finished layout of the release before: netlist patch, spare cells, routing

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set eco_dir [setting_from_env ECO_DIR $root_dir/build/eco/pnr]
set eco_patches [setting_from_env ECO_PATCH [list $root_dir/eco/release_1_1_netlist.tcl $root_dir/eco/reg_ack_reset_netlist.tcl]]
read_db $pnr_dir/12_finish.odb
set ::clock_tree_built 1
source $flow_dir/corners.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Cells of the start database
# Only cells that the ECO adds may move. Every other one is locked around each legalisation and
# gets its own status back afterwards.
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

proc lock_start_cells {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_start_cells {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name]} {
      $inst setPlacementStatus [dict get $::start_status $name]
    }
  }
}

# Netlist edits
# Every net whose pins change is kept, so that only those lose their wires.
set eco_cells {}
set touched_nets {}

# Flat names keep the brackets of their hierarchy escaped, as the netlist reader stores them, so that
# the netlist, DEF and SPEF written later read them back as names and not as bus bits.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc eco_add_cell {name master_name} {
  set name [db_name $name]
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "eco: $name exists already"
  }
  odb::dbInst_create $::block $master $name
  lappend ::eco_cells $name
}

proc eco_add_net {name} {
  set name [db_name $name]
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc eco_iterm {pin} {
  set split [string last / $pin]
  set inst [$::block findInst [db_name [string range $pin 0 [expr {$split - 1}]]]]
  if {$inst eq "NULL"} {
    error "eco: no instance for $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin"
  }
  return $iterm
}

proc eco_pin_net {pin} {
  set net [[eco_iterm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $pin is not connected"
  }
  return [$net getName]
}

# Net of an input port behind its input buffer, or the port's own net where it has none
proc eco_input_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[[$buffer getMaster] getType] eq "CORE" && [string match BUF* [[$buffer getMaster] getName]]} {
      return [[[$buffer findITerm Y] getNet] getName]
    }
  }
  return [$net getName]
}

proc eco_connect {net_name pin} {
  set net_name [db_name $net_name]
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  set iterm [eco_iterm $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "eco: $pin is connected already"
  }
  $iterm connect $net
  dict set ::touched_nets $net_name 1
}

proc eco_disconnect {pin} {
  set iterm [eco_iterm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: $pin is not connected"
  }
  dict set ::touched_nets [$net getName] 1
  $iterm disconnect
}

# Placement target of a new cell: the mean of the loads of what it drives and the drivers of what it
# reads, as far as they are placed
proc eco_target {name} {
  set sum_x 0
  set sum_y 0
  set count 0
  set inst [$::block findInst [db_name $name]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set drives [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
      set other_drives [expr {[[$other getMTerm] getIoType] eq "OUTPUT"}]
      if {$drives == $other_drives} continue
      set box [$other_inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc place_at {name x y} {
  set name [db_name $name]
  set inst [$::block findInst $name]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set ::eco_targets $name [list $x $y]
}

# Incremental routing session
# It starts before any edit, so that the router knows which wires belong to the start database.
remove_fillers
global_route -start_incremental

# Netlist patches
foreach eco_patch $eco_patches {
  source $eco_patch
}
set patch_cells $eco_cells
puts "eco: patch adds [llength $patch_cells] cells and touches [dict size $touched_nets] nets"

# Patch placement
# Cells are placed from their placed neighbours outwards, so the read-data gates go first, beside
# their flops, and the revision ties then go beside those gates.
set eco_targets {}
set waiting $patch_cells
while {[llength $waiting] > 0} {
  set still_waiting {}
  foreach name $waiting {
    set target [eco_target $name]
    if {$target eq {}} {
      lappend still_waiting $name
    } else {
      place_at $name {*}$target
    }
  }
  if {[llength $still_waiting] == [llength $waiting]} {
    error "eco: no placed neighbour for $still_waiting"
  }
  set waiting $still_waiting
}

# A few rounds over the placed cells then pull each gate between its inputs and its loads.
for {set round 0} {$round < 4} {incr round} {
  foreach name $patch_cells {
    place_at $name {*}[eco_target $name]
  }
}

# Spare cells
source $flow_dir/spares.tcl
set group 0
foreach site [spare_group_sites $block] {
  lassign $site group_x y
  set prefix spare_$group
  set cell_x $group_x
  foreach {kind master} $spare_cells {
    eco_add_cell ${prefix}_$kind $master
    place_at ${prefix}_$kind $cell_x $y
    incr cell_x [[$db findMaster $master] getWidth]
  }
  eco_add_net ${prefix}_low
  eco_connect ${prefix}_low ${prefix}_tie_low/L
  foreach {kind master} $spare_cells {
    if {[string match tie_* $kind]} continue
    foreach iterm [[$block findInst ${prefix}_$kind] getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        eco_connect ${prefix}_low ${prefix}_$kind/[$mterm getName]
      }
    }
  }
  incr group
}
puts "eco: $group spare groups at a pitch of $spare_pitch um"

# Revision ties of the other value
foreach name $patch_cells {
  set spare [revision_spare $name]
  if {$spare eq {}} continue
  lassign $spare spare_name master
  eco_add_cell $spare_name $master
  lassign [dict get $eco_targets $name] x y
  place_at $spare_name [expr {$x + [[$db findMaster $master] getWidth]}] $y
}

# Legal places
# Fillers are gone, so every new cell finds the free site nearest its target.
lock_start_cells
detailed_placement
unlock_start_cells
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} continue
  lassign [dict get $eco_targets $name] x y
  set distance [expr {abs([lindex [$inst getLocation] 0] - $x) + abs([lindex [$inst getLocation] 1] - $y)}]
  set moved [expr {max($moved, $distance)}]
}
puts "eco: [llength $eco_cells] cells added, largest move from target [ord::dbu_to_microns $moved] um"

# Supplies of the new cells
global_connect

# Routes of the touched nets
foreach net_name [dict keys $touched_nets] {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $eco_dir/13_eco_congestion.rpt

# Timing of the edit
# Repair may change only what the ECO touched: every other cell and net is held.
estimate_parasitics -global_routing
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getName]] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach name $eco_cells {
  if {[string match spare_* $name] || [string match *.u_tie $name]} {
    [$block findInst $name] setDoNotTouch 1
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
lock_start_cells
detailed_placement
unlock_start_cells
global_route -end_incremental
check_placement -verbose
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Detailed routes
set drc_report $eco_dir/13_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set antenna_violations [check_antennas -report_file $eco_dir/13_eco_antenna.rpt]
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
puts "eco: $violations routing violations, $antenna_violations antenna violations"
if {$violations > 0 || $antenna_violations > 0} {
  write_db $eco_dir/13_eco_failed.odb
  error "eco routing left $violations violations and $antenna_violations antenna violations"
}

# Fill
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# Final views
write_db $eco_dir/13_eco.odb
write_def $eco_dir/kalemie_sce.final.def
write_verilog -remove_cells [list $tap_master {*}$fillers] $eco_dir/kalemie_sce.final.v

set changes [open $eco_dir/13_eco_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $changes [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
close $changes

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
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $eco_dir/13_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $eco_dir/13_eco_hold.rpt
report_checks -path_delay min_max -through [get_pins u_regs.u_port.eco_revision_*/Y] -format full_clock_expanded \
  > $eco_dir/13_eco_paths.rpt
