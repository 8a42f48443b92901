source flow/load.tcl

set ::clock_tree_built 1
load_corners $out/9_eco_guides.odb
set block [ord::get_db_block]

# DETAILED ROUTE
# Every signal net is routed from its guide, as in the route stage, with
# the same iteration count. The report after each iteration shows where
# violations stay.
set_routing_layers -signal M2-M7 -clock [join $clock_layers -]
detailed_route \
    -output_drc $out/reports/eco_drc.rpt \
    -drc_report_iter_step 1 \
    -or_seed 1 \
    -droute_end_iter 9 \
    -verbose 1
check_antennas
set violations [detailed_route_num_drvs]
puts "eco route: $violations violations"
if {$violations > 0} {
    write_db $out/9_eco_failed.odb
    error "$violations routing violations remain, see $out/reports/eco_drc.rpt and $out/9_eco_failed.odb"
}

# The database is written before extraction: extract_parasitics drops the
# detailed router's patch shapes from the wires. Written after it on r23,
# the layout lost them, and sign-off found six DRC rule classes, 7 wire ends
# missing from the GDS and corner-spacing violations in the routing check.
write_db $out/9_eco.odb
write_verilog $out/9_eco.v

# REPORTS
# ASAP7 has one set of extraction rules, which serves both corners. Names
# of the gated clock nets hold a slash, so the SPEF is read with | as its
# hierarchy divider, as flow/extract.tcl writes it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/9_eco.spef
exec sed -i {0,/^\*DIVIDER \//s//*DIVIDER |/} $out/9_eco.spef
sta::set_path_divider |
read_spef -corner SS $out/9_eco.spef
read_spef -corner FF $out/9_eco.spef
sta::set_path_divider /

set report $out/reports/eco_timing.txt
set_case_analysis 0 [get_ports scan_en]
report_design_area
report_tns
report_wns
sta::redirect_file_begin $report
report_tns
report_wns
report_worst_slack -max
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format summary
report_checks -path_delay min -group_path_count 10 -format summary
sta::redirect_file_end
report_worst_slack -min
