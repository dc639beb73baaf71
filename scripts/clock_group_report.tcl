# Clock arrival and spread of the registers behind each clock gate, on the final extraction
source flow/settings.tcl

set build [setting FLOW_BUILD build/flow]
set db_file [setting LAYOUT_DB $build/7_final.odb]
set corner [setting LAYOUT_CORNER slow]
set parasitics [setting LAYOUT_PARASITICS $build/7_final_$corner.spef]
foreach file [list $db_file $parasitics constraints/func.sdc] {
  if {![file readable $file]} {
    puts "clock_group_report: cannot read $file"
    exit 1
  }
}

foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $db_file
set ::clock_tree_built 1
read_spef $parasitics
read_sdc constraints/func.sdc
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
  lappend rows [list [$inst getName] [llength $arrivals] \
    [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]]
}

puts "Clock gate groups at the $corner corner, $db_file"
puts [format "%-52s %6s %8s %8s %8s %8s %13s" gate sinks "gate ns" "min ns" "max ns" "tree ns" "span um"]
foreach row [lsort -real -index 4 $rows] {
  lassign $row name count gate low high width height
  puts [format "%-52s %6d %8.3f %8.3f %8.3f %8.3f %6.0f x %4.0f" \
    $name $count $gate $low $high [expr {$high - $gate}] $width $height]
}
