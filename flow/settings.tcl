set design iommu
set platform $::env(FLOW_HOME)/platforms/asap7
set library build/lib
if {[info exists ::env(LIBRARY)]} {
    set library $::env(LIBRARY)
}

# LIBRARY
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [glob $library/lef/asap7sc7p5t_28_*_1x_220121a.lef]
set sram_masters {fakeram7_128x64 fakeram_256x64 fakeram_256x128 fakeram7_64x256}
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
    lappend sram_lefs $platform/lef/$master.lef
    lappend sram_libs $platform/lib/NLDM/$master.lib
}

proc cell_libs {corner vts} {
    global library
    set files {}
    foreach vt $vts {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            lappend files {*}[glob $library/lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]
        }
    }
    return $files
}

# DFFHQx4 has no scan twin. The stock list also bars every scan flop, every
# ICG and every xp cell, which this design needs, so it is not used.
set dont_use {DFFHQx4_ASAP7_75t_*}

# ABC and repair took the hold buffers as ordinary buffers, at 100 to 130 ps
# a stage. They are barred until hold fixing, which must free them again.
set hold_buffers {HB*_ASAP7_75t_*}

# SYNTHESIS
set synth_corner SS
set flop_vt RVT
set logic_vt LVT
set clock_period_ps 1176

# FLOORPLAN
set target_utilization 0.53
set aspect_ratio 4.0
set site asap7sc7p5t
set row_height 0.27
set core_margin_x 1.08
set core_margin_y [expr {$core_margin_x * $aspect_ratio}]
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 2.0
set pin_keepout 6.0 ;# rows end this far from a macro pin face
set cache_gap 2.0
set slot_column_width 30.0 ;# left to the slots where a band pinches the centre
set slot_pattern {*u_walker.slot*u_slot*}
set signal_layers {M1 M7}
set clock_layers {M4 M7}

# Outline fixed from the synthesis at 12 walk slots: 9,304 um2 of cells,
# 825 um2 of scan flop growth, about 162 um2 of taps and 9,053 um2 of macros
# need 36,497 um2 at 53%, which is 95.58 x 382.32 um at 4:1. An empty value
# sizes the core from the netlist again.
set core_width_um 95.58

# SCAN
set scan_chains_clk 7
set scan_chains_pclk 1
set scan_masters {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set synchronizer_pattern {*synchronizer*}

# PLACEMENT
set place_density 0.60
set repair_corner SS
