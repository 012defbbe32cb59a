# First global placement, ahead of scan stitching

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $pnr_dir/5_grid.odb
source $flow_dir/timing.tcl

global_placement -timing_driven -density $place_density -random_seed $place_seed

write_db $pnr_dir/6_gplace.odb
write_def $pnr_dir/6_gplace.def
