# Timing ECO on the routed database: repair on the extracted wires, then reroute what changed
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count $threads

read_libraries
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set ::clock_procedures_only 1
source flow/cts.tcl
read_spef $build/6_final.spef
report_corner_slack

# Repair on the extracted wires; then only new and resized cells move, and every net whose
# pins changed or moved loses its wires before the incremental routes
remove_fillers
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO cells: [expr {[llength [$block getInsts]] - [dict size $before]}] added, [dict size $touched] nets rerouted"
global_route -end_incremental

detailed_route -output_drc $build/7_eco_drc.rpt -or_seed 1 -verbose 1
foreach round {1 2} {
  if {[check_antennas -report_file $build/7_eco_antenna_$round.rpt] == 0} {
    break
  }
  repair_antennas -iterations 1 -ratio_margin 30
  detailed_route -output_drc $build/7_eco_drc.rpt -or_seed 1 -verbose 1
}
check_antennas -report_file $build/7_eco_antenna.rpt
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
if {![design_is_routed]} {
  error "nets left unrouted"
}
write_db $build/7_eco.odb
