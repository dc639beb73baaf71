# Fabric reset against the copy acknowledge at the core's two synchronizers, at one corner
source flow/settings.tcl

set build [setting FLOW_BUILD build/flow]
set db_file [setting LAYOUT_DB $build/7_final.odb]
set corner [setting LAYOUT_CORNER slow]
set parasitics [setting LAYOUT_PARASITICS $build/7_final_$corner.spef]
# Lead that the reset may have over the acknowledge, the fabric reset bound of the constraints
set lead_limit [setting FABRIC_RESET_LEAD 2.0]
set reset_pattern u_config_core.u_fabric_reset_sync.stage1*/D
set ack_pattern u_config_core.u_fack_sync.stage1*/D
set ack_register {u_config_ahb.fack$*}

proc verdict {ok} {
  return [expr {$ok ? "PASS" : "FAIL"}]
}

proc give_up {message} {
  global corner
  puts "fabric_reset_check $corner: $message: FAIL"
  exit 1
}

# Inputs; the flow's settings name the slow and fast libraries only
set typ_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
  lappend typ_libs $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
if {$corner ni {slow fast typ}} {
  give_up "unknown corner"
}
set inputs [list $db_file constraints/func.sdc {*}[set ${corner}_libs]]
if {$parasitics ne "placement"} {
  lappend inputs $parasitics
}
foreach file $inputs {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}

set_thread_count [setting LAYOUT_THREADS 1]
# The acknowledge's path runs through the set arc of its register, which timing leaves out
# unless preset and clear arcs are enabled before the libraries are read
sta::set_preset_clr_arcs_enabled 1
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $db_file
if {$parasitics eq "placement"} {
  source $platform_dir/setRC.tcl
  read_sdc constraints/func.sdc
  estimate_parasitics -placement
} else {
  read_spef $parasitics
  read_sdc constraints/func.sdc
}

# Both paths start at the port edge itself. The port is launched by core_clk here, because the
# hold exception between fabric_clk and core_clk would leave the earliest path unreported.
set_input_delay 0.0 -clock core_clk [get_ports fabric_rst_n]

set reset_pins [get_pins $reset_pattern]
set ack_pins [get_pins $ack_pattern]
set ack_outputs [get_pins -of_objects [get_cells $ack_register] -filter "direction == output"]
if {[llength $reset_pins] != 1 || [llength $ack_pins] != 1 || [llength $ack_outputs] == 0} {
  give_up "synchronizer or acknowledge register not found ([llength $reset_pins] [llength $ack_pins] [llength $ack_outputs])"
}

proc arrival {delay args} {
  set ends [find_timing_paths -path_delay $delay -from [get_ports fabric_rst_n] {*}$args -unconstrained \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1} {
    return ""
  }
  set end [lindex $ends 0]
  return [list [expr {[$end data_arrival_time] * 1e9}] [get_full_name [get_property $end endpoint]]]
}

set reset [arrival max -to $reset_pins]
set ack [arrival min -through $ack_outputs -to $ack_pins]
if {$reset eq "" || $ack eq ""} {
  give_up "no path from fabric_rst_n to a synchronizer (reset '$reset', acknowledge '$ack')"
}
set reset_arrival [lindex $reset 0]
set ack_arrival [lindex $ack 0]
set lead [expr {$reset_arrival - $ack_arrival}]

puts [format "Fabric reset, latest arrival %.3f ns at %s" $reset_arrival [lindex $reset 1]]
puts [format "Acknowledge set by the reset, earliest arrival %.3f ns at %s" $ack_arrival [lindex $ack 1]]
puts [format "fabric_reset_check %s: reset lead over the acknowledge %.3f ns, limit %.3f ns: %s" $corner \
  $lead $lead_limit [verdict [expr {$lead <= $lead_limit}]]]
exit [expr {$lead <= $lead_limit ? 0 : 1}]
