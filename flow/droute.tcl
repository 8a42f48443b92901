source flow/load.tcl

set ::clock_tree_built 1
load_stage $out/8_groute.odb $repair_corner
set block [ord::get_db_block]

# DETAILED ROUTE
# The guides of the global route are kept in the database. The router gets
# ten iterations, counted from 0. On r20 the first took 43 minutes at 12
# threads and left 158,805 violations and the second 60 minutes and 121,569,
# mostly end-of-line keep-outs and shorts on M2 and M3 in the middle band.
set_routing_layers -signal M2-M7 -clock [join $clock_layers -]
detailed_route \
    -output_drc $out/reports/route_drc.rpt \
    -drc_report_iter_step 10 \
    -or_seed 1 \
    -droute_end_iter 9 \
    -verbose 1

# CHECKS
# ASAP7's technology LEF has no antenna rules, so check_antennas only
# confirms that nothing is flagged.
check_antennas
set violations [detailed_route_num_drvs]
puts "route: $violations violations"

write_db $out/9_route.odb
