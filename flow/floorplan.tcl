# Floorplan: the specification's outline, rows, tracks and scan flops
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count $threads

read_libraries
read_verilog $build/1_synth.v
link_design $top
read_sdc $::env(FLOW_SDC)

# Synthesized area, ABC buffers left out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^sg13g2_buf_[0-9]+$} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core of the specification's outline; the starting utilization follows the synthesized area
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Outline: cell area %.0f um2 + macro area %.0f um2 = %.0f um2" \
  $cell_area $macro_area [expr {$cell_area + $macro_area}]]
puts [format "Outline: core %.2f x %.2f um (%.0f um2, utilization %.4f against %.2f, ratio %.4f)" \
  $core_width $core_height [expr {$core_width * $core_height}] $utilization $core_utilization \
  [expr {$core_width / $core_height}]]
set outline [open $build/outline.txt w]
puts $outline "cell_area_um2 $cell_area"
puts $outline "macro_area_um2 $macro_area"
puts $outline "core_width_um $core_width"
puts $outline "core_height_um $core_height"
puts $outline "utilization $utilization"
close $outline

set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# One tie cell per load, then ABC buffers out
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}
remove_buffers

# Scan flops
source flow/scan_replace.tcl

write_db $build/2_1_floorplan.odb
write_sdc $build/2_floorplan.sdc
