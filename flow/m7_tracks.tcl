# Reserved M7 tracks for the top's buses

# One track in m7_reserve_period, counted from the first M7 track of the die, is kept free of every
# shape of this block. The grid script places its M7 straps from this list and the router sees it as
# blockages, so both agree.
proc m7_track_positions {} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[$block getTech] findLayer M7]]
  if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1} {
    error "M7 needs exactly one vertical track pattern"
  }
  lassign [$grid getGridPatternX 0] origin count step
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    lappend positions [expr {$origin + $index * $step}]
  }
  return $positions
}

proc m7_reserved_tracks {} {
  set reserved {}
  set index 0
  foreach position [m7_track_positions] {
    if {$index % $::m7_reserve_period == $::m7_reserve_phase} {
      lappend reserved $position
    }
    incr index
  }
  return $reserved
}

proc m7_write_reserved {file} {
  set channel [open $file w]
  foreach position [m7_reserved_tracks] {
    puts $channel [format %.3f [ord::dbu_to_microns $position]]
  }
  close $channel
}

# One blockage of minimum wire width along each reserved track, over the whole die height
proc m7_block_reserved {} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer M7]
  set half [expr {[$layer getWidth] / 2}]
  set die [$block getDieArea]
  set made 0
  foreach position [m7_reserved_tracks] {
    odb::dbObstruction_create $block $layer [expr {$position - $half}] [$die yMin] [expr {$position + $half}] [$die yMax]
    incr made
  }
  return $made
}
