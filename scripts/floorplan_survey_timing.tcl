# Arbiter to payload bank paths of the finished layout at the slow corner

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set_thread_count $thread_count
set survey_dir [setting_from_env SURVEY_DIR $root_dir/build/survey]
file mkdir $survey_dir

# Slow corner alone
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
  }
}
read_liberty $lib_dir/fakeram7_256x34.lib
read_liberty $lib_dir/$queue_macro.lib

# Finished layout, or the routed one with wire estimates while the layout is not finished
set final_db [setting_from_env FINAL_DB $pnr_dir/12_finish.odb]
set final_spef [setting_from_env FINAL_SPEF $pnr_dir/kalemie_sce.final.spef]
if {[file exists $final_db] && [file exists $final_spef]} {
  read_db $final_db
  read_spef $final_spef
  set parasitics "extracted ([file tail $final_spef])"
} else {
  read_db $pnr_dir/10_grt.odb
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -global_routing
  set parasitics "global route estimates (10_grt.odb)"
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $sdc_file

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc manhattan {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Worst path from each arbiter register into each bank
# Net arcs run from a driver pin to a load pin, and their delays make the wire share. The cell delays
# keep the effect of wire load on the drivers. Hops add the distances between successive pins.
set header [format "%-4s %-42s %-14s %7s %7s %7s %6s %7s %7s %5s" \
  bank register end slack data wire share direct hops cells]
set report [open $survey_dir/arbiter_paths.txt w]
puts $report "# setup at ss, func mode, $parasitics; delays in ps, lengths in um"
puts $report $header
set worst {}
for {set bank 0} {$bank < 8} {incr bank} {
  set macro "u_payload_bank\\\[$bank\\\].u_wrap.u_macro"
  set ends [get_pins -quiet [list $macro/addr_in* $macro/ce_in $macro/we_in]]
  set registers [get_fanin -to $ends -startpoints_only -only_cells]
  foreach register $registers {
    set name [get_full_name $register]
    if {![string match u_bank_arbiter.* $name]} continue
    set path [lindex [find_timing_paths -from $register -to $ends -path_delay max] 0]
    if {$path eq ""} continue

    set clock_pin [lindex [get_pins -of_objects $register -filter "is_register_clock"] 0]
    set start_time [get_property $clock_pin arrival_max_rise]
    set points [get_property $path points]
    set wire 0.0
    set hops 0.0
    set cells 0
    set previous ""
    foreach point $points {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne ""} {
        set hops [expr {$hops + [manhattan [pin_location [lindex $previous 0]] [pin_location $pin]]}]
        if {[get_property $pin direction] eq "input"} {
          set wire [expr {$wire + $arrival - [lindex $previous 1]}]
        } else {
          incr cells
        }
      }
      set previous [list $pin $arrival]
    }
    set first_pin [get_property [lindex $points 0] pin]
    set end_pin [get_property [lindex $points end] pin]
    set data [expr {[get_property [lindex $points end] arrival] - $start_time}]
    set direct [manhattan [pin_location $first_pin] [pin_location $end_pin]]
    set slack [get_property $path slack]
    set line [format "%-4d %-42s %-14s %7.1f %7.1f %7.1f %5.0f%% %7.1f %7.1f %5d" \
      $bank $name [get_property $end_pin lib_pin_name] $slack $data $wire \
      [expr {100.0 * $wire / $data}] $direct $hops $cells]
    puts $report $line
    if {![dict exists $worst $bank] || $slack < [lindex [dict get $worst $bank] 0]} {
      dict set worst $bank [list $slack $line]
    }
  }
}
close $report

# Worst path of each bank
puts "survey: arbiter paths in $survey_dir/arbiter_paths.txt, worst of each bank:"
puts $header
dict for {bank entry} $worst {
  puts [lindex $entry 1]
}
