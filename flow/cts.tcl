# Clock trees of clk and reg_clk, then timing repair at both corners

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $pnr_dir/8_place.odb
source $flow_dir/corners.tcl
set block [ord::get_db_block]

# Clock wires are estimated as M5, where the tree will be routed, and not at the platform's far higher
# default of 51 ohm/um.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Macro clock pins off the tree
# Left on the clock nets, the SRAMs get a tree of their own that is balanced poorly against the
# flops. Their pins are hung on the register tree once it is built. Release 2.0 leaves them on the
# clock nets: the tree builder now balances them with the registers, where a buffer hung on the tree
# afterwards clocked release 1.2's macros up to 9 ps after the latest register.
set macro_clock_pins {}
foreach inst [expr {$macro_clocks_on_tree ? {} : [$block getInsts]}] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin is_register_clock]} {
      lappend macro_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the clock nets"

# Trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew 20 -max_slew $clock_max_slew

# Macro clock pins back on the tree
# Each macro gets a buffer of its own, of the root's size and fed from the same net as the leaf
# buffer nearest to its clock pin, so that the macro is clocked near the latency of that buffer's
# flops. A copy of a smaller leaf drove a macro's clock pin at 71 ps, over the 70 ps limit. A buffer
# that feeds only clock gates is not a leaf, because a macro hung there is clocked ahead of the flops
# (65 ps early for payload bank 6 before run r04).
proc leaf_buffers {root_net} {
  set leaves {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set drives_register 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]} {
          set drives_register 1
        } elseif {[string match BUF* [$master getName]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      set driver [$net getFirstOutput]
      if {$drives_register && $driver ne "NULL" && [$driver getInst] ne "NULL"} {
        lappend leaves [$driver getInst]
      }
    }
    set nets $next
  }
  return $leaves
}

proc nearest_leaf {leaves x y feed_counts limit} {
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    set feed [[[$leaf findITerm A] getNet] getName]
    if {$limit && [dict exists $feed_counts $feed] && [dict get $feed_counts $feed] >= $limit} continue
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

# In release 1.2 a feed net takes at most two macro buffers, and a macro whose nearest leaf's feed is
# full takes the nearest leaf with room. On a layout of release 1.2 the nearest leaves of all seven
# macros of the north strip hung on one feed net, which then reached their buffers at 81 ps (limit 70)
# and clocked the macros 12 ps after the latest register. The other builds keep the nearest leaf,
# because release 1.0's layout is frozen and their trees meet the limits with it.
set macro_feed_limit [expr {$release eq "1.2" ? 2 : 0}]
set feed_counts {}
set macro_buffers 0
foreach clock_net_name [lsort -unique [lmap entry $macro_clock_pins {lindex $entry 1}]] {
  set leaves [leaf_buffers [$block findNet $clock_net_name]]
  if {![llength $leaves]} {
    error "the tree of $clock_net_name has no leaf buffer"
  }
  set by_macro {}
  foreach entry $macro_clock_pins {
    lassign $entry iterm net_name
    if {$net_name eq $clock_net_name} {
      dict lappend by_macro [[$iterm getInst] getName] $iterm
    }
  }
  dict for {macro_name iterms} $by_macro {
    set pin_box [[lindex $iterms 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set leaf [nearest_leaf $leaves $x $y $feed_counts $macro_feed_limit]
    if {$leaf eq ""} {
      set leaf [nearest_leaf $leaves $x $y {} 0]
    }
    set feed [[$leaf findITerm A] getNet]
    dict incr feed_counts [$feed getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_macro_$macro_buffers]
    set net [odb::dbNet_create $block clknet_macro_$macro_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr macro_buffers
  }
}
puts "cts: $macro_buffers macro clock buffers"
global_connect
detailed_placement

# Port budgets on the tree
# The budgets count from the register nearest the mean clock arrival, which is picked while the
# constraints are read, so the new tree nets get their parasitics first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair at both corners and in both modes
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_count 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $pnr_dir/9_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $pnr_dir/9_cts_hold.rpt

write_db $pnr_dir/9_cts.odb
write_def $pnr_dir/9_cts.def
