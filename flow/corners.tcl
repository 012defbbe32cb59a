# Slow and fast corners in the modes func and shift, shared by the stages from the clock tree on

set lib_dir $platform_dir/lib/NLDM

# Libraries
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  set corner_libraries($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend corner_libraries($corner) $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$version
    }
  }
  # The macros have a typical view only, which the SDC derates at both corners
  lappend corner_libraries($corner) $lib_dir/fakeram7_256x34.lib $lib_dir/$queue_macro.lib
  foreach file $corner_libraries($corner) {
    read_liberty -corner $corner $file
  }
}

# Modes
# The first mode takes over the scenes of the corners. The second gets its own scenes before any SDC
# is read, because the port budgets look up clock arrivals in the scenes of their mode.
set_mode func
set_mode shift
foreach corner {ss ff} {
  define_scene shift_$corner -mode shift -liberty $corner_libraries($corner)
}

# The SDC picks its mode from ::SIGNOFF_MODE
proc read_constraints {} {
  foreach mode {func shift} {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $::sdc_file
  }
  set ::SIGNOFF_MODE func
  set_mode func
}

read_constraints

# Wires and cells
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
