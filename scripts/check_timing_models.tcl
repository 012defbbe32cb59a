# Reads each timing model back and compares their pins

set pin_count {}
foreach file $::env(TIMING_MODELS) {
  read_liberty $file
  set library [file rootname [file tail $file]]
  set cell [get_lib_cells -quiet $library/kalemie_sce]
  if {[llength $cell] != 1} {
    error "$file has no cell kalemie_sce in a library $library"
  }
  set pins [llength [get_lib_pins $library/kalemie_sce/*]]

  # Scan outputs
  # The func models have no arc to scan_out, and the shift models one to every bit.
  set mode [expr {[string match kalemie_sce_shift_* $library] ? "shift" : "func"}]
  set scan_outputs [lsearch -all -inline -regexp [lmap pin [get_lib_pins $library/kalemie_sce/scan_out*] { get_name $pin }] \
                      {^scan_out\[\d+\]$}]
  set timed {}
  foreach arc_set [$cell timing_arc_sets] {
    set to [get_name [$arc_set to]]
    if {$to in $scan_outputs} {
      dict set timed $to 1
    }
  }
  set expected [expr {$mode eq "shift" ? [llength $scan_outputs] : 0}]
  if {[dict size $timed] != $expected} {
    error "$file is a $mode model with arcs to [dict size $timed] scan_out pins, expected $expected"
  }
  puts "timing model: $library, $mode, $pins pins, arcs to [dict size $timed] of [llength $scan_outputs] scan_out pins"
  lappend pin_count $pins
}
if {![llength $pin_count]} {
  error "no timing model given"
}
if {[llength [lsort -unique $pin_count]] != 1} {
  error "the timing models differ in their pins: $pin_count"
}
