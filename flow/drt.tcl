# Detailed routing and the antenna check

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $pnr_dir/10_grt.odb
set ::clock_tree_built 1
source $flow_dir/corners.tcl

# Routes
set drc_report $pnr_dir/11_drt_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Antennas
# The ASAP7 technology LEF states no antenna rules, so the kit has no diode cell and the check finds
# nothing. A count above zero means the rules have changed and the flow needs a repair step.
set antenna_violations [check_antennas -report_file $pnr_dir/11_drt_antenna.rpt]
puts "drt: $antenna_violations antenna violations"

# Violations left by the router
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $channel
}
puts "drt: $violations routing violations"

if {$violations > 0 || $antenna_violations > 0} {
  write_db $pnr_dir/11_drt_failed.odb
  error "detailed routing left $violations violations and $antenna_violations antenna violations"
}
write_db $pnr_dir/11_drt.odb
