source flow/load.tcl

load_stage $out/5_place.odb $repair_corner
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# PORT BUFFERS
# Every switching port drives or is driven by one buffer at its pin, so the
# boundary load and drive see a known cell. The clock ports are left to the
# tree.
buffer_ports -inputs -outputs
global_connect

# DESIGN REPAIR
# The fanout limit lets repair split scan_en (11,300 loads) and the reset
# trees by clustering. Without it repair_design worked on the first large
# net for over 15 minutes without finishing.
set_max_fanout 32 [current_design]
repair_design
global_connect

# SPREADING
# Repair adds about 6,300 buffers, mostly on the long buses through the
# middle of the strip, and legalization alone left them packed there. Global
# placement runs again from the placed positions, with a density penalty
# high enough from the start that cells only spread out. At the default
# penalty it first pulled the placement together and placed it anew (WNS
# -989 ps before setup repair against -501 ps). On the r19 placement the
# global route overflow fell from 9,452 to 2,117 tracks.
global_placement -skip_initial_place -density $place_density -init_density_penalty 0.1

# LEGALIZATION
# Port buffers start on their pins, and the north pins above the first-level
# cache pair are up to 34 um from the nearest free row.
detailed_placement -max_displacement {60 30}
estimate_parasitics -placement
report_tns
report_wns

# TIMING REPAIR
# Setup repair sees scan_en at 0, as sign-off's functional mode does. Left
# free, its 11,300 enable pins are timed at the core period, which no mode
# asks for, and repair_timing spent its passes on them. Hold repair after
# the tree reads the constraints again with scan_en free.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -verbose -repair_tns 20 -max_passes 10 -max_iterations 3000
global_connect

# SLEW REPAIR
# The fanout buffers of the first repair_design drive 32 loads along the
# whole slot column (up to 630 ps slew against 320 ps), and repair_timing
# does not look at slew. A second pass buffers those wires.
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set report $out/reports/placed_timing.txt
report_design_area
report_tns
report_wns
report_tns > $report
report_wns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 40 -format summary >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} >> $report

# TIMING GROUPS
# Failing endpoints by start and end unit. Slot cells are counted together
# and top-level cells go by their register name.
proc timing_unit {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^u_walker\.slot\[[0-9]+\]} $name]} {
        return u_walker.slot
    }
    set first [lindex [split $name ./] 0]
    if {[string match u_* $first]} {
        return $first
    }
    regsub {\[.*} $first "" first
    regsub {\$.*} $first "" first
    return top:$first
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set groups {}
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set key "[timing_unit $start] -> [timing_unit $end]"
    set slack [get_property $path slack]
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $slack 0.0 $start $end]
    }
    lassign [dict get $groups $key] count worst total first_start first_end
    dict set groups $key [list [incr count] $worst [expr {$total + $slack}] $first_start $first_end]
}
if {[sta::total_negative_slack_cmd max] < 0 && ![dict size $groups]} {
    error "setup fails but no failing path was grouped"
}

set report $out/reports/placed_groups.txt
set channel [open $report w]
puts $channel [format "failing endpoints %d" [llength $paths]]
puts $channel [format "%-56s %6s %9s %11s" group paths worst_ps total_ps]
dict for {key value} $groups {
    lassign $value count worst total
    puts $channel [format "%-56s %6d %9.1f %11.1f" $key $count $worst $total]
}
close $channel

# Worst path of each group.
dict for {key value} $groups {
    lassign $value count worst total first_start first_end
    set from [get_pins -quiet $first_start]
    if {![llength $from]} {
        set from [get_ports $first_start]
    }
    set to [get_pins -quiet $first_end]
    if {![llength $to]} {
        set to [get_ports $first_end]
    }
    set channel [open $report a]
    puts $channel "\n$key"
    close $channel
    sta::redirect_file_append_begin $report
    report_checks -path_delay max -from $from -to $to -fields {fanout cap slew} -digits 1
    sta::redirect_file_end
}

write_db $out/6_placed.odb
write_verilog $out/6_placed.v
