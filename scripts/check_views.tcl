source flow/load.tcl

set views $out/views
if {[info exists ::env(VIEWS)]} {
    set views $::env(VIEWS)
}
set corners {SS TT FF}

set failures 0
proc result {passed item message} {
    global failures
    if {$passed} {
        puts [format "check_views: ok    %-34s %s" $item $message]
    } else {
        puts [format "check_views: FAIL  %-34s %s" $item $message]
        incr failures
    }
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc first {items {count 4}} {
    set shown [join [lrange $items 0 [expr {$count - 1}]] ", "]
    if {[llength $items] > $count} {
        append shown " and [expr {[llength $items] - $count}] more"
    }
    return $shown
}

# DATABASE
source $platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [cell_libs $corner {RVT LVT SLVT}] $sram_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $out/10_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Each pin shape is named by the die edge that it touches, or as part of the
# mesh when it touches none.
proc side {x1 y1 x2 y2} {
    global die
    if {$x1 == [$die xMin]} {
        return west
    } elseif {$x2 == [$die xMax]} {
        return east
    } elseif {$y2 == [$die yMax]} {
        return north
    } elseif {$y1 == [$die yMin]} {
        return south
    }
    return mesh
}

set database_pins {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set place [side [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend shapes "$place [[$box getTechLayer] getName]"
        }
    }
    set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]]
    dict set database_pins [$bterm getName] [list $direction [lsort -unique $shapes]]
}

# ABSTRACT
set lef_pins {}
set obstruction_layers {}
set macro ""
set size {}
set pin ""
set in_obstruction 0
foreach line [split [read_file $views/$design.lef] \n] {
    set words [regsub -all {[;]} [string trim $line] ""]
    switch -glob -- $line {
        "MACRO *" { set macro [lindex $words 1] }
        "  SIZE *" { set size [list [lindex $words 1] [lindex $words 3]] }
        "  PIN *" {
            set pin [lindex $words 1]
            set direction ""
            set shapes {}
        }
        "    DIRECTION *" { set direction [lindex $words 1] }
        "  OBS*" { set in_obstruction 1 }
        "*LAYER *" {
            set layer [lindex $words 1]
            if {$in_obstruction} {
                lappend obstruction_layers $layer
            }
        }
        "*RECT *" {
            if {$pin ne ""} {
                set corners_dbu {}
                foreach value [lrange $words 1 4] {
                    lappend corners_dbu [expr {round($value * $dbu)}]
                }
                lappend shapes "[side {*}$corners_dbu] $layer"
            }
        }
        "  END *" {
            if {$pin ne "" && [lindex $words 1] eq $pin} {
                dict set lef_pins $pin [list $direction [lsort -unique $shapes]]
                set pin ""
            }
        }
        "  END" { set in_obstruction 0 }
    }
}

result [expr {$macro eq $design}] "abstract macro name" "$macro (database $design)"
set width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set size_matches [expr {[llength $size] == 2 &&
    round([lindex $size 0] * $dbu) == [$die dx] && round([lindex $size 1] * $dbu) == [$die dy]}]
result $size_matches "abstract size" "[join $size " x "] um (die $width x $height um)"

set missing {}
set extra {}
set different {}
dict for {name entry} $database_pins {
    if {![dict exists $lef_pins $name]} {
        lappend missing $name
    } elseif {[dict get $lef_pins $name] ne $entry} {
        lappend different "$name [dict get $lef_pins $name] (database $entry)"
    }
}
dict for {name entry} $lef_pins {
    if {![dict exists $database_pins $name]} {
        lappend extra $name
    }
}
result [expr {![llength $missing]}] "abstract pins missing" \
    "[llength $missing] of [dict size $database_pins] database ports [first $missing]"
result [expr {![llength $extra]}] "abstract pins not in the database" "[llength $extra] [first $extra]"
result [expr {![llength $different]}] "abstract pin sides and layers" \
    "[llength $different] differ [first $different 2]"

set groups {}
dict for {name entry} $lef_pins {
    foreach shape [lindex $entry 1] {
        dict incr groups $shape
    }
}
foreach group [lsort [dict keys $groups]] {
    puts [format "check_views:       %-34s %d pins" "  $group" [dict get $groups $group]]
}

foreach net {VDD VSS} {
    set layers {}
    if {[dict exists $lef_pins $net]} {
        foreach shape [lindex [dict get $lef_pins $net] 1] {
            lappend layers [lindex $shape 1]
        }
    }
    set layers [lsort -unique $layers]
    result [expr {$layers eq {M8 M9}}] "supply pin $net" "on [join $layers {, }]"
}

set blocked [lsort -unique [lsearch -all -inline -regexp $obstruction_layers {^M[0-9]$}]]
result [expr {$blocked eq {M1 M2 M3 M4 M5 M6 M7}}] "abstract obstructions" "on [join $blocked {, }]"

# GDS
set top_cells [exec -ignorestderr $::env(PYTHON_EXE) -c {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
print(" ".join(cell.name for cell in layout.top_cells()))
} $views/$design.gds]
result [expr {$top_cells eq $design}] "gds top cell" $top_cells

# TIMING REFERENCE
# OpenSTA on the final database, with the arcs defined as write_timing_model
# defines them: no derate, no uncertainty, input delay 0 on an ideal clock
# edge, no load outside the port and propagated clocks. The constraints are
# read before the tree is counted, so that no input delay has a reference
# pin, which OpenSTA cannot replace.
read_constraints flow/views.sdc
set_propagated_clock [all_clocks]
sta::set_path_divider |
foreach corner $corners {
    read_spef -corner $corner $views/$design.spef
}
sta::set_path_divider /
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

set setup_arcs {
    rc_req_valid clk
    rc_req_iova[40] clk
    apb_pwdata[5] pclk
}
set output_arcs {
    axi_araddr[10] clk
    axi_wdata[200] clk
}
foreach {port clock} $setup_arcs {
    set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $output_arcs {
    set_load 0 [get_ports $port]
}

proc seconds_to_ps {value} {
    return [expr {$value * 1e12}]
}

# Setup margin as the model states it: data arrival less clock latency plus
# the setup time, which is the period less the slack here.
proc reference_setup {port clock corner edge} {
    set period [seconds_to_ps [[sta::find_clock $clock] period]]
    set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay max -scenes $corner \
        -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        if {[$end is_output_delay]} {
            continue
        }
        return [expr {$period - [seconds_to_ps [$end slack]]}]
    }
    return ""
}

proc reference_output {port corner edge} {
    set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay max -scenes $corner]
    if {![llength $ends]} {
        return ""
    }
    return [seconds_to_ps [[lindex $ends 0] data_arrival_time]]
}

# LIBERTY
proc group_body {text start} {
    set open [string first "\{" $text $start]
    set depth 0
    for {set index $open} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return [string range $text $open $index]
                }
            }
        }
    }
    error "unbalanced group at $start"
}

# The timing group of a pin with the given related pin and type, or "".
proc timing_group {text port related type} {
    set start [string first "pin(\"$port\")" $text]
    if {$start < 0} {
        return ""
    }
    set body [group_body $text $start]
    set offset 0
    while {[set at [string first "timing()" $body $offset]] >= 0} {
        set group [group_body $body $at]
        set offset [expr {$at + [string length $group]}]
        if {[regexp "related_pin : \"$related\";" $group] &&
            [regexp "timing_type : $type;" $group]} {
            return [list $group [regexp -inline {capacitance : ([-0-9.]+);} $body]]
        }
    }
    return ""
}

proc table_values {group table} {
    if {![regexp "$table\\(\[^)\]*\\) \\{(\[^\}\]*)\\}" $group -> content]} {
        return ""
    }
    set index {}
    regexp {index_1\("([^"]*)"\)} $content -> index
    regexp {values\("([^"]*)"\)} $content -> values
    return [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
}

# Linear in the load, as OpenSTA reads a one-axis table, and extended from
# the end segments.
proc interpolate {index values load} {
    if {[llength $index] < 2} {
        return [lindex $values 0]
    }
    set segment 0
    while {$segment < [llength $index] - 2 && $load > [lindex $index [expr {$segment + 1}]]} {
        incr segment
    }
    lassign [lrange $index $segment [expr {$segment + 1}]] x1 x2
    lassign [lrange $values $segment [expr {$segment + 1}]] y1 y2
    return [expr {$y1 + ($y2 - $y1) * ($load - $x1) / ($x2 - $x1)}]
}

# Within 1%, or within 0.5 ps where that is more, as sign-off holds a
# rebuilt Liberty view.
set tolerance 0.01
set floor_ps 0.5

proc compare {item view reference} {
    global tolerance floor_ps
    if {$view eq "" || $reference eq ""} {
        result 0 $item "view [expr {$view eq "" ? "has no arc" : $view}], OpenSTA [expr {$reference eq "" ? "found no path" : $reference}]"
        return
    }
    set allowed [expr {max($tolerance * abs($reference), $floor_ps)}]
    set difference [expr {$view - $reference}]
    result [expr {abs($difference) <= $allowed}] $item \
        [format "view %9.2f ps, OpenSTA %9.2f ps, difference %+6.2f ps (allowed %.2f)" $view $reference $difference $allowed]
}

foreach corner $corners {
    set lib $views/${design}_[string tolower $corner].lib
    if {![file exists $lib]} {
        result 0 "liberty $corner" "no $lib"
        continue
    }
    set text [read_file $lib]
    result [regexp "library \\(${design}_[string tolower $corner]\\)" $text] "liberty $corner library name" \
        "${design}_[string tolower $corner]"

    foreach {port clock} $setup_arcs {
        set found [timing_group $text $port $clock setup_rising]
        foreach edge {rise fall} {
            set view ""
            if {$found ne ""} {
                set view [lindex [table_values [lindex $found 0] ${edge}_constraint] 1 0]
            }
            compare "$corner setup $port $edge" $view [reference_setup $port $clock $corner $edge]
        }
    }

    foreach {port clock} $output_arcs {
        set found [timing_group $text $port $clock rising_edge]
        foreach edge {rise fall} {
            set view ""
            if {$found ne ""} {
                lassign $found group capacitance
                lassign [table_values $group cell_$edge] index values
                set view [interpolate $index $values [lindex $capacitance 1]]
            }
            compare "$corner clock to $port $edge" $view [reference_output $port $corner $edge]
        }
    }
}

# RESULT
if {$failures} {
    puts "check_views: FAIL, $failures items"
    exit 1
}
puts "check_views: PASS"
