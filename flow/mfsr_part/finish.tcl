set corners {slow fast}
source flow/mfsr_part/setup.tcl
source flow/common.tcl
read_db $build_dir/5_6_hold.odb
design_settings
set ::clock_tree_built 1
read_sdc constraints/mfsr_part.func.sdc
set_propagated_clock [all_clocks]

# fill
# a gap takes fillers of its neighbours' threshold implant, so those of all three are given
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

# synthesis named the constant that ties off scan_out in the RTL after the port bits, and that
# net still feeds logic. Written out, scan_out[k] would then name two nets, so it is renamed
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[regexp {^scan_out\\?\[(\d+)\\?\]$} [$net getName] -> bit] && [llength [$net getBTerms]] == 0} {
    $net rename scan_tie_$bit
  }
}

# physical-only cells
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

# parasitics and timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -format end
}
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
