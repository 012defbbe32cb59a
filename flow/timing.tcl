# Slow-corner timing set-up shared by the placement stages

source $flow_dir/libraries.tcl
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
