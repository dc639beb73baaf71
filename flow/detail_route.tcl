# Detailed route: antenna repair on the global route, fill, detailed route, antenna rounds
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count $threads

read_libraries
read_db $build/5_groute.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_corner_rc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "5_groute.odb carries no global route"
}

# The trunk is held against the resizer, but antenna diodes must reach it too
unset_dont_touch [get_nets clock_trunk_*]

# Diodes against the global route's wires
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# Fill before the detailed route, without decap cells, whose Metal1 breaks M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
global_connect

set route_args [list -output_drc $build/5_route_drc.rpt -output_maze $build/5_route_maze.log \
  -or_seed 1 -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
write_db $build/5_2_route.odb

# Antenna rounds on the routed wires; each reroutes only the touched nets
foreach round {1 2 3} {
  if {[check_antennas -report_file $build/5_route_antenna_$round.rpt] == 0} {
    break
  }
  remove_fillers
  repair_antennas -iterations 1 -ratio_margin 30
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $build/5_route_antenna.rpt
if {![design_is_routed]} {
  error "nets left unrouted"
}
report_design_area

write_db $build/5_route.odb
write_sdc $build/5_route.sdc
