# Placement: global, repair, detailed, then timing at the slow corner
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count $threads

read_libraries
read_db $build/2_floorplan.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment

# Global placement
buffer_ports
set placement_args [list -density $place_density -pad_left $place_padding -pad_right $place_padding]
if {$place_timing_driven} {
  lappend placement_args -timing_driven
}
if {[setting PLACE_REGION_GUIDES 0]} {
  # Trial only (run record *Region guide trial*): the units start from their regions
  source flow/unit_regions.tcl
  global_placement -skip_nesterov_place {*}$placement_args
  seed_unit_regions $build/unit_members.txt
  global_placement -skip_initial_place {*}$placement_args
} else {
  global_placement {*}$placement_args
}
estimate_parasitics -placement
write_db $build/3_1_global_place.odb

# Electrical repair, then legal rows
repair_design
detailed_placement
check_placement -verbose
global_connect
check_supplies $build/3_place
estimate_parasitics -placement

write_db $build/3_place.odb
write_sdc $build/3_place.sdc
source flow/report_timing.tcl
