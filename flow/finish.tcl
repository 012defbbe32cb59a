# Fill, the final database and DEF, and timing on extracted parasitics

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $pnr_dir/11_drt.odb
set ::clock_tree_built 1
source $flow_dir/corners.tcl

# Fill
# Plain fillers of every threshold flavour, so that each gap takes the implant of its neighbours.
# Decap cells placed after routing can break spacing to the wires over them.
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
# They are written ahead of extraction, which drops the router's patches from the database.
write_db $pnr_dir/12_finish.odb
write_def $pnr_dir/kalemie_sce.final.def
set physical_masters [list $tap_master {*}$fillers]
write_verilog -remove_cells $physical_masters $pnr_dir/kalemie_sce.final.v

# Timing on the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/kalemie_sce.final.spef
read_spef $pnr_dir/kalemie_sce.final.spef

# Port budgets on the extracted wires
read_constraints

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_count 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $pnr_dir/12_finish_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $pnr_dir/12_finish_hold.rpt
file delete $pnr_dir/12_finish_scenes.rpt
foreach scene {ss ff shift_ss shift_ff} {
  report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1 >> $pnr_dir/12_finish_scenes.rpt
}
