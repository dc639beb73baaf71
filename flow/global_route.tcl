# Global route with Metal5 open over the SRAMs, then timing on the routed parasitics
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count $threads

read_libraries
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Layers: the tree's upper nets on Metal4 and Metal5; less of Metal2 and Metal3 for the global
# route, so that the detailed router finds room for pin access
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Metal5 over the SRAMs. The global router also closes the layer above a block's highest
# obstruction, so the SRAMs' Metal4 obstructions take Metal5 with them and every net that
# crosses the field overflows at a macro. For the route the SRAM masters count as plain cells,
# and a Metal4 obstruction of the design's own keeps Metal4 closed over each SRAM, as the
# floorplan does for Metal1 to Metal3. Both are undone before the database is written.
set tech [[ord::get_db] getTech]
set sram_masters {}
set sram_covers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend sram_covers [odb::dbObstruction_create $block [$tech findLayer Metal4] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$master ni $sram_masters} {
    lappend sram_masters $master
  }
}
foreach master $sram_masters {
  $master setType CORE
}

global_route -congestion_report_file $build/5_groute_congestion.rpt -congestion_iterations 100 \
  -verbose

foreach master $sram_masters {
  $master setType BLOCK
}
foreach cover $sram_covers {
  odb::dbObstruction_destroy $cover
}

# Timing on the routed parasitics
estimate_parasitics -global_routing
foreach {scene side} {slow max fast min slow min} {
  set corner [sta::find_scene $scene]
  puts [format "%s at %s: worst slack %s ns, total negative slack %s ns" \
    [expr {$side eq "max" ? "Setup" : "Hold"}] $scene \
    [sta::format_time [sta::worst_slack_scene $corner $side] 3] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $corner $side] 3]]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end

# Clock latency over the register clock pins (late, slow corner) and clock pin slew
foreach clock [all_clocks] {
  set half [expr {[get_property $clock period] / 2.0}]
  set latencies {}
  foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
      set arrival [get_property $pin arrival_max_rise]
      lappend latencies [expr {$arrival >= $half ? $arrival - $half : $arrival}]
    }
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  puts [format "Clock %-10s latency min %.3f max %.3f mean %.3f ns, skew %.3f ns" [get_name $clock] \
    $low $high [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [expr {$high - $low}]]
}
set clock_pins [get_pins [all_registers -clock_pins]]
foreach cell [get_cells -filter "ref_name =~ *gcp_1"] {
  lappend clock_pins [get_pins [get_full_name $cell]/CLK]
}
set worst 0.0
set over 0
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew > 0.150} {
    incr over
  }
}
puts [format "Clock pins %d, worst slew %.3f ns, %d over 0.150 ns" [llength $clock_pins] $worst $over]
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $build/5_groute_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $build/5_groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_groute_drv.rpt
report_wire_length -global_route -summary

write_guides $build/5_groute.guide
write_db $build/5_groute.odb
write_sdc $build/5_groute.sdc
