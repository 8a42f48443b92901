source flow/load.tcl

load_corners $out/6_placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, at about 19 ohm/um.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# PORT REGISTERS
# Registers captured from an input port or launching to an output port, as
# sign-off picks them in the functional mode. A register on both sides
# counts as neither. With scan_en free every scan flop would count as an
# input register through its SE pin.
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [$clock sources] 0]}]
set core_port [get_full_name [lindex [[sta::find_clock clk] sources] 0]]
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend inputs $port
    }
}
set port_kind {}
set_case_analysis 0 [get_ports scan_en]
foreach end [find_timing_paths -path_delay max -from $inputs -group_path_count 1000000] {
    if {![$end is_path_delay] && [$end is_check]} {
        dict set port_kind [sta::sta_to_db_inst [[[$end target_clk_path] pin] instance]] input
    }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {![$pin is_top_level_port]} {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[dict exists $port_kind $inst]} {
            dict set port_kind $inst core
        } else {
            dict set port_kind $inst output
        }
    }
}
unset_case_analysis [get_ports scan_en]

# LEAF GROUPS
# Every register sits in a leaf group of at most 28 clock pins within
# 18 um, from one clock domain and one port kind, found by halving the
# group along its longer side. Each group gets a driver of its own: a copy
# of its clock gate, or a buffer on the ungated clock, so gated and ungated
# registers are the same number of stages from the root. The tree is LVT
# throughout, and BUFx5 is the LVT buffer whose delay follows ICGx5 within
# 2 ps from 10 to 30 fF.
set leaf_size 28
set leaf_extent [expr {18 * $dbu}]
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set leaf_master [[ord::get_db] findMaster BUFx5_ASAP7_75t_L]
set macro_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc halve {pins} {
    global leaf_size leaf_extent
    set points [lmap iterm $pins {concat $iterm [pin_point $iterm]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] <= $leaf_size && max($width, $height) <= $leaf_extent} {
        return [list $pins]
    }
    set axis [expr {$width > $height ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [halve [lrange $sorted 0 [expr {$half - 1}]]] [halve [lrange $sorted $half end]]]
}

# {kind pins} for each group of a domain's register clock pins.
proc leaf_groups {pins} {
    global port_kind
    set kinds {}
    foreach iterm $pins {
        set kind core
        if {[dict exists $port_kind [$iterm getInst]]} {
            set kind [dict get $port_kind [$iterm getInst]]
        }
        dict lappend kinds $kind $iterm
    }
    set groups {}
    dict for {kind members} $kinds {
        foreach group [halve $members] {
            lappend groups [list $kind $group]
        }
    }
    return $groups
}

proc centre_of {pins} {
    set x 0
    set y 0
    foreach iterm $pins {
        lassign [pin_point $iterm] px py
        incr x $px
        incr y $py
    }
    return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# Moves the pins to a new net from the driver's output, placed at their
# centre.
proc drive_group {driver output pins} {
    global block
    set net [odb::dbNet_create $block clknet_[$driver getName]]
    $net setSigType CLOCK
    [$driver findITerm $output] connect $net
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    lassign [centre_of $pins] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
}

set root_net [[$block findBTerm $core_port] getNet]
set gates {}
set macros {}
set registers {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    } elseif {[$inst isBlock]} {
        lappend macros $iterm
    } else {
        lappend registers $iterm
    }
}

# Clock gates: the gate keeps its first group and a copy on the same enable
# and test enable drives each other group.
set copies 0
set port_leaves {}
foreach gate $gates {
    set gated {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            error "[[$iterm getInst] getName] is gated by [$gate getName]: nested clock gates are not handled"
        }
        lappend gated $iterm
    }
    set groups [leaf_groups $gated]
    $gate swapMaster $gate_master
    lassign [centre_of [lindex $groups 0 1]] x y
    $gate setLocation $x $y
    if {[lindex $groups 0 0] ne "core"} {
        dict set port_leaves $gate [lindex $groups 0 0]
    }
    foreach group [lrange $groups 1 end] {
        set copy [odb::dbInst_create $block $gate_master [$gate getName]_leaf[incr copies]]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        drive_group $copy GCLK [lindex $group 1]
        if {[lindex $group 0] ne "core"} {
            dict set port_leaves $copy [lindex $group 0]
        }
    }
}
puts "clock gates: [llength $gates], copies added: $copies"

# Ungated registers.
set index 0
foreach group [leaf_groups $registers] {
    lassign $group kind pins
    set buffer [odb::dbInst_create $block $leaf_master clkleaf_[incr index]]
    [$buffer findITerm A] connect $root_net
    drive_group $buffer Y $pins
    if {$kind ne "core"} {
        dict set port_leaves $buffer $kind
    }
}
puts "ungated leaf groups: $index, port leaves: [dict size $port_leaves]"

# SRAM clock pins get a leaf buffer each beside the pin, on the logic side
# of the macro, so the tree balances them with the register leaves. Left on
# the clock net, the tree builder puts the eight macros on a tree of their
# own, clocked well ahead of the flops around them.
foreach iterm $macros {
    set buffer [odb::dbInst_create $block $macro_master clkleaf_[incr index]]
    [$buffer findITerm A] connect $root_net
    drive_group $buffer Y [list $iterm]
    lassign [pin_point $iterm] pin_x pin_y
    set macro_box [[$iterm getInst] getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        $buffer setLocation [expr {[$macro_box xMin] - 3 * $dbu}] $pin_y
    } else {
        $buffer setLocation [expr {[$macro_box xMax] + 3 * $dbu}] $pin_y
    }
}

# ENABLE WIRES
# Each enable and test enable now reaches every copy of its gate, across
# the slots' spread of about 200 um, so those nets are buffered here.
estimate_parasitics -placement
repair_design
global_connect

# TRUNK
# The clk pin lies over the north-east paging-cache macros, so the first
# buffer goes beside the macro in the top row. Buffers then follow at most
# 100 um apart toward the centre of the leaf drivers, where the tree
# builder places its root buffer, and the last span ends on that root.
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set trunk_span [expr {100 * $dbu}]
lassign [pin_point [lindex [[lindex [$root_net getBTerms] 0] getBPins] 0]] pin_x pin_y
set core [$block getCoreArea]
set pin_y [expr {min($pin_y, [$core yMax] - $dbu)}]
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {$pin_x >= [$box xMin] && $pin_x <= [$box xMax] && $pin_y >= [$box yMin] && $pin_y <= [$box yMax] + 4 * $dbu} {
        set pin_x [expr {[$box xMin] - round(($macro_halo + 2) * $dbu)}]
    }
}
set leaves [lmap iterm [$root_net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
set leaf_xs [lmap iterm $leaves {lindex [pin_point $iterm] 0}]
set leaf_ys [lmap iterm $leaves {lindex [pin_point $iterm] 1}]
set centre_x [expr {([tcl::mathfunc::min {*}$leaf_xs] + [tcl::mathfunc::max {*}$leaf_xs]) / 2}]
set centre_y [expr {([tcl::mathfunc::min {*}$leaf_ys] + [tcl::mathfunc::max {*}$leaf_ys]) / 2}]
set trunk_length [expr {abs($pin_x - $centre_x) + abs($pin_y - $centre_y)}]
set segments [expr {int(ceil(double($trunk_length) / $trunk_span))}]
set trunk_net $root_net
set trunk_places {}
for {set step 0} {$step < $segments} {incr step} {
    set buffer [odb::dbInst_create $block $trunk_master clktrunk_$step]
    set x [expr {$pin_x + ($centre_x - $pin_x) * $step / $segments}]
    set y [expr {$pin_y + ($centre_y - $pin_y) * $step / $segments}]
    dict set trunk_places $buffer [list $x $y]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $trunk_net
    set trunk_net [odb::dbNet_create $block clknet_trunk_$step]
    $trunk_net setSigType CLOCK
    [$buffer findITerm Y] connect $trunk_net
}
foreach iterm $leaves {
    $iterm disconnect
    $iterm connect $trunk_net
}
puts [format "trunk: %d buffers over %.1f um to (%.1f, %.1f)" $segments \
    [expr {$trunk_length / double($dbu)}] [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]

# TREE
# The tree builder sees only the leaf drivers and builds an H-tree over
# them from the strip centre, first along the long axis. Its own sink
# clustering is left off: clusters of twelve drivers within 30 um added a
# stage of long leaf wires (151 ps of slew at SS and 82 ps of skew, against
# 65 ps and 63 ps without it). Insertion delay is off so that gate copies
# and leaf buffers stay in one tree.
#
# Left to its characterization, the builder put six buffers between its
# root and a leaf driver. With one every 60 um there are four, and the
# last of them, with up to 22 leaf drivers (58 fF), stays under 60 ps of
# slew at SS.
#
# The builder moves the driver of its net next to its root buffer, which
# left the last trunk buffer driving only the root and the span before it
# long enough for the clock net repair to add a buffer. The trunk buffers
# are put back on their spans afterwards, and the clock net repair is not
# run, since every trunk span is set here.
set tree_nets [list [$trunk_net getName]]
foreach port $clock_ports {
    if {$port ne $core_port} {
        lappend tree_nets [[[$block findBTerm $port] getNet] getName]
    }
}
clock_tree_synthesis \
    -clk_nets $tree_nets \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -distance_between_buffers 60 \
    -no_insertion_delay
dict for {buffer place} $trunk_places {
    $buffer setLocation {*}$place
}
global_connect
detailed_placement
estimate_parasitics -placement

# PORT REGISTER LEAVES
# Measured on the built tree, each port group's leaf driver moves along a
# ladder of cells, ordered by their delay into about 15 fF, until its
# registers sit on their side of the mean arrival: inputs late, outputs
# early. The HB delay cells at the slow end serve groups of one or two
# registers, which BUFx4 cannot hold back far enough. A step that takes the
# group's clock pins over 85 ps of slew is undone.
set_propagated_clock [all_clocks]
set ladders [dict create \
    BUF {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_R BUFx4_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R} \
    ICG {ICGx5_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx5_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx1_ASAP7_75t_R}]
set side_near 8e-12
set side_far 40e-12

proc register_latencies {} {
    global register_pin
    set latency {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set name [get_full_name $pin]
        dict set latency $name [expr {[dict exists $corners SS] ? [dict get $corners SS] : [lindex $corners 1]}]
        dict set register_pin $name $pin
    }
    return $latency
}

proc group_pins {driver} {
    set output [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]
    set pins {}
    foreach iterm [[[$driver findITerm $output] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
        }
    }
    return $pins
}

proc group_slew {pins} {
    global register_pin
    set worst 0.0
    foreach name $pins {
        if {![dict exists $register_pin $name]} {
            continue
        }
        set vertex [lindex [[dict get $register_pin $name] vertices] 0]
        set worst [expr {max($worst, [$vertex slew rise max], [$vertex slew fall max])}]
    }
    return $worst
}

set frozen {}
for {set round 1} {$round <= 8} {incr round} {
    set latency [register_latencies]
    set mean [expr {[tcl::mathop::+ {*}[dict values $latency]] / [dict size $latency]}]
    set moved {}
    dict for {driver kind} $port_leaves {
        if {[dict exists $frozen $driver]} {
            continue
        }
        set total 0.0
        set count 0
        foreach name [group_pins $driver] {
            if {[dict exists $latency $name]} {
                set total [expr {$total + [dict get $latency $name]}]
                incr count
            }
        }
        if {!$count} {
            continue
        }
        set offset [expr {$total / $count - $mean}]
        set sign [expr {$kind eq "input" ? 1 : -1}]
        set step 0
        if {$sign * $offset < $side_near} {
            set step $sign
        } elseif {$sign * $offset > $side_far} {
            set step [expr {-$sign}]
        }
        set master [[$driver getMaster] getName]
        set ladder [dict get $ladders [expr {[string match ICG* $master] ? "ICG" : "BUF"}]]
        set position [lsearch $ladder $master]
        set next [expr {$position + $step}]
        if {$step == 0 || $position < 0 || $next < 0 || $next >= [llength $ladder]} {
            continue
        }
        $driver swapMaster [[ord::get_db] findMaster [lindex $ladder $next]]
        dict set moved $driver $master
    }
    estimate_parasitics -placement
    set undone 0
    dict for {driver master} $moved {
        if {[group_slew [group_pins $driver]] > 85e-12} {
            $driver swapMaster [[ord::get_db] findMaster $master]
            dict set frozen $driver 1
            incr undone
        }
    }
    if {$undone} {
        estimate_parasitics -placement
    }
    puts [format "port leaves, round %d: mean arrival %.1f ps, %d of %d moved, %d undone for slew" \
        $round [expr {$mean * 1e12}] [dict size $moved] [dict size $port_leaves] $undone]
    if {![dict size $moved]} {
        break
    }
}
detailed_placement
estimate_parasitics -placement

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
release_setup_loads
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
