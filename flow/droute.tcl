source flow/load.tcl

set ::clock_tree_built 1
load_stage $out/8_tracks.odb $repair_corner
set block [ord::get_db_block]

# DETAILED ROUTE
# The guides of the global route are kept in the database. The centre band
# leaves the router little room, and its first iteration had reached 70%
# after 26 minutes at 12 threads (run r17), so it stops after 3 iterations
# with what it has rather than running the default 64.
set_routing_layers -signal M2-M7 -clock [join $clock_layers -]
detailed_route \
    -output_drc $out/reports/route_drc.rpt \
    -drc_report_iter_step 10 \
    -or_seed 1 \
    -droute_end_iter 3 \
    -verbose 1

# CHECKS
# ASAP7's technology LEF has no antenna rules, so check_antennas only
# confirms that nothing is flagged.
check_antennas
set violations [detailed_route_num_drvs]
puts "route: $violations violations"

write_db $out/9_route.odb
