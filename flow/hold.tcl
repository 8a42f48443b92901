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
