# Liberty timing model of the block in one mode at one corner, from the extracted final layout
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set final $::env(FINAL)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set sdc_file $::env(VIEWS_SDC)
set output $::env(VIEWS_LIB)
set_thread_count 4

# One corner only. With both loaded, the model of the fast corner takes its clock-to-output
# arcs from the slow one, which hides hold misses at the top level.
define_corners $corner
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $build/$final.odb
read_spef $build/${final}_$corner.spef

# The SDC is read without its driving cells, because the clock ports' ones would go into the
# insertion delay of every arc
set dropped_drivers 0
proc ::sta::set_drive_cell_cmd {args} {
  incr ::dropped_drivers
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "Driving cells left out: $dropped_drivers"

set library notchback_ddt_${mode}_$corner
write_timing_model -library_name $library -cell_name notchback_ddt $output
