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
