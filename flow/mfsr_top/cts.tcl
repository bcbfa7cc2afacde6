set corners {slow fast}
source flow/mfsr_top/setup.tcl
source flow/common.tcl
foreach corner $corners {
  read_liberty -corner $corner $part_views/${part_master}_$corner.lib
}
read_db $build_dir/3_place.odb
design_settings
read_constraints
set_repair_limits

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clock wires are estimated on M5, whose resistance is well below the platform's default
set_wire_rc -clock -layer M5

# partition latency
# the trunk is balanced to the partition's mean register latency, because the port budgets of
# both levels count from the register nearest the mean. Balancing is done without derates,
# since that mean is the midpoint of the early and late arrivals
set latency_file [open $part_views/${part_master}_slow_latency.txt]
set latency_text [read $latency_file]
close $latency_file
if {![regexp {^clk mean_register_latency_ps ([0-9.]+)\s*$} $latency_text -> partition_latency]} {
  error "$part_views/${part_master}_slow_latency.txt has no mean register latency on clk"
}
puts [format "partition latency: %.1f ps at the slow corner" $partition_latency]

# clock trunk
# drawn by hand as a binary tree of equal branches from the middle of the spine to eight taps,
# because clock_tree_synthesis made leaf clusters up to 270 um long in the 27 um spine
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set row_height [expr {double([[[lindex [$db getLibs] 0] findSite asap7sc7p5t] getHeight]) / $dbu}]
set spine_middle [expr {$core_margin + double([[$db findMaster $part_master] getHeight]) / $dbu + $spine_rows * $row_height / 2}]
set clock_net [$block findNet clk]
set trunk_buffer BUFx12_ASAP7_75t_L
set trunk_master [$db findMaster $trunk_buffer]

proc place_buffer {name x y input_net} {
  global block dbu trunk_master
  set buffer [odb::dbInst_create $block $trunk_master $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block $name]
  $output_net setSigType CLOCK
  [$buffer findITerm Y] connect $output_net
  return $output_net
}

set register_sinks {}
set partition_sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_sinks $iterm
  } else {
    lappend register_sinks $iterm
  }
}

# long branches get the same number of repeaters on both sides of a node, and the trunk's nets
# are dont-touch once balanced, because the repairs buffered the branches unevenly and the
# partition clk pins spread over 75 ps
set levels 3
set trunk_segment 80.0
set root_x [expr {$core_x0 + $core_width / 2}]
set nodes [list [place_buffer clock_trunk_0_0 $root_x $spine_middle $clock_net]]
set node_x [list $root_x]
set trunk_nets $nodes
for {set level 1} {$level <= $levels} {incr level} {
  set count [expr {1 << $level}]
  set next {}
  set next_x {}
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$core_x0 + ($index + 0.5) * $core_width / $count}]
    set parent_x [lindex $node_x [expr {$index / 2}]]
    set input_net [lindex $nodes [expr {$index / 2}]]
    set segments [expr {int(ceil(abs($x - $parent_x) / $trunk_segment))}]
    for {set repeater 1} {$repeater < $segments} {incr repeater} {
      set repeater_x [expr {$parent_x + ($x - $parent_x) * $repeater / $segments}]
      set input_net [place_buffer clock_trunk_${level}_${index}_r$repeater $repeater_x $spine_middle $input_net]
      lappend trunk_nets $input_net
    }
    lappend next [place_buffer clock_trunk_${level}_$index $x $spine_middle $input_net]
    lappend next_x $x
  }
  set nodes $next
  set node_x $next_x
  if {$level < $levels} {
    lappend trunk_nets {*}$nodes
  }
  if {$level == $levels - 1} {
    set column_nets $nodes
  }
}
set tap_nets $nodes

set tap_of [dict create]
foreach iterm $register_sinks {
  lassign [[$iterm getInst] getLocation] x y
  set tap [expr {min([llength $tap_nets] - 1, int(($x / double($dbu) - $core_x0) / ($core_width / [llength $tap_nets])))}]
  $iterm disconnect
  $iterm connect [lindex $tap_nets $tap]
  dict set tap_of "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [[lindex $tap_nets $tap] getName]
}
foreach iterm $partition_sinks {
  set x [[$iterm getBBox] xMin]
  set column [expr {int(($x / double($dbu) - $core_x0) / ($core_width / [llength $column_nets]))}]
  $iterm disconnect
  $iterm connect [lindex $column_nets $column]
}
puts "clock trunk: [llength $register_sinks] registers on [llength $tap_nets] taps, [llength $partition_sinks] partitions on [llength $column_nets] column nodes"

# tap subtrees and pclk tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# pclk enters through the port buffer and repeater of its crossing
set apb_root [$block findNet pclk]
while 1 {
  set loads {}
  foreach iterm [$apb_root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} {
    break
  }
  set apb_root [[[lindex $loads 0] findITerm Y] getNet]
}
set tree_nets [list [$apb_root getName]]
foreach net $tap_nets {
  lappend tree_nets [$net getName]
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $trunk_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -balance_levels
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# far register clock pins
# a register clock pin more than the clustering diameter (40 um) from the buffer that drives it
# goes to a copy of that buffer, driven from the buffer's input and placed at the mean of that
# buffer's far pins. In run 6 the tree put one pin of tap clock_trunk_3_2 81 um from its buffer,
# whose three siblings stood at the same spot, and that pin read 68.1 ps of slew at the typical
# corner, against 60
set leaf_reach [expr {40.0 * $dbu}]
set far_pins [dict create]
foreach iterm $register_sinks {
  set driver {}
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq ""} {
    error "clock: [[$iterm getInst] getName] has no clock driver after the tree"
  }
  lassign [[$iterm getInst] getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach} {
    dict lappend far_pins $driver $iterm
  }
}
set split_buffers 0
dict for {driver iterms} $far_pins {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set name clock_split_$split_buffers
  incr split_buffers
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  $copy setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  set split_net [odb::dbNet_create $block $name]
  $split_net setSigType CLOCK
  [$copy findITerm Y] connect $split_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $split_net
    lassign [[$iterm getInst] getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    puts [format "clock: %s from %s (%.1f um) to %s" [[$iterm getInst] getName] [$driver getName] \
      [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}] $name]
  }
}
puts "clock: $split_buffers buffer copies for register clock pins over [expr {$leaf_reach / $dbu}] um from their buffer"
detailed_placement
estimate_parasitics -placement

# balance
# each early tap gets delay buffers until it is within half a buffer of the latest, and then
# the top's or the partitions' registers, whichever are early, are delayed the same way
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc delay_input {iterm count} {
  global block delay_buffers
  set box [$iterm getBBox]
  set x [$box xMin]
  set y [$box yMin]
  for {set index 0} {$index < $count} {incr index} {
    set name clock_delay_$delay_buffers
    incr delay_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block $name]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm Y] connect $delayed
    $iterm disconnect
    $iterm connect $delayed
  }
}

set delay_buffers 0
set buffer_delay 25.0
set tap_members [dict create]
foreach iterm $register_sinks {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  dict lappend tap_members [dict get $tap_of $name] $name
}
for {set pass 0} {$pass < 2} {incr pass} {
  set means [dict create]
  dict for {tap members} $tap_members {
    dict set means $tap [mean_arrival $members]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  dict for {tap mean} $means {
    set count [expr {round(($latest - $mean) / $buffer_delay)}]
    puts [format "tap %s: %.1f ps, %d delay buffers" $tap $mean $count]
    if {$count > 0} {
      delay_input [[$block findInst $tap] findITerm A] $count
    }
  }
  estimate_parasitics -placement
}

set partition_pins {}
foreach iterm $partition_sinks {
  lappend partition_pins "[[$iterm getInst] getName]/clk"
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
for {set pass 0} {$pass < 2} {incr pass} {
  set register_mean [mean_arrival [concat {*}[dict values $tap_members]]]
  set partition_mean [expr {[mean_arrival $partition_pins] + $partition_latency}]
  set count [expr {round(($partition_mean - $register_mean) / $buffer_delay)}]
  puts [format "registers %.1f ps, partition registers %.1f ps" $register_mean $partition_mean]
  if {$count > 0} {
    dict for {tap members} $tap_members {
      delay_input [[$block findInst $tap] findITerm A] $count
    }
  } elseif {$count < 0} {
    foreach iterm $partition_sinks {
      delay_input $iterm [expr {-$count}]
    }
  }
  estimate_parasitics -placement
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
detailed_placement
estimate_parasitics -placement
puts "clock balance: $delay_buffers delay buffers"
# the database refuses edits to a dont-touch net, so the trunk is marked once it is balanced
foreach net $trunk_nets {
  $net setDoNotTouch 1
}

# scan chains in clock tree order
# the chains are stitched again along the leaves, because a link by location between the two
# halves of the trunk missed hold by 17.3 ps at sign-off
source scripts/top_scan_order.tcl
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
detailed_placement
estimate_parasitics -placement

# budgets on the built tree
set ::clock_tree_built 1
read_constraints
set_repair_limits
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency -digits 1
foreach corner $corners {
  puts "corner $corner"
  report_clock_latency -include_internal_latency -scenes $corner -digits 1
}

# setup and hold repair
set hold_before 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_before
  }
}
repair_timing -setup -repair_tns 100
repair_hold
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts "hold repair: [expr {$hold_buffers - $hold_before}] hold buffers added"

estimate_parasitics -placement
report_clock_skew
foreach corner $corners {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
  puts "corner $corner, from the scan inputs"
  report_checks -path_delay min -scenes $corner -from [get_ports scan_in*] -group_path_count 3 -format end
}
report_tns -digits 1

# hold across the partition boundary
set partition_inputs [get_pins {u_part*/px_* u_part*/cfg_* u_part*/rst_n u_part*/blk_ready}]
set partition_outputs [get_pins {u_part*/px_credit u_part*/blk_valid u_part*/blk_data* u_part*/blk_last u_part*/blk_tag* u_part*/stat_*}]
foreach corner $corners {
  puts "corner $corner, into the partitions"
  report_checks -path_delay min -scenes $corner -to $partition_inputs -group_path_count 3 -format end
  puts "corner $corner, out of the partitions"
  report_checks -path_delay min -scenes $corner -through $partition_outputs -group_path_count 3 -format end
}
report_checks -path_delay max -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/4_cts.odb
