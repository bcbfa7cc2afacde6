set design mfsr_top

# partition views
set part_views $::env(PART_VIEWS)
set part_master mfsr_part

# outline
# the column pitch is a multiple of 0.432 um (M5 track and placement site), so that every
# partition pin lands on a top-level M5 track
set core_margin 2.16
set column_pitch 229.392
set upper_row {u_part0 u_part1 u_part2 u_part3}
set lower_row {u_part4 u_part5 u_part6 u_part7}

# spine height
# about 540 tracks on M4 and M6 at a column's pin groups need 24.8 um, rounded up to 100 rows
set spine_rows 100
set spine_density_limit 0.5

# taps
set tap_distance 25

# pins
# the south span keeps 17 um clear of the channel between u_part5 and u_part6, because inputs
# within 12 um of it climbed the channel on lower layers and broke the slew limit (351.7 ps)
set west_pins {in_valid in_ready in_data* in_tag*}
set east_pins {out_valid out_ready out_data* out_last out_tag*}
set apb_pins {pclk presetn rst_n test_mode scan_en apb_*}
set apb_span {0.42 0.48}

# south inputs
# each south input that drives logic gets a buffer at the foot of the channel and a repeater
# halfway up it, because three broke the slew limit when the port drove them across the lower
# row. Their pins are 8 M7 tracks apart
set south_buffer BUFx4f_ASAP7_75t_R
set south_per_row 4
set south_pin_pitch 0.512
set south_output_buffer BUFx12f_ASAP7_75t_R

set horizontal_pin_layers {M4 M6}
set vertical_pin_layer M7

# layers
set min_routing_layer M2
set max_routing_layer M7

# placement
set place_density 0.45

# constraints for the flow
# the functional set, then the flow's own changes, so that one set serves func and shift
proc read_constraints {} {
  read_sdc constraints/mfsr_top.func.sdc
  read_sdc constraints/mfsr_top.flow.sdc
}

# repair margins
# hold lost about 16 ps from global route to sign-off and 12 ps more in flat timing, and the
# extracted slew of long spine nets reached 1.6 times the estimate
set hold_margin 30
set port_hold_margin 10
set slew_margin 40
set cap_margin 20
set max_wire_length 100

# repair limits
# placement, clock tree and global route repair to these, because with the library's 320 ps and
# no fanout limit one BUFx10 was left on 144 loads and read 367 ps once routed. The route repair
# and the reports keep the library's limit
set max_fanout 24
set slew_target 250

proc set_repair_limits {} {
  global max_fanout slew_target
  set_max_fanout $max_fanout [current_design]
  set_max_transition $slew_target [current_design]
}

# hold buffers on the routed database
# the target leaves room for the route repair's threshold swaps, which speed up setup paths
set eco_hold_target 10
# paths out of the partitions read 9.7 ps worse in flat timing than on the partition's fast
# view (flat_timing_2), so they get 10 ps more
set eco_partition_hold_target 20
set eco_buffer BUFx2_ASAP7_75t_R
set eco_buffer_delay 12
set eco_setup_margin 20

# hold repair
# register paths get the full margin while temporary false paths hold out the input ports and
# scan inputs, which then get the smaller one, since a port path pays for fast corner hold delay
# twice over in slow corner setup. The resets are left out, because unsetting the temporary
# exceptions would also remove their own
proc repair_hold {} {
  global hold_margin port_hold_margin
  set ports {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {rst_n presetn}} {
      lappend ports $port
    }
  }
  set scan_pins [get_pins {*/SI u_part*/scan_in*}]

  set_false_path -hold -from $ports
  set_false_path -hold -to $scan_pins
  repair_timing -hold -hold_margin $hold_margin

  unset_path_exceptions -hold -from $ports
  unset_path_exceptions -hold -to $scan_pins
  repair_timing -hold -hold_margin $port_hold_margin
}

# scan
set core_chains {32 33 34 35}
set apb_chain 36

# every session that extracts, reads or writes the routed top renames nets named like a port or
# an instance. write_verilog declares a tie net with a port's name twice, and the SPEF reader
# annotates a net with an instance's name to the instance, which left the trunk unannotated
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set name [string map {\\ {}} [$net getName]]
    if {[llength [$net getBTerms]] == 0 && [$block findBTerm $name] ne "NULL"} {
      regsub -all {[][]} $name _ plain
      puts "renaming net $name, which has no port of its name"
      $net rename tie_[string trimright $plain _]
    }
  }
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_out
      incr renamed
    }
  }
  puts "renamed $renamed nets named after an instance"
}
