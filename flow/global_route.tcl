# Global route with Metal5 open over the SRAMs, then timing on the routed parasitics
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count $threads

read_libraries
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_corner_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Antenna diodes at the SRAM edges
source flow/macro_diodes.tcl
macro_pin_diodes 15
detailed_placement
global_connect
check_placement

# Layers: the tree's upper nets on Metal4 and Metal5; less of Metal2 and Metal3 for the global
# route, so that the detailed router finds room for pin access. Metal3 keeps 70% and Metal5 90%
# rather than 50% and 85% because pin channel B is too narrow for its horizontal traffic: with
# Metal3 at 50% it overflowed by 36 after the tree, at 60% by 14, and at 70% still by 2 once
# the hold buffers were in.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1

# A route that leaves overflow writes its report; an incremental one does not stop on it
proc route_over_srams {report args} {
  file delete -force $report
  open_metal5_over_srams
  global_route -congestion_report_file $report {*}$args
  close_metal5_over_srams
  if {[file exists $report] && [file size $report] > 0} {
    error "global route overflow, see $report"
  }
}

route_over_srams $build/5_groute_congestion.rpt -congestion_iterations 100 -verbose

# Electrical repair and setup and hold at both corners on the routed parasitics. As in
# the stock flow the changes come first and the incremental route follows the
# legalized cells; estimating the parasitics again within an incremental route, or after cells
# that were added without the resizer, stops the repair (EST-0104).
set ::clock_procedures_only 1
source flow/cts.tcl
detailed_placement
estimate_parasitics -global_routing
report_clock_tree $clock_slew_limit
set before_repair [llength [$block getInsts]]
repair_design_all_modes
repair_timing -hold_margin 0.05 -verbose
puts "Cells added by repair after global route: [expr {[llength [$block getInsts]] - $before_repair}]"

# Clock wires that the route took round the macros get repeaters in the last incremental
# round. Cells added outside the resizer end its work in this session (EST-0104), so this
# comes after the repair.
global_route -start_incremental

# The groups drift apart once routed, since the placement estimate takes every clock wire at
# single width while the trunk runs at double width; they are balanced once more on the routed
# estimate, ahead of the repeaters, which the resizer does not add
source flow/clock_rebalance.tcl
unset_dont_touch [get_nets clock_trunk_*]
rebalance_clock_groups 0.03
puts "SRAM clock delay buffers after global route: [trim_sram_clocks 0.0]"
set_dont_touch [get_nets clock_trunk_*]
puts "Clock repeaters after global route: [split_long_clock_nets [expr {$clock_slew_limit - 0.02}] 250]"
# Wires that the route took round the macro field. New nets have no route before the end of this
# round, so the balancing above cannot count them; the repeater is left to the next balancing,
# in the ECO.
puts "Clock repeaters on detoured wires: [split_detoured_clock_nets 250]"
detailed_placement
route_over_srams $build/5_groute_congestion_repair.rpt -end_incremental

# Timing and clocks on the routed parasitics
estimate_parasitics -global_routing
report_corner_slack
report_sram_clocks
report_clock_tree $clock_slew_limit
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $build/5_groute_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $build/5_groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_groute_drv.rpt
report_wire_length -global_route -summary

write_guides $build/5_groute.guide
write_db $build/5_groute.odb
write_sdc $build/5_groute.sdc
