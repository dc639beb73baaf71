# Clock groups balanced again on routed or extracted parasitics, all in one step

# The new nets have no parasitics until the next route, so no round can measure what a delay
# buffer gave. Each group therefore gets whole steps of an assumed 0.2 ns, which a buffer does not
# exceed at the slow corner, and never so many that its latest register passes the latest
# register of the tree: skew can only shrink and the insertion delay cannot grow. In the first
# trial, steps of 0.13 ns all at once took the latest register from 2.89 to 3.20 ns.
proc rebalance_clock_groups {tolerance {step 0.2}} {
  global block clock_gates
  set groups {}
  foreach net [tap_nets] {
    lappend groups [list tap $net [tree_registers $net]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $clock_gates} {
      lappend groups [list gate $inst [tree_registers [[$inst findITerm GCLK] getNet]]]
    }
  }
  # A gate's group that routing made the latest, over 0.08 ns after the next, first sheds the
  # delay buffers that the tree stage put in front of its gate, one at a time. In closing run E,
  # the route took bank 6's gate branch round the macro field, and its group, balanced on the
  # placement estimate with four delay buffers, came last on the final extraction.
  set removed 0
  for {set round 0} {$round < 8} {incr round} {
    set means {}
    foreach group $groups {
      lassign $group kind object registers
      if {[llength $registers] >= 8} {
        lappend means [list [mean_arrival $registers] $kind $object]
      }
    }
    set means [lsort -real -decreasing -index 0 $means]
    lassign [lindex $means 0] top kind object
    if {$kind ne "gate" || $top - [lindex $means 1 0] <= 0.08} {
      break
    }
    set delays [delays_before [$object findITerm CLK] sg13g2_buf_4]
    if {![llength $delays]} {
      break
    }
    remove_clock_delay [lindex $delays 0]
    incr removed
  }
  if {$removed} {
    puts "Clock group delay buffers removed: $removed"
  }
  set target 0.0
  set latest 0.0
  set spans {}
  foreach group $groups {
    set registers [lindex $group 2]
    if {[llength $registers] == 0} {
      lappend spans {}
      continue
    }
    set arrivals [lmap register $registers {clock_arrival $register}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set last [tcl::mathfunc::max {*}$arrivals]
    lappend spans [list $mean $last]
    set latest [expr {max($latest, $last)}]
    if {[llength $registers] >= 8} {
      set target [expr {max($target, $mean)}]
    }
  }
  set added 0
  set moved 0
  foreach group $groups span $spans {
    if {$span eq ""} {
      continue
    }
    lassign $group kind object registers
    lassign $span mean last
    set shift [expr {min($target - $tolerance - $mean, $latest - $last)}]
    set count [expr {int(floor($shift / $step))}]
    if {$count <= 0} {
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      add_clock_delay $kind $object
    }
    incr moved
    incr added $count
  }
  puts [format "Clock groups: %d, latest mean %.3f ns, latest register %.3f ns, %d groups delayed by %d buffers" \
    [llength $groups] $target $latest $moved $added]
}
