source flow/load.tcl

set ::clock_tree_built 1
load_corners $out/9_skew.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock [join $clock_layers -]

# PATCH SHAPES
# The kept wires must still carry the detailed router's patch shapes.
# extract_parasitics drops them, and the skew stage of r23 extracted before
# writing its database: all of its wires had lost them, and the route of
# the changed nets around those wires counted 1.9 million violations 30%
# into its first iteration, at 42 GB. About two wires in three carry a
# patch on a routed database.
set decoder [odb::dbWireDecoder]
set sampled 0
set patched 0
set index 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [incr index] % 10} {
        continue
    }
    incr sampled
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_RECT} {
            incr patched
            break
        }
    }
}
puts "eco: $patched of $sampled sampled wires carry patch shapes"
if {!$patched} {
    error "the wires of $out/9_skew.odb carry no patch shapes, so it was written after an extraction"
}

# EXTRACTION
# ASAP7 has one set of extraction rules, which serves both corners.
# Names of the gated clock nets hold a slash, so every SPEF is read with |
# as its hierarchy divider, as flow/extract.tcl writes it.
proc extract_both_corners {spef} {
    global platform
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    exec sed -i {0,/^\*DIVIDER \//s//*DIVIDER |/} $spef
    sta::set_path_divider |
    read_spef -corner SS $spef
    read_spef -corner FF $spef
    sta::set_path_divider /
}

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
foreach net [$block getNets] {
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
# An extraction in this session would drop the patch shapes of the wires
# that the route keeps.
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
set wire_lengths [dict create]
set net_terminals [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        set wire [$net getWire]
        dict set wire_lengths [$net getName] [expr {$wire eq "NULL" ? -1 : [$wire length]}]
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
# wire. Every other signal net keeps its wire.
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

# PIN ACCESS
# On a routed database the detailed router reloads every kept wire, and a
# worker stops with DRT-1231 when a wire touches a pin inside its box while
# none of the pin's access points lies in that box. On r23 this hit scan
# flops whose SE pin is a 1 um bar on M2, reached at one end by the kept
# wire while the access points sit at the other end
# (runs/r23_fix_reroute.rst). Every worker box is made of whole routing
# cells, so a pin is safe where its wire touches it at one of its access
# points or inside the routing cell of one. Any other net loses its wire
# and is routed with the changed nets.
pin_access
proc pin_rects {iterm} {
    global master_rects
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set key "[$master getName]/[[$iterm getMTerm] getName]"
    if {![info exists master_rects($key)]} {
        set rects {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set layer [$geometry getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                    lappend rects [list [$layer getName] [$geometry xMin] [$geometry yMin] \
                        [$geometry xMax] [$geometry yMax]]
                }
            }
        }
        set master_rects($key) $rects
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    set placed {}
    foreach rect $master_rects($key) {
        lassign $rect layer xl yl xh yh
        switch [$inst getOrient] {
            R0 {
                lappend placed [list $layer [expr {$x0 + $xl}] [expr {$y0 + $yl}] \
                    [expr {$x0 + $xh}] [expr {$y0 + $yh}]]
            }
            MX {
                lappend placed [list $layer [expr {$x0 + $xl}] [expr {$y0 + $height - $yh}] \
                    [expr {$x0 + $xh}] [expr {$y0 + $height - $yl}]]
            }
            MY {
                lappend placed [list $layer [expr {$x0 + $width - $xh}] [expr {$y0 + $yl}] \
                    [expr {$x0 + $width - $xl}] [expr {$y0 + $yh}]]
            }
            R180 {
                lappend placed [list $layer [expr {$x0 + $width - $xh}] [expr {$y0 + $height - $yh}] \
                    [expr {$x0 + $width - $xl}] [expr {$y0 + $height - $yl}]]
            }
            default {
                error "no pin shapes for orientation [$inst getOrient] of [$inst getName]"
            }
        }
    }
    return $placed
}

# Only the preferred access point of a pin can be read from Tcl. The full
# set of its instance class is the run of points of the same master pin
# around it in the block's list, which pin_access writes class by class.
set block_points [$block getAccessPoints]
set point_index [dict create]
set point_pins {}
foreach point $block_points {
    dict set point_index $point [llength $point_pins]
    lappend point_pins [$point getMPin]
}
set class_points [dict create]
proc class_points {preferred} {
    global block_points point_index point_pins class_points
    if {![dict exists $class_points $preferred]} {
        set index [dict get $point_index $preferred]
        set pin [lindex $point_pins $index]
        set first $index
        while {$first > 0 && [lindex $point_pins [expr {$first - 1}]] eq $pin} {
            incr first -1
        }
        set last $index
        while {$last < [llength $point_pins] - 1 && [lindex $point_pins [expr {$last + 1}]] eq $pin} {
            incr last
        }
        dict set class_points $preferred [lmap point [lrange $block_points $first $last] {$point getPoint}]
    }
    return [dict get $class_points $preferred]
}

set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set via_layers [dict create]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
set access [dict create]
set contacts 0
set on_point 0
set unreached {}
# The six clock nets with a non-default rule (pclk and the trunks) are
# routed again in any case. Kept on r25, the vias on their buffer inputs
# next to the M1 rail stood at double spacing from it in 22 of the 59
# violations that the route left after seven iterations, although the
# route stage had ended clean with the same vias.
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set access [$net getName] $net
        continue
    }
    set pins [dict create]
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x0 y0
        set points {}
        foreach preferred [$iterm getPrefAccessPoints] {
            foreach point [class_points $preferred] {
                lassign $point x y
                lappend points [list [expr {$x0 + $x}] [expr {$y0 + $y}]]
            }
        }
        foreach rect [pin_rects $iterm] {
            dict lappend pins [lindex $rect 0] [list [lrange $rect 1 4] $points [$iterm getName]]
        }
    }

    # wire ends and via centres on the layers of the pins
    set points {}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        set point [$path cget -point]
        lappend points [list [[$path cget -layer] getName] [$point getX] [$point getY]]
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set point [$path_shape cget -point]
            if {![$shape isVia]} {
                lappend points [list [[$shape getTechLayer] getName] [$point getX] [$point getY]]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set via_name [$via getName]
            if {![dict exists $via_layers $via_name]} {
                dict set via_layers $via_name [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            }
            foreach layer [dict get $via_layers $via_name] {
                lappend points [list $layer [$point getX] [$point getY]]
            }
        }
    }

    foreach point [lsort -unique $points] {
        lassign $point layer x y
        if {![dict exists $pins $layer]} {
            continue
        }
        foreach pin [dict get $pins $layer] {
            lassign $pin rect access_points name
            lassign $rect xl yl xh yh
            if {$x < $xl || $x > $xh || $y < $yl || $y > $yh} {
                continue
            }
            incr contacts
            if {![llength $access_points]} {
                lappend unreached $name
                continue
            }
            set column [lsearch -integer -sorted -bisect $grid_x $x]
            set row [lsearch -integer -sorted -bisect $grid_y $y]
            set on_edge [expr {[lindex $grid_x $column] == $x || [lindex $grid_y $row] == $y}]
            set safe 0
            foreach access_point $access_points {
                lassign $access_point ax ay
                if {$ax == $x && $ay == $y} {
                    set safe 1
                    incr on_point
                    break
                }
                if {!$on_edge && [lsearch -integer -sorted -bisect $grid_x $ax] == $column &&
                    [lsearch -integer -sorted -bisect $grid_y $ay] == $row} {
                    set safe 1
                }
            }
            if {!$safe} {
                dict set access [$net getName] $net
                puts [format "eco: %s reached at (%.3f, %.3f) on %s away from its access points" \
                    $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] $layer]
            }
        }
    }
}
puts "eco: $contacts pin contacts of kept wires, $on_point on an access point, [llength [lsort -unique $unreached]] pins without access points left as they are"
dict for {name net} $access {
    odb::dbWire_destroy [$net getWire]
    dict set changed $name $net
}
puts "eco: [dict size $access] kept nets routed again for pin access or a non-default rule"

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

# DETAILED ROUTE
# Pin access already ran above, on the legalized cells. The seed and
# thread count are fixed so that a rerun routes the same way. At 12 threads
# the route of r25 grew from 36.9 GB to over 47 GB in the router's stubborn
# tiles pass and was killed for memory, so it runs at 8.
set_thread_count 8
detailed_route \
    -no_pin_access \
    -output_drc $out/reports/eco_drc.rpt \
    -drc_report_iter_step 1 \
    -or_seed 1 \
    -verbose 1
check_antennas
set violations [detailed_route_num_drvs]
puts "eco: $violations violations"

# KEPT WIRES
set kept 0
set altered {}
dict for {name length} $wire_lengths {
    if {$length < 0 || [dict exists $changed $name]} {
        continue
    }
    set net [$block findNet $name]
    set wire [expr {$net eq "NULL" ? "NULL" : [$net getWire]}]
    if {$wire ne "NULL" && [$wire length] == $length} {
        incr kept
    } else {
        lappend altered $name
    }
}
puts "eco: [dict size $changed] nets rerouted, $kept kept wires unchanged, [llength $altered] changed by the router"
if {[llength $altered]} {
    puts "eco: changed kept wires: [lrange $altered 0 19]"
}
if {$violations > 0} {
    error "$violations routing violations remain, see $out/reports/eco_drc.rpt"
}

# The database is written before extraction: extract_parasitics drops the
# detailed router's patch shapes from the wires. Written after it on r23,
# the layout lost them, and sign-off found six DRC rule classes, 7 wire ends
# missing from the GDS and corner-spacing violations in the routing check.
write_db $out/9_eco.odb
write_verilog $out/9_eco.v

# REPORTS
extract_both_corners $out/9_eco.spef
set report $out/reports/eco_timing.txt
set_case_analysis 0 [get_ports scan_en]
report_design_area
report_tns
report_wns
sta::redirect_file_begin $report
report_tns
report_wns
report_worst_slack -max
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format summary
report_checks -path_delay min -group_path_count 10 -format summary
sta::redirect_file_end
report_worst_slack -min
