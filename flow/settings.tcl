# Physical design settings of kalemie_sce, by stage of the flow

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set pnr_dir [setting_from_env PNR_DIR $root_dir/build/pnr]
set netlist_file [setting_from_env NETLIST $root_dir/build/synth/kalemie_sce.synth.v]
set sdc_file [setting_from_env SDC $root_dir/constraints/kalemie_sce.sdc]
set top_module kalemie_sce

# Speed grade, read from the same variable as the constraints: 1125 for releases 1.0 to 3.1, 1200
# for the 1.2 GHz grade of release 1.1
set grade [setting_from_env GRADE 1125]
if {$grade ni {1125 1200}} {
  error "GRADE is '$grade', expected 1125 or 1200"
}

# Release: 1.1 for releases 1.0 and 1.1 and the grade, 1.2 for the power release of the 1.125 GHz block,
# 2.0 for its compact layout, 3.0 for the compact layout with the 64-entry queue, 3.1 for that with the
# 128-entry packet table as well
set release [setting_from_env RELEASE 1.1]
if {"$grade $release" ni {{1125 1.1} {1200 1.1} {1125 1.2} {1125 2.0} {1125 3.0} {1125 3.1}}} {
  error "GRADE $grade with RELEASE $release is not a build of this block"
}

# Releases 1.0 and 1.1 share one layout, on which 1.1 is an ECO. The others are laid out afresh, and
# releases 2.0, 3.0 and 3.1 in outlines of their own.
set eco_layout [expr {$grade eq "1125" && $release eq "1.1"}]
set compact_layout [expr {$release in {2.0 3.0 3.1}}]

# Queue macro: releases 3.0 and 3.1 have the 64-entry register file
set queue_macro [expr {$release in {3.0 3.1} ? "fakeregfile_64x64" : "fakeregfile_32x46"}]

# Runs repeat exactly only at a fixed thread count
set thread_count [setting_from_env PNR_THREADS 4]

# Kit
set site_name asap7sc7p5t
set vt_tags {R L SL}
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Floorplan
set target_utilization 0.52
# Releases 2.0, 3.0 and 3.1 sized their own outlines for this starting utilization, rounded down to
# whole sites and rows, and keep the cores of their first layouts in sites and rows
set compact_utilization 0.60
set compact_core_2_0 {1868 607}
set compact_core_3_0 {1881 611}
set compact_core_3_1 {2031 660}
set aspect_ratio 1.6
set core_margin 2.16
# Core of the outline frozen with the RTL, as the floorplan stage sizes it for the frozen netlist
set frozen_core_sites 2047
set frozen_core_rows 665
set row_height 0.27
set site_width 0.054

# Macros
set macro_halo 1.08
set pin_channel 7.56
# Backs of paired macros stand apart by more than the 0.072 um wide-metal spacing of M4, which their
# full-size obstructions and M4 supply pins would break if abutted.
set macro_back_gap 0.192
# Release 3.0 gives the queue a pin channel of its own, at least wide enough for a spare group between
# the halos, and keeps this much of the south strip for the 99 register and scan pins at 0.096 um,
# whose M5 wires may pass close to the macro backs because the macros block only M1 to M4
set queue_own_channel [expr {$release in {3.0 3.1}}]
set queue_pin_channel 6.9
set south_pin_gap 9.6
# Share of the north strip's spare width that release 3.1 gives to the channel of content macros 0 and 1
set content_channel_share [expr {$release eq "3.1" ? 0.5 : 0.0}]
set tap_distance 25.0

# Pins
set west_pin_pitch 0.288
set east_pin_pitch 0.288
set south_pin_pitch 0.144
set edge_pin_layer_horizontal M4
set edge_pin_layer_vertical M5

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Reserved M7 tracks for the top's buses
set m7_reserve_period 3
set m7_reserve_phase 0

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.300
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m7_pitch_tracks 84
# M8 and M9 straps stay under 0.5 um, below which 0.06 um spacing is legal, so each layer is 89% metal
# and every 16 um bump pad covers about 15 straps of its own net.
set m8_width 0.48
set m8_spacing 0.06
set m8_pitch 1.08
set m9_width 0.48
set m9_spacing 0.06
set m9_pitch 1.08
set macro_m5_width 0.12
set macro_m5_pitch 2.16
set queue_m5_pitch 1.08
set queue_m5_offset 0.3
set queue_m6_pitch 2.16
set queue_m6_offset 0.3
set queue_m7_pitch_tracks 6

# Bumps
set bump_pitch 50.0
set bump_pad 16.0

# Scan
set scan_chains 8
set lockup_master DLLx1_ASAP7_75t_R
set scan_port_buffer BUFx2_ASAP7_75t_R
set reset_sync_patterns {u_core_reset.* u_regs_reset.*}
set scan_band 2.16

# Placement
set place_density 0.60
set place_seed 1
# Releases 2.0 and 3.0 keep their first placement out of this much of each pin channel's band end
set channel_end_depth 6.0
# Release 1.1 added its spare groups and revision tie pairs by ECO, and fresh layouts place them
# themselves
set place_spares [expr {!$eco_layout}]
# Release 3.1 sets its spare pitch by this share of the cell area at placement
set spare_share [expr {$release eq "3.1" ? 0.0165 : 0}]
# Release 1.2 repairs the scan_en tree with the port free. The trees of the older layouts met the
# limits and are left as they were built.
set repair_scan_enable [expr {$release in {1.2 2.0 3.0 3.1}}]

# Clock tree
# Leaves aim at 37.5 ps. Without an aim the tree builder takes about 80% of the clock transition limit,
# which left the leaves at 56 ps at SS and little room for the levels above them.
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers BUFx12_ASAP7_75t_SL
set clock_max_slew 37.5
# Release 1.2 lets the tree builder size its buffers by load and aims its leaves at 45 ps, because
# BUFx12 leaves drove about 13 registers each and their internal power was 40% of the tree's.
if {$release in {1.2 2.0 3.0 3.1}} {
  set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
  set clock_max_slew 45
}

# Releases 2.0, 3.0 and 3.1 leave the macro clock pins to the tree builder
set macro_clocks_on_tree [expr {$release in {2.0 3.0 3.1}}]

# Timing mode of the constraints
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
