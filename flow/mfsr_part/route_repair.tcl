set corners {slow fast}
source flow/mfsr_part/setup.tcl
source flow/common.tcl
read_db $build_dir/5_3_eco.odb
design_settings
set ::clock_tree_built 1
read_sdc constraints/mfsr_part.func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# parasitics of the route
# the route came out 56 ps worse than the global route's estimate, on paths from the port
# registers, and with slews over the limit at the slow corner, so repair works from the
# extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_4_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_4_route.spef
}
puts "route repair: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

# cells and connections before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set connections {}
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}

# repair
# margins as at the global route, so that the reroute of the touched nets has some room
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
    continue
  }
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed or moved lose their wires and are routed again
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set was [dict get $before [$inst getName]]
      if {$was ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  } elseif {$changed} {
    incr touched
  }
}
puts "route repair: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $touched nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/5_4_congestion.rpt
global_connect
check_placement -verbose

if {$touched > 0} {
  detailed_route -output_drc $build_dir/5_4_route_drc.rpt -output_maze $build_dir/5_4_maze.log \
    -drc_report_iter_step 1 -save_guide_updates -verbose 1
}
write_db $build_dir/5_4_repair.odb
