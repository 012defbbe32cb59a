# Scan chains stitched by location after the first global placement

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $pnr_dir/6_gplace.odb

set db [ord::get_db]
set block [ord::get_db_block]

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_pins {master direction} {
  set found {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $direction} {
      lappend found [$mterm getName]
    }
  }
  return $found
}

proc sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

# Clock root of a clock pin's net, traced back through buffers, inverters and clock gates
proc clock_root {net} {
  if {[info exists ::root_of($net)]} {
    return $::root_of($net)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [set ::root_of($net) [$bterm getName]]
    }
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "clock net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    set input CLK
  } else {
    set inputs [signal_pins $master INPUT]
    if {[llength $inputs] != 1 || [sequential $master]} {
      error "clock net [$net getName] is driven by [plain_name $inst] ([$master getName])"
    }
    set input [lindex $inputs 0]
  }
  return [set ::root_of($net) [clock_root [[$inst findITerm $input] getNet]]]
}

# Scan flops and the domain of every register
set flops {}
set registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} continue
  set domain($inst) [clock_root [[$inst findITerm CLK] getNet]]
  lappend registers $inst
  if {[string match SDF* $master]} {
    lappend flops $inst
  }
}
set domains [lsort -unique [lmap inst $flops { set domain($inst) }]]
puts "scan: [llength $flops] scan flops in the domains $domains"

# Crossing endpoints
# Every register output is followed forward through plain logic. A register whose D input is reached
# from a register of another domain captures a crossing, and no chain may end on it.
set queue {}
foreach inst $registers {
  foreach pin {Q QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend queue [list [$iterm getNet] $domain($inst)]
    }
  }
}
set crossing_count 0
while {[llength $queue]} {
  set next {}
  foreach item $queue {
    lassign $item net source
    if {[info exists reached($net,$source)]} continue
    set reached($net,$source) 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[sequential $master]} {
        if {[[$iterm getMTerm] getName] eq "D" && [info exists domain($inst)] && $domain($inst) ne $source
            && ![info exists crossing($inst)]} {
          set crossing($inst) 1
          incr crossing_count
        }
        continue
      }
      foreach output [signal_pins $master OUTPUT] {
        set out [[$inst findITerm $output] getNet]
        if {$out ne "NULL"} {
          lappend next [list $out $source]
        }
      }
    }
  }
  set queue $next
}
puts "scan: $crossing_count registers capture a crossing"

# Order by location
# Serpentine over bands of rows, reg_clk flops first, cut into chains of equal length. Every chain
# then ends in the clk domain, against which the scan outputs are timed, and only the chain that
# changes domain needs a lockup latch.
proc serpentine {insts} {
  set band [ord::microns_to_dbu $::scan_band]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

set ordered {}
foreach clock [lsort -command {apply {{a b} {expr {($a eq "clk") - ($b eq "clk")}}}} $domains] {
  set members {}
  foreach inst $flops {
    if {$domain($inst) eq $clock} {
      lappend members $inst
    }
  }
  lappend ordered {*}[serpentine $members]
}

set total [llength $ordered]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set members [lrange $ordered $first $last]

  # Last flop must not capture a crossing
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {![info exists crossing([lindex $members $index])]} break
  }
  if {$index < 0} {
    error "chain $chain holds only crossing registers"
  }
  set tail [lindex $members $index]
  set members [concat [lreplace $members $index $index] [list $tail]]
  lappend chains $members
}

# Stitching
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "scan_qn_[incr ::new_nets]"]
  }
  return [$iterm getNet]
}

proc place_at {new inst} {
  lassign [$inst getLocation] x y
  $new setLocation $x $y
  $new setPlacementStatus PLACED
}

set new_nets 0
set latches 0
set report [open $pnr_dir/scan_chains.txt w]
set chain 0
foreach members $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan_in\[$chain\] or scan_out\[$chain\] port"
  }
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in_net_$chain"]
    $scan_in connect $source
  }

  set lines {}
  set chain_latches 0
  set previous ""
  foreach inst $members {
    if {$previous ne "" && $domain($previous) ne $domain($inst)} {
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$latches"]
      set held [odb::dbNet_create $block "scan_lockup_net_$latches"]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $source
      [$latch findITerm Q] connect $held
      place_at $latch $previous
      lappend lines [list [$latch getName] $domain($previous) latch]
      set source $held
      incr latches
      incr chain_latches
    }
    [$inst findITerm SI] connect $source
    lappend lines [list [plain_name $inst] $domain($inst) flop]
    set source [output_net $inst]
    set previous $inst
  }

  # Scan output
  # The port's old driver is the tie-off of the RTL. It is unhooked, and removed if it drives nothing else.
  set port_net [$scan_out getNet]
  set old [driver_of $port_net]
  if {$old ne ""} {
    set old_inst [$old getInst]
    $old disconnect
    set loads 0
    foreach iterm [$old_inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $old_inst
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $scan_port_buffer] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $port_net
  place_at $buffer $previous

  set flop_count [llength $members]
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $flop_count lockups $chain_latches inverted [expr {$flop_count % 2}]"
  set position 0
  foreach line $lines {
    puts $report "$chain [incr position] [join $line { }]"
  }
  puts "scan: chain $chain has $flop_count flops and $chain_latches lockup latches"
  incr chain
}
close $report

write_db $pnr_dir/7_scan_stitch.odb
write_def $pnr_dir/7_scan_stitch.def
