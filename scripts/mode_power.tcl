# Power of one mode from its simulation's switching activity, at the typical corner
source [file join [file dirname [info script]] .. flow settings.tcl]

set mode $::env(POWER_MODE)
set database $::env(POWER_DB)
set sdc $::env(POWER_SDC)
set activity $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)
set spef $::env(POWER_SPEF)
set window_start $::env(POWER_WINDOW_START)
set window_end $::env(POWER_WINDOW_END)
set window_cycles $::env(POWER_WINDOW_CYCLES)
set minimum_coverage 0.95

read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
  read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
read_db $database

# Clocks propagate through the tree once it is built. A database before the clock tree has one
# port net into every sink, whose slew would be meaningless, so its clocks stay ideal.
set clock_sinks [llength [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms]]
set ::clock_tree_built [expr {$clock_sinks <= 64}]
read_sdc $sdc
puts "Clocks: [expr {$::clock_tree_built ? {propagated} : {ideal, no clock tree}}] ($clock_sinks pins on the core_clk port net)"

if {$spef ne ""} {
  read_spef $spef
  puts "Parasitics: $spef"
} else {
  puts "Parasitics: none, pin capacitance only"
}

read_vcd -scope $scope $activity

# The activity must cover the netlist, and the simulation must have run at this mode's period
sta::with_output_to_variable text { report_activity_annotation }
regexp {vcd\s+(\d+)} $text -> annotated
regexp {unannotated\s+(\d+)} $text -> unannotated
set pins [expr {$annotated + $unannotated}]
set coverage [expr {double($annotated) / $pins}]
puts [format "ACTIVITY_COVERAGE %d of %d pins from the VCD (%.1f%%)" $annotated $pins [expr {100 * $coverage}]]
if {$coverage < $minimum_coverage} {
  puts [format "ACTIVITY_CHECK FAIL: %.1f%% of the pins annotated, below %.0f%%" [expr {100 * $coverage}] \
    [expr {100 * $minimum_coverage}]]
}
set duration [expr {$window_end - $window_start}]
set simulated [expr {$duration / $window_cycles}]
set period [get_property [get_clocks core_clk] period]
puts [format "ACTIVITY_WINDOW %.1f ns from %.1f ns, %d cycles of %.3f ns" $duration $window_start $window_cycles $simulated]
if {abs($simulated - $period) > 0.001 * $period} {
  puts [format "ACTIVITY_CHECK FAIL: simulated at %.3f ns, the core_clk period of %s is %.3f ns" $simulated $sdc $period]
}

report_power -digits 4
sta::with_output_to_variable report { report_power -format json -digits 6 }
puts "POWER_JSON $mode [string map {"\n" " "} $report]"
