# Port pins in the order of the data flow

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $pnr_dir/2_macros.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]

# Ports of each bus in bit order
proc ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${pattern}(\\\[(\\d+)\\\])?\$" $name -> - index]} {
      lappend found [list [expr {$index eq "" ? 0 : $index}] $name]
    }
  }
  if {![llength $found]} {
    error "no port matches $pattern"
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

proc port_list {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[ports $pattern]
  }
  return $names
}

# Pins along one edge on one layer, on that layer's tracks, from a start position in steps of pitch
proc place_row {names layer edge start pitch} {
  set position $start
  foreach name $names {
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $::die_right $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc on_track {position offset pitch} {
  return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

# Logic band between the macro strips
set band_bottom 0
set band_top [ord::dbu_to_microns [$die yMax]]
set middle [expr {$band_top / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set low [ord::dbu_to_microns [$box yMin]]
  set high [ord::dbu_to_microns [$box yMax]]
  if {$high < $middle && $high > $band_bottom} {
    set band_bottom $high
  }
  if {$low > $middle && $low < $band_top} {
    set band_top $low
  }
}
set band_middle [expr {($band_bottom + $band_top) / 2}]

# West edge, north to south: payload and candidates in the prefilter's order, then clock and reset
set west [port_list {s_axis_tvalid s_axis_tdata s_axis_tkeep s_axis_tlast s_axis_tuser s_axis_tready
  cand_valid cand_data cand_ready clk rst_n}]
set start [on_track [expr {$band_middle + $west_pin_pitch * ([llength $west] - 1) / 2}] 0.012 0.048]
place_row $west $edge_pin_layer_horizontal west $start [expr {-$west_pin_pitch}]

# East edge, north to south: results
set east [port_list {res_valid res_ready res_data}]
set start [on_track [expr {$band_middle + $east_pin_pitch * ([llength $east] - 1) / 2}] 0.012 0.048]
place_row $east $edge_pin_layer_horizontal east $start [expr {-$east_pin_pitch}]

# South edge, west to east: register port, then test and scan, in the widest gap of the south strip
set edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[ord::dbu_to_microns [$box yMax]] < $middle} {
    lappend edges [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
      [expr {[$inst getOrient] in {R0 MX}}]]
  }
}
set edges [lsort -real -index 0 $edges]
set gap_width 0
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set width [expr {[lindex $right 0] - [lindex $left 1]}]
  # With the queue in a channel of its own, the pins take the gap between two macro backs, east of
  # bank 7, even where the queue's channel is wider (release 3.1).
  if {$queue_own_channel && !([lindex $left 2] && ![lindex $right 2])} continue
  if {$width > $gap_width} {
    set gap_width $width
    set gap_middle [expr {([lindex $right 0] + [lindex $left 1]) / 2}]
  }
}
set south [port_list {reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata
  test_mode scan_en scan_in scan_out}]

# Release 2.0's gap is narrower, and a macro whose pin edge faces it keeps its pin channel free. The
# pins go in the rest at the widest pitch of whole M5 track pairs that fits.
set pitch $south_pin_pitch
if {$compact_layout} {
  set gap_left [expr {$gap_middle - $gap_width / 2}]
  set gap_right [expr {$gap_middle + $gap_width / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    set pins_west [expr {[$inst getOrient] in {R0 MX}}]
    if {abs($right - $gap_left) < 0.001 && !$pins_west} {
      set gap_left [expr {$gap_left + $pin_channel}]
    }
    if {abs($left - $gap_right) < 0.001 && $pins_west} {
      set gap_right [expr {$gap_right - $pin_channel}]
    }
  }
  set gap_width [expr {$gap_right - $gap_left}]
  set gap_middle [expr {($gap_left + $gap_right) / 2}]
  set pitch [expr {min($south_pin_pitch, floor($gap_width / [llength $south] / 0.096) * 0.096)}]
  puts [format "pins: south gap %.3f to %.3f um outside the pin channels, pitch %.3f um" $gap_left $gap_right $pitch]
}
if {$pitch * [llength $south] > $gap_width || $pitch <= 0} {
  error "south pins need [expr {$pitch * [llength $south]}] um, the gap is $gap_width um"
}
set start [on_track [expr {$gap_middle - $pitch * ([llength $south] - 1) / 2}] 0.012 0.048]
place_row $south $edge_pin_layer_vertical south $start $pitch

set placed [llength [concat $west $east $south]]
if {$placed != [llength [$block getBTerms]]} {
  error "placed $placed of [llength [$block getBTerms]] ports"
}
puts "pins: [llength $west] west, [llength $east] east, [llength $south] south"

write_db $pnr_dir/3_pins.odb
write_def $pnr_dir/3_pins.def
