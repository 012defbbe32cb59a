# Insertion delay, skew and slew of the clock trees at one corner and mode

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set_thread_count $thread_count

set corner [setting_from_env CLOCK_CORNER ss]
set mode $::env(SIGNOFF_MODE)
set report_file [setting_from_env CLOCK_REPORT $root_dir/build/checks/clock/${corner}_$mode.txt]
file mkdir [file dirname $report_file]
set pins_file [file rootname $report_file].pins
file delete $report_file $pins_file

# Libraries of this corner alone
# With several corners loaded, the timer mixes them on clock paths, so each corner has a session of its own.
set corner_tags {ss SS tt TT ff FF}
if {![dict exists $corner_tags $corner]} {
  error "CLOCK_CORNER is '$corner', expected one of [dict keys $corner_tags]"
}
set tag [dict get $corner_tags $corner]
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
  }
}
read_liberty $lib_dir/fakeram7_256x34.lib
read_liberty $lib_dir/$queue_macro.lib

# Finished layout
read_db [setting_from_env FINAL_DB $pnr_dir/12_finish.odb]
read_spef [setting_from_env FINAL_SPEF $pnr_dir/kalemie_sce.final.spef]
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $sdc_file

if {![info exists ::clock_transition_limit]} {
  error "the constraints set no clock transition limit (clock_transition_limit)"
}
set slew_limit $::clock_transition_limit

# Insertion delays are those of the tree itself, so the OCV derates come off
unset_timing_derate

# Every pin of a clock's tree, from its source ports to the clock pins of registers and macros
# The walk follows the netlist, not the timer, so a pin that the clock does not reach in the timer
# is still found and shows up with no arrival.
proc clock_tree {clock} {
  set tree {}
  set registers {}
  set macros {}
  set data_pins {}
  set drivers [get_property $clock sources]
  set seen_nets {}
  while {[llength $drivers]} {
    set next {}
    foreach driver $drivers {
      lappend tree $driver
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq "" || [dict exists $seen_nets [get_full_name $net]]} continue
      dict set seen_nets [get_full_name $net] 1
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [get_property $load instance]
        if {[get_property $inst is_memory]} {
          lappend macros $load
        } elseif {[get_property $load is_register_clock]} {
          lappend registers $load
        } elseif {[get_property $inst is_sequential] && ![get_property $inst is_clock_gate]} {
          lappend data_pins $load
        } else {
          lappend tree $load
          lappend next {*}[get_pins -of_objects $inst -filter "direction == output"]
        }
      }
    }
    set drivers $next
  }
  return [dict create tree $tree registers $registers macros $macros data_pins $data_pins]
}

proc pin_slew {pin} {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    return ""
  }
  return [expr {max($rise, $fall)}]
}

proc pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# Spread of arrivals as minimum, maximum and mean, or dashes for none
proc spread {arrivals} {
  if {![llength $arrivals]} {
    return "- - -"
  }
  set sorted [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  return [format "%.1f %.1f %.1f" [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $arrivals]}]]
}

# Report
set report [open $report_file w]
set pins [open $pins_file w]
puts $report "corner $corner"
puts $report "mode $mode"
puts $report "slew_limit [format %.1f $slew_limit]"

foreach clock [all_clocks] {
  set name [get_name $clock]
  set walk [clock_tree $clock]
  set arrivals {registers {} macros {}}
  set slews {}
  set unknown 0

  # Sinks
  foreach kind {registers macros} {
    foreach pin [dict get $walk $kind] {
      set arrival [pin_arrival $pin]
      set slew [pin_slew $pin]
      if {$arrival eq "" || $slew eq ""} {
        puts $report "unknown $name [get_full_name $pin]"
        incr unknown
        continue
      }
      dict lappend arrivals $kind $arrival
      lappend slews [list $slew [get_full_name $pin]]
      puts $pins "$name [string range $kind 0 end-1] [format "%.1f %.1f" $arrival $slew] [get_full_name $pin]"
    }
  }

  # Buffers, gates and muxes of the tree
  foreach pin [dict get $walk tree] {
    set slew [pin_slew $pin]
    if {$slew eq ""} {
      puts $report "unknown $name [get_full_name $pin]"
      incr unknown
      continue
    }
    lappend slews [list $slew [get_full_name $pin]]
    puts $pins "$name tree - [format %.1f $slew] [get_full_name $pin]"
  }

  set all_arrivals [concat [dict get $arrivals registers] [dict get $arrivals macros]]
  set skew 0.0
  if {[llength $all_arrivals]} {
    set sorted [lsort -real $all_arrivals]
    set skew [expr {[lindex $sorted end] - [lindex $sorted 0]}]
  }
  set worst [lindex [lsort -real -decreasing -index 0 $slews] 0]

  puts $report "clock $name"
  puts $report "registers [llength [dict get $walk registers]] [spread [dict get $arrivals registers]]"
  puts $report "macros [llength [dict get $walk macros]] [spread [dict get $arrivals macros]]"
  puts $report "skew [format %.1f $skew]"
  puts $report "tree_pins [llength [dict get $walk tree]]"
  puts $report "data_pins [llength [dict get $walk data_pins]]"
  foreach pin [dict get $walk data_pins] {
    puts $pins "$name data - - [get_full_name $pin]"
  }
  puts $report "unknown_pins $unknown"
  if {$worst ne ""} {
    puts $report "worst_slew [format %.1f [lindex $worst 0]] [lindex $worst 1]"
  } else {
    puts $report "worst_slew - -"
  }
  foreach entry $slews {
    lassign $entry slew pin_name
    if {$slew > $slew_limit} {
      puts $report "over [format %.1f $slew] $pin_name"
    }
  }
  puts $report "end $name"
}
close $report
close $pins
puts "clock tree: $corner $mode written to $report_file"
