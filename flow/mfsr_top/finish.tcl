set corners {slow fast}
source flow/mfsr_top/setup.tcl
source flow/common.tcl
foreach corner $corners {
  read_liberty -corner $corner $part_views/${part_master}_$corner.lib
}
read_db $build_dir/5_3_repair.odb
design_settings
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# fill
# the spine mixes LVT, RVT and SLVT cells, and a gap takes fillers of its neighbours'
# threshold implant, so fillers of all three are given
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# A tie net that kept a port's name after the stitch moved its port to a chain would make
# write_verilog declare that name twice, so such a net is renamed
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  if {[llength [$net getBTerms]] == 0 && [$block findBTerm $name] ne "NULL"} {
    regsub -all {[][]} $name _ plain
    puts "renaming net $name, which has no port of its name"
    $net rename tie_[string trimright $plain _]
  }
}

# the trunk's delay buffers drive nets of their own names, which a netlist cannot declare,
# so such a net takes a suffix
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_out
  }
}

# physical-only cells stay out of the netlist
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}

# database, DEF and netlist, written before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# parasitics and timing at both corners, with the clock network as built
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
foreach corner $corners {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
}
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
