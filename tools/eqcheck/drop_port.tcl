# Turns an output port of a netlist's top module into an inner wire
# Usage: tclsh drop_port.tcl PORT NETLIST COPY

lassign $argv port source target
set file [open $source]
set text [read $file]
close $file

# Port list of the first module
set start [string first "module " $text]
set end [string first ";" $text $start]
if {$start < 0 || $end < 0} {
    error "$source: no module header"
}
set head [string range $text $start $end]
set body [string range $text [expr {$end + 1}] end]
set name "\\m${port}\\M"
if {![regsub -- "\\s*,\\s*${name}(?=\\s*\\))|${name}\\s*,\\s*" $head {} head]} {
    error "$source: $port is not in the port list"
}

# Its declaration becomes a wire, so its drivers stay
set declaration "\\moutput(\\s+\\\[\[^\]\]*\\\])?\\s+${name}\\s*;"
if {![regsub -- $declaration $body "wire\\1 $port;" body]} {
    error "$source: $port is not declared as an output"
}

set file [open $target w]
puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$head$body"
close $file
