source flow/load.tcl

set ::clock_tree_built 1
load_corners $out/9_route.odb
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
estimate_parasitics -placement
extract_both_corners $out/9_route.spef
set_case_analysis 0 [get_ports scan_en]
puts "eco: before repair"
report_tns
report_wns
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# CELLS AND NETS BEFORE
# Every net whose pins change, or that touches a cell that the repair adds,
# resizes or moves, is routed again. Pin swaps and gate clones change the
# pins of a net without touching its driver.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# REPAIR
# Design repair first, then setup in the functional mode with scan_en held
# low, then hold at SS and FF with scan_en free, so that shift paths are
# repaired too. Unrepaired nets keep their extracted parasitics.
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -max_passes 10 -verbose
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_buffers
source flow/hold.tcl
repair_hold_rounds 5
set_dont_use $hold_buffers

# LEGALIZATION
# Cells that the repair did not touch stay where they are.
foreach inst [$block getInsts] {
    set name [$inst getName]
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

# CHANGED NETS
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set same 0
    if {[dict exists $before $name]} {
        set old [dict get $before $name]
        set same [expr {[lindex $old 0] eq [[$inst getMaster] getName] &&
                        [lrange $old 1 2] eq [$inst getLocation]}]
    }
    if {$same} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $changed $name]} {
        continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set changed $name $net
    }
}

# INCREMENTAL ROUTE
# The changed nets lose their detailed wires. A global route gives every net
# guides again, and the detailed router routes only the nets without wires,
# inside the kept wires of every other net.
set destroyed 0
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [dict size $changed] nets touched, $destroyed wires removed"
puts "eco: [count_wires $block] routed nets kept"
global_connect
global_route -congestion_iterations 5 -allow_congestion \
    -congestion_report_file $out/reports/congestion_eco.rpt
detailed_route \
    -output_drc $out/reports/eco_drc.rpt \
    -or_seed 1 \
    -droute_end_iter 9 \
    -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations violations"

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

write_db $out/9_eco.odb
write_verilog $out/9_eco.v
