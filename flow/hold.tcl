# HOLD REPAIR IN ROUNDS
# repair_timing -hold keeps adding one buffer a pass on endpoints that it
# cannot mend (seen at -36 ps with 500 buffers and no change in TNS), so it
# runs in rounds of 150 passes and stops when a round gains under 1 ps.
proc repair_hold_rounds {margin} {
    for {set round 1} {$round <= 30} {incr round} {
        set before [sta::total_negative_slack_cmd min]
        repair_timing -hold -hold_margin $margin -max_passes 150 -max_buffer_percent 10
        set after [sta::total_negative_slack_cmd min]
        puts [format "hold round %d: TNS %.1f ps to %.1f ps, worst %.1f ps" $round \
            [expr {$before * 1e12}] [expr {$after * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
        if {$after >= 0.0 && [sta::worst_slack_cmd min] >= $margin * 1e-12} {
            break
        }
        if {$after - $before < 1e-12} {
            break
        }
    }
}

# SETUP LOADS ON HOLD BUFFERS
# repair_timing -hold delays every load of the driver that is within the
# hold margin, but checks setup only at the endpoint that it repairs. A load
# on a failing setup path can so get a whole HB4xp67: after the tree, one on
# u_pasid_cache.pending_sid took its path from -18 ps to -201 ps to give an
# SRAM input 9 ps of margin. Such a load is moved back ahead of its hold
# buffer where it still meets hold there, at both corners and with scan_en
# free, so it gives up the margin and nothing else.
proc release_setup_loads {} {
    set_case_analysis 0 [get_ports scan_en]
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]] || [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} {
            continue
        }
        set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
            if {[sta::pin_direction $pin] eq "input" && [get_property $pin slack_max] < 0} {
                set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
                lappend candidates [list $inst $iterm $pin]
            }
        }
    }
    unset_case_analysis [get_ports scan_en]

    foreach candidate $candidates {
        lassign $candidate buffer iterm pin
        $iterm disconnect
        $iterm connect [[$buffer findITerm A] getNet]
    }
    estimate_parasitics -placement

    set kept 0
    foreach candidate $candidates {
        lassign $candidate buffer iterm pin
        if {[get_property $pin slack_min] < 0} {
            $iterm disconnect
            $iterm connect [[$buffer findITerm Y] getNet]
            incr kept
        }
    }
    set removed 0
    foreach buffer [lsort -unique [lmap candidate $candidates {lindex $candidate 0}]] {
        set output [[$buffer findITerm Y] getNet]
        if {![llength [lmap iterm [$output getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]]} {
            [$buffer findITerm A] disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            incr removed
        }
    }
    estimate_parasitics -placement
    puts [format "hold buffers: %d setup-failing loads, %d moved ahead of their buffer, %d buffers removed" \
        [llength $candidates] [expr {[llength $candidates] - $kept}] $removed]
}

# HOLD BUFFERS ON SETUP PATHS
# A hold buffer placed on earlier parasitics can sit on a path that now
# fails setup, ahead of a branch whose hold it no longer needs. Every one
# whose output is within the setup margin (ps) is removed, with scan_en held
# low as in the functional mode, and hold repair runs again after it.
proc remove_setup_hold_buffers {margin} {
    set_case_analysis 0 [get_ports scan_en]
    set buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set output [$inst findITerm Y]
        if {![string match hold* [$inst getName]] || $output eq "NULL" ||
            [[$output getNet] getSigType] eq "CLOCK"} {
            continue
        }
        if {[get_property [get_pins [$inst getName]/Y] slack_max] < $margin} {
            lappend buffers [$inst getName]
        }
    }
    unset_case_analysis [get_ports scan_en]
    if {[llength $buffers]} {
        remove_buffers [get_cells $buffers]
    }
    puts [format "hold buffers: %d on setup paths within %s ps removed" [llength $buffers] $margin]
}
