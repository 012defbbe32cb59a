# gatesyn script: kalemie_sce at the slow corner (SS, 0.63 V, 100 C)
# Usage: gatesyn tools/synth.tcl OUT_DIR SOURCES..., from the repository root

set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
set top kalemie_sce
set SIGNOFF_MODE func

set_thread_count 4

# Libraries: three Vt flavours, the SRAM macros last
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
# The queue macro is the build's: QUEUE_MACRO from the Makefile, the 32x46 register file before release 3.0
set queue_macro fakeregfile_32x46
if {[info exists env(QUEUE_MACRO)]} {
    set queue_macro $env(QUEUE_MACRO)
}
read_liberty $lib_dir/fakeram7_256x34.lib
read_liberty $lib_dir/$queue_macro.lib

# The platform's bars, then every flop that has no scan twin. DFFASRHQNx1
# stays allowed because only the reset synchronizers use it, off the chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DHLx* DLLx* DFFHQx4_* DFFLQx4_*}

read_rtl -top $top {*}$sources

# The reset synchronizer is built on its own. Merged into the logic behind it,
# its test bypass would let the raw reset reach that logic in func too.
set_keep_hierarchy reset_sync

# Registers stay by name and polarity, so that sign-off and eqcheck pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/kalemie_sce.sdc

# The SDC counts port delays from the registers' clock edge. A zero latency
# makes gatesyn do the same instead of adding an estimated tree at the ports.
set_clock_latency 0 [get_clocks {clk reg_clk}]

# Instantiated clock gates stay, also those whose enable is constant
set_dont_touch [get_cells -hierarchical *u_icg]

# The reset bypass gate stays, so that the raw reset stops at it in func
set_dont_touch [get_cells -hierarchical *u_bypass_gate]

# Paths get 5% more late derate than the SDC gives layout: the margin that
# layout and repair eat, for about 1% of area
set_layout_estimate -figures {derate 0.05}

synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_check_types > $out_dir/electrical.txt
report_self_check > $out_dir/self_check.txt

# SLVT share of all cells
set cells [get_cells *]
set slvt 0
foreach cell $cells {
    if {[string match *_SL [get_property $cell ref_name]]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / max(1, [llength $cells])}]
set report [open $out_dir/vt_share.txt w]
puts $report [format "cells %d slvt %d share %.1f%%" [llength $cells] $slvt $share]
close $report
if {$share > 32.0} {
    error [format "SLVT share %.1f%% is over the limit of 32%%" $share]
}

write_netlist -flat $out_dir/$top.synth.v
