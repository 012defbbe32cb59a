# Reads the IR map view back: one table per rail and the picture

lassign $argv view_dir
if {$view_dir eq ""} {
  puts "FAIL: ir view: no folder given"
  exit 1
}

# Rail tables
foreach rail {VDD VSS} {
  set path [file join $view_dir $rail.csv]
  if {[catch {open $path} input]} {
    puts "FAIL: ir view: $path can't be read"
    exit 1
  }
  set header [gets $input]
  if {$header ne "x_um,y_um,drop_mv"} {
    puts "FAIL: ir view: $path starts with '$header'"
    exit 1
  }
  set rows 0
  set worst -1.0
  while {[gets $input line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 3} {
      puts "FAIL: ir view: $path line [expr {$rows + 2}] not understood: $line"
      exit 1
    }
    foreach value $fields {
      if {![string is double -strict $value]} {
        puts "FAIL: ir view: $path line [expr {$rows + 2}] not understood: $line"
        exit 1
      }
    }
    lassign $fields x y drop
    if {$drop > $worst} {
      set worst $drop
      set where "($x, $y)"
    }
    incr rows
  }
  close $input
  if {!$rows} {
    puts "FAIL: ir view: $path has no bins"
    exit 1
  }
  puts [format "ir view: %s, %d bins, worst %.2f mV at %s um" $rail $rows $worst $where]
}

# Picture
set path [file join $view_dir ir_map.png]
if {[catch {open $path rb} input]} {
  puts "FAIL: ir view: $path can't be read"
  exit 1
}
set head [read $input 24]
close $input
if {[string length $head] < 24 || [string range $head 0 7] ne "\x89PNG\r\n\x1a\n" || [string range $head 12 15] ne "IHDR"} {
  puts "FAIL: ir view: $path is not a PNG picture"
  exit 1
}
binary scan [string range $head 16 23] II width height
if {$width <= 0 || $height <= 0} {
  puts "FAIL: ir view: $path is empty"
  exit 1
}
puts "ir view: picture ${width} x ${height}"
puts "PASS: ir view"
