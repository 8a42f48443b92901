yosys -import
source flow/settings.tcl

set out $::env(OUT)
set rtl_files $::env(RTL_FILES)
set seq_lib [lindex [cell_libs $synth_corner $flop_vt] end]
set logic_libs [lrange [cell_libs $synth_corner $logic_vt] 0 end-1]
set dont_use_args {}
foreach pattern [concat $dont_use $hold_buffers] {
    lappend dont_use_args -dont_use $pattern
}

# READ
foreach lib [concat [cell_libs $synth_corner [list $flop_vt $logic_vt]] $sram_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Walk slots keep their own module, so that the placement check and the
# timing reports can find every cell of a slot by its name. ABC names the
# cells of a flattened module without their hierarchy.
setattr -mod -set keep_hierarchy 1 walk_slot*

# The paging-cache arbiters keep theirs too, since placement holds them at
# mid-height of the slot column by name.
setattr -mod -set keep_hierarchy 1 slot_arbiter*

# The slot's read kind has no reset. Recoded to one-hot, its flops could not
# be matched to the RTL from an arbitrary start state, so it keeps its code.
setattr -set fsm_encoding {"none"} walk_slot*/w:read_kind

# GENERIC SYNTHESIS
# The generic ABC pass of synth is skipped. The mapping pass below rebuilds
# the logic anyway, and the generic pass cost over a minute.
synth -flatten -top $design -run :fine
synth -flatten -noabc -top $design -run fine:
chformal -remove
delete t:\$print
opt -purge

# FLOPS
# Registers keep their RTL names, so equivalence and the scan script can find them.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# LOGIC
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel
set abc_lib_args {}
foreach lib $logic_libs {
    lappend abc_lib_args -liberty $lib
}
# Two rounds of the delay script instead of the platform's five. At 12 slots
# synthesis took 293 s instead of 482 s for 1.3% more cells, and the worst
# register path without wires came out 10 ps better.
set abc_script "+&get,-n;&st;&dch;&nf"
foreach round {1 2} {
    append abc_script ";&st;&syn2;&if,-g,-K,6;&synch2;&nf"
}
append abc_script ";&put;buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c"
abc -script $abc_script {*}$abc_lib_args {*}$dont_use_args \
    -constr $constraints -D $clock_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -o $out/reports/synth_check.txt check
set stat_libs {}
foreach lib [concat [cell_libs $synth_corner [list $flop_vt $logic_vt]] $sram_libs] {
    lappend stat_libs -liberty $lib
}
tee -o $out/reports/synth_stat.txt stat {*}$stat_libs
check -assert -mapped

# Flops that came from the synchronizer module, for the scan script.
tee -q -o $out/1_synth.synchronizers.txt select -list a:src=*synchronizer.sv* t:DFF* %i

write_verilog -noexpr -nohex -nodec $out/1_synth.v
