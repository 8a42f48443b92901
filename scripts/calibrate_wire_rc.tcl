# WIRE RC CALIBRATION
# Compares setup and slew on a routed database's extracted parasitics with
# the resizer's placement estimates at several scales of the platform's
# signal wire RC, in the functional mode at SS. The ECO stage repairs on
# placement estimates for the nets that it changes, so its scale comes from
# this comparison.
#   DATABASE  routed database (default $OUT/9_eco.odb)
#   SPEF      its extracted SPEF; extracted here when it does not exist
#   SCALES    scales of the signal wire RC (default 1.0 1.05 1.1 1.15 1.2)
source flow/load.tcl

set ::clock_tree_built 1
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$out/9_eco.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$out/calibration.spef"}]
set scales [expr {[info exists ::env(SCALES)] ? $::env(SCALES) : "1.0 1.05 1.1 1.15 1.2"}]
load_corners $database
if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
read_spef -corner SS $spef
read_spef -corner FF $spef

set channel [open $platform/setRC.tcl]
set rc_text [read $channel]
close $channel
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> wire_r wire_c]} {
    error "no signal wire RC in $platform/setRC.tcl"
}

proc slew_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    return [regexp -all -line {\(VIOLATED\)} $text]
}

proc figures {label} {
    puts [format "calibrate_wire_rc: %-10s setup %8.1f ps  TNS %9.2f ns  slew pins %d" $label \
        [expr {[sta::worst_slack_cmd max] * 1e12}] \
        [expr {[sta::total_negative_slack_cmd max] * 1e9}] [slew_pins]]
}

set_case_analysis 0 [get_ports scan_en]
figures extracted
foreach scale $scales {
    set_wire_rc -signal -resistance [expr {$wire_r * $scale}] -capacitance [expr {$wire_c * $scale}]
    estimate_parasitics -placement
    figures "x$scale"
}
