source flow/load.tcl

set ::clock_tree_built 1
load_corners $out/9_skew.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock [join $clock_layers -]

# EXTRACTION
# ASAP7 has one set of extraction rules, which serves both corners.
proc extract_both_corners {spef} {
    global platform
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef -corner SS $spef
    read_spef -corner FF $spef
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
extract_both_corners $out/9_skew.spef
# The nets of the skew buffers have no wire, so extraction leaves them out:
# they are estimated from placement again after the SPEF is read. Their
# names may hold escaped brackets, so they are found from the timing
# network's side.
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
set unrouted $estimated
puts "eco: $unrouted nets without wires estimated from placement"
set_case_analysis 0 [get_ports scan_en]
puts "eco: before repair"
report_tns
report_wns
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# CELLS BEFORE
# Cells that no repair touches keep their place through legalization.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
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
unset_dont_use $hold_buffers
source flow/hold.tcl
repair_hold_rounds 12
set_dont_use $hold_buffers

# LEGALIZATION
# Cells that the repair did not touch stay where they are. The skew stage's
# buffers stand where insert_buffer put them, off the site grid, so they
# are legalized with the new cells.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "skew_*" $name]} {
        continue
    }
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
        set old [dict get $before $name]
        if {[lindex $old 0] eq [[$inst getMaster] getName] &&
            [lrange $old 1 2] eq [$inst getLocation]} {
            $inst setPlacementStatus LOCKED
        }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# CHANGED CELLS
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr moved
        continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [[$inst getMaster] getName] || [lrange $old 1 2] ne [$inst getLocation]} {
        incr moved
    }
}
puts "eco: $moved cells added, resized or moved"

# ROUTE
# Every signal net is routed again from the repaired placement, with the
# global route and detailed route settings of the route stages. On r23 a
# detailed route of only the changed nets inside the kept wires of all
# others (2,161 wires removed, new guides for every net) counted 2,164,012
# violations 30% into its first iteration at 42 GB, where the full route of
# the same layout counted 12,078; it was stopped (runs/r23_start_table.rst).
# Special nets (the supply grid) keep their wires.
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: $destroyed wires removed, [count_wires $block] routed nets kept"
global_connect
pin_access
global_route -congestion_iterations 5 -verbose -allow_congestion \
    -congestion_report_file $out/reports/congestion_eco.rpt
set overflow 0
if {[file exists $out/reports/congestion_eco.rpt]} {
    set channel [open $out/reports/congestion_eco.rpt]
    set overflow [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts "eco: $overflow overflowing routing cells"
detailed_route \
    -output_drc $out/reports/eco_drc.rpt \
    -drc_report_iter_step 10 \
    -or_seed 1 \
    -droute_end_iter 14 \
    -verbose 1
check_antennas
set violations [detailed_route_num_drvs]
puts "eco: $violations violations"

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
