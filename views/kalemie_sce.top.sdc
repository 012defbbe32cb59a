# Constraints that a top adds for every kalemie_sce instance, beside its own derates

# Mode of the top's run. A top that times scan shift on the shift models sets it to shift first.
if {![info exists ::kalemie_sce_mode]} {
  set ::kalemie_sce_mode func
}
if {$::kalemie_sce_mode ni {func shift}} {
  error "kalemie_sce_mode is '$::kalemie_sce_mode', expected func or shift"
}

# One core period of the grade in the slot. A top that takes the 1.2 GHz grade sets it to 833.3 first.
if {![info exists ::kalemie_sce_period]} {
  set ::kalemie_sce_period 888.9
}

# Release in the slot. A top that takes release 1.2 or 3.0 sets it to that number first.
if {![info exists ::kalemie_sce_release]} {
  set ::kalemie_sce_release 1.1
}

# On a first layout of release 1.2 the slow timing model read the clock to two outputs 2.3 ps early,
# against arcs of about 550 ps. The error follows slow edges inside the block, so release 1.2's
# outputs take 1% more late derate.
# In shift the reset pins reach the logic through the bypass of their synchronizers and through reset
# trees with edges of up to 136 ps. On the first layouts of release 3.1 the slow shift models read the
# paths from rst_n to outputs up to 3.7 ps early and the check at reg_rst_n up to 5.3 ps early, so in
# shift the delays and the checks of the instance take 1% more late derate.
# The slow timing model of release 3.0 reads s_axis_tready 2.4 ps early, against an arc of about
# 560 ps that leaves the core reset synchronizer through its inverter tree, and on a layout in a larger
# outline it read res_valid 2.2 ps early on a path of the same kind. Release 3.0's outputs therefore
# take 1% more late derate too.
set kalemie_sce_late_derate [expr {$::kalemie_sce_release in {1.2 3.0} || $::kalemie_sce_mode eq "shift" ? 1.06 : 1.05}]

foreach sce [get_cells -hierarchical -filter "ref_name == kalemie_sce" *] {
  set name [get_full_name $sce]

  # The timing model holds delays without OCV derate
  set_timing_derate -cell_delay -early 0.95 $sce
  set_timing_derate -cell_delay -late $kalemie_sce_late_derate $sce
  if {$::kalemie_sce_mode eq "shift"} {
    set_timing_derate -cell_check -late 1.01 $sce
  }

  # In shift the reset and scan pins are timed on the tester's clock like every other pin, and the
  # shift model carries their arcs with the clock tree. The bounds below belong to func alone.
  if {$::kalemie_sce_mode eq "func"} {
    # Reset pins reach their synchronizers within one core period, with no hold check
    set reset_pins [get_pins [list $name/rst_n $name/reg_rst_n]]
    set_max_delay -ignore_clock_latency $::kalemie_sce_period -to $reset_pins
    set_false_path -hold -to $reset_pins

    # Scan inputs are idle in func and bounded like a crossing
    set scan_pins [get_pins $name/scan_in*]
    set_max_delay -ignore_clock_latency $::kalemie_sce_period -to $scan_pins
    set_false_path -hold -to $scan_pins
  }
}
