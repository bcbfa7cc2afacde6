source flow/mfsr_part/setup.tcl
source flow/common.tcl
read_db $build_dir/5_2_route.odb
design_settings

# last violations
# the nets that the router left in violation lose their wires and are routed again.
# SKIP_ROUTE_ECO=1 passes the route on with its violations, because the reroute's passes
# still cover the whole partition (more than 40 minutes in part_route_6)
source scripts/route_eco_nets.tcl
if {[info exists ::env(SKIP_ROUTE_ECO)] && $::env(SKIP_ROUTE_ECO) eq "1"} {
  set report [open $build_dir/5_2_route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  puts "route eco: skipped, $violations violations left"
  write_db $build_dir/5_3_eco.odb
  exit
}
set unrouted [unroute_violation_nets $build_dir/5_2_route_drc.rpt]
set end_iteration 7
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  set end_iteration $::env(ROUTE_END_ITER)
}
# a clean route is passed on as it is, since even an empty detailed_route checks every net
if {$unrouted > 0} {
  detailed_route -output_drc $build_dir/5_3_eco_drc.rpt -output_maze $build_dir/5_3_maze.log \
    -drc_report_iter_step 1 -save_guide_updates -verbose 1 -droute_end_iter $end_iteration
}

write_db $build_dir/5_3_eco.odb
