# Worst setup and hold slack at every port, of the flat block or of its timing model in a wrapper

set role $::env(ROLE)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func shift}} {
  error "MODE is '$mode', expected func or shift"
}
set table_file $::env(TABLE)
set tag [string toupper $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc finish {text} {
  puts "port timing: $text"
  exit 1
}

# Ports and their slacks, one line each: name, direction, setup, hold
proc write_table {file slack_of} {
  set output [open $file w]
  foreach port [lsort -dictionary [lmap object [get_ports *] { get_full_name $object }]] {
    set object [get_ports $port]
    lassign [{*}$slack_of $object] setup hold
    puts $output [join [list $port [get_property $object direction] $setup $hold] \t]
  }
  close $output
}

# Slack at an input counts only paths that end in a timing check or a port. A bound on an input also
# ends at pins that case analysis blocks (the reset bypass gate in func), and an input that drives
# nothing (the reserved candidate bits) ends its own paths with a required time of zero. Neither is
# a check.
proc check_slacks {port} {
  set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
  if {[get_property $port direction] ne "input"} {
    return $slacks
  }
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} {
    return {INF INF}
  }
  set checked {}
  foreach delay {max min} slack $slacks {
    if {$slack ne "INF"} {
      set slack INF
      foreach count {1 100} {
        set path_ends [find_timing_paths -from $port -path_delay $delay -group_path_count $count \
                         -endpoint_path_count 1 -sort_by_slack]
        set checks [lsearch -all -inline -not -exact [lmap path_end $path_ends {
          expr {[$path_end target_clk] eq "NULL" ? "" : [get_property $path_end slack]}
        }] ""]
        if {[llength $checks]} {
          set slack [lindex $checks 0]
          break
        }
      }
    }
    lappend checked $slack
  }
  return $checked
}

# Clock gates held open
# In shift scan_en holds every ICG open. The condition on the ICG's falling arc from CLK to GCLK then
# disables its default arc in OpenSTA, which passes no rising edge and leaves every register behind a
# gate unclocked, while the layout tool, and so the model, times them. The flat block is therefore
# timed in shift on a copy of each register library without that condition.
proc opened_clock_gates {file} {
  set input [open $file]
  set text [read $input]
  close $input
  set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} {
    finish "$file has no conditional arc from CLK to GCLK"
  }
  set copy $::env(RUN_DIR)/[file tail $file]
  set output [open $copy w]
  puts -nonewline $output $text
  close $output
  puts "clock gates: $count arcs from CLK to GCLK made unconditional in [file tail $file]"
  return $copy
}

if {$role eq "block"} {
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      set file $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
      if {$mode eq "shift" && $group eq "SEQ"} {
        set file [opened_clock_gates $file]
      }
      read_liberty $file
    }
  }
  read_liberty $lib_dir/fakeram7_256x34.lib
  read_liberty $lib_dir/fakeregfile_32x46.lib
  read_liberty $lib_dir/fakeregfile_64x64.lib
  read_verilog $::env(NETLIST)
  link_design kalemie_sce
  read_spef $::env(SPEF)

  # SPEF read back
  # A driver may lack parasitics only where its net has no load, as at the unused outputs of adders.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    finish "the annotation report is not understood"
  }
  set loaded 0
  foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+/\S+)\s*$} $line -> name]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr loaded
        puts "unannotated driver with loads: $name"
      }
    }
  }
  if {$loaded || $partial} {
    finish "$loaded unannotated and $partial partially annotated drivers with loads"
  }
  puts "spef: every loaded net annotated, $unannotated drivers without loads left out"

  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(SDC)
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  write_table $table_file check_slacks

  # Constraints for the wrapper
  # The block's port delays count from a register's clock pin. The wrapper has no registers, so each
  # delay moves by that pin's arrival: later for inputs, earlier for outputs. Exceptions and the
  # derates of the SRAM masters stay behind.
  set written [file rootname $table_file].sdc
  write_sdc -no_timestamp $written
  set input [open $written]
  set text [string map [list "\\\n" " "] [read $input]]
  close $input
  set output [open $::env(WRAPPER_SDC) w]
  set moved 0
  set dropped 0
  foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string match #* $line]} continue
    regexp {^\S+} $line command
    switch -- $command {
      current_design {}
      set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
        incr dropped
      }
      set_input_delay - set_output_delay {
        if {![regexp {^\S+ (\S+) (-clock \S+ \S+) -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] (\[get_ports .*\])$} \
                $line -> value clock delay reference ports]} {
          finish "port delay not understood: $line"
        }
        set arrival [get_property [get_pins $reference] arrival_${delay}_rise]
        set value [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
        puts $output [format "%s %.3f %s -%s -add_delay %s" $command $value $clock $delay $ports]
        incr moved
      }
      set_timing_derate {
        if {![string match *get_lib_cells* $line]} {
          puts $output $line
        }
      }
      create_clock - set_clock_uncertainty - set_propagated_clock - set_case_analysis - set_load - set_driving_cell -
      set_max_transition {
        puts $output $line
      }
      default {
        finish "constraint not understood: $line"
      }
    }
  }
  close $output
  puts "wrapper constraints: $moved port delays moved to the clock pin, $dropped exceptions left out"
} elseif {$role eq "model"} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
  read_liberty $::env(MODEL)
  set library [file rootname [file tail $::env(MODEL)]]
  if {[get_lib_cells -quiet $library/kalemie_sce] eq ""} {
    finish "$::env(MODEL) has no cell $library/kalemie_sce"
  }

  # Wrapper with one port for each pin of the model
  set widths {}
  set directions {}
  foreach pin [get_lib_pins $library/kalemie_sce/*] {
    set name [get_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      if {![dict exists $widths $bus] || [dict get $widths $bus] <= $bit} {
        dict set widths $bus [expr {$bit + 1}]
      }
      dict set directions $bus [get_property $pin direction]
    } elseif {![$pin is_bus]} {
      dict set widths $name 0
      dict set directions $name [get_property $pin direction]
    }
  }
  set names [dict keys $widths]
  set text "module wrapper ([join $names {, }]);\n"
  foreach name $names {
    set width [dict get $widths $name]
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    append text "  [dict get $directions $name] $range$name;\n"
  }
  append text "  kalemie_sce u_sce ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);\n"
  append text "endmodule\n"
  set wrapper_file [file rootname $::env(WRAPPER_SDC)].v
  set output [open $wrapper_file w]
  puts -nonewline $output $text
  close $output
  read_verilog $wrapper_file
  link_design wrapper

  read_sdc $::env(WRAPPER_SDC)
  if {[info exists ::env(TOP_SDC)] && $::env(TOP_SDC) ne ""} {
    # The top's lines take the mode and release of the build, and in func the core period of the grade
    # that the wrapper's constraints give
    set ::kalemie_sce_mode $mode
    if {$mode eq "func"} {
      set ::kalemie_sce_period [get_property [get_clocks clk] period]
    }
    if {[info exists ::env(RELEASE)]} {
      set ::kalemie_sce_release $::env(RELEASE)
    }
    read_sdc $::env(TOP_SDC)
  }
  write_table $table_file check_slacks
} else {
  finish "ROLE is '$role', expected block or model"
}
