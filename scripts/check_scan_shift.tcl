set database $::env(SCAN_DB)
set work $::env(SCAN_WORK)

read_db $database
set block [ord::get_db_block]
write_verilog $work/netlist.v

# SCAN FLOPS
set scan_flops 0
set other_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        lappend other_flops [$inst getName]
    }
}

# CHAIN TRACE
# From a net, follow buffers and inverters to the one SI pin or scan_out
# port that the chain continues to. The result is the next item and the
# inversions on the way, or an error text for a fork or a dead end.
proc next_on_chain {start port} {
    set found {}
    set found_on {}
    set parent {}
    set frontier [list [list $start 0 ""]]
    while {[llength $frontier]} {
        set next_frontier {}
        foreach entry $frontier {
            lassign $entry net inversions from
            if {[dict exists $parent $net]} {
                continue
            }
            dict set parent $net $from
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} {
                    lappend found [list port $port $inversions]
                    lappend found_on $net
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* $master] && $pin eq "SI"} {
                    lappend found [list flop $inst $inversions]
                    lappend found_on $net
                } elseif {[regexp {^(BUF|HB)} $master]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next_frontier [list $output $inversions $net]
                    }
                } elseif {[regexp {^(INV|CKINV)} $master]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next_frontier [list $output [expr {$inversions + 1}] $net]
                    }
                }
            }
        }
        set frontier $next_frontier
    }
    if {[llength $found] == 1} {
        return [lindex $found 0]
    }
    if {![llength $found]} {
        return [list error "dead end at net [$start getName]"]
    }

    # FORK POINT
    # The fork is the last net that every branch passes through, which is
    # not always the start net when buffers sit between the flops.
    set common {}
    foreach net $found_on {
        set path {}
        for {set step $net} {$step ne ""} {set step [dict get $parent $step]} {
            set path [linsert $path 0 $step]
        }
        if {![llength $common]} {
            set common $path
            continue
        }
        set matching 0
        while {$matching < [llength $common] && $matching < [llength $path] &&
               [lindex $common $matching] eq [lindex $path $matching]} {
            incr matching
        }
        set common [lrange $common 0 [expr {$matching - 1}]]
    }
    return [list error "fork at net [[lindex $common end] getName] to [llength $found] scan inputs"]
}

set report [open $work/chains.txt w]
set traced 0
for {set index 0} {[$block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
    set port scan_out\[$index\]
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set length 0
    set inversions 0
    set first ""
    set last ""
    set status ok
    while {1} {
        if {$net eq "NULL"} {
            set status "unconnected output after [expr {$last eq {} ? "scan_in" : $last}]"
            break
        }
        lassign [next_on_chain $net $port] kind item steps
        if {$kind eq "error"} {
            set status $item
            break
        }
        incr inversions $steps
        if {$kind eq "port"} {
            break
        }
        incr length
        incr inversions
        set last [$item getName]
        if {$first eq ""} {
            set first $last
        }
        if {$length > $scan_flops} {
            set status "loop after $last"
            break
        }
        set net [[$item findITerm QN] getNet]
    }
    if {$status eq "ok"} {
        incr traced $length
        puts "chain $index: $length flops, $first to $last"
        puts $report "chain $index $length [expr {$inversions % 2}] ok"
    } else {
        puts "chain $index: broken, $status"
        puts $report "chain $index $length [expr {$inversions % 2}] broken"
    }
}
puts $report "flops $scan_flops $traced [llength $other_flops]"
close $report

foreach name [lrange $other_flops 0 9] {
    puts "not a scan flop: $name"
}
