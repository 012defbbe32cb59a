# Power of the idle block at the typical corner, on the activity of a simulated idle window

set root_dir [file dirname [file dirname [file normalize [info script]]]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macro_lib_dir $root_dir/build/lib
if {[info exists ::env(MACRO_LIB_DIR)] && $::env(MACRO_LIB_DIR) ne ""} {
  set macro_lib_dir $::env(MACRO_LIB_DIR)
}
set sdc_file $root_dir/constraints/kalemie_sce.sdc
set report_file $::env(REPORT)
set minimum_share 0.95

proc finish {text} {
  puts "FAIL: idle power: $text"
  exit 1
}

# Inputs
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_$release
  }
}
lappend libraries $macro_lib_dir/fakeram7_256x34.lib $macro_lib_dir/fakeregfile_32x46.lib $macro_lib_dir/fakeregfile_64x64.lib
foreach file [concat $libraries [list $::env(NETLIST) $::env(SPEF) $::env(VCD) $sdc_file]] {
  if {![file readable $file] || [file size $file] == 0} {
    finish "no file $file"
  }
}

foreach file $libraries {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design kalemie_sce
read_spef $::env(SPEF)

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc_file

# The dump must span the whole window. The power tool takes each pin's activity over whatever time
# the file spans, so a dump cut short would still give a figure.
set input [open $::env(VCD)]
set head ""
while {![regexp {\$enddefinitions\s+\$end\s+#(\d+)\s} $head -> first_time] && ![eof $input]} {
  append head [read $input 4000000]
}
if {![regexp {\$timescale\s+(\d+)\s*(fs|ps|ns)\s+\$end} $head -> step unit] || ![info exists first_time]} {
  finish "$::env(VCD) has no time scale or no time stamp after its definitions"
}
seek $input [expr {max(0, [file size $::env(VCD)] - 65536)}]
set last_time [lindex [regexp -all -inline -line {^#(\d+)$} [read $input]] end]
close $input
set window_ps [expr {($last_time - $first_time) * $step * [dict get {fs 0.001 ps 1.0 ns 1000.0} $unit]}]
set expected_ps [expr {$::env(WINDOW_CYCLES) * [get_property [get_clocks clk] period]}]
puts [format "idle power: window of %.1f ns, %d clk cycles expected" [expr {$window_ps / 1000.0}] $::env(WINDOW_CYCLES)]
if {abs($window_ps - $expected_ps) > 0.01 * $expected_ps} {
  finish [format "%s spans %.1f ns, not the %.1f ns of %d clk cycles" $::env(VCD) [expr {$window_ps / 1000.0}] \
    [expr {$expected_ps / 1000.0}] $::env(WINDOW_CYCLES)]
}

read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)

# Share of the pins that the simulation annotated, as the power tool counts them: every pin of the
# ports and cells, without the cells' internal and supply pins
with_output_to_variable summary { report_activity_annotation }
with_output_to_variable listing { report_activity_annotation -report_unannotated }
if {![regexp -line {^vcd\s+(\d+)$} $summary -> annotated]} {
  set annotated 0
}
set unannotated [llength [regexp -all -inline -line {^ \S+$} $listing]]
set pin_count [expr {$annotated + $unannotated}]
set share [expr {$pin_count ? double($annotated) / $pin_count : 0.0}]
set annotation [format "annotated %d of %d pins (%.2f%%)" $annotated $pin_count [expr {100.0 * $share}]]
puts "idle power: $annotation"
if {$share < $minimum_share} {
  finish "$annotation from $::env(VCD), less than [expr {100.0 * $minimum_share}]%"
}

# The macros on their own
set macros [get_cells -filter "ref_name =~ fakeram7_256x34 || ref_name =~ fakeregfile_32x46 || ref_name =~ fakeregfile_64x64" *]
if {[llength $macros] != 14} {
  finish "found [llength $macros] macros in $::env(NETLIST), expected 14"
}

report_power -digits 4 > $report_file
report_power -digits 4 -instances $macros >> $report_file
set output [open $report_file a]
puts $output "\n$annotation"
puts $output "macro views from $macro_lib_dir"
close $output

set input [open $report_file]
puts [read $input]
close $input
