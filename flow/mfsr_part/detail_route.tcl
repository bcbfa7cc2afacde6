source flow/mfsr_part/setup.tcl
source flow/common.tcl
read_db $build_dir/5_1_repair.odb
design_settings

# detailed route
# the route stops after 40 passes, and stage 5_3_eco routes the nets of what is left again in a
# session of its own. In the clean rebuild of commit 96896e4 a single end-of-line pair on M2 held
# from pass 42 on, at about 8 minutes a pass on one thread
set end_iteration 40
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  set end_iteration $::env(ROUTE_END_ITER)
}
detailed_route -output_drc $build_dir/5_2_route_drc.rpt -output_maze $build_dir/5_2_maze.log \
  -drc_report_iter_step 1 -save_guide_updates -verbose 1 -droute_end_iter $end_iteration

write_db $build_dir/5_2_route.odb
