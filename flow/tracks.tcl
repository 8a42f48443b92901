source flow/settings.tcl

set out $::env(OUT)
read_db $out/8_groute.odb
set block [ord::get_db_block]

# MACRO TRACKS
# Every SRAM pin is centred 60 nm above a multiple of 48 nm from the macro
# origin, and the M4 tracks lie 12 nm above multiples of 48 nm, so a macro
# whose origin is not a multiple of 48 nm has every pin off its track. The
# floorplan snapped the macros to the rows only, and the detailed router
# found no path for 17 pins of the three 64x256 macros that were 6 or 12 nm
# off (DRT-0255), against none on the one that was on the grid. Each macro
# moves down onto the grid here, which is within its halo, and the power
# grid is laid again so that its vias meet the moved supply rails.
set pitch [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set offset [expr {$y % $pitch}]
    if {$offset} {
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y - $offset}]
        $inst setPlacementStatus FIRM
        puts "tracks: [$inst getName] moved down [expr {$offset / 1000.0}] um onto the M4 tracks"
    }
}
pdngen -ripup
source flow/grid.tcl
pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $out/8_tracks.odb
