# Run-time copy of the constraints without set_driving_cell, for the timing models

# A driver in the constraints can be counted into every arc of the model, the clock port's included,
# and a top that adds its own drivers would then count it twice.
lassign $argv out_dir
set sdc_files [lrange $argv 1 end]
if {$out_dir eq "" || ![llength $sdc_files]} {
  error "usage: tclsh views_constraints.tcl OUT_DIR SDC..."
}

file mkdir $out_dir
set dropped 0
foreach sdc_file $sdc_files {
  set input [open $sdc_file]
  set output [open [file join $out_dir [file tail $sdc_file]] w]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr dropped
      continue
    }
    puts $output $line
  }
  close $input
  close $output
}

# A copy that drops nothing means the constraints have changed under this script
if {!$dropped} {
  error "no set_driving_cell line found in [join $sdc_files {, }]"
}
puts "views: $dropped set_driving_cell line(s) left out of [llength $sdc_files] constraint files"
