source flow/load.tcl

# One corner a session. With several corners loaded, write_timing_model
# gives the fast view the slow corner's clock-to-output.
set corner $::env(CORNER)
set name ${design}_[string tolower $corner]
set views $out/views

set ::clock_tree_built 1
set sdc_file flow/views.sdc
load_stage $out/10_final.odb $corner
sta::set_path_divider |
read_spef $views/$design.spef
sta::set_path_divider /

set start [clock seconds]
write_timing_model -library_name $name -cell_name $design $views/$name.lib
puts "timing model $corner: [expr {[clock seconds] - $start}] s"
