# Stand-alone SDC of one mode, from the mode file on the extracted final layout
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set final $::env(FINAL)
set mode $::env(VIEWS_MODE)
set output $::env(VIEWS_SDC)
set delays $::env(VIEWS_DELAYS)
set_thread_count 4

read_libraries
read_db $build/$final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build/${final}_$corner.spef
}

# Both corners stay loaded, so that the register picked as each clock's reference is the one
# nearest the mean arrival at both corners
source flow/views_port_delays.tcl
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $output
puts "Port delays: [::port_delays::write $delays]"
