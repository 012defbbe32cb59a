# Share of each metal and via layer in the worst static drop of each rail

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(IR_DEF)
set power_file $::env(IR_POWER)
set macro_mw $::env(IR_MACRO_MW)
set report_file $::env(IR_REPORT)
set step [expr {[info exists ::env(IR_STEP)] ? $::env(IR_STEP) : 0.2}]
set work_dir [file dirname $report_file]
set_thread_count 4

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x34.lef
read_lef $platform_dir/lef/fakeregfile_32x46.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Sheet and cut resistances
# The kit gives resistance per um of a minimum-width wire and per via cut, in kohm, and nothing for
# M8 and M9. Those two take M7's sheet resistance, as the sign-off IR check does.
set sheet {}
set channel [open $platform_dir/setRC.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)} $line -> name kohm_per_um]} {
    set width [ord::dbu_to_microns [[$tech findLayer $name] getWidth]]
    dict set sheet $name [expr {1000.0 * $kohm_per_um * $width}]
  } elseif {[regexp {set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $line -> name kohm]} {
    dict set sheet $name [expr {1000.0 * $kohm}]
  }
}
close $channel
foreach name {M8 M9} {
  dict set sheet $name [dict get $sheet M7]
}
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
  if {![dict exists $sheet $name]} {
    error "the kit gives no resistance for $name"
  }
}

proc set_resistances {sheet} {
  dict for {name ohms} $sheet {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }
}

# Instance power at the workload's peak
# The sign-off power table has each instance's Liberty power in W; the macro figures in mW come on top.
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
# The table writes names without the DEF's escapes
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set channel [open $power_file]
gets $channel header
if {[lindex [split $header \t] end] ne "total_w"} {
  error "$power_file does not end its columns with total_w"
}
set total_w 0.0
set instances 0
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  set name [lindex $fields 0]
  set watts [lindex $fields end]
  if {[dict exists $macro_mw [lindex $fields 1]]} {
    set watts [expr {$watts + 1e-3 * [dict get $macro_mw [lindex $fields 1]]}]
  }
  if {![dict exists $by_name $name]} {
    error "$name of $power_file is not in $def_file"
  }
  set_pdnsim_inst_power -inst [[dict get $by_name $name] getName] -power $watts
  set total_w [expr {$total_w + $watts}]
  incr instances
}
close $channel
puts [format "ir_layers: %d instances, %.2f mW" $instances [expr {1000.0 * $total_w}]]

# Worst drop of one rail, and the drop at a given instance pin
proc solve {net_name file} {
  analyze_power_grid -net $net_name -voltage_file $file
  set channel [open $file]
  gets $channel
  set nominal [expr {$net_name eq "VDD" ? 0.7 : 0.0}]
  set drops {}
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    dict set drops "$inst/$terminal" [expr {abs($volts - $nominal)}]
  }
  close $channel
  return $drops
}

proc worst {drops} {
  set worst_key ""
  set worst_drop -1.0
  dict for {key drop} $drops {
    if {$drop > $worst_drop} {
      set worst_key $key
      set worst_drop $drop
    }
  }
  return [list $worst_key $worst_drop]
}

# Shares by perturbation
# The drop is a homogeneous function of degree one in the resistances, so the sum over layers of
# R dV/dR is the whole drop. Each layer's share is R dV/dR at the base case's worst pin, from a
# central difference with that layer's resistance one step above and below its value.
set report [open $report_file w]
puts $report "net\tlayer\tohms\tdrop_mv\tshare_pct\tat"
foreach net_name {VDD VSS} {
  set_resistances $sheet
  set base [solve $net_name $work_dir/$net_name.base.csv]
  lassign [worst $base] key base_drop
  puts $report [format "%s\tall\t-\t%.3f\t100.0\t%s" $net_name [expr {1000.0 * $base_drop}] $key]
  set summed 0.0
  dict for {name ohms} $sheet {
    set_resistances [dict replace $sheet $name [expr {$ohms * (1.0 + $step)}]]
    set raised [dict get [solve $net_name $work_dir/$net_name.$name.csv] $key]
    set_resistances [dict replace $sheet $name [expr {$ohms * (1.0 - $step)}]]
    set lowered [dict get [solve $net_name $work_dir/$net_name.$name.csv] $key]
    set share [expr {($raised - $lowered) / (2.0 * $step)}]
    set summed [expr {$summed + $share}]
    puts $report [format "%s\t%s\t%.4g\t%.3f\t%.1f\t%s" $net_name $name $ohms [expr {1000.0 * $share}] \
      [expr {100.0 * $share / $base_drop}] $key]
    flush $report
    file delete $work_dir/$net_name.$name.csv
  }
  puts $report [format "%s\tsum\t-\t%.3f\t%.1f\t%s" $net_name [expr {1000.0 * $summed}] \
    [expr {100.0 * $summed / $base_drop}] $key]
}
close $report
set_resistances $sheet
puts "ir_layers: wrote $report_file"
