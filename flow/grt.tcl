# Global routing and timing repair on the routes

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/m7_tracks.tcl
set_thread_count $thread_count
read_db $pnr_dir/9_cts.odb
set ::clock_tree_built 1
source $flow_dir/corners.tcl
set block [ord::get_db_block]

# Reserved M7 tracks
# The grid stage put one blockage along each reserved track. The router can only honour what is
# there, so a track without its blockage stops the flow.
set m7 [[$block getTech] findLayer M7]
set die [$block getDieArea]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
  lappend blocked [expr {([$box xMin] + [$box xMax]) / 2}]
}
set reserved [m7_reserved_tracks]
set open_tracks 0
foreach position $reserved {
  if {$position ni $blocked} {
    incr open_tracks
  }
}
puts "grt: [llength $reserved] reserved M7 tracks, [llength $blocked] blocked, $open_tracks open"
if {$open_tracks > 0} {
  error "$open_tracks reserved M7 tracks have no blockage"
}

# Routes
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -verbose -congestion_report_file $pnr_dir/10_grt_congestion.rpt

# Repair on the routes' parasitics
# The constraints are read again on these wires, because the port budgets' reference register is
# chosen as they are read. Without wires it came out 15 ps late against sign-off's.
estimate_parasitics -global_routing
read_constraints
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Hold is repaired to 10 ps, against 5 after the tree, because hold slack fell by up to 4 ps from
# these estimates to the extracted wires of sign-off.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $pnr_dir/10_grt_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_count 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $pnr_dir/10_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $pnr_dir/10_grt_hold.rpt

write_db $pnr_dir/10_grt.odb
