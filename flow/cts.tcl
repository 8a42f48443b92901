source flow/load.tcl

load_corners $out/6_placed.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, at about 19 ohm/um.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM CLOCK PINS
# Left on clk, the eight SRAMs would get a macro tree of their own, clocked
# well ahead of the flops around them. Their clock pins are taken off before
# the tree is built and joined to a leaf net of the register tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

# TREE
# Leaf clusters of 16 sinks within 20 um keep the clock pin slew under the
# kit's 60 ps at the typical corner. Clusters of 24 within 40 um left 267
# pins over it.
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 20 \
    -repair_clock_nets

# SRAM LEAVES
# Each SRAM gets a clock buffer of its own beside its clock pin, driven from
# the parent of the nearest leaf buffer that its clock reaches without a
# clock gate. The SRAM is then clocked with the registers around it, and
# its pin load does not slow the edges of that leaf.
proc clock_source {net} {
    set seen 0
    while {$seen < 64} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return [$inst getName]
        }
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL"} {
            return [$inst getName]
        }
        set net $input
        incr seen
    }
    return ""
}

proc is_register_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
            [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {[is_register_leaf $output]} {
        lappend leaves [list $inst [clock_source $output]]
    }
}

set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set index 0
foreach entry $sram_clocks {
    lassign $entry iterm source
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf buffer root
        if {$root ne $source} {
            continue
        }
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of $source for [[$iterm getInst] getName]"
    }
    set parent [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    # Beside the pin, on the logic side of the macro.
    set macro_box [[$iterm getInst] getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set x [expr {[$macro_box xMin] - 3000}]
    } else {
        set x [expr {[$macro_box xMax] + 3000}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "sram clock: %s from the parent of %s, %.1f um away" [[$iterm getInst] getName] \
        [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr index
}
global_connect

# PROPAGATED CLOCKS
# The port budgets count from the mean arrival at the registers, which the
# constraints measure once the tree is built.
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns

# SETUP REPAIR
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 50 -max_passes 10 -max_iterations 2000 -verbose
unset_case_analysis [get_ports scan_en]
global_connect

# HOLD REPAIR
# The shift paths are repaired with scan_en free. The SRAM inputs want about
# 50 ps of hold at both corners, which the freed hold buffers give.
unset_dont_use $hold_buffers
source flow/hold.tcl
repair_hold_rounds 10
global_connect

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
# Setup as the functional mode sees it, with scan_en held low.
set_case_analysis 0 [get_ports scan_en]
set report $out/reports/cts_timing.txt
report_design_area
report_tns
report_wns
report_worst_slack -min
report_clock_skew
sta::redirect_file_begin $report
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format summary
report_checks -path_delay min -group_path_count 10 -format summary
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1
sta::redirect_file_end

write_db $out/7_cts.odb
write_verilog $out/7_cts.v
