source flow/load.tcl

set ::clock_tree_built 1
load_corners $out/7_cts.odb
set block [ord::get_db_block]

# ROUTING LAYERS
# Signals may use M1 to M7. M1 carries the cell pins and rails, so the router
# starts on M2. The clock stays on M4 to M7.
set_routing_layers -signal M2-M7 -clock [join $clock_layers -]

# CAPACITY
# Every layer keeps the platform's reserve of 0.25. With 0.05 on the
# vertical layers the r20 route counted tracks that pin access needs, and
# its detailed route failed in the middle of the strip.
set_global_routing_layer_adjustment M2-M7 0.25

# LAYER RC
# Global route estimates at the platform's layer RC read the routed r23
# block's worst slack 70 ps optimistic. At 1.15 times it they match
# extraction on worst slack and TNS (runs/r23_correlation.rst), so every
# estimate of this stage uses that scale. It raises the clock nets too,
# whose extracted capacitance matched the platform's figure.
set layer_rc_scale 1.15
set channel [open $platform/setRC.tcl]
set rc_text [read $channel]
close $channel
set layer_rc [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $rc_text]
if {![llength $layer_rc]} {
    error "no layer RC in $platform/setRC.tcl"
}
foreach {line layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance [expr {$resistance * $layer_rc_scale}] \
        -capacitance [expr {$capacitance * $layer_rc_scale}]
}

# GLOBAL ROUTE
# Each extra congestion iteration takes about a minute at this size, so the
# router gets 5.
pin_access
global_route -congestion_iterations 5 -verbose -allow_congestion
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# REPAIR
# Sign-off found 9,765 pins over the 320 ps slew limit at SS on the routed
# r19 layout, which had no repair after the tree. Repair works on the global
# route parasitics, and the route is then made again with its buffers.
# Setup and hold are repaired on the same parasitics, setup with scan_en
# held low and hold at SS and FF with scan_en free.
# The margins cover what the detailed route moves. On r23 it moved single
# endpoints by a deviation of 21.1 ps against these estimates, 27.6 ps at
# the 5th percentile of the failing ones, so setup keeps 30 ps. Slew keeps
# 15% below the limit and capacitance 10%.
# Hold buffers placed on earlier parasitics can sit on a path that now
# fails setup, ahead of a branch whose hold they no longer need (on probe p6
# two such HB4xp67 of 125 to 135 ps, each before a branch with 48 ps of hold
# slack). They are removed after the setup repair, and hold repair, which
# inserts no buffer that breaks setup, places what is still needed.
source flow/hold.tcl
proc repair_on_route {} {
    repair_design -slew_margin 15 -cap_margin 10 -verbose
    global_connect
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin 30 -repair_tns 50 -max_passes 10 -verbose
    unset_case_analysis [get_ports scan_en]
    remove_setup_hold_buffers 30
    estimate_parasitics -global_routing
    unset_dont_use $::hold_buffers
    repair_hold_rounds 12
    set_dont_use $::hold_buffers
    global_connect
    detailed_placement
    check_placement -verbose
}

# Each route after a repair took about 36 ps from the endpoints that the
# repair had mended, because the repair's own reroutes of the nets it
# changes are short of what a whole route gives them. On probe p6 the
# second route read -37.1 ps after repair to -14.6 ps, and the third -6.5 ps
# after repair to +30.3 ps. So the repair and the route alternate three
# times, and the nets that change get fewer each time.
proc route_again {round} {
    global_route -congestion_iterations 5 -verbose -allow_congestion \
        -congestion_report_file $::out/reports/congestion.rpt
    estimate_parasitics -global_routing
    set_case_analysis 0 [get_ports scan_en]
    puts [format "groute: route %d: setup %.1f ps, TNS %.3f ns" $round \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
    unset_case_analysis [get_ports scan_en]
    puts [format "groute: route %d: hold %.1f ps" $round [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

for {set round 2} {$round <= 4} {incr round} {
    repair_on_route
    route_again $round
}

# CONGESTION
# Overflow left after the last route is counted from its report and
# printed, and the map of the report goes to the run records.
set overflow 0
if {[file exists $out/reports/congestion.rpt]} {
    set channel [open $out/reports/congestion.rpt]
    set overflow [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts "groute: $overflow overflowing routing cells"

# REPORTS
# As in the functional mode, scan_en is held low.
set_case_analysis 0 [get_ports scan_en]
set report $out/reports/groute_timing.txt
report_design_area
report_tns
report_wns
report_worst_slack -min
sta::redirect_file_begin $report
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format summary
report_checks -path_delay min -group_path_count 10 -format summary
report_checks -path_delay max -fields {fanout cap slew} -digits 1
sta::redirect_file_end

write_db $out/8_groute.odb
write_verilog $out/8_groute.v
