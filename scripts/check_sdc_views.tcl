# Reads a flat SDC view back on the netlist and SPEF views at the slow corner

set sdc_file $::env(SDC)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
  }
}
read_liberty $lib_dir/fakeram7_256x34.lib
read_liberty $lib_dir/fakeregfile_32x46.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_verilog $::env(NETLIST)
link_design kalemie_sce
read_spef $::env(SPEF)
# The view, or the block's own constraints of the same mode when a figures file is to be written
if {[info exists ::env(MODE)]} {
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $::env(MODE)
}
read_sdc $sdc_file

# Every clock of the block, and nothing that check_setup objects to. The reset pins carry a bound and no
# input delay in func, and in shift OpenSTA leaves the registers behind clock gates untimed, so the
# inputs without delay and the unconstrained endpoints are compared with the block's own constraints
# instead.
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {$clocks ne {clk reg_clk}} {
  puts "FAIL: sdc view: $sdc_file defines the clocks {$clocks}"
  exit 1
}
with_output_to_variable findings {
  check_setup -verbose -no_output_delay -multiple_clock -loops -generated_clocks
}
if {[string trim $findings] ne ""} {
  puts $findings
  puts "FAIL: sdc view: check_setup objects to $sdc_file"
  exit 1
}

# Spare flops have their clock pins tied low, so they are the only registers allowed without a clock
with_output_to_variable findings { check_setup -verbose -no_clock }
set unclocked [lmap pin [regexp -all -inline -line {^  \S+$} $findings] { string trim $pin }]
set spare_pins [lsearch -all -inline -regexp $unclocked {^spare_[0-9]+_flop/CLK$}]
set other_pins [lsearch -all -inline -not -regexp $unclocked {^spare_[0-9]+_flop/CLK$}]
if {[llength $other_pins] > 0 || ([llength $unclocked] == 0 && [string trim $findings] ne "")} {
  puts $findings
  puts "FAIL: sdc view: registers without a clock under $sdc_file"
  exit 1
}
puts "sdc view: [llength $spare_pins] spare flop clock pins tied low, without a clock"

with_output_to_variable findings { check_setup -verbose -unconstrained_endpoints }
set unconstrained [llength [regexp -all -inline -line {^  \S+$} $findings]]
with_output_to_variable findings { check_setup -verbose -no_input_delay }
set no_delay [lsort [regexp -all -inline -line {^  \S+$} $findings]]

set figures [list $unconstrained [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [lmap port $no_delay { string trim $port }]]
if {[info exists ::env(MODE)]} {
  set output [open $::env(FIGURES) w]
  puts $output $figures
  close $output
  exit 0
}

# Against the figures of the block's own constraints
set input [open $::env(FIGURES)]
set expected [string trim [read $input]]
close $input
lassign $figures unconstrained setup hold no_delay
lassign $expected expected_unconstrained expected_setup expected_hold expected_no_delay
if {$unconstrained != $expected_unconstrained || abs($setup - $expected_setup) > 2.0 || abs($hold - $expected_hold) > 2.0} {
  puts "FAIL: sdc view: $sdc_file gives $unconstrained unconstrained endpoints and slacks $setup and $hold ps,\
    the block's constraints $expected_unconstrained, $expected_setup and $expected_hold ps"
  exit 1
}
if {$no_delay ne $expected_no_delay} {
  puts "FAIL: sdc view: $sdc_file leaves the inputs {$no_delay} without delay, the block's constraints {$expected_no_delay}"
  exit 1
}
puts [format "sdc view: %s, clocks %s, %d unconstrained endpoints, inputs without delay {%s},\
  worst setup %.1f ps, hold %.1f ps, as the block's constraints" [file tail $sdc_file] $clocks $unconstrained $no_delay $setup $hold]
