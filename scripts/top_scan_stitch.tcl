set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return ""
}

# each chain runs away from its ports along the south half of its flops and back along the
# north half, so that both ends stay at the end of its strip nearest its ports
proc chain_order {flops side} {
  set outward [expr {$side eq "east" ? "-decreasing" : "-increasing"}]
  set inward [expr {$side eq "east" ? "-increasing" : "-decreasing"}]
  set flops [lsort -integer -index 2 $flops]
  set middle [expr {[llength $flops] / 2}]
  set south [lsort -integer $outward -index 1 [lrange $flops 0 [expr {$middle - 1}]]]
  set north [lsort -integer $inward -index 1 [lrange $flops $middle end]]
  set order {}
  foreach flop [concat $south $north] {
    lappend order [lindex $flop 0]
  }
  return $order
}

# scan flops by clock
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    error "[$inst getName] is clocked from '$root', not from clk or pclk"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend domains $root [list $inst $x $y]
}

# chains
set chains {}
set clock_flops [lsort -integer -index 1 [dict get $domains clk]]
set count [llength $clock_flops]
set strips [llength $core_chains]
for {set strip 0} {$strip < $strips} {incr strip} {
  set first [expr {$strip * $count / $strips}]
  set last [expr {($strip + 1) * $count / $strips - 1}]
  set side [expr {2 * $strip < $strips ? "west" : "east"}]
  lappend chains [lindex $core_chains $strip] clk [chain_order [lrange $clock_flops $first $last] $side]
}
lappend chains $apb_chain pclk [chain_order [dict get $domains pclk] west]

# a chain must not end on the first stage of a synchronizer, whose output may be metastable
# in mission mode. The last other flop of the chain moves to the end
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

# stitch
set record [open $build_dir/scan_chains.txt w]
puts $record "# chain, port in, port out, clock, flops, inversions; then each flop from scan in to scan out"
set wire_length 0.0
foreach {chain clock order} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  # a south scan input enters through its port buffer and repeater
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} {
      break
    }
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
  set previous ""
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$flop getName]"]
      $output connect $net
    }
    if {$previous ne ""} {
      set a [$previous getBBox]
      set b [$flop getBBox]
      set wire_length [expr {$wire_length + (abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])) / double($dbu)}]
    }
    set previous $flop
  }

  # the port was tied low in the netlist
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }

  # every SDFHx1 passes its scan input on inverted at QN
  puts $record "chain $chain scan_in\[$chain\] scan_out\[$chain\] $clock [llength $order] [llength $order]"
  set position 0
  foreach flop $order {
    puts $record "flop $chain $position [string map {\\ {}} [$flop getName]]"
    incr position
  }
  puts [format "scan chain %d (%s): %d flops, %d inversions" $chain $clock [llength $order] [llength $order]]
}
close $record
puts [format "scan stitch: %d flops in %d chains, %.0f um between neighbours" [expr {[llength [dict get $domains clk]] + [llength [dict get $domains pclk]]}] [expr {[llength $chains] / 3}] $wire_length]
