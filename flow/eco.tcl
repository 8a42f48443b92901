source flow/load.tcl

set ::clock_tree_built 1
load_corners $out/9_skew.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock [join $clock_layers -]

# With guides in the database the resizer estimates the nets that it changes
# from global routes, which this session does not have (a segmentation
# fault on r19, and on r23 a global route over the detailed wires that left
# a pin unreached). The guides are cleared so that it estimates from
# placement. Every other net keeps its extracted parasitics, read last.
set_global_routing_layer_adjustment M2-M7 0.25
proc count_wires {block} {
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr count
        }
    }
    return $count
}
puts "eco: [count_wires $block] routed nets at load"

# The route stage's guides are kept in text, in the global router's guide
# file format, so that every unchanged net is routed again along them.
proc guide_lines {net} {
    set lines {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        set layer [[$guide getLayer] getName]
        lappend lines "$corners $layer"
        set via_layer [$guide getViaLayer]
        if {$via_layer ne "NULL" && [$via_layer getName] ne $layer} {
            lappend lines "$corners [$via_layer getName]"
        }
    }
    return $lines
}
set route_guides [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set route_guides [$net getName] [guide_lines $net]
    }
    $net clearGuides
}
# The resizer estimates every net that it touches from placement, with the
# platform's signal wire RC. On the routed r23 layout after the first ECO
# (runs/r23_eco_calibration.rst) those estimates read setup at -32.9 ps and
# TNS -0.12 ns where extraction read -109.0 ps and -19.76 ns: a repair on
# them gains on paper what the routed wires take back. With the signal RC
# scaled by 1.10 the estimates read -101.1 ps and -22.1 ns, and 125 slew
# pins against extraction's 224, so the repair runs on that scale with a
# slew margin for the rest.
set wire_rc_scale 1.10
set channel [open $platform/setRC.tcl]
set rc_text [read $channel]
close $channel
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> wire_r wire_c]} {
    error "no signal wire RC in $platform/setRC.tcl"
}
set_wire_rc -signal -resistance [expr {$wire_r * $wire_rc_scale}] \
    -capacitance [expr {$wire_c * $wire_rc_scale}]
puts "eco: signal wire RC [expr {$wire_r * $wire_rc_scale}] kohm/um, [expr {$wire_c * $wire_rc_scale}] fF/um"
estimate_parasitics -placement
# The other nets take the skew stage's extraction of the routed database.
sta::set_path_divider |
read_spef -corner SS $out/9_route.spef
read_spef -corner FF $out/9_route.spef
sta::set_path_divider /
# The nets of the skew buffers have no wire, so they are estimated from
# placement again after the SPEF is read. Their names may hold escaped
# brackets, so they are found from the timing network's side.
set unrouted [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] > 1} {
        dict set unrouted [$net getName] 1
    }
}
set estimated 0
foreach sta_net [get_nets -hierarchical *] {
    if {[dict exists $unrouted [[sta::sta_to_db_net $sta_net] getName]]} {
        est::estimate_parasitic_net $sta_net
        incr estimated
    }
}
if {$estimated != [dict size $unrouted]} {
    error "$estimated of [dict size $unrouted] nets without wires were found in the timing network"
}
puts "eco: $estimated nets without wires estimated from placement"
set_case_analysis 0 [get_ports scan_en]
puts "eco: before repair"
report_tns
report_wns
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# CELLS AND NETS BEFORE
proc terminals {net} {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names [$iterm getName]
    }
    foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
    }
    return [lsort $names]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set net_terminals [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set net_terminals [$net getName] [terminals $net]
    }
}

# REPAIR
# Design repair first, then setup in the functional mode with scan_en held
# low, then hold at SS and FF with scan_en free, so that shift paths are
# repaired too. Unrepaired nets keep their extracted parasitics.
# The margins cover what the reroute moved on r23 after the first ECO: own
# extraction read setup 7.6 ps better than sign-off, and hold 7.7 ps worse
# than the 5 ps margin that the repair had reached.
repair_design -slew_margin 15 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10 -verbose
unset_case_analysis [get_ports scan_en]
# The rebuild r25 reached the route with its worst path through a hold
# buffer of the tree stage (149.6 ps) on the invalidation broadcast, so hold
# buffers on setup paths within the margin go before hold repair here too.
source flow/hold.tcl
remove_setup_hold_buffers 10
unset_dont_use $hold_buffers
repair_hold_rounds 12
set_dont_use $hold_buffers

# LEGALIZATION
# Cells that the repair did not touch stay where they are. The skew stage's
# buffers stand where insert_buffer put them, off the site grid, so they
# are legalized with the new cells.
proc unchanged {inst} {
    global before
    set name [$inst getName]
    return [expr {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
}
foreach inst [$block getInsts] {
    if {![string match "skew_*" [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" &&
        [unchanged $inst]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_connect

# CHANGED NETS
# Every net on a cell that was added, resized or moved, every net whose
# pins changed (buffering and pin swaps), every net that the repair made
# and every net that had no wire at load (the skew buffers') loses its
# wire. Every other signal net keeps its wire for the global route below.
set changed [dict create]
set moved 0
foreach inst [$block getInsts] {
    if {[unchanged $inst]} {
        continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
puts "eco: $moved cells added, resized or moved"
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $changed $name]} {
        continue
    }
    if {![dict exists $net_terminals $name] || [dict exists $unrouted $name] ||
        [dict get $net_terminals $name] ne [terminals $net]} {
        dict set changed $name $net
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $changed] changed nets without wires, [count_wires $block] routed nets kept"

# GLOBAL ROUTE
# The incremental global route removes the wire of every net that a change
# touches but routes again only those whose pins moved to another routing
# cell. Tried on r23's skew database with 7 cells moved and 4 swapped, it
# left 143 of 378 such nets (swapped in place, moved inside their cell)
# with neither wire nor guide. A global route of the block routes exactly
# the nets without wires, over the capacity that the kept wires leave, and
# gives guides to no other net, which the detailed router accepts.
global_route -congestion_iterations 5 -verbose -allow_congestion \
    -congestion_report_file $out/reports/congestion_eco.rpt
set overflow 0
if {[file exists $out/reports/congestion_eco.rpt]} {
    set channel [open $out/reports/congestion_eco.rpt]
    set overflow [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts "eco: $overflow overflowing routing cells"
set unguided 0
dict for {name net} $changed {
    if {[$net getTermCount] > 1 && [llength [$net getGuides]] == 0} {
        incr unguided
    }
}
if {$unguided} {
    error "$unguided changed nets have no guides"
}

# WHOLE ROUTE FROM GUIDES
# Routed into the kept wires, the changed nets of r25 left about 60
# violations that the router held through its last regular iterations, and
# its stubborn tiles pass then grew past the machine's 47 GB twice. A route
# of the whole block from guides ended clean on r23 (1 h 47 min). Every
# unchanged net keeps the route stage's guide, so that its wire takes the
# same course, and the changed nets take the guides routed above. The
# detailed route runs in the stage after this one.
set guide_file $out/9_eco.guide
set channel [open $guide_file w]
set missing 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $changed $name] || ![dict exists $route_guides $name]} {
        set lines [guide_lines $net]
    } else {
        set lines [dict get $route_guides $name]
    }
    if {![llength $lines]} {
        if {[$net getTermCount] > 1} {
            incr missing
        }
        continue
    }
    puts $channel $name
    puts $channel "("
    foreach line $lines {
        puts $channel $line
    }
    puts $channel ")"
}
close $channel
if {$missing} {
    error "$missing nets with more than one terminal have no guide"
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
read_guides $guide_file
set unguided 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getTermCount] > 1 && [llength [$net getGuides]] == 0} {
        incr unguided
    }
}
if {$unguided} {
    error "$unguided nets have no guides after reading $guide_file"
}
puts "eco: every signal wire removed, [dict size $changed] nets with new guides"

write_db $out/9_eco_guides.odb
