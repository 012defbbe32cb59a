# Constraints that a top adds in func for every kalemie_sce instance, beside its own derates

# One core period of the grade in the slot. A top that takes the 1.2 GHz grade sets it to 833.3 first.
if {![info exists ::kalemie_sce_period]} {
  set ::kalemie_sce_period 888.9
}

# Release in the slot. A top that takes release 1.2 sets it to 1.2 first.
if {![info exists ::kalemie_sce_release]} {
  set ::kalemie_sce_release 1.1
}

# On a first layout of release 1.2 the slow timing model read the clock to two outputs 2.3 ps early,
# against arcs of about 550 ps. The error follows slow edges inside the block, so release 1.2's
# outputs take 1% more late derate.
set kalemie_sce_late_derate [expr {$::kalemie_sce_release eq "1.2" ? 1.06 : 1.05}]

foreach sce [get_cells -hierarchical -filter "ref_name == kalemie_sce" *] {
  set name [get_full_name $sce]

  # The timing model holds delays without OCV derate
  set_timing_derate -cell_delay -early 0.95 $sce
  set_timing_derate -cell_delay -late $kalemie_sce_late_derate $sce

  # Reset pins reach their synchronizers within one core period, with no hold check
  set reset_pins [get_pins [list $name/rst_n $name/reg_rst_n]]
  set_max_delay -ignore_clock_latency $::kalemie_sce_period -to $reset_pins
  set_false_path -hold -to $reset_pins

  # Scan inputs are idle in func and bounded like a crossing
  set scan_pins [get_pins $name/scan_in*]
  set_max_delay -ignore_clock_latency $::kalemie_sce_period -to $scan_pins
  set_false_path -hold -to $scan_pins
}
