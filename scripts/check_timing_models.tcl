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
  puts "timing model: $library, $pins pins"
  lappend pin_count $pins
}
if {![llength $pin_count]} {
  error "no timing model given"
}
if {[llength [lsort -unique $pin_count]] != 1} {
  error "the timing models differ in their pins: $pin_count"
}
