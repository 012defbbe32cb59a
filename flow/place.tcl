# Port buffers, electrical repair and legal placement

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $pnr_dir/7_scan_stitch.odb
source $flow_dir/timing.tcl

# Scan cells added since the grid
global_connect

buffer_ports

estimate_parasitics -placement
repair_design

# Spare groups and revision tie pairs
# They go on their grid before the first legal placement, so that the cells around them settle once.
# Their cells and tie nets are held from here on, apart from the flops, which the tree builder must
# be free to read.
set block [ord::get_db_block]
if {$place_spares} {
  source $flow_dir/spares.tcl
  set db [ord::get_db]
  set spare_insts {}
  set group 0
  foreach site [spare_group_sites $block] {
    lassign $site x y
    set low [odb::dbNet_create $block spare_${group}_low]
    foreach {kind master} $spare_cells {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$kind]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
      lappend spare_insts $inst
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {($kind eq "tie_low" && [$mterm getIoType] eq "OUTPUT")
            || ($kind ni {tie_low tie_high} && [$mterm getIoType] eq "INPUT")} {
          $iterm connect $low
        }
      }
    }
    $low setDoNotTouch 1
    incr group
  }
  set revision_spares 0
  foreach inst [$block getInsts] {
    set spare [revision_spare [$inst getName]]
    if {$spare eq {}} continue
    lassign $spare spare_name master
    lassign [$inst getLocation] x y
    set tie [odb::dbInst_create $block [$db findMaster $master] $spare_name]
    $tie setLocation [expr {$x + [[$tie getMaster] getWidth]}] $y
    $tie setPlacementStatus PLACED
    lappend spare_insts $tie
    incr revision_spares
  }
  foreach inst $spare_insts {
    if {![string match *_flop [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts "place: $group spare groups at a pitch of $spare_pitch um, $revision_spares revision ties of the other value"
}

detailed_placement
check_placement -verbose
global_connect

# scan_en tree
# The timing-driven placement buffers scan_en. Repair alone may not, because the functional mode holds
# the port constant, so a missing tree stops the flow here.
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
set scan_enable_loads [llength [$scan_enable getITerms]]
puts "place: scan_en port drives $scan_enable_loads pins"
if {$scan_enable_loads > 32} {
  error "scan_en drives $scan_enable_loads pins without a buffer tree"
}

# Electrical repair of the scan_en tree with the port free, since repair skips a constant net. Its
# buffers and inverters are then held, because the later repairs see the net as constant and sized
# them down: in release 1.2 an INVx1 ended up driving eleven inverters at 360 ps, over Liberty's
# 320 ps.
if {$repair_scan_enable} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  check_placement -verbose
  global_connect

  set tree_cells 0
  set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
        incr tree_cells
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set nets $next
  }
  puts "place: $tree_cells buffers and inverters of the scan_en tree held"
}
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $pnr_dir/8_place_setup.rpt

write_db $pnr_dir/8_place.odb
write_def $pnr_dir/8_place.def
write_verilog $pnr_dir/8_place.v
