# Die, core, rows and tracks sized from the synthesized netlist

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x34.lef
read_lef $platform_dir/lef/$queue_macro.lef
source $flow_dir/libraries.tcl

read_verilog $netlist_file
link_design $top_module

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The die is 1.6 times as tall as it is wide and the core is the die less the margin,
# so the die width solves (w - 2m)(1.6 w - 2m) = core area.
set utilization_target [expr {$compact_layout ? $compact_utilization : $target_utilization}]
set core_target [expr {($cell_area + $macro_area) / $utilization_target}]
set m $core_margin
set a $aspect_ratio
set die_width [expr {(2 * $m * (1 + $a) + sqrt(4 * $m * $m * (1 + $a) * (1 + $a) - 4 * $a * (4 * $m * $m - $core_target))) / (2 * $a)}]
set core_sites [expr {int(round(($die_width - 2 * $m) / $site_width))}]
set core_rows [expr {int(round(($a * ($core_sites * $site_width + 2 * $m) - 2 * $m) / $row_height))}]

# The outline is frozen with the RTL, so a netlist of release 1.0 that sizes to another one stops here.
# The 1.2 GHz grade and release 1.2 keep the outline whatever their netlists size to, so that they fit
# the same slot.
if {$eco_layout && ($core_sites != $frozen_core_sites || $core_rows != $frozen_core_rows)} {
  error "floorplan: the netlist sizes the core to $core_rows rows of $core_sites sites, not the frozen $frozen_core_rows of $frozen_core_sites"
}

# A compact release took the size of its own netlist at its first layout. Sites were rounded down and
# rows dropped until the start was at the target or above, so that the outline never came out larger
# than the target asked. The release keeps that outline, so that a later fix fits the same slot.
if {$compact_layout} {
  set sized_sites [expr {int(($die_width - 2 * $m) / $site_width)}]
  set sized_rows [expr {int(round(($a * ($sized_sites * $site_width + 2 * $m) - 2 * $m) / $row_height))}]
  while {$sized_sites * $site_width * $sized_rows * $row_height > $core_target} {
    incr sized_rows -1
  }
  lassign [set compact_core_[string map {. _} $release]] core_sites core_rows
  puts "floorplan: the netlist sizes the core to $sized_rows rows of $sized_sites sites, release $release keeps $core_rows of $core_sites"
} else {
  set core_sites $frozen_core_sites
  set core_rows $frozen_core_rows
}
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $m}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $m}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um (%d rows of %d sites)" \
  $die_width $die_height $core_width $core_height $core_rows $core_sites]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, utilization %.2f%%, aspect %.4f" \
  $cell_area $macro_area [expr {100 * $utilization}] [expr {$die_height / $die_width}]]

write_db $pnr_dir/1_floorplan.odb
write_def $pnr_dir/1_floorplan.def
