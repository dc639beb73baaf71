# Final database, DEF, netlist and parasitics, with timing on the extracted wires
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count $threads

read_libraries
set input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "5_route"}]
set final [expr {[info exists ::env(FINISH_OUTPUT)] ? $::env(FINISH_OUTPUT) : "6_final"}]
read_db $build/$input.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_corner_rc
set block [ord::get_db_block]
set ::clock_procedures_only 1
source flow/cts.tcl

check_placement
write_db $build/$final.odb
write_def $build/$final.def
write_sdc $build/$final.sdc
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {fill|decap|tap} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/$final.v

# One extraction with the platform's rules, scaled for the slow and fast corners as sign-off does
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$final.spef
read_corner_spef $build/$final.spef
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${final}_drv.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $build/${final}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $build/${final}_hold.rpt
