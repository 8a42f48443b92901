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
# route parasitics without rerouting as it goes (with incremental rerouting
# it made no progress in 20 minutes), and the route is then made again with
# its buffers. Setup and hold are repaired on the same parasitics, setup
# with scan_en held low and hold at SS and FF with scan_en free.
# The margins cover what the detailed route moves. On r23 it moved single
# endpoints by a deviation of 21.1 ps against these estimates, 27.6 ps at
# the 5th percentile of the failing ones, so setup keeps 30 ps. Slew keeps
# 15% below the limit and capacitance 10%.
repair_design -slew_margin 15 -cap_margin 10 -verbose
global_connect
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 30 -repair_tns 50 -max_passes 10 -verbose
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_buffers
source flow/hold.tcl
repair_hold_rounds 12
set_dont_use $hold_buffers
global_connect
detailed_placement
check_placement -verbose

# SECOND ROUTE
# Overflow left after it is counted from the report and printed, and the
# map of the report goes to the run records.
global_route -congestion_iterations 5 -verbose -allow_congestion \
    -congestion_report_file $out/reports/congestion.rpt
set overflow 0
if {[file exists $out/reports/congestion.rpt]} {
    set channel [open $out/reports/congestion.rpt]
    set overflow [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts "groute: $overflow overflowing routing cells"
estimate_parasitics -global_routing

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
