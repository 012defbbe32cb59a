# Power grid from M1 rails to the M8 and M9 mesh under the bumps

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/m7_tracks.tcl
set_thread_count $thread_count
read_db $pnr_dir/4_scan_swap.odb

set block [ord::get_db_block]
set tech [$block getTech]
set core [$block getCoreArea]
set die [$block getDieArea]

m7_write_reserved $pnr_dir/m7_reserved.txt

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

# M7 straps of minimum width on the two free tracks after a reserved one
# VDD takes the first of the two and VSS the second, so the pair never touches a reserved track, and
# the pitch is a whole number of reservation periods. The offset counts to the centre of the first strap.
set m7 [$tech findLayer M7]
set m7_step [lindex [[$block findTrackGrid $m7] getGridPatternX 0] 2]
set m7_width [ord::dbu_to_microns [$m7 getWidth]]
set first_free ""
foreach position [m7_reserved_tracks] {
  if {$position - $m7_step > [$core xMin]} {
    set first_free [expr {$position + $m7_step}]
    break
  }
}
if {$m7_pitch_tracks % $m7_reserve_period != 0} {
  error "the M7 strap pitch must be a multiple of the reservation period"
}
set m7_offset [ord::dbu_to_microns [expr {$first_free - [$core xMin]}]]
set m7_pitch [ord::dbu_to_microns [expr {$m7_pitch_tracks * $m7_step}]]
set m7_spacing [expr {[ord::dbu_to_microns $m7_step] - $m7_width}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset \
  -starts_with POWER

add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -extend_to_boundary

# Connections
# V6 cuts at 0.078 um keep the deck's via spacing, which pdngen's default pitch breaks. V8 arrays
# at 0.114 um do the same for the M8 to M9 vias.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro straps
# The macros' supply pins run across their full width on M4 and are strapped by M5 over each macro.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Queue macro straps
# The queue gets a denser grid: M5 at half the pitch, its own M6 straps, and minimum-width M7 straps
# on the free track pairs over it, counted from the macro's edge. It was sized when sign-off counted
# 7.2 mW for the queue, and it stays at the specification's 1.0 mW because the tracks it takes over
# the macro are not short.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $queue_macro} {
    set queue_box [$inst getBBox]
  }
}
set queue_left [$queue_box xMin]
foreach position [m7_reserved_tracks] {
  if {$position > $queue_left} {
    set queue_m7_offset [ord::dbu_to_microns [expr {$position + $m7_step - $queue_left}]]
    break
  }
}
set queue_m7_pitch [ord::dbu_to_microns [expr {$queue_m7_pitch_tracks * $m7_step}]]

define_pdn_grid -name queue -macro -cells $queue_macro -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid queue -layer M5 -width $macro_m5_width -pitch $queue_m5_pitch -offset $queue_m5_offset
add_pdn_stripe -grid queue -layer M6 -width $m6_width -pitch $queue_m6_pitch -offset $queue_m6_offset
add_pdn_stripe -grid queue -layer M7 -width $m7_width -spacing $m7_spacing -pitch $queue_m7_pitch \
  -offset $queue_m7_offset -starts_with POWER
add_pdn_connect -grid queue -layers {M4 M5}
add_pdn_connect -grid queue -layers {M5 M6}
add_pdn_connect -grid queue -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid queue -layers {M7 M8}

pdngen

# Core M7 strap ends at the queue
# pdngen cuts the core M7 straps at the queue grid's halo. Where a cut falls inside an M8 strap, it
# squeezes a V7 array into what is left of the crossing and ends the M7 strap at the array's edge,
# which leaves less than the 11 nm of M7 end enclosure that V7 needs (V7.M7.EN.1). Such ends are
# lengthened by one M7 width.
set end_enclosure [ord::microns_to_dbu 0.011]
set reach [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]
set near_left [expr {[$queue_box xMin] - $reach}]
set near_right [expr {[$queue_box xMax] + $reach}]
set near_bottom [expr {[$queue_box yMin] - $reach}]
set near_top [expr {[$queue_box yMax] + $reach}]
set lengthened 0
foreach net_name {VDD VSS} {
  set cuts {}
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] < $near_left || [$box xMin] > $near_right} continue
      if {[$box isVia]} {
        foreach cut [$box getViaBoxes] {
          if {[[$cut getTechLayer] getName] eq "V7"} {
            lappend cuts [list [$cut xMin] [$cut yMin] [$cut xMax] [$cut yMax]]
          }
        }
      } elseif {[$box getTechLayer] eq $m7} {
        lappend straps [list $swire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach strap $straps {
    lassign $strap swire x1 y1 x2 y2
    set short_bottom 0
    set short_top 0
    foreach cut $cuts {
      lassign $cut cut_x1 cut_y1 cut_x2 cut_y2
      if {$cut_x1 < $x1 || $cut_x2 > $x2 || $cut_y1 < $y1 || $cut_y2 > $y2} continue
      if {$cut_y1 - $y1 < $end_enclosure && $y1 > $near_bottom && $y1 < $near_top} {
        set short_bottom 1
      }
      if {$y2 - $cut_y2 < $end_enclosure && $y2 > $near_bottom && $y2 < $near_top} {
        set short_top 1
      }
    }
    if {$short_bottom} {
      odb::dbSBox_create $swire $m7 $x1 [expr {$y1 - [$m7 getWidth]}] $x2 $y1 STRIPE
      incr lengthened
    }
    if {$short_top} {
      odb::dbSBox_create $swire $m7 $x1 $y2 $x2 [expr {$y2 + [$m7 getWidth]}] STRIPE
      incr lengthened
    }
  }
}
puts "grid: $lengthened M7 strap ends lengthened at the queue"

# Reserved M7 tracks
# The blockages come after the grid because pdngen drops any strap next to a blockage, even at legal
# spacing. The straps are on free tracks by construction.
puts "grid: [m7_block_reserved] M7 tracks reserved"

# Bumps
# VDD and VSS bumps alternate on a square array from the die's lower-left corner, VDD at (0, 0). Each
# pad is clipped to the die, and its own net's M9 straps under it become the block's supply pins. The
# feed points for the IR analysis are where those straps cross the same net's M8 straps.
proc straps {net_name layer_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

set die_left [$die xMin]
set die_bottom [$die yMin]
set die_right [$die xMax]
set die_top [$die yMax]
set pitch [ord::microns_to_dbu $bump_pitch]
set half [ord::microns_to_dbu [expr {$bump_pad / 2}]]
set m9 [$tech findLayer M9]
foreach net_name {VDD VSS} {
  set m9_straps($net_name) [straps $net_name M9]
  set m8_rows($net_name) [lsort -integer -unique [lmap box [straps $net_name M8] {
    expr {([lindex $box 1] + [lindex $box 3]) / 2}
  }]]
  set feed($net_name) {}
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net_name] $net_name]
  }
  # pdngen makes a pin wherever an M8 or M9 strap meets the die edge. Those pins would feed the grid
  # all along the edges, so they are dropped and the bump pads stay the only feed points.
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  set supply_pin($net_name) $bterm
}

set bumps 0
for {set column 0} {$column * $pitch - $half < $die_right} {incr column} {
  for {set row 0} {$row * $pitch - $half < $die_top} {incr row} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set pad_left [expr {max($die_left, $column * $pitch - $half)}]
    set pad_right [expr {min($die_right, $column * $pitch + $half)}]
    set pad_bottom [expr {max($die_bottom, $row * $pitch - $half)}]
    set pad_top [expr {min($die_top, $row * $pitch + $half)}]
    set bpin [odb::dbBPin_create $supply_pin($net_name)]
    set covered 0
    foreach strap $m9_straps($net_name) {
      lassign $strap x1 y1 x2 y2
      if {$x1 < $pad_left || $x2 > $pad_right} continue
      odb::dbBox_create $bpin $m9 $x1 $pad_bottom $x2 $pad_top
      incr covered
      foreach y $m8_rows($net_name) {
        if {$y >= $pad_bottom && $y <= $pad_top} {
          lappend feed($net_name) [list [expr {($x1 + $x2) / 2}] $y]
        }
      }
    }
    if {$covered == 0} {
      error "the $net_name bump at column $column, row $row covers no $net_name strap"
    }
    $bpin setPlacementStatus FIRM
    incr bumps
  }
}

set channel [open $pnr_dir/power_sources.toml w]
foreach net_name {VDD VSS} {
  puts $channel "sources.$net_name = \["
  foreach point $feed($net_name) {
    puts $channel [format {  ["M9", %.3f, %.3f],} [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]
  }
  puts $channel "\]"
}
close $channel
puts "grid: $bumps bumps, [llength $feed(VDD)] VDD and [llength $feed(VSS)] VSS feed points"

write_db $pnr_dir/5_grid.odb
write_def $pnr_dir/5_grid.def
