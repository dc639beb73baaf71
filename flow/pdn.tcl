# Power grid: Metal1 rails, Metal5 over rows and macros, TopMetal1 up, TopMetal2 across with edge bars
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count $threads
read_db $build/2_3_pin_place.odb

# Rows off the macros
cut_rows -halo_width_x $pin_side_halo -halo_width_y $pin_side_halo

# Supplies
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, TopMetal1 and TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
  -pitch $tm1_pitch -offset [expr {$tm1_pitch / 2}] -snap_to_grid

# TopMetal2: a bar per rail along the north and south edges, regular straps between them.
# Bars are wider than 5 um, so every neighbor keeps 5 um (TM2.bR). Offsets are to strap centers.
set core_box [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_height [expr {([$core_box yMax] - [$core_box yMin]) / double($dbu)}]
set bar_pair [expr {2 * $bar_width + $bar_spacing}]
add_pdn_stripe -grid core -layer TopMetal2 -width $bar_width -spacing $bar_spacing \
  -pitch [expr {$core_height - 2 * $bar_offset - $bar_pair}] \
  -offset [expr {$bar_offset + $bar_width / 2}] -number_of_straps 2
set strap_pair [expr {2 * $tm2_width + $tm2_spacing}]
set strap_room [expr {$core_height - 2 * ($bar_offset + $bar_pair + $bar_spacing)}]
set strap_count [expr {int(($strap_room - $strap_pair) / $tm2_pitch) + 1}]
set strap_offset [expr {$bar_offset + $bar_pair + $bar_spacing + $tm2_width / 2 \
  + ($strap_room - $strap_pair - ($strap_count - 1) * $tm2_pitch) / 2}]
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing \
  -pitch $tm2_pitch -offset $strap_offset -number_of_straps $strap_count
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 over rows and macros, in a grid of its own: in the rail grid pdngen takes the rail
# gaps between Metal5 straps for channels and stops (PDN-0179). Straps lie on rails of their
# own net (VDD on odd row edges), so the rails' via stacks pass through them.
define_pdn_grid -name metal5 -voltage_domains CORE
add_pdn_stripe -grid metal5 -layer Metal5 -width $metal5_width -starts_with POWER \
  -spacing [expr {$row_height - $metal5_width}] -pitch $metal5_pitch \
  -offset [expr {5 * $row_height}]
add_pdn_connect -grid metal5 -layers {Metal5 TopMetal1}

# Macros: Metal5 pairs of their own cross the Metal4 supply stripes. Centered 10 um above a
# macro's lower edge and 37.8 um apart, VDD straps land on both the VDD! periphery and the
# VDDARRAY! array of either master, in R0 and in MX.
define_pdn_grid -name sram -macro -cells $macro_masters -grid_over_boundary \
  -halo [list $pin_side_halo $pin_side_halo $pin_side_halo $pin_side_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -spacing $metal5_spacing \
  -pitch $metal5_pitch -offset $macro_strap_offset -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_supplies $build/2_floorplan

write_db $build/2_floorplan.odb

