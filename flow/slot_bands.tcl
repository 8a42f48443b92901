# SLOT BANDS
# The slot output chains run in index order, slot 0 at the north, so each
# slot is held to a band of its own between the paging-cache pairs while
# the cells find their places. Two slots out of order would carry a chain
# across the cut between them three times.
# Global placement keeps other cells out of the bands, so they leave a strip
# of 12 um beside the cache column for the caches' logic and the intake, and
# one of 8 um on the east edge for the AXI logic. Across the whole width they
# pushed every other unit to the ends of the strip (probe p1: 68.5% at the
# worst cut, against 47.8% with the strips). The bands are removed before
# legalization, since they only order the slots.
proc create_slot_bands {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set slot_high [$core yMax]
    set slot_low [$core yMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] > $middle_y} {
            set slot_high [expr {min($slot_high, [$box yMin])}]
        } else {
            set slot_low [expr {max($slot_low, [$box yMax])}]
        }
    }
    set slot_cells [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^u_walker\.slot\\?\[([0-9]+)\\?\]\.u_slot/} [$inst getName] - index]} {
            dict lappend slot_cells $index $inst
        }
    }
    set slot_count [dict size $slot_cells]
    if {$slot_count == 0} {
        error "place: no walk slot cells found"
    }

    # ARBITERS
    # The slot arbiters, the only kept modules besides the slots, join the
    # two bands beside mid-height, in turn, so that a choice runs at most
    # half the column to the head of its chain.
    set arbiters {}
    foreach inst [$block getInsts] {
        if {[regexp {^([^/]*arbiter)/} [$inst getName] - arbiter]} {
            dict lappend arbiters $arbiter $inst
        }
    }
    if {![dict size $arbiters]} {
        error "place: no slot arbiter cells found"
    }
    set band [expr {$slot_count / 2 - 1}]
    foreach arbiter [lsort [dict keys $arbiters]] {
        dict lappend slot_cells $band {*}[dict get $arbiters $arbiter]
        set band [expr {2 * ($slot_count / 2) - 1 - $band}]
    }

    # Each band's height follows the area of its cells.
    set band_area {}
    set total_area 0.0
    dict for {index cells} $slot_cells {
        set area 0.0
        foreach inst $cells {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
        dict set band_area $index $area
        set total_area [expr {$total_area + $area}]
    }

    set column_face [$core xMin]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] ne "fakeram7_64x256"} {
            set column_face [expr {max($column_face, [[$inst getBBox] xMax])}]
        }
    }
    set band_lx [expr {round($column_face + 14 * $dbu)}]
    set band_ux [expr {round([$core xMax] - 8 * $dbu)}]
    set ::slot_bands {}
    set top $slot_high
    for {set index 0} {$index < $slot_count} {incr index} {
        set bottom [expr {$top - ($slot_high - $slot_low) * [dict get $band_area $index] / $total_area}]
        set region [odb::dbRegion_create $block slot_band_$index]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region $band_lx [expr {round($bottom)}] $band_ux [expr {round($top)}]
        set group [odb::dbGroup_create $region slot_band_$index]
        foreach inst [dict get $slot_cells $index] {
            $group addInst $inst
        }
        lappend ::slot_bands $group $region
        puts [format "slot %d: band %.1f to %.1f um, %d cells" $index \
            [expr {$bottom / $dbu}] [expr {$top / $dbu}] [llength [dict get $slot_cells $index]]]
        set top $bottom
    }

    # READ ID LOOKUP
    # An R beat looks up its lane and flags by axi_rid in the ID tables
    # before it enters the read buffer, in the same cycle. Left free, the
    # tables followed their record registers to the slot arbiters' end of
    # the strip (r27: 200 um south and 70 um west of the buffer), and the
    # input path ran there and back. They are held in the east strip at
    # mid-height, beside the read buffer and the read arbiter. The box is
    # 8 by 48 um, because global placement counts 284 um2 of fixed cells into
    # every region's area and diverged on one of 8 by 10 um (GPL-0305).
    set id_cells {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_axi_master\.(lane_of_id|fill_of_id|pasid_of_id|record_)} [$inst getName]]} {
            lappend id_cells $inst
        }
    }
    if {![llength $id_cells]} {
        error "place: no read ID table cells found"
    }
    set region [odb::dbRegion_create $block read_id_lookup]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $band_ux [expr {$middle_y - 24 * $dbu}] [$core xMax] [expr {$middle_y + 24 * $dbu}]
    set group [odb::dbGroup_create $region read_id_lookup]
    foreach inst $id_cells {
        $group addInst $inst
    }
    lappend ::slot_bands $group $region
    puts [format "read ID lookup: %.1f to %.1f um, %d cells" [expr {($middle_y - 24 * $dbu) / $dbu}] \
        [expr {($middle_y + 24 * $dbu) / $dbu}] [llength $id_cells]]
}

proc remove_slot_bands {} {
    foreach {group region} $::slot_bands {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
    set ::slot_bands {}
}
