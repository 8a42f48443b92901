# The intake phase flop toggles every cycle. Its D pin is tied to its own QN,
# which is what synthesis makes of that flop without its reset term.
lassign $argv good bad
set flop {\phase$_SDFF}

set channel [open $good]
set text [read $channel]
close $channel

set start [string first " $flop" $text]
if {$start < 0} {
    puts stderr "cut_reset: no instance $flop in $good"
    exit 1
}
set end [string first ";" $text $start]
set statement [string range $text $start $end]
if {![regexp {\.QN\(([^)]+)\)} $statement -> output] || ![regexp {\.D\([^)]+\)} $statement]} {
    puts stderr "cut_reset: no D or QN pin on $flop"
    exit 1
}
regsub {\.D\([^)]+\)} $statement ".D($output)" statement

set channel [open $bad w]
puts -nonewline $channel [string range $text 0 [expr {$start - 1}]]
puts -nonewline $channel $statement
puts -nonewline $channel [string range $text [expr {$end + 1}] end]
close $channel
regexp {^\s*(\S+)} $statement -> instance
puts "cut_reset: D of $instance tied to its QN net $output"
