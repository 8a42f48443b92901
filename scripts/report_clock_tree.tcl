source flow/load.tcl

set database $out/7_cts.odb
if {[info exists ::env(CLOCK_DB)]} {
    set database $::env(CLOCK_DB)
}
set failed {}

proc line {section text} {
    puts [format "report_clock_tree %-12s %s" $section $text]
}

proc ps {seconds} {
    return [format "%.1f" [expr {$seconds * 1e12}]]
}

# Runs one section and records it as failed on any error, so that every
# section is tried and the exit code still shows a section that could not
# be computed.
proc section {name body} {
    global failed
    if {[catch {uplevel 1 $body} message]} {
        line $name "FAIL $message"
        lappend failed $name
    }
}

# LOAD
# Slow corner only, with the flow's own placement estimate of the clock
# wires on M5.
if {![file exists $database]} {
    line load "FAIL $database is missing"
    exit 1
}
read_libraries SS 0
read_db $database
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $sdc_file
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set parasitics "placement estimates"

# EXTRACTED PARASITICS
# The slots' gated clock nets hold a slash in their names, so the SPEF has |
# as its hierarchy divider and is read with it.
if {[info exists ::env(SPEF)]} {
    sta::set_path_divider |
    read_spef $::env(SPEF)
    sta::set_path_divider /
    set parasitics "extracted parasitics from $::env(SPEF)"
}
set block [ord::get_db_block]
line load "$database, [llength [$block getInsts]] instances, SS, $parasitics"

# CLOCK NETWORK
# Every pin from each clock port through buffers, inverters and clock gates
# down to the clock pins that end it.
proc clock_network {clock} {
    set tree_pins {}
    set sinks {}
    set gates {}
    set stages 0
    set port [get_full_name [lindex [[sta::find_clock $clock] sources] 0]]
    set nets [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -quiet -of_objects $net] {
                if {[sta::pin_direction $pin] ne "input"} {
                    lappend tree_pins $pin
                    continue
                }
                set cell [[$pin instance] liberty_cell]
                set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
                if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
                    lappend tree_pins $pin
                    incr stages
                    lappend next [get_nets -of_objects [get_pins -of_objects [$pin instance] -filter "direction == output"]]
                } elseif {[string match ICG* [$master getName]] && [get_property $pin lib_pin_name] eq "CLK"} {
                    lappend tree_pins $pin
                    lappend gates [$pin instance]
                    lappend next [get_nets -of_objects [get_pins -of_objects [$pin instance] -filter "direction == output"]]
                } elseif {[sta::is_clock $pin] || [$master isBlock]} {
                    lappend sinks $pin
                }
            }
        }
        set nets [concat {*}$next]
    }
    return [list $tree_pins $sinks $gates $stages]
}

set clocks [lmap clock [all_clocks] {get_name $clock}]
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [$clock sources] 0]}]
foreach clock $clocks {
    set network($clock) [clock_network $clock]
}

# INSERTION DELAY
# Latency of each register clock pin, midway between early and late, as
# the port budgets and sign-off take it. A clock port that drives register
# pins with no buffer between is no tree.
set measured {}
section insertion {
    foreach clock $clocks {
        lassign $network($clock) tree_pins sinks gates stages
        if {$stages == 0} {
            error "$clock reaches [llength $sinks] clock pins with no clock buffer between: no tree is built"
        }
    }
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    foreach clock $clocks {
        if {![dict exists $all $clock]} {
            error "no register has a propagated latency on $clock"
        }
        set values {}
        dict for {pin corners} [dict get $all $clock] {
            dict set measured $clock [get_full_name $pin] [lindex $corners 1]
            lappend values [lindex $corners 1]
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set mean_of($clock) $mean
        line insertion [format "%-4s %5d registers, min %s mean %s max %s ps, spread %s ps" $clock \
            [llength $values] [ps [tcl::mathfunc::min {*}$values]] [ps $mean] \
            [ps [tcl::mathfunc::max {*}$values]] \
            [ps [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]]
    }
}

# Clock pins that the mean leaves out: macros and clock gates.
proc pin_latency {pin} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set value {}
    dict for {clock corners} $found {
        set value [lindex $corners 1]
    }
    return $value
}

section macros {
    foreach clock $clocks {
        lassign $network($clock) tree_pins sinks gates stages
        foreach pin $sinks {
            set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
            if {![$master isBlock]} {
                continue
            }
            set latency [pin_latency $pin]
            if {$latency eq ""} {
                error "[get_full_name $pin] has no clock arrival"
            }
            line macros [format "%-48s %s ps, %+.1f ps from the mean" [get_full_name $pin] [ps $latency] \
                [expr {($latency - $mean_of($clock)) * 1e12}]]
        }
    }
}

# SKEW
# Launch minus capture latency on the worst setup path of every endpoint
# that a register of the same clock captures, from the latencies above and
# again with OCV and CRPR as the path is timed. Port, crossing and bounded
# paths are left out, and so are clock gate enables, which are reported
# below.
section skew {
    set enable_pins {}
    foreach clock $clocks {
        lassign $network($clock) tree_pins sinks gates stages
        foreach gate $gates {
            dict set enable_pins [get_full_name $gate]/ENA 1
        }
    }
    set pairs 0
    set over 0
    set derated_over 0
    set worst -1.0
    set worst_derated -1.0
    set worst_failing -1.0
    foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
        if {[$end is_path_delay] || [$end is_output_delay] || ![$end is_check]} {
            continue
        }
        set start [get_property $end startpoint]
        if {[get_property $start is_port]} {
            continue
        }
        if {[get_property $end startpoint_clock] ne [$end target_clk]} {
            continue
        }
        set clock_name [get_name [$end target_clk]]
        if {[dict exists $enable_pins [get_full_name [$end pin]]]} {
            continue
        }
        set launch ""
        foreach pin [get_pins -of_objects [$start instance]] {
            if {[sta::is_clock $pin]} {
                set launch [get_full_name $pin]
            }
        }
        set capture [get_full_name [[$end target_clk_path] pin]]
        if {![dict exists $measured $clock_name $launch] || ![dict exists $measured $clock_name $capture]} {
            continue
        }
        set skew [expr {[dict get $measured $clock_name $launch] - [dict get $measured $clock_name $capture]}]
        set derated [$end clk_skew]
        incr pairs
        if {$skew > 60e-12} {
            incr over
        }
        if {$derated > 60e-12} {
            incr derated_over
        }
        if {$skew > $worst} {
            set worst $skew
            set worst_pair "$launch -> $capture"
        }
        set worst_derated [expr {max($worst_derated, $derated)}]
        if {[$end slack] < 0} {
            set worst_failing [expr {max($worst_failing, $skew)}]
        }
    }
    if {$pairs == 0} {
        error "no register-to-register path was found"
    }
    line skew "worst [ps $worst] ps over $pairs register paths, $over over 60 ps"
    line skew "worst pair $worst_pair"
    line skew "with OCV and CRPR worst [ps $worst_derated] ps, $derated_over over 60 ps"
    if {$worst_failing > -1.0} {
        line skew "worst on a failing path [ps $worst_failing] ps"
    }
}

# PORT REGISTERS
# Registers captured from an input port or launching to an output port, as
# sign-off picks them, against the mean arrival of their clock, by side
# (input only, output only, both). The limit is 5% of the period, at least
# 30 ps.
section ports {
    set inputs {}
    foreach port [get_ports -quiet *] {
        if {[get_property $port direction] eq "input" && [get_full_name $port] ni $clock_ports} {
            lappend inputs $port
        }
    }
    set captured {}
    foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -from $inputs] {
        if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
            dict set captured [get_full_name [[$end target_clk_path] pin]] 1
        }
    }
    set outputs {}
    foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
        if {[$end is_output_delay]} {
            lappend outputs [$end pin]
        }
    }
    set launched {}
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
        dict set launched [get_full_name $pin] 1
    }
    if {![dict size $captured] || ![dict size $launched]} {
        error "no port register was found ([dict size $captured] inputs, [dict size $launched] outputs)"
    }
    set found 0
    foreach clock $clocks {
        set limit [expr {max(0.05 * [[sta::find_clock $clock] period], 30e-12)}]
        set offsets {}
        foreach kind {input output both} {
            set names {}
            dict for {name _} [dict merge $captured $launched] {
                set side [expr {[dict exists $captured $name] ? ([dict exists $launched $name] ? "both" : "input") : "output"}]
                if {$side eq $kind} {
                    dict set names $name 1
                }
            }
            set count 0
            set total 0.0
            set early 0.0
            set late 0.0
            dict for {name _} $names {
                if {![dict exists $measured $clock $name]} {
                    continue
                }
                set offset [expr {[dict get $measured $clock $name] - $mean_of($clock)}]
                dict set offsets $name $offset
                incr count
                set total [expr {$total + $offset}]
                set early [expr {min($early, $offset)}]
                set late [expr {max($late, $offset)}]
            }
            if {$count} {
                line ports [format "%-4s %-6s %5d registers, mean offset %+.1f ps, from %+.1f to %+.1f ps" \
                    $clock $kind $count [expr {$total / $count * 1e12}] [expr {$early * 1e12}] [expr {$late * 1e12}]]
            }
        }
        if {![dict size $offsets]} {
            continue
        }
        incr found
        set over 0
        set worst 0.0
        dict for {name offset} $offsets {
            if {abs($offset) > $limit} {
                incr over
            }
            if {abs($offset) >= abs($worst)} {
                set worst $offset
                set worst_name $name
            }
        }
        line ports [format "%-4s worst %+.1f ps at %s, %d of %d over %.1f ps" $clock \
            [expr {$worst * 1e12}] $worst_name $over [dict size $offsets] [expr {$limit * 1e12}]]
    }
    if {!$found} {
        error "no port register has a clock latency"
    }
}

# CLOCK GATE ENABLES
section enables {
    set enables {}
    foreach clock $clocks {
        lassign $network($clock) tree_pins sinks gates stages
        foreach gate $gates {
            lappend enables [get_pins -of_objects $gate -filter "name == ENA"]
        }
    }
    if {![llength $enables]} {
        error "no clock gate was found"
    }
    set ends [find_timing_paths -path_delay max -to $enables -group_path_count 10000000 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "no path ends at a clock gate enable"
    }
    set worst [lindex [lsort -real -index 0 [lmap end $ends {list [$end slack] $end}]] 0 1]
    set failing 0
    foreach end $ends {
        if {[$end slack] < 0} {
            incr failing
        }
    }
    line enables [format "worst setup slack %s ps at %s, skew %s ps with OCV and CRPR, %d of %d enables failing" \
        [ps [$worst slack]] [get_full_name [$worst pin]] [ps [$worst clk_skew]] $failing [llength $ends]]
    line enables "[llength $enables] clock gates"
}

# SLEW
# Worst of rise and fall at every pin of the tree, the clock pins that end
# it included.
section slew {
    set pins 0
    set over 0
    set worst 0.0
    foreach clock $clocks {
        lassign $network($clock) tree_pins sinks gates stages
        foreach pin [concat $tree_pins $sinks] {
            set vertex [lindex [$pin vertices] 0]
            set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
            incr pins
            if {$slew > 90e-12} {
                incr over
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        line slew [format "%-4s %d tree pins, %d sinks, %d buffers and inverters, %d clock gates" \
            $clock [llength $tree_pins] [llength $sinks] $stages [llength $gates]]
    }
    if {$pins == 0} {
        error "no clock tree pin was found"
    }
    line slew "worst [ps $worst] ps at $worst_pin, $over of $pins pins over 90 ps"
}

if {[llength $failed]} {
    line result "FAIL [join $failed {, }]"
    exit 1
}
line result "all sections computed"
exit 0
