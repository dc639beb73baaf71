# Clock insertion delay, skew and clock-tree slew in one mode at one corner
source flow/settings.tcl

# Database, corner, mode and parasitics from the environment. LAYOUT_PARASITICS is a SPEF file,
# or placement to estimate them on a database that is not routed yet.
set build [setting FLOW_BUILD build/flow]
set db_file [setting LAYOUT_DB $build/7_final.odb]
set corner [setting LAYOUT_CORNER slow]
set mode [setting LAYOUT_MODE func]
set parasitics [setting LAYOUT_PARASITICS $build/7_final_$corner.spef]
set sdc_file constraints/$mode.sdc
# Limits of the specification's section Clock tree, in ns
set insertion_limit [setting CLOCK_INSERTION_LIMIT 3.0]
set skew_limit [setting CLOCK_SKEW_LIMIT 0.6]
set slew_limit [setting CLOCK_SLEW_LIMIT 0.150]
# Lead of each SRAM clock pin over its read-data registers, from the specification's section
# Clock tree
set sram_lead_window [setting CLOCK_SRAM_LEAD {-0.15 0.15}]
set judged_clock core_clk
set reported_clocks {core_clk fabric_clk tck}

# Inputs
set typ_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
  lappend typ_libs $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
if {$corner ni {slow fast typ}} {
  puts "clock_tree_check $corner $mode: unknown corner: FAIL"
  exit 1
}
set inputs [list $db_file $sdc_file {*}[set ${corner}_libs]]
if {$parasitics ne "placement"} {
  lappend inputs $parasitics
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "clock_tree_check $corner $mode: cannot read $file: FAIL"
    exit 1
  }
}

set_thread_count [setting LAYOUT_THREADS 1]
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $db_file
set ::clock_tree_built 1
# The clocks come before the estimate, which gives clock nets their own wire RC, and the SPEF
# before the SDC, whose port budgets measure the propagated tree
if {$parasitics eq "placement"} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer Metal4
  read_sdc $sdc_file
  estimate_parasitics -placement
} else {
  read_spef $parasitics
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set block [ord::get_db_block]

# Clock nets, from each clock's source through every cell that passes the clock on
proc net_of {pin} {
  global block
  set port [$block findBTerm [get_full_name $pin]]
  if {$port ne "NULL"} {
    return [get_nets [[$port getNet] getName]]
  }
  return [get_nets -of_objects $pin]
}

proc active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge ""
  set arcs [$vertex out_edge_iterator]
  while {[$arcs has_next]} {
    set arc [$arcs next]
    if {[$arc role] in {"Reg Clk to Q" "Latch En to Q" setup hold recovery removal}} {
      set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
      break
    }
  }
  $arcs finish
  return $edge
}

set tree_pins {}
set sinks {}
set other_loads {}
set queue {}
set seen {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend tree_pins $source
    lappend queue [net_of $source]
  }
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set name [get_full_name $net]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name $net
  foreach pin [get_pins -quiet -of_objects $net] {
    lappend tree_pins $pin
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set passes 0
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        lappend queue [net_of $output]
        set passes 1
      }
    }
    if {$passes} {
      continue
    }
    set edge [active_edge $pin]
    if {$edge eq ""} {
      lappend other_loads $pin
    } else {
      lappend sinks [list $pin $edge]
    }
  }
}
set clock_nets [dict values $seen]

# Every clock net carries parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> driver]} {
    dict set unannotated $driver 1
  }
}
set bare {}
foreach net $clock_nets {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[dict exists $unannotated [get_full_name $pin]]} {
      lappend bare [get_full_name $net]
    }
  }
}

# Insertion delay at each sink: the late arrival of its active edge, less the clock's edge time
set latencies {}
set macro_sinks {}
set macro_pins {}
set sink_latency {}
foreach sink $sinks {
  lassign $sink pin edge
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ ([v^])max (\S+) ([v^]) \(clock prop\)} [$path tag] -> pin_mark clock source_mark]} {
      continue
    }
    if {$pin_mark ne $mark} {
      continue
    }
    set edge_time [[sta::find_clock $clock] time [expr {$source_mark eq "^" ? "rise" : "fall"}]]
    set latency [expr {([$path arrival] - $edge_time) * 1e9}]
    if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
      dict set found $clock $latency
    }
  }
  $paths finish
  set macro [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters}]
  dict for {clock latency} $found {
    dict lappend latencies $clock [list $latency [get_full_name $pin]]
    if {$clock eq $judged_clock} {
      dict set sink_latency [get_full_name $pin] $latency
    }
    if {$macro} {
      dict incr macro_sinks $clock
      dict set macro_pins [get_full_name $pin] 1
    }
  }
}

# Results
set failed 0
proc verdict {passed} {
  global failed
  if {!$passed} {
    set failed 1
  }
  return [expr {$passed ? "PASS" : "FAIL"}]
}

puts [format "Clock tree: %d nets, %d pins, %d sinks, %d other loads (%s corner, %s mode, parasitics %s)" \
  [llength $clock_nets] [llength $tree_pins] [llength $sinks] [llength $other_loads] $corner $mode $parasitics]
foreach pin [lrange $other_loads 0 9] {
  puts "  other load [get_full_name $pin]"
}
puts [format "Clock nets without parasitics: %d: %s" [llength $bare] [verdict [expr {[llength $bare] == 0}]]]
foreach name [lrange $bare 0 9] {
  puts "  no parasitics on $name"
}

set summary "no $judged_clock sinks"
foreach clock $reported_clocks {
  if {![dict exists $latencies $clock]} {
    puts "Clock $clock reaches no sink: [verdict 0]"
    continue
  }
  set sorted [lsort -real -index 0 [dict get $latencies $clock]]
  set count [llength $sorted]
  lassign [lindex $sorted 0] low low_pin
  lassign [lindex $sorted end] high high_pin
  set sum 0.0
  foreach item $sorted {
    set sum [expr {$sum + [lindex $item 0]}]
  }
  set macros [expr {[dict exists $macro_sinks $clock] ? [dict get $macro_sinks $clock] : 0}]
  puts [format "Clock %-10s sinks %5d (macro pins %2d)  insertion min %.3f max %.3f mean %.3f ns  skew %.3f ns" \
    $clock $count $macros $low $high [expr {$sum / $count}] [expr {$high - $low}]]
  puts "  earliest $low_pin, latest $high_pin"
  if {$clock eq $judged_clock} {
    # The SRAM clock pins count in the skew; the registers alone are shown too
    set registers {}
    foreach item $sorted {
      if {![dict exists $macro_pins [lindex $item 1]]} {
        lappend registers [lindex $item 0]
      }
    }
    set summary [format "insertion %.3f ns, skew %.3f ns" $high [expr {$high - $low}]]
    puts [format "Insertion delay %s: %.3f ns, limit %.3f ns: %s" $clock $high $insertion_limit \
      [verdict [expr {$high <= $insertion_limit}]]]
    puts [format "Skew %s: %.3f ns, limit %.3f ns: %s" $clock [expr {$high - $low}] $skew_limit \
      [verdict [expr {$high - $low <= $skew_limit}]]]
    puts [format "Skew %s over its %d registers alone: %.3f ns (shown, not judged)" $clock \
      [llength $registers] [expr {[lindex $registers end] - [lindex $registers 0]}]]
  }
}

# SRAM clock lead over the mean of each macro's read-data registers
set ::clock_procedures_only 1
source flow/cts.tcl
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set clock_pin [get_full_name [pin_of [$macro findITerm A_CLK]]]
  set macro_name [get_full_name [get_cells -of_objects [pin_of [$macro findITerm A_CLK]]]]
  set registers [read_registers $macro]
  if {![dict exists $sink_latency $clock_pin] || [llength $registers] == 0} {
    puts "SRAM clock $macro_name: no latency or no read-data registers: [verdict 0]"
    continue
  }
  set sum 0.0
  set counted 0
  foreach register $registers {
    set name [get_full_name [pin_of [$register findITerm CLK]]]
    if {[dict exists $sink_latency $name]} {
      set sum [expr {$sum + [dict get $sink_latency $name]}]
      incr counted
    }
  }
  if {$counted == 0} {
    puts "SRAM clock $macro_name: read-data registers have no latency: [verdict 0]"
    continue
  }
  set lead [expr {$sum / $counted - [dict get $sink_latency $clock_pin]}]
  puts [format "SRAM clock %-45s lead %.3f ns over %3d read-data registers, window %.2f to %.2f ns: %s" \
    $macro_name $lead $counted {*}$sram_lead_window \
    [verdict [expr {$lead >= [lindex $sram_lead_window 0] && $lead <= [lindex $sram_lead_window 1]}]]]
}

set worst 0.0
set worst_pin ""
set over {}
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $slew_limit} {
    lappend over [list $slew [get_full_name $pin]]
  }
}
puts [format "Clock slew: %d pins, worst %.3f ns at %s, %d over %.3f ns: %s" [llength $tree_pins] $worst \
  $worst_pin [llength $over] $slew_limit [verdict [expr {[llength $tree_pins] > 0 && [llength $over] == 0}]]]
foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
  puts [format "  slew %.3f ns at %s" {*}$item]
}

puts [format "clock_tree_check %s %s: %s, worst slew %.3f ns: %s" $corner $mode $summary $worst \
  [expr {$failed ? "FAIL" : "PASS"}]]
exit $failed
