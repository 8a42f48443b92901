#!/usr/bin/env tclsh

set usage "usage: check_library.tcl NETLIST.v \[LIBRARY_DIR\]"
if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts stderr $usage
    exit 2
}
set netlist [lindex $argv 0]
set library [expr {[llength $argv] == 2 ? [lindex $argv 1] : "build/lib"}]
set slvt_limit 0.25

proc fail {message} {
    puts "check_library: FAIL $message"
    exit 1
}

proc read_lines {path} {
    if {[catch {open $path} channel]} {
        fail "cannot read $path"
    }
    set lines {}
    foreach line [split [read $channel] \n] {
        if {[string trim $line] ne ""} {
            lappend lines [string trim $line]
        }
    }
    close $channel
    return $lines
}

# LIBRARY LISTS
set kept [read_lines $library/cells.txt]
set removed [read_lines $library/removed.txt]
if {![llength $kept] || ![llength $removed]} {
    fail "library lists in $library are empty"
}
foreach cell $kept {
    set in_library($cell) 1
}
foreach cell $removed {
    set barred($cell) 1
}

# NETLIST
if {[catch {open $netlist} channel]} {
    fail "cannot read $netlist"
}
set text [read $channel]
close $channel

# Comments and attributes carry no structure. Newlines inside them are kept
# so that line numbers stay right.
proc blank {text pattern} {
    set result ""
    set start 0
    foreach pair [regexp -all -indices -inline $pattern $text] {
        lassign $pair from to
        append result [string range $text $start [expr {$from - 1}]]
        append result [regsub -all {[^\n]} [string range $text $from $to] " "]
        set start [expr {$to + 1}]
    }
    append result [string range $text $start end]
    return $result
}
set text [blank $text {/\*.*?\*/}]
set text [blank $text {\(\*.*?\*\)}]
set text [blank $text {//[^\n]*}]
set text [regsub -all {\mendmodule\M} $text ";endmodule;"]

set identifier {(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)}
set modules {}
set current ""
set line_number 1
foreach statement [split $text ";"] {
    set at $line_number
    incr line_number [regexp -all {\n} $statement]
    set body [string trim [regsub -all {\s+} $statement " "]]
    if {$body eq ""} {
        continue
    }
    if {[regexp "^module ($identifier) ?\\(.*\\)\$" $body -> name] ||
        [regexp "^module ($identifier)\$" $body -> name]} {
        set current $name
        dict set modules $current {}
        continue
    }
    if {$body eq "endmodule"} {
        set current ""
        continue
    }
    if {$current eq ""} {
        fail "$netlist:$at: statement outside a module: [string range $body 0 60]"
    }
    if {[regexp {^(input|output|inout|wire|reg|tri|supply0|supply1)\M} $body]} {
        continue
    }
    if {[regexp {^assign\M} $body]} {
        continue
    }
    if {[regexp "^($identifier) (?:#\\s?\\(.*\\) )?($identifier) ?\\((.*)\\)\$" $body -> cell instance pins]} {
        set pins [string trim $pins]
        if {$pins ne "" && ![regexp {^\.} $pins]} {
            fail "$netlist:$at: positional connections on $instance"
        }
        dict lappend modules $current $cell
        continue
    }
    fail "$netlist:$at: cannot parse: [string range $body 0 80]"
}
if {$current ne ""} {
    fail "$netlist: module $current has no endmodule"
}
if {![dict size $modules]} {
    fail "$netlist holds no module"
}

# HIERARCHY
set instantiated {}
dict for {name cells} $modules {
    foreach cell $cells {
        if {[dict exists $modules $cell]} {
            lappend instantiated $cell
        }
    }
}
set tops {}
foreach name [dict keys $modules] {
    if {$name ni $instantiated} {
        lappend tops $name
    }
}
if {[llength $tops] != 1} {
    fail "$netlist: expected one top module, found [llength $tops]"
}

proc count_cells {module multiplier depth} {
    global modules counts
    if {$depth > 64} {
        fail "module hierarchy too deep at $module"
    }
    foreach cell [dict get $modules $module] {
        if {[dict exists $modules $cell]} {
            count_cells $cell $multiplier [expr {$depth + 1}]
        } else {
            dict incr counts $cell $multiplier
        }
    }
}
set counts {}
count_cells [lindex $tops 0] 1 0

# CLASSIFY
set total 0
set slvt 0
set removed_count 0
set outside {}
set macros 0
set physical 0
dict for {cell count} $counts {
    if {[string match fakeram* $cell]} {
        incr macros $count
        continue
    }
    if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$} $cell -> base vt]} {
        fail "$netlist: $cell is neither a kit cell nor a macro"
    }
    if {[info exists barred($cell)] || ![info exists in_library($cell)]} {
        incr removed_count $count
        lappend outside "$cell $count"
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
        incr physical $count
        continue
    }
    incr total $count
    if {$vt eq "SL"} {
        incr slvt $count
    }
}
if {$total == 0} {
    fail "$netlist holds no standard cell"
}

# REPORT
set share [expr {double($slvt) / $total}]
puts "check_library: $netlist"
puts [format "  standard cells  %8d (taps, fill and decap excluded: %d)" $total $physical]
puts [format "  macros          %8d" $macros]
puts [format "  removed cells   %8d (limit 0)" $removed_count]
puts [format "  SLVT cells      %8d (%.1f%%, limit %.0f%%)" $slvt [expr {100 * $share}] [expr {100 * $slvt_limit}]]
foreach entry $outside {
    puts "  not in the reduced library: $entry"
}

# Both limits are reported before the exit, not only the first one missed.
set failures {}
if {$removed_count > 0} {
    lappend failures "$removed_count cells outside the reduced library"
}
if {$share > $slvt_limit} {
    lappend failures [format "SLVT share %.1f%% over %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}
foreach failure $failures {
    puts "check_library: FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "check_library: PASS"
