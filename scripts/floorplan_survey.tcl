# Route guides of the first global route, for the floorplan survey

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set_thread_count $thread_count
set survey_dir [setting_from_env SURVEY_DIR $root_dir/build/survey]
file mkdir $survey_dir

read_db $pnr_dir/9_cts.odb
set ::clock_tree_built 1
source $flow_dir/corners.tcl
set block [ord::get_db_block]

# First route of the routing stage
# Same layers and capacity cut as the routing stage, without its repairs, so the guides show the
# demand that the placement itself puts on the layers.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -verbose -guide_file $survey_dir/route.guide \
  -congestion_report_file $survey_dir/congestion.rpt

# Gcell grid
set grid [$block getGCellGrid]
set channel [open $survey_dir/gcell_grid.txt w]
foreach {axis count_proc pattern_proc} {x getNumGridPatternsX getGridPatternX y getNumGridPatternsY getGridPatternY} {
  for {set index 0} {$index < [$grid $count_proc]} {incr index} {
    lassign [$grid $pattern_proc $index] origin count step
    puts $channel "$axis $origin $count $step"
  }
}
close $channel

# Placed layout beside the guides
write_def $survey_dir/routed_cts.def
puts "survey: guides and gcell grid in $survey_dir"
