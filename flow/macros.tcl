# Macro strips, row cut-outs and well taps

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $pnr_dir/1_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Macros by master and name
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

foreach bank {0 1 2 3 4 5 6 7} {
  set macro(bank$bank) [find_macro fakeram7_256x34 "^u_payload_bank\\\[$bank\\\]\\.u_wrap\\.u_macro\$"]
}
foreach row {0 1 2 3} {
  set macro(content$row) [find_macro fakeram7_256x34 "^u_rule_content\\\[$row\\\]\\.u_wrap\\.u_macro\$"]
}
set macro(descriptor) [find_macro fakeram7_256x34 {^u_rule_desc\.u_macro$}]
set macro(queue) [find_macro $queue_macro {^u_cand_queue\.u_wrap\.u_macro$}]

set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != 14} {
  error "expected 14 macros, found $macro_count"
}

# Placement on the pin tracks
# Every macro pin is an M4 stub on one vertical edge. Each macro is moved by less than a pitch so that
# its clock pin, and with it every pin, lies on an M4 track in y and an M5 track in x in any
# orientation. The shift goes east in x and into the core in y, so abutted macros never overlap.
proc track_shift {position offset pitch direction} {
  set steps [expr {($position - $offset) / $pitch}]
  if {$direction > 0} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {$offset + $steps * $pitch - $position}]
}

proc place_on_tracks {inst x y orientation y_direction} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set clock_pin [lindex [lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} continue
    set iterm
  }] 0]
  set box [$clock_pin getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set dx [track_shift $pin_x 0.012 0.048 1]
  set dy [track_shift $pin_y 0.012 0.048 $y_direction]
  set x [expr {round(($x + $dx) * 1000) / 1000.0}]
  set y [expr {round(($y + $dy) * 1000) / 1000.0}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  return [expr {$x + [ord::dbu_to_microns [[$inst getBBox] getDX]]}]
}

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}
proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# North strip
# Banks 0-3 from the west edge, the descriptor after them, content macros 0 and 1 at the east edge.
# Pairs are mirrored so that their pin edges face one channel and their backs nearly touch.
set north_y [expr {$core_top - [macro_height $macro(bank0)]}]
set x $core_left
set x [place_on_tracks $macro(bank0) $x $north_y MY -1]
set x [place_on_tracks $macro(bank1) [expr {$x + $pin_channel}] $north_y R0 -1]
set x [place_on_tracks $macro(bank2) [expr {$x + $macro_back_gap}] $north_y MY -1]
set x [place_on_tracks $macro(bank3) [expr {$x + $pin_channel}] $north_y R0 -1]
set descriptor_end [place_on_tracks $macro(descriptor) [expr {$x + $pin_channel}] $north_y R0 -1]

# The content pair starts one M5 pitch further west than needed, because the track shift moves east.
# The descriptor's pins face west, so its back needs only the back gap to content 0's back. The
# frozen outline keeps a channel's width there.
set content_width [macro_width $macro(content0)]
set x [expr {$core_right - 2 * $content_width - $pin_channel - 0.048}]
set descriptor_room [expr {$compact_layout ? $macro_back_gap : $pin_channel}]
if {$x < $descriptor_end + $descriptor_room} {
  error "north strip does not fit: content starts at $x um, descriptor ends at $descriptor_end um"
}
set x [place_on_tracks $macro(content0) $x $north_y MY -1]
set x [place_on_tracks $macro(content1) [expr {$x + $pin_channel}] $north_y R0 -1]

# Release 2.0's north strip has room to spare behind the descriptor. It goes to the channel of banks 2
# and 3, the tightest place of the first compact layout (98% at its band end, run d02), by moving
# bank 3 and the descriptor east. Two track steps stay for the track shift.
if {$compact_layout} {
  set content_left [ord::dbu_to_microns [[$macro(content0) getBBox] xMin]]
  set spare [expr {$content_left - $descriptor_end - $macro_back_gap - 0.096}]
  # Release 3.1 gives part of it to the channel of content macros 0 and 1, the tightest place of
  # release 3.0's global route (91% at its band end, run q03), by moving content macro 0 west.
  set content_shift [expr {floor($spare * $content_channel_share / 0.048) * 0.048}]
  if {$content_shift > 0} {
    $macro(content0) setPlacementStatus PLACED
    place_on_tracks $macro(content0) [expr {$content_left - $content_shift}] $north_y MY -1
    set content_left [ord::dbu_to_microns [[$macro(content0) getBBox] xMin]]
    set spare [expr {$content_left - $descriptor_end - $macro_back_gap - 0.096}]
    puts [format "macros: channel of content macros 0 and 1 widened by %.3f um" $content_shift]
  }
  if {$spare > 0} {
    foreach name {descriptor bank3} {
      set left [ord::dbu_to_microns [[$macro($name) getBBox] xMin]]
      $macro($name) setPlacementStatus PLACED
      set end($name) [place_on_tracks $macro($name) [expr {$left + $spare}] $north_y R0 -1]
    }
    if {$end(descriptor) + $macro_back_gap > $content_left} {
      error "north strip does not fit: descriptor ends at $end(descriptor) um, content starts at $content_left um"
    }
    puts [format "macros: channel of banks 2 and 3 widened by %.3f um" $spare]
  }
}

# South strip
# Mirrored top to bottom against the north strip. The queue sits at the west end next to the candidate
# pins, and the gap between bank 7 and content row 2 takes the register and scan pins.
set south_y $core_bottom
set x $core_left
set content_left [expr {$core_right - 2 * $content_width - $pin_channel - 0.048}]

# The queue is lifted to the top of the strip, beside the half VSS bump at (0, 50). In the corner its
# VSS current came from bumps 45 um away and left 17 mV of drop at the macro.
set queue_y [expr {$south_y + [macro_height $macro(bank4)] - [macro_height $macro(queue)]}]
set x [place_on_tracks $macro(queue) $x $queue_y R180 -1]
if {$queue_own_channel} {
  # Release 3.0's queue is 2.28 um wider and the strip has no such room. The queue's channel becomes
  # its own and the banks pair up as in the north strip, so the pin gap needs no channel for bank 7.
  # The queue's channel takes what the gap leaves.
  set banks_width [expr {4 * [macro_width $macro(bank4)] + 2 * $pin_channel + $macro_back_gap + 0.192}]
  set queue_channel [expr {$content_left - $south_pin_gap - $banks_width - $x}]
  if {$queue_channel < $queue_pin_channel} {
    error [format "south strip does not fit: the queue's channel would be %.3f um" $queue_channel]
  }
  set x [place_on_tracks $macro(bank4) [expr {$x + $queue_channel}] $south_y R180 1]
  set x [place_on_tracks $macro(bank5) [expr {$x + $pin_channel}] $south_y MX 1]
  set x [place_on_tracks $macro(bank6) [expr {$x + $macro_back_gap}] $south_y R180 1]
  set x [place_on_tracks $macro(bank7) [expr {$x + $pin_channel}] $south_y MX 1]
  puts [format "macros: queue channel %.3f um, south pin gap %.3f um" $queue_channel [expr {$content_left - $x}]]
} else {
  set x [place_on_tracks $macro(bank4) [expr {$x + $pin_channel}] $south_y MX 1]
  set x [place_on_tracks $macro(bank5) [expr {$x + $macro_back_gap}] $south_y R180 1]
  set x [place_on_tracks $macro(bank6) [expr {$x + $pin_channel}] $south_y MX 1]
  place_on_tracks $macro(bank7) [expr {$x + $macro_back_gap}] $south_y R180 1
}

set x [place_on_tracks $macro(content2) $content_left $south_y R180 1]
set x [place_on_tracks $macro(content3) [expr {$x + $pin_channel}] $south_y MX 1]
if {$x > $core_right} {
  error "south strip runs past the core: $x um"
}

foreach name [lsort [array names macro]] {
  set box [$macro($name) getBBox]
  puts [format "macro %-11s %-40s %-5s (%.3f %.3f) (%.3f %.3f)" $name [$macro($name) getName] [$macro($name) getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Taps for short rows
# Row pieces beside the macros can come out of tapcell with no tap. Every site must lie within the tap
# distance of a tap in its own row, so the missing taps are added at the ends of such pieces.
set tap [[ord::get_db] findMaster $tap_master]
set tap_width [$tap getWidth]
set reach [ord::microns_to_dbu $tap_distance]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set centers {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach center [dict get $taps_by_row [$box yMin]] {
      if {$center >= [$box xMin] && $center <= [$box xMax]} {
        lappend centers $center
      }
    }
  }
  set centers [lsort -integer $centers]
  set places {}
  if {![llength $centers]} {
    lappend places [$box xMin]
    if {[$box xMax] - [$box xMin] > $reach} {
      lappend places [expr {[$box xMax] - $tap_width}]
    }
  } else {
    if {[lindex $centers 0] - [$box xMin] > $reach} {
      lappend places [$box xMin]
    }
    if {[$box xMax] - [lindex $centers end] > $reach} {
      lappend places [expr {[$box xMax] - $tap_width}]
    }
    foreach left [lrange $centers 0 end-1] right [lrange $centers 1 end] {
      if {$right - $left > 2 * $reach} {
        set middle [expr {($left + $right) / 2 - $tap_width / 2}]
        lappend places [expr {$middle - ($middle - [$box xMin]) % [$row getSpacing]}]
      }
    }
  }
  foreach place $places {
    set new [odb::dbInst_create $block $tap "TAP_SHORT_ROW_$added"]
    $new setOrient [$row getOrient]
    $new setLocation $place [$box yMin]
    $new setPlacementStatus LOCKED
    incr added
  }
}
puts "macros: $added taps added in short rows"

write_db $pnr_dir/2_macros.odb
write_def $pnr_dir/2_macros.def
