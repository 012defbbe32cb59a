# Scan flops for every register but the reset synchronizers

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $pnr_dir/3_pins.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc kept_out {inst} {
  foreach pattern $::reset_sync_patterns {
    if {[string match $pattern [plain_name $inst]]} {
      return 1
    }
  }
  return 0
}

set swapped 0
set inverted 0
set excluded 0
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DFFASR|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set master [[$inst getMaster] getName]
  if {[kept_out $inst]} {
    incr excluded
    continue
  }
  if {![regexp {^DFF([HL])(QN?)x(\d)_ASAP7_75t_(\w+)$} $master -> edge output drive vt]} {
    error "[plain_name $inst] ($master) has no scan equivalent"
  }

  # SDFH and SDFL have only QN. A flop with Q gets an inverter in front of D, so that QN keeps its value
  # and the chain inverts at every flop alike.
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no SDF${edge}x${drive}_ASAP7_75t_$vt for [plain_name $inst]"
  }
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set out [[$inst findITerm $output] getNet]
  set name [$inst getName]
  set new [odb::dbInst_create $block $scan_master "scan_swap_$swapped"]
  odb::dbInst_destroy $inst
  $new rename $name
  [$new findITerm CLK] connect $clock
  if {$out ne "NULL"} {
    [$new findITerm QN] connect $out
  }
  if {$output eq "Q"} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] "scan_d_inverter_$inverted"]
    set inverted_data [odb::dbNet_create $block "scan_d_inverted_$inverted"]
    [$inverter findITerm A] connect $data
    [$inverter findITerm Y] connect $inverted_data
    [$new findITerm D] connect $inverted_data
    incr inverted
  } else {
    [$new findITerm D] connect $data
  }
  [$new findITerm SE] connect $scan_enable
  incr swapped
}

if {$excluded == 0} {
  error "no flop matches the reset synchronizer patterns $reset_sync_patterns"
}

# Clock gates take their test enable from scan_en
set gates 0
set rewired 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
    incr rewired
  }
}

puts "scan: $swapped flops swapped ($inverted with a D inverter), $excluded synchronizer flops kept"
puts "scan: $gates clock gates, $rewired moved onto scan_en"

write_db $pnr_dir/4_scan_swap.odb
write_def $pnr_dir/4_scan_swap.def
