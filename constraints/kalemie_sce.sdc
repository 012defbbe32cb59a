# Kalemie-SCE constraints for the modes func and shift (ps, fF)

# Mode
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
    error "SIGNOFF_MODE is '$sdc_mode', expected func or shift"
}
set sdc_dir [file dirname [info script]]

source $sdc_dir/clocks.sdc
source $sdc_dir/test_modes.sdc

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM masters have typical Liberty only, so they get twice the derate. The queue's register file
# is the 32x46 or, in release 3.0, the 64x64.
set sram_masters [get_lib_cells {*/fakeram7_256x34 */fakeregfile_*}]
set_timing_derate -cell_delay -early 0.90 $sram_masters
set_timing_derate -cell_delay -late 1.10 $sram_masters

# Port delays count from the mean clock arrival at the registers, so the
# sign-off SDC procedures are read after the clocks, case analysis, loads and derates.
source /opt/signoff/sdc.tcl

source $sdc_dir/ports_core.sdc
source $sdc_dir/ports_register.sdc
source $sdc_dir/ports_test.sdc
source $sdc_dir/crossings.sdc
