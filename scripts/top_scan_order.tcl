set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_scan_flop {inst} {
  return [regexp {^SDFH} [[$inst getMaster] getName]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock tree walk
# the flops on a clock net form one group, followed by the subtrees below it in order of mean x,
# so that a walk finishes one branch before the next
proc clock_groups {net} {
  set parts {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      }
    } elseif {[regexp {^(BUF|INV|HB|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set groups [clock_groups [$output getNet]]
          if {[llength $groups] > 0} {
            lappend parts [list [groups_mean_x $groups] $groups]
          }
        }
      }
    }
  }
  if {[llength $flops] > 0} {
    lappend parts [list [groups_mean_x [list $flops]] [list $flops]]
  }
  set result {}
  foreach part [lsort -real -index 0 $parts] {
    lappend result {*}[lindex $part 1]
  }
  return $result
}

proc groups_mean_x {groups} {
  set total 0.0
  set count 0
  foreach group $groups {
    foreach inst $group {
      set total [expr {$total + [lindex [inst_centre $inst] 0]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# west and east tree halves
proc clock_halves {net} {
  while 1 {
    set branches {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst]} {
        error "clk flop [$inst getName] sits above the first branch of the tree"
      }
      if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set groups [clock_groups [$output getNet]]
          if {[llength $groups] > 0} {
            lappend branches [list [groups_mean_x $groups] [$output getNet] $groups]
          }
        }
      }
    }
    if {[llength $branches] == 1} {
      set net [lindex $branches 0 1]
      continue
    }
    if {[llength $branches] != 2} {
      error "the clk tree splits into [llength $branches] branches at [$net getName]"
    }
    set branches [lsort -real -index 0 $branches]
    return [list [lindex $branches 0 2] [lindex $branches 1 2]]
  }
}

# nearest-neighbour order within a group
proc group_walk {group from} {
  set order {}
  set left $group
  while {[llength $left] > 0} {
    set best -1
    set best_distance 0
    set index 0
    foreach inst $left {
      lassign [inst_centre $inst] x y
      set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    lappend order $inst
    set from [inst_centre $inst]
    set left [lreplace $left $best $best]
  }
  return $order
}

proc chain_from_groups {groups} {
  set order {}
  set from [inst_centre [lindex $groups 0 0]]
  foreach group $groups {
    set walked [group_walk $group $from]
    lappend order {*}$walked
    set from [inst_centre [lindex $walked end]]
  }
  return $order
}

# groups split between two chains where the count falls
proc cut_groups {groups count} {
  set first {}
  set rest {}
  set taken 0
  foreach group $groups {
    if {$taken >= $count} {
      lappend rest $group
    } elseif {$taken + [llength $group] <= $count} {
      lappend first $group
    } else {
      set split [expr {$count - $taken}]
      lappend first [lrange $group 0 [expr {$split - 1}]]
      lappend rest [lrange $group $split end]
    }
    incr taken [llength $group]
  }
  return [list $first $rest]
}

proc flop_count {groups} {
  set count 0
  foreach group $groups {
    incr count [llength $group]
  }
  return $count
}

# present chain ends
proc chain_ends {chain} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan ports of chain $chain not found"
  }

  set net [$scan_in getNet]
  set head ""
  for {set step 0} {$step < 100 && $head eq ""} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        set head $net
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$head eq ""} {
      if {$next eq ""} {
        error "scan_in\[$chain\] reaches no scan input"
      }
      set net $next
    }
  }

  set tail $scan_out
  set net [$scan_out getNet]
  for {set step 0} {$step < 100} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan_out\[$chain\] has no driver"
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return [list $head $tail]
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      error "scan_out\[$chain\] is driven through [$inst getName], which is no buffer"
    }
    set tail [$inst findITerm A]
    set net [$tail getNet]
  }
  error "scan_out\[$chain\] is more than 100 buffers from a flop"
}

# new chains
# the clk flops are cut into four equal runs in walk order, and each chain ends at the end of
# its run nearest its ports, since only the scan output has a functional budget
set clock_net [$block findNet clk]
lassign [clock_halves $clock_net] west_groups east_groups
set west_count [flop_count $west_groups]
set east_count [flop_count $east_groups]
set groups [concat $west_groups $east_groups]
set total [expr {$west_count + $east_count}]
set runs {}
set taken 0
for {set run 1} {$run < 4} {incr run} {
  set end [expr {$run * $total / 4}]
  lassign [cut_groups $groups [expr {$end - $taken}]] first groups
  lappend runs $first
  set taken $end
}
lappend runs $groups
set chains {}
foreach chain $core_chains run $runs side {west west east east} {
  if {$side eq "west"} {
    set run [lreverse $run]
  }
  lappend chains $chain clk [chain_from_groups $run]
}
lappend chains $apb_chain pclk [chain_from_groups [clock_groups [$block findNet pclk]]]

set ordered 0
foreach {chain clock order} $chains {
  incr ordered [llength $order]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
if {$ordered != $scan_flops} {
  error "scan order: the clock trees reach $ordered of $scan_flops scan flops"
}

# a chain must not end on the first stage of a synchronizer
# the last other flop of the walk moves to the end, since on the pclk tree the walk can end on two
# such stages in a row
set checked {}
foreach {chain clock order} $chains {
  if {[string match *.meta* [[lindex $order end] getName]]} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      if {![string match *.meta* [[lindex $order $index] getName]]} {
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
        break
      }
    }
  }
  if {[string match *.meta* [[lindex $order end] getName]]} {
    error "chain $chain still ends on [[lindex $order end] getName]"
  }
  lappend checked $chain $clock $order
}
set chains $checked

# restitch
set ends {}
foreach {chain clock order} $chains {
  dict set ends $chain [chain_ends $chain]
}
foreach {chain clock order} $chains {
  foreach flop $order {
    [$flop findITerm SI] disconnect
  }
}
set record [open $build_dir/scan_chains.txt w]
puts $record "# chain, port in, port out, clock, flops, inversions; then each flop from scan in to scan out"
set branch_changes 0
foreach {chain clock order} $chains {
  lassign [dict get $ends $chain] net tail
  set previous ""
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$flop getName]"]
      $output connect $net
    }
    if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
      incr branch_changes
    }
    set previous $flop
  }
  $tail disconnect
  $tail connect $net
  puts $record "chain $chain scan_in\[$chain\] scan_out\[$chain\] $clock [llength $order] [llength $order]"
  set position 0
  foreach flop $order {
    puts $record "flop $chain $position [string map {\\ {}} [$flop getName]]"
    incr position
  }
  puts [format "scan order: chain %d (%s) %d flops" $chain $clock [llength $order]]
}
close $record

# buffers of the old links
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
      continue
    }
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}
puts [format "scan order: %d west and %d east clk flops, %d links between leaf nets, %d buffers removed" \
  $west_count $east_count $branch_changes $removed]
