# Stand-alone SDC read once in plain OpenSTA on the routed netlist, as an integrator reads it
source flow/settings.tcl
set sdc_file $::env(VIEWS_SDC)
set expected $::env(VIEWS_DELAYS)
set name [file tail $sdc_file]

foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design notchback_ddt

# Every message of the SDC read counts against it, an unmatched name above all
source flow/views_port_delays.tcl
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc_file} message]
set messages [string trim [sta::redirect_string_end]]
if {$read_error} {
  append messages "\nError: $message"
}
set failed 0
if {$messages ne ""} {
  puts $messages
  puts "Messages: [llength [split $messages \n]]"
  set failed 1
}

# Port delays against those that the mode file gives on the layout
set written [file rootname $expected].readback
set count [::port_delays::write $written]
set stream [open $expected]
set wanted [string trim [read $stream]]
close $stream
set stream [open $written]
set got [string trim [read $stream]]
close $stream
if {$got eq $wanted} {
  puts "Port delays: $count, equal to the mode file's"
} else {
  set wanted_lines [split $wanted \n]
  set got_lines [split $got \n]
  set shown 0
  foreach line $wanted_lines {
    if {$line ni $got_lines && [incr shown] <= 10} {
      puts "  mode file only: $line"
    }
  }
  foreach line $got_lines {
    if {$line ni $wanted_lines && [incr shown] <= 20} {
      puts "  SDC only: $line"
    }
  }
  puts "Port delays: $count read, [llength $wanted_lines] from the mode file, not equal"
  set failed 1
}

puts "views_readback $name: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
