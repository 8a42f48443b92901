source flow/load.tcl

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# LOAD
# The global route database carries the guides of the flow's second route
# and the same cells as the detailed-routed database that the SPEF comes
# from, so all three kinds of parasitics are timed on one netlist.
set ::clock_tree_built 1
set database [setting DATABASE $out/8_groute.odb]
set spef [setting SPEF $out/9_route_rcx.spef]
set scales [setting SCALES "1.0 1.05 1.1 1.15 1.2 1.25"]
set near_slack [setting NEAR_SLACK 150] ;# ps, endpoints compared one by one
set report [setting REPORT $out/correlation.txt]
load_corners $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::find_scene SS]
set_case_analysis 0 [get_ports scan_en]
puts "correlate: $database, [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# PLATFORM RC
set channel [open $platform/setRC.tcl]
set rc_text [read $channel]
close $channel
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> wire_r wire_c]} {
    error "no signal wire RC in $platform/setRC.tcl"
}
set layer_rc [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $rc_text]
if {![llength $layer_rc]} {
    error "no layer RC in $platform/setRC.tcl"
}

# Global route estimates take each segment's RC from its layer, for clock
# and signal nets alike, so their scale goes on the layers. Via resistance
# stays as the platform gives it.
proc scale_layers {scale} {
    global layer_rc
    foreach {line layer resistance capacitance} $layer_rc {
        set_layer_rc -layer $layer -resistance [expr {$resistance * $scale}] \
            -capacitance [expr {$capacitance * $scale}]
    }
}

# TIMING FIGURES
proc setup_figures {label} {
    set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
    set total [expr {[sta::total_negative_slack_cmd max] * 1e9}]
    set failing [dict size [endpoint_slacks 0]]
    puts [format "correlate: %-18s setup %8.1f ps  TNS %8.2f ns  failing endpoints %5d" \
        $label $worst $total $failing]
    return [list $worst $total $failing]
}

# Worst slack and its start point for every endpoint under the limit (ps).
proc endpoint_slacks {limit} {
    set slacks {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $limit] {
        set end [get_full_name [get_property $path endpoint]]
        set slack [expr {[$path slack] * 1e12}]
        if {![dict exists $slacks $end] || $slack < [lindex [dict get $slacks $end] 0]} {
            dict set slacks $end [list $slack [get_full_name [get_property $path startpoint]]]
        }
    }
    return $slacks
}

# Slot cells are counted together and top-level cells go by their register
# name, as in the placed stage's timing groups.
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

proc path_group {end start} {
    return "[timing_unit $start] -> [timing_unit $end]"
}

# {group {count worst}} of the failing endpoints.
proc failing_groups {slacks} {
    set groups {}
    dict for {end value} $slacks {
        lassign $value slack start
        if {$slack >= 0} {
            continue
        }
        set key [path_group $end $start]
        if {[dict exists $groups $key]} {
            lassign [dict get $groups $key] count worst
            dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
        } else {
            dict set groups $key [list 1 $slack]
        }
    }
    return $groups
}

# NETS
# Signal nets with a driver and a load, by half-perimeter of their pins.
# Clock nets are kept apart, because placement estimates give them the
# platform's clock wire RC.
set clock_nets {}
foreach db_net [sta::find_all_clk_nets] {
    dict set clock_nets $db_net 1
}
set signal_nets {}
set tree_nets {}
set hpwl {}
foreach net [get_nets *] {
    if {[$net is_power] || [$net is_ground]} {
        continue
    }
    if {![llength [sta::net_driver_pins $net]] || ![llength [sta::net_load_pins $net]]} {
        continue
    }
    set db_net [sta::sta_to_db_net $net]
    set box [$db_net getTermBBox]
    dict set hpwl [get_full_name $net] \
        [expr {double([$box dx] + [$box dy]) / $dbu}]
    if {[dict exists $clock_nets $db_net]} {
        lappend tree_nets $net
    } else {
        lappend signal_nets $net
    }
}
puts "correlate: [llength $signal_nets] signal nets, [llength $tree_nets] clock nets"

# Total capacitance and the largest driver-to-load wire delay of the delay
# calculator, at SS.
proc net_figures {nets} {
    global scene
    set figures {}
    foreach net $nets {
        set delay 0.0
        foreach driver [sta::net_driver_pins $net] {
            foreach vertex [$driver vertices] {
                set edges [$vertex out_edge_iterator]
                while {[$edges has_next]} {
                    set edge [$edges next]
                    if {[$edge role] ne "wire"} {
                        continue
                    }
                    foreach arc [$edge timing_arcs] {
                        set delay [expr {max($delay, [$edge arc_delay $arc $scene max])}]
                    }
                }
                $edges finish
            }
        }
        dict set figures [get_full_name $net] \
            [list [expr {[$net capacitance $scene max] * 1e15}] [expr {$delay * 1e12}]]
    }
    return $figures
}

# EXTRACTED
# Names of the slots' gated clock nets hold a slash, so the SPEF is read
# with | as its divider, or read_spef misses them (STA-1650). Nets that the
# SPEF does not hold keep placement estimates, as in the Vt swap stage.
estimate_parasitics -placement
sta::set_path_divider |
read_spef -corner SS $spef
read_spef -corner FF $spef
sta::set_path_divider /
report_parasitic_annotation
set extracted [setup_figures extracted]
set slacks(extracted) [endpoint_slacks $near_slack]
set nets(extracted) [net_figures [concat $signal_nets $tree_nets]]

# PLACEMENT ESTIMATES
set placement {}
foreach scale $scales {
    set_wire_rc -signal -resistance [expr {$wire_r * $scale}] -capacitance [expr {$wire_c * $scale}]
    estimate_parasitics -placement
    dict set placement $scale [setup_figures "placement x$scale"]
    if {$scale == 1.0} {
        set slacks(placement) [endpoint_slacks 0]
        set nets(placement) [net_figures [concat $signal_nets $tree_nets]]
    }
}
set_wire_rc -signal -resistance $wire_r -capacitance $wire_c

# GLOBAL ROUTE ESTIMATES
# The guides come from the database, so the route is not run again.
if {![grt::have_routes]} {
    error "$database holds no global route guides"
}
set groute {}
foreach scale $scales {
    scale_layers $scale
    estimate_parasitics -global_routing
    dict set groute $scale [setup_figures "global route x$scale"]
    if {$scale == 1.0} {
        set slacks(groute) [endpoint_slacks 0]
        set nets(groute) [net_figures [concat $signal_nets $tree_nets]]
    }
}

# CHOSEN SCALES
# The scale whose worst slack and TNS are together closest to extraction,
# each as a fraction of the extracted figure.
proc best_scale {sweep} {
    global extracted
    lassign $extracted worst total
    set best ""
    dict for {scale figures} $sweep {
        set error [expr {abs([lindex $figures 0] - $worst) / abs($worst) \
            + abs([lindex $figures 1] - $total) / abs($total)}]
        if {$best eq "" || $error < $best_error} {
            set best $scale
            set best_error $error
        }
    }
    return $best
}
set placement_scale [best_scale $placement]
set groute_scale [best_scale $groute]
puts "correlate: closest scale $placement_scale for placement, $groute_scale for global route"

# ROUTE EFFECT ON SINGLE PATHS
# Every endpoint within the limit under extraction is looked up at the
# chosen scales. The estimated slack of every endpoint is wanted here, so
# the search has no useful slack bound.
set all_endpoints 1e9
scale_layers $groute_scale
estimate_parasitics -global_routing
setup_figures "global route x$groute_scale"
set slacks(groute_scaled) [endpoint_slacks $all_endpoints]
scale_layers 1.0
set_wire_rc -signal -resistance [expr {$wire_r * $placement_scale}] \
    -capacitance [expr {$wire_c * $placement_scale}]
estimate_parasitics -placement
setup_figures "placement x$placement_scale"
set slacks(placement_scaled) [endpoint_slacks $all_endpoints]

proc percentile {sorted fraction} {
    set index [expr {int(ceil($fraction * [llength $sorted])) - 1}]
    return [lindex $sorted [expr {max(0, $index)}]]
}

# {count mean deviation p5 minimum} of the slack moved by extraction, and
# the five endpoints that lost most.
proc slack_moves {estimate} {
    global slacks
    set moves {}
    dict for {end value} $slacks(extracted) {
        lassign $value slack start
        if {![dict exists $slacks($estimate) $end]} {
            error "$end has no slack under the $estimate estimate"
        }
        lappend moves [list [expr {$slack - [lindex [dict get $slacks($estimate) $end] 0]}] $end $start $slack]
    }
    set moves [lsort -real -index 0 $moves]
    set values [lmap move $moves {lindex $move 0}]
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set squares 0.0
    foreach value $values {
        set squares [expr {$squares + ($value - $mean) ** 2}]
    }
    set deviation [expr {sqrt($squares / ($count - 1))}]
    return [list [list $count $mean $deviation [percentile $values 0.05] [lindex $values 0]] \
        [lrange $moves 0 4]]
}

# REPORT
set channel [open $report w]
puts $channel "database $database"
puts $channel "spef $spef"
puts $channel "signal wire RC $wire_r kohm/um $wire_c fF/um (x1.0)\n"

puts $channel "SETUP BY SCALE"
puts $channel [format "%-8s %18s %18s %18s" scale extracted placement "global route"]
foreach scale $scales {
    set line [format "%-8s %18s" $scale [format "%.1f %.2f %d" {*}$extracted]]
    foreach sweep [list $placement $groute] {
        append line [format " %18s" [format "%.1f %.2f %d" {*}[dict get $sweep $scale]]]
    }
    puts $channel $line
}
puts $channel "closest scale: placement $placement_scale, global route $groute_scale\n"

puts $channel "FAILING ENDPOINTS BY PATH GROUP"
set columns {extracted placement groute placement_scaled groute_scaled}
set groups {}
foreach column $columns {
    set found($column) [failing_groups $slacks($column)]
    dict for {key value} $found($column) {
        dict set groups $key 1
    }
}
puts $channel [format "%-52s %16s %16s %16s %16s %16s" group extracted placement "global route" \
    "placement x$placement_scale" "global x$groute_scale"]
foreach key [lsort [dict keys $groups]] {
    set line [format "%-52s" $key]
    foreach column $columns {
        if {[dict exists $found($column) $key]} {
            lassign [dict get $found($column) $key] count worst
            append line [format " %16s" [format "%.1f (%d)" $worst $count]]
        } else {
            append line [format " %16s" "-"]
        }
    }
    puts $channel $line
}
puts $channel ""

# Ratios of extracted to estimated figures. Wire delays under 0.1 ps in
# either reading are left out of the delay ratios, since the delay
# calculator rounds them to a few femtoseconds.
set bins {0 10 25 50 100 200 1e9}
proc ratio_spread {ratios} {
    if {![llength $ratios]} {
        return [format "%22s" -]
    }
    set sorted [lsort -real $ratios]
    return [format "%6.3f \[%6.3f %6.3f\]" [percentile $sorted 0.5] \
        [percentile $sorted 0.1] [percentile $sorted 0.9]]
}
puts $channel "EXTRACTED OVER ESTIMATED, median \[P10 P90\], at x1.0"
puts $channel [format "%-12s %6s %22s %22s %8s %22s %22s" hpwl nets "cap / placement" "cap / global route" \
    delays "delay / placement" "delay / global route"]
set rows {}
for {set index 0} {$index < [llength $bins] - 1} {incr index} {
    lappend rows [lrange $bins $index $index+1] $signal_nets
}
lappend rows clock $tree_nets
foreach {range members} $rows {
    set count 0
    set delays 0
    foreach estimate {placement groute} {
        set cap_ratios($estimate) {}
        set delay_ratios($estimate) {}
    }
    foreach net $members {
        set name [get_full_name $net]
        set length [dict get $hpwl $name]
        if {$range ne "clock" && ($length < [lindex $range 0] || $length >= [lindex $range 1])} {
            continue
        }
        incr count
        lassign [dict get $nets(extracted) $name] cap delay
        foreach estimate {placement groute} {
            lassign [dict get $nets($estimate) $name] estimated_cap estimated_delay
            if {$estimated_cap > 0} {
                lappend cap_ratios($estimate) [expr {$cap / $estimated_cap}]
            }
            if {$delay >= 0.1 && $estimated_delay >= 0.1} {
                lappend delay_ratios($estimate) [expr {$delay / $estimated_delay}]
            }
        }
    }
    if {$range eq "clock"} {
        set label "clock nets"
    } elseif {[lindex $range 1] > 1e8} {
        set label ">[lindex $range 0] um"
    } else {
        set label "[lindex $range 0]-[lindex $range 1] um"
    }
    puts $channel [format "%-12s %6d %22s %22s %8s %22s %22s" $label $count \
        [ratio_spread $cap_ratios(placement)] [ratio_spread $cap_ratios(groute)] \
        "[llength $delay_ratios(placement)]/[llength $delay_ratios(groute)]" \
        [ratio_spread $delay_ratios(placement)] [ratio_spread $delay_ratios(groute)]]
}
puts $channel ""

puts $channel "SLACK MOVED BY THE ROUTE, extracted minus estimated, endpoints under $near_slack ps extracted"
foreach {estimate label} [list groute_scaled "global route x$groute_scale" \
    placement_scaled "placement x$placement_scale"] {
    lassign [slack_moves $estimate] figures worst
    puts $channel [format "%-20s endpoints %d  mean %.1f ps  deviation %.1f ps  P5 %.1f ps  minimum %.1f ps" \
        $label {*}$figures]
    foreach move $worst {
        lassign $move moved end start slack
        puts $channel [format "    %7.1f ps  %-60s extracted %7.1f ps  %s" $moved $end $slack \
            [path_group $end $start]]
    }
}
close $channel

# Per-endpoint and per-net figures for later reading.
set channel [open [file rootname $report]_endpoints.csv w]
puts $channel "endpoint,start,extracted_ps,groute_x${groute_scale}_ps,placement_x${placement_scale}_ps"
dict for {end value} $slacks(extracted) {
    lassign $value slack start
    puts $channel [format "%s,%s,%.2f,%.2f,%.2f" $end $start $slack \
        [lindex [dict get $slacks(groute_scaled) $end] 0] [lindex [dict get $slacks(placement_scaled) $end] 0]]
}
close $channel
set channel [open [file rootname $report]_nets.csv w]
puts $channel "net,clock,hpwl_um,cap_extracted_ff,cap_placement_ff,cap_groute_ff,delay_extracted_ps,delay_placement_ps,delay_groute_ps"
foreach net [concat $signal_nets $tree_nets] {
    set name [get_full_name $net]
    set line [format "%s,%d,%.2f" $name [dict exists $clock_nets [sta::sta_to_db_net $net]] [dict get $hpwl $name]]
    foreach figure {0 1} {
        foreach estimate {extracted placement groute} {
            append line [format ",%.4f" [lindex [dict get $nets($estimate) $name] $figure]]
        }
    }
    puts $channel $line
}
close $channel
puts "correlate: wrote $report"
