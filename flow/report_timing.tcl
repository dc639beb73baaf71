# Timing report at the slow corner, with checks that fail the flow
set report_dir $::env(FLOW_BUILD)
set stage $::env(FLOW_STAGE)

# On its own, the synthesized netlist with ideal wires
if {[ord::get_db_block] eq "NULL"} {
  source flow/settings.tcl
  set_thread_count $threads
  read_libraries
  read_verilog $report_dir/1_synth.v
  link_design $top
  read_sdc $::env(FLOW_SDC)
  write_sdc $report_dir/1_synth.sdc
}

set_timing_derate -early [expr {1 - $derate}]
set_timing_derate -late [expr {1 + $derate}]

# Unconstrained endpoints and unclocked registers stop the flow
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks \
  > $report_dir/${stage}_check_setup.rpt
set setup_file [open $report_dir/${stage}_check_setup.rpt]
set setup_text [read $setup_file]
close $setup_file
report_checks -unconstrained -path_delay max -format end -scenes slow \
  > $report_dir/${stage}_unconstrained.rpt

# Worst paths, slow corner
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 3 > $report_dir/${stage}_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 3 > $report_dir/${stage}_hold.rpt

# SRAM read path into the read-data registers
set read_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical *u_macro] -filter "direction == output"]
if {[llength $read_pins] > 0} {
  report_checks -scenes slow -path_delay max -through $read_pins -group_path_count 5 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
    > $report_dir/${stage}_sram_read.rpt
}

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow \
  > $report_dir/${stage}_drv.rpt

# Scan inputs that wait for chain stitching are the only findings allowed
set findings {}
set unstitched 0
set section ""
foreach line [split $setup_text \n] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    if {![string match "*unconstrained endpoints*" $section]} {
      lappend findings $section
    }
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> item]} {
    continue
  }
  if {[string match "*unconstrained endpoints*" $section] && [regexp {/(SCD|SCE)$} $item]
      && [[sta::sta_to_db_pin [get_pins $item]] getNet] eq "NULL"} {
    incr unstitched
    continue
  }
  lappend findings "$section: $item"
}
puts "Scan inputs awaiting stitching: $unstitched"
if {[llength $findings] > 0} {
  puts [join [lrange $findings 0 49] \n]
  error "[llength $findings] check_setup findings, see $report_dir/${stage}_check_setup.rpt"
}
