# First global placement, ahead of scan stitching

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $pnr_dir/5_grid.odb
source $flow_dir/timing.tcl

# Channel ends
# In release 2.0 the placer filled the band ends of the pin channels, where every macro wire turns into
# the band, and global routing found them the tightest places (98 and 99% in runs d02 and d04). Soft
# blockages keep the first placement out of the last few microns of each channel, and go again
# afterwards, so that repair and legalization may still use the room.
set channel_blockages {}
if {$compact_layout} {
  set block [ord::get_db_block]
  set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  set depth [ord::microns_to_dbu $channel_end_depth]
  foreach strip {north south} {
    set edges {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {([$box yMin] > $middle) == ($strip eq "north")} {
        lappend edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
    set edges [lsort -integer -index 0 $edges]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
      set x1 [lindex $left 1]
      set x2 [lindex $right 0]
      if {$x2 - $x1 < [ord::microns_to_dbu [expr {$pin_channel / 2}]]} continue
      if {$strip eq "north"} {
        set y1 [expr {max([lindex $left 2], [lindex $right 2])}]
        set y2 [expr {$y1 + $depth}]
      } else {
        set y2 [expr {min([lindex $left 3], [lindex $right 3])}]
        set y1 [expr {$y2 - $depth}]
      }
      set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
      $blockage setSoft
      lappend channel_blockages $blockage
    }
  }
  puts "gplace: [llength $channel_blockages] soft blockages at the channels' band ends"
}

global_placement -timing_driven -density $place_density -random_seed $place_seed

foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

write_db $pnr_dir/6_gplace.odb
write_def $pnr_dir/6_gplace.def
