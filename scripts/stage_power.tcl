# Power estimate of a placed or clock-tree stage, at the typical corner, on the workload's activity
# STAGE_DB: the stage's database. ACTIVITY: the activity that the sign-off command's power run
# wrote for the same stage's netlist. REPORT: the output file.

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set_thread_count $thread_count

# Typical libraries
# The macros' typical views from make macro-libs carry no power of their own, so the figure below is
# the logic's share, and the specification's macro power is added on top of it.
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_$release
  }
}
read_liberty $root_dir/build/lib/fakeram7_256x34.lib
read_liberty $root_dir/build/lib/$queue_macro.lib

read_db $::env(STAGE_DB)
set ::SIGNOFF_MODE func
read_sdc $sdc_file
set ::clock_tree_built [string match *cts* $::env(STAGE_DB)]

# Wires from placement, the clock as M5 as in the tree stage
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Activity of every pin that the workload run saw
if {![file readable $::env(ACTIVITY)]} {
  error "stage power: no activity file $::env(ACTIVITY)"
}
# The file sets one array entry a pin or port, with transitions a second and the duty. Activity is
# given here as transitions a core clock period.
namespace eval ::so {}
if {[catch {source $::env(ACTIVITY)} message] && ![array exists ::so::activity]} {
  error "stage power: can't read $::env(ACTIVITY): $message"
}
set period_s [expr {[get_property [get_clocks clk] period] * 1e-12}]
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) density duty
    set_power_activity -pins $pin -activity [expr {$density * $period_s}] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists ::so::activity($name)] && [get_property $port direction] eq "input"} {
    lassign $::so::activity($name) density duty
    set_power_activity -input_ports $port -activity [expr {$density * $period_s}] -duty $duty
    incr annotated
  }
}
puts "stage power: $annotated of [array size ::so::activity] activity entries found in the stage's netlist"

# Power by group, with the specification's figure for each macro on top of its pins' power
set macro_mw {fakeram7_256x34 1.5 fakeregfile_32x46 1.0 fakeregfile_64x64 3.2}
set groups {cells 0.0 clock_tree 0.0 clock_gates 0.0 registers 0.0 macros 0.0}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set mw [expr {1e3 * [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  dict set groups cells [expr {[dict get $groups cells] + $mw}]
  if {[dict exists $macro_mw $cell]} {
    dict set groups macros [expr {[dict get $groups macros] + [dict get $macro_mw $cell]}]
  } elseif {[string match ICG* $cell]} {
    dict set groups clock_gates [expr {[dict get $groups clock_gates] + $mw}]
  } elseif {[string match clkbuf* [get_full_name $inst]] || [string match clkload* [get_full_name $inst]]} {
    dict set groups clock_tree [expr {[dict get $groups clock_tree] + $mw}]
  } elseif {[string match *DF* $cell]} {
    dict set groups registers [expr {[dict get $groups registers] + $mw}]
  }
}
set unannotated 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "output" && [lindex [get_property $pin activity] 2] ne "user"} {
    incr unannotated
  }
}

set report [open $::env(REPORT) w]
puts $report "stage [file tail $::env(STAGE_DB)]"
puts $report [format "power_mw %.3f" [expr {[dict get $groups cells] + [dict get $groups macros]}]]
puts $report [format "cells_mw %.3f" [dict get $groups cells]]
foreach group {clock_tree clock_gates registers macros} {
  puts $report [format "%s_mw %.3f" $group [dict get $groups $group]]
}
puts $report "activity_entries_found $annotated of [array size ::so::activity]"
puts $report "outputs_without_activity $unannotated"
close $report
report_power
