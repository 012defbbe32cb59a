# Spare cell groups and the revision ties of the other value

# Groups stand on a square grid over the standard-cell area, each with the gates that a metal-only fix
# most often needs. Every input is tied low by the group's own TIELO, outputs stay open, and the
# group's TIEHI is there for inputs that a fix must tie high. The flop's clock is tied too, so the
# spares stay off the clock tree and the scan chains.
set spare_pitch 15.12

set spare_cells {
  tie_low TIELOx1_ASAP7_75t_R
  tie_high TIEHIx1_ASAP7_75t_R
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0 NOR2x1_ASAP7_75t_R
  nor2_1 NOR2x1_ASAP7_75t_R
  inv_0 INVx1_ASAP7_75t_R
  inv_1 INVx1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
}

# Lower-left corners of the groups, in database units
# A grid point over a macro moves sideways, by up to half a pitch, into the pin channel beside it,
# because the channels hold the buffers of the macro pins and need spares of their own.
proc spare_group_sites {block} {
  set db [ord::get_db]
  set core [$block getCoreArea]
  set pitch [ord::microns_to_dbu $::spare_pitch]
  set halo [ord::microns_to_dbu $::macro_halo]
  set site [ord::microns_to_dbu $::site_width]
  set row [ord::microns_to_dbu $::row_height]
  set group_width 0
  foreach {kind master} $::spare_cells {
    incr group_width [[$db findMaster $master] getWidth]
  }
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }

  set sites {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row * $row}]
    set last_x {}
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      set group_x {}
      for {set shift 0} {$shift <= $pitch / 2 && $group_x eq {}} {incr shift $site} {
        foreach candidate [list [expr {$x - $shift}] [expr {$x + $shift}]] {
          if {$group_x eq {} && [spare_group_fits $core $keepouts $group_width $row $candidate $y]} {
            set group_x $candidate
          }
        }
      }
      if {$group_x eq {} || ($last_x ne {} && $group_x - $last_x < $pitch / 2)} continue
      set last_x $group_x
      lappend sites [list $group_x $y]
    }
  }
  return $sites
}

proc spare_group_fits {core keepouts width height x y} {
  if {$x < [$core xMin] || $x + $width > [$core xMax] || $y + $height > [$core yMax]} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
      return 0
    }
  }
  return 1
}

# Tie of the other value for a revision bit's tie cell, as {name master}, or nothing for another cell
# One stands beside each revision tie, so that a later release changes a bit in metal alone.
proc revision_spare {name} {
  if {![regexp {g_revision\\?\[([0-9]+)\\?\]\.u_bit\.g_(high|low)\.u_tie$} $name -> bit value]} {
    return {}
  }
  set other [expr {$value eq "high" ? "low" : "high"}]
  set master [expr {$other eq "high" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
  return [list spare_revision_${bit}_$other $master]
}

# Pitch of release 2.0
# Its core is smaller than the frozen outline's, so the pitch shrinks with the core's side, and then
# a site at a time until the core holds as many groups as release 1.2's. The same logic then keeps the
# same share of spare area, and no cell is further from a group.
set frozen_spare_groups 78
if {$compact_layout} {
  set core [[ord::get_db_block] getCoreArea]
  set frozen_area [expr {$frozen_core_sites * $site_width * $frozen_core_rows * $row_height}]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set spare_pitch [expr {round($spare_pitch * sqrt($core_area / $frozen_area) / $site_width) * $site_width}]
  while {[llength [spare_group_sites [ord::get_db_block]]] < $frozen_spare_groups} {
    set spare_pitch [expr {round(($spare_pitch - $site_width) / $site_width) * $site_width}]
  }
}

# Pitch of release 3.1
# Its table adds a third to the cells in about the same core, so the pitch shrinks on, a site at a time,
# until the groups hold spare_share of the cell area. The share aims above release 3.0's 1.60% of the
# finished layout, because the clock tree and the hold repair add cells after this stage.
if {$spare_share > 0} {
  set db [ord::get_db]
  set group_area 0.0
  foreach {kind master} $spare_cells {
    set cell [$db findMaster $master]
    set group_area [expr {$group_area + [ord::dbu_to_microns [$cell getWidth]] * [ord::dbu_to_microns [$cell getHeight]]}]
  }
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  while {[llength [spare_group_sites [ord::get_db_block]]] * $group_area < $spare_share * $cell_area} {
    set spare_pitch [expr {round(($spare_pitch - $site_width) / $site_width) * $site_width}]
  }
}
