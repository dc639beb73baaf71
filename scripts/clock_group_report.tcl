# Clock arrival and spread of the registers behind each clock gate, on the final extraction, or
# with LAYOUT_PARASITICS=placement on the tree stage's own estimate (its wire setting and the
# flow SDC, as flow/cts.tcl reports the tree)
source flow/settings.tcl

set build [setting FLOW_BUILD build/flow]
set db_file [setting LAYOUT_DB $build/7_final.odb]
set corner [setting LAYOUT_CORNER slow]
set parasitics [setting LAYOUT_PARASITICS $build/7_final_$corner.spef]
set sdc [expr {$parasitics eq "placement" ? "constraints/flow.sdc" : "constraints/func.sdc"}]
foreach file [list $db_file $sdc {*}[expr {$parasitics eq "placement" ? "" : $parasitics}]] {
  if {![file readable $file]} {
    puts "clock_group_report: cannot read $file"
    exit 1
  }
}

if {$parasitics eq "placement"} {
  read_libraries
  read_db $db_file
  set ::clock_tree_built 1
  read_sdc $sdc
  set_corner_rc
  set_wire_rc -clock -layer Metal4
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
  read_db $db_file
  set ::clock_tree_built 1
  read_spef $parasitics
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sinks below a gate, through the buffers of its tree
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[sinks_below [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
    continue
  }
  set arrivals {}
  set xs {}
  set ys {}
  foreach iterm [sinks_below [[$inst findITerm GCLK] getNet]] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [expr {$pin eq "" ? "" : [get_property $pin arrival_max_rise]}]
    if {$arrival eq "" || $arrival eq "INF"} {
      puts "clock_group_report: no arrival at [[$iterm getInst] getName]"
      exit 1
    }
    lappend arrivals $arrival
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $arrivals]} {
    continue
  }
  # The gate with the buffer at its output: the arrival at that buffer's output
  set out_pin [get_pins "[$inst getName]/GCLK"]
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
    set out_pin [get_pins "[[lindex $loads 0] getName]/X"]
  }
  lappend rows [list [$inst getName] [llength $arrivals] \
    [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise] \
    [get_property $out_pin arrival_max_rise] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]]
}

puts "Clock gate groups at the $corner corner, $db_file"
puts "gate ns: arrival at the gate's clock pin; out ns: at the output of the buffer on the gate's"
puts "output (of the gate itself where it drives more than one buffer); tree ns: latest register"
puts "less out ns"
puts [format "%-52s %6s %8s %8s %8s %8s %8s %13s" gate sinks "gate ns" "out ns" "min ns" "max ns" "tree ns" "span um"]
foreach row [lsort -real -index 5 $rows] {
  lassign $row name count gate out low high width height
  puts [format "%-52s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %6.0f x %4.0f" \
    $name $count $gate $out $low $high [expr {$high - $out}] $width $height]
}
