# Copy of a netlist with one output port made an inner wire
lassign $argv port source target

set channel [open $source r]
set text [read $channel]
close $channel

# Port list of the first module
set open [string first ( $text]
set close [string first ) $text $open]
set ports [lmap item [split [string range $text [expr {$open + 1}] [expr {$close - 1}]] ,] {string trim $item}]
set kept [lsearch -all -inline -not -exact $ports $port]
if {[llength $kept] != [llength $ports] - 1} {
  puts stderr "drop_port: $port is not in the port list of $source"
  exit 1
}
set text [string replace $text [expr {$open + 1}] [expr {$close - 1}] [join $kept ",\n    "]]

# Its declaration becomes a wire
set count [regsub -all "\\moutput(\[ \t\]+\\\[\[0-9:\]+\\\])?\[ \t\]+$port\[ \t\]*;" $text "wire\\1 $port;" text]
if {$count != 1} {
  puts stderr "drop_port: $port is declared $count times in $source"
  exit 1
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
