# One flop of chain 3 is bypassed. The SI pin of its successor is moved to
# the net that feeds its own SI, as a stitching error would leave it.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set chain 3
set position 800

proc next_flop {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set next_frontier {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    return $inst
                }
                if {[regexp {^(BUF|HB|INV)} $master]} {
                    lappend next_frontier [[$inst findITerm Y] getNet]
                }
            }
        }
        set frontier $next_frontier
    }
    return ""
}

set net [[$block findBTerm scan_in\[$chain\]] getNet]
for {set index 0} {$index < $position} {incr index} {
    set skipped [next_flop $net]
    if {$skipped eq ""} {
        puts "skip_flop: chain $chain ends before flop $position"
        exit 1
    }
    set net [[$skipped findITerm QN] getNet]
}
set successor [next_flop $net]
if {$successor eq ""} {
    puts "skip_flop: no flop after [$skipped getName]"
    exit 1
}

set scan_input [$successor findITerm SI]
set feed [[$skipped findITerm SI] getNet]
$scan_input disconnect
$scan_input connect $feed
puts "skip_flop: [$successor getName] SI moved to net [$feed getName], bypassing [$skipped getName]"
write_db $::env(BAD_DB)
