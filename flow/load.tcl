source flow/settings.tcl

set out $::env(OUT)
set sdc_file flow/func.sdc

proc read_libraries {corner {lefs 1}} {
    global tech_lef cell_lefs sram_lefs sram_libs platform
    source $platform/liberty_suppressions.tcl
    if {$lefs} {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $sram_lefs] {
            read_lef $lef
        }
    }
    foreach lib [concat [cell_libs $corner {RVT LVT SLVT}] $sram_libs] {
        read_liberty $lib
    }
}

proc load_stage {database corner} {
    global sdc_file dont_use hold_buffers platform
    read_libraries $corner 0
    read_db $database
    read_constraints $sdc_file
    source $platform/setRC.tcl
    set_dont_use $dont_use
    set_dont_use $hold_buffers
}

# From the tree on, setup is repaired at SS and hold at both SS and FF in one
# session. The SRAM views are typical only and serve both corners.
proc load_corners {database} {
    global sdc_file dont_use hold_buffers platform sram_libs
    source $platform/liberty_suppressions.tcl
    define_corners SS FF
    foreach corner {SS FF} {
        foreach lib [concat [cell_libs $corner {RVT LVT SLVT}] $sram_libs] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $database
    read_constraints $sdc_file
    source $platform/setRC.tcl
    set_dont_use $dont_use
    set_dont_use $hold_buffers
}

# A constraint that matches nothing only warns in OpenSTA, so any warning
# while the SDC is read stops the stage.
proc read_constraints {file} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $file} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        error $message
    }
    if {[regexp -line {^.*(WARNING|Warning|not found).*$} $text line]} {
        error "$file: $line"
    }
}
