source flow/load.tcl

set views $out/views
file mkdir $views
read_libraries $repair_corner 0
read_db $out/10_final.odb

# ABSTRACT
# Every layer that the block uses is blocked over the block, so the SoC
# router reaches it only at its pins. M8 and M9 hold nothing but the supply
# mesh, which is the block's supply pins, so their blockage is taken out
# again. Left in, it would cover the pins that the SoC grid must reach.
set start [clock seconds]
write_abstract_lef -bloat_occupied_layers $views/$design.lef
set channel [open $views/$design.lef]
set text [read $channel]
close $channel
regexp {\n  OBS\n.*?\n  END\n} $text obstruction
set kept [regsub -all {    LAYER M[89] ;\n(     RECT [^\n]*\n)+} $obstruction ""]
set channel [open $views/$design.lef w]
puts -nonewline $channel [string map [list $obstruction $kept] $text]
close $channel
puts "views: abstract in [expr {[clock seconds] - $start}] s"

# NETLISTS
# Taps and fill carry no logic, so only the netlist with supply pins keeps
# them.
set start [clock seconds]
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_pg.v
puts "views: netlists in [expr {[clock seconds] - $start}] s"

# PARASITICS
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
set start [clock seconds]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$design.spef
# Names of the slots' gated clock nets hold a slash, so the file names | as
# its hierarchy divider, and readers take that divider from its header.
exec sed -i {0,/^\*DIVIDER \//s//*DIVIDER |/} $views/$design.spef
puts "views: parasitics in [expr {[clock seconds] - $start}] s"
