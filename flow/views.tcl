# Hand-off views of the finished block, one corner a session

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/m7_tracks.tcl
set_thread_count $thread_count

set corner [setting_from_env VIEWS_CORNER ss]
set views_dir [setting_from_env VIEWS_DIR $root_dir/build/views]
file mkdir $views_dir

# The model needs the run-time copy of the constraints, which leaves out the input drivers
if {[file normalize $sdc_file] eq [file normalize $root_dir/constraints/kalemie_sce.sdc]} {
  error "SDC must name the copy of the constraints without set_driving_cell"
}

# Libraries of this corner alone
# With two corners loaded, the fast model gets the slow corner's clock-to-output, which hides hold
# misses at the top. Each corner therefore has a session of its own.
set corner_tags {ss SS tt TT ff FF}
if {![dict exists $corner_tags $corner]} {
  error "VIEWS_CORNER is '$corner', expected one of [dict keys $corner_tags]"
}
set tag [dict get $corner_tags $corner]
set lib_dir $platform_dir/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
  }
}
# The SRAMs have a typical view only, which the constraints derate at every corner
lappend libraries $lib_dir/fakeram7_256x34.lib $lib_dir/fakeregfile_32x46.lib
foreach file $libraries {
  read_liberty $file
}

# Finished layout
read_db $pnr_dir/12_finish.odb
read_spef $pnr_dir/kalemie_sce.final.spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $sdc_file

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Timing model
write_timing_model -library_name kalemie_sce_$corner -cell_name kalemie_sce $views_dir/kalemie_sce_$corner.lib

# The abstract and the flat constraints are the same at every corner and come from the slow session
if {$corner eq "ss"} {
  # Flat constraints of both modes
  # The shift mode gets a scene of its own before its constraints are read, because the port delays
  # look up the clock arrivals in the scenes of their mode.
  write_sdc -no_timestamp $views_dir/kalemie_sce.func.sdc
  set_mode shift
  define_scene shift_ss -mode shift -liberty $libraries
  set ::SIGNOFF_MODE shift
  read_sdc -mode shift $sdc_file
  write_sdc -mode shift -no_timestamp $views_dir/kalemie_sce.shift.sdc

  # Supply pins at the bumps only
  # pdngen also pins each strap where it meets the die edge. These edge pins are dropped in this
  # session, because the bumps are the only feed points and the abstract must offer the pads alone.
  set block [ord::get_db_block]
  set pad_height [ord::microns_to_dbu [expr {$bump_pad / 2}]]
  foreach net_name {VDD VSS} {
    set pads 0
    foreach bpin [[$block findBTerm $net_name] getBPins] {
      set under_pad 1
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9" || [$box getDY] < $pad_height} {
          set under_pad 0
        }
      }
      if {$under_pad} {
        incr pads
      } else {
        odb::dbBPin_destroy $bpin
      }
    }
    if {!$pads} {
      error "$net_name has no pin under a bump pad"
    }
    puts "views: $pads $net_name pins under bump pads"
  }

  # Abstract
  set abstract_file $views_dir/kalemie_sce.lef
  set closed_file $views_dir/kalemie_sce.closed.lef
  write_abstract_lef -bloat_occupied_layers $closed_file

  # Reserved M7 tracks open
  # The abstract closes every layer in use over the whole die. Its M7 obstruction is redrawn as strips
  # between the reserved tracks, each at minimum spacing from a minimum-width wire on the track. The
  # strips carry the minimum width for spacing, which every M7 wire of the block has, because at
  # 0.096 um the spacing table would take them as wide metal needing 0.072 um.
  set m7 [[$block getTech] findLayer M7]
  set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
  set die [$block getDieArea]
  set strips {}
  set left [$die xMin]
  foreach track [m7_reserved_tracks] {
    if {$track - $clearance > $left} {
      lappend strips [list $left [expr {$track - $clearance}]]
    }
    set left [expr {$track + $clearance}]
  }
  if {$left < [$die xMax]} {
    lappend strips [list $left [$die xMax]]
  }

  set bottom [ord::dbu_to_microns [$die yMin]]
  set top [ord::dbu_to_microns [$die yMax]]
  set input [open $closed_file]
  set output [open $abstract_file w]
  set in_obs 0
  set in_m7 0
  set redrawn 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {[regexp {^\s*END\M} $line]} {
      set in_obs 0
      set in_m7 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} {
      set in_m7 [expr {$layer_name eq "M7"}]
      if {$in_m7} {
        puts $output "    LAYER M7 DESIGNRULEWIDTH [ord::dbu_to_microns [$m7 getWidth]] ;"
        foreach strip $strips {
          lassign $strip x1 x2
          puts $output "     RECT  [ord::dbu_to_microns $x1] $bottom [ord::dbu_to_microns $x2] $top ;"
        }
        incr redrawn
        continue
      }
    } elseif {$in_m7} {
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $closed_file
  if {$redrawn != 1} {
    error "expected one M7 obstruction in the abstract, found $redrawn"
  }
  puts "views: M7 obstruction redrawn as [llength $strips] strips around [llength [m7_reserved_tracks]] reserved tracks"
}
