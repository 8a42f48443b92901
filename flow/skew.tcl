# USEFUL SKEW ON LATE CAPTURE GROUPS (stage 9_skew, before the ECO stage)
# On the routed r23 layout the worst setup paths end at registers whose
# clock leaf arrives 80 to 120 ps before the leaf of the registers that
# launch them (the paging caches' new_way and queued_key registers, and slot
# registers loaded from the context result), while the paths that those
# registers launch keep 60 to 280 ps of setup slack. A buffer on such a leaf
# net moves its registers' clock later and gives the slack over.
#
# A leaf qualifies when every load of its net is a register clock pin, no
# register on it is a port register (a path from an input port or to an
# output port), and it captures a failing register-to-register path of the
# same clock. Port registers keep their place in the port window. The delay
# asked of a leaf is the worst failing slack plus a margin, and never more
# than the worst setup slack of the paths that its registers launch, less a
# margin. A leaf gets one buffer, or two where the delay asked is at least
# one and a half times a buffer's delay and two still leave the margin on
# the paths that it launches. Every leaf is judged before any buffer goes
# in. OpenSTA crashed (Tag::cmp) when timing was queried in the session
# that had put a buffer into the clock network, and lost the clocks after
# sta::network_changed, so the buffers are only inserted here and the
# database is written; the ECO stage reads it in a new session, where its
# first report shows what the buffers gained, and repairs hold.

namespace eval useful_skew {
    variable margin_in 10e-12
    variable margin_out 25e-12
    variable most 60e-12
    variable least 12e-12
}

proc useful_skew::ps {seconds} {
    return [format "%.1f" [expr {$seconds * 1e12}]]
}

# Clock pins and data input pins of the registers on one leaf net, or an
# empty list when a load is not a register clock pin.
proc useful_skew::leaf_pins {net} {
    set clocks {}
    set data {}
    set outputs {}
    foreach pin [get_pins -of_objects $net] {
        if {[sta::pin_direction $pin] ne "input"} {
            continue
        }
        if {![sta::is_clock $pin]} {
            return {}
        }
        set inst [$pin instance]
        set master [[sta::sta_to_db_inst $inst] getMaster]
        if {[$master isBlock] || [string match "ICG*" [$master getName]]} {
            return {}
        }
        lappend clocks $pin
        foreach other [get_pins -of_objects $inst] {
            set direction [sta::pin_direction $other]
            if {$direction eq "input" && ![sta::is_clock $other]} {
                lappend data $other
            } elseif {$direction eq "output"} {
                lappend outputs $other
            }
        }
    }
    return [list $clocks $data $outputs]
}

proc useful_skew::worst {ends} {
    set worst 1.0
    foreach end $ends {
        set worst [expr {min($worst, [$end slack])}]
    }
    return $worst
}

# Worst setup slack into the leaf's registers and out of them, at SS.
proc useful_skew::slacks {clocks data} {
    set in [worst [find_timing_paths -path_delay max -to $data -group_path_count 1 \
        -endpoint_path_count 1 -corner SS]]
    set out [worst [find_timing_paths -path_delay max -from $clocks -group_path_count 1 \
        -endpoint_path_count 1 -corner SS]]
    return [list $in $out]
}

proc useful_skew::is_port_group {data outputs} {
    # Scan enable and scan input pins come from the scan ports in every
    # register; only the functional data pins count here.
    set functional {}
    foreach pin $data {
        if {[get_property $pin lib_pin_name] ni {SE SI}} {
            lappend functional $pin
        }
    }
    foreach start [get_fanin -to $functional -startpoints_only -flat] {
        if {[get_property $start is_port]} {
            return 1
        }
    }
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
        if {[get_property $end is_port]} {
            return 1
        }
    }
    return 0
}

proc useful_skew::apply {cell buffer_delay} {
    variable margin_in
    variable margin_out
    variable most
    variable least
    set block [ord::get_db_block]
    set ends [find_timing_paths -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0 -corner SS]
    set leaves [dict create]
    foreach end $ends {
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
        set net [get_full_name [get_nets -of_objects [[$end target_clk_path] pin]]]
        if {![dict exists $leaves $net]} {
            dict set leaves $net [$end slack]
        }
    }
    set count 0
    set inserted 0
    set plan [dict create]
    foreach net [dict keys $leaves] {
        set pins [leaf_pins [get_nets $net]]
        if {$pins eq {}} {
            puts "skew: $net skipped, a load is not a register clock pin"
            continue
        }
        lassign $pins clocks data outputs
        if {[is_port_group $data $outputs]} {
            puts "skew: $net skipped, it clocks a port register"
            continue
        }
        lassign [slacks $clocks $data] in out
        set asked [expr {min(-$in + $margin_in, $out - $margin_out, $most)}]
        if {$in >= 0 || $asked < $least} {
            puts "skew: $net skipped, in [ps $in] ps, out [ps $out] ps"
            continue
        }
        set count_here [expr {$asked >= 1.5 * $buffer_delay ? 2 : 1}]
        if {$count_here * $buffer_delay > $out - $margin_out} {
            set count_here 1
        }
        dict set plan $net [list $count_here $asked $in $out $clocks $data]
    }
    dict for {net entry} $plan {
        lassign $entry count_here asked in out clocks data
        for {set step 1} {$step <= $count_here} {incr step} {
            set name skew_[incr count]
            insert_buffer -net [get_nets $net] -buffer_cell $cell -buffer_name $name -net_name ${name}_net
            # The buffer now drives the leaf net, and a new net joins the
            # old driver to its input.
            set leaf [sta::sta_to_db_net [get_nets $net]]
            set inst [[$leaf getFirstOutput] getInst]
            if {[[$inst getMaster] getName] ne $cell} {
                error "no $cell drives $net after insert_buffer"
            }
            set input_net [[$inst findITerm A] getNet]
            $input_net setSigType CLOCK
            if {[$inst getPlacementStatus] eq "NONE"} {
                $inst setLocation {*}[[[$input_net getFirstOutput] getInst] getLocation]
                $inst setPlacementStatus PLACED
            }
            incr inserted
            # Both nets lose their wires, so that the ECO stage estimates
            # them from placement rather than extracting a wire that no
            # longer reaches its driver.
            foreach changed [list $leaf $input_net] {
                if {[$changed getWire] ne "NULL"} {
                    odb::dbWire_destroy [$changed getWire]
                }
            }
        }
        puts "skew: $net [llength $clocks] registers, in [ps $in] ps, out [ps $out] ps, asked [ps $asked] ps, $count_here buffers"
    }
    puts "skew: $inserted buffers on [dict size $leaves] capture leaves"
}

# STAGE
source flow/load.tcl
set ::clock_tree_built 1
load_corners $out/9_route.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock [join $clock_layers -]

# The routed database is extracted in a session of its own, because
# extraction drops the detailed router's patch shapes from the wires, and
# the database written here must keep them for the ECO stage's route. On
# r23 the skew stage extracted in the same session and wrote a database in
# which none of 9,516 sampled wires kept a patch shape. The file's divider
# is |, since the gated clock nets of the slots hold a slash in their names
# (read with /, 1,001 of them were missed with STA-1650 on r25).
sta::set_path_divider |
read_spef -corner SS $out/9_route.spef
read_spef -corner FF $out/9_route.spef
sta::set_path_divider /

set_case_analysis 0 [get_ports scan_en]
puts "skew: before"
report_tns
report_wns
useful_skew::apply BUFx4f_ASAP7_75t_R 25e-12
write_db $out/9_skew.odb
