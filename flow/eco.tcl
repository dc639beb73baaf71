# Timing ECO on the routed database: repair on the extracted wires, then reroute what changed
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count $threads

read_libraries
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
# Estimates for the nets that the repairs make or change, raised to the extraction: the
# platform's wire capacitance (0.19 fF/um at the slow corner) against 0.26 to 0.28 fF/um on the
# extracted wires of trial B+ of the run record. On the estimate alone the repairs of closing
# run D left a fanout buffer at 339 fF against 300 once routed.
set_corner_rc 1.4
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_procedures_only 1
source flow/cts.tcl
source flow/eco_procs.tcl
# The name of this round, for the detailed route logs
set eco_name 7_eco




# Liberty limits at the slow corner: the kit's cells take 300 fF and a transition of 2.507 ns at
# their inputs, the SRAMs' outputs 64 fF and their inputs 0.595 ns
proc capacitance_limit {iterm} {
  return [expr {[[[$iterm getInst] getMaster] isBlock] ? 64e-15 : 300e-15}]
}
proc slew_limit {iterm} {
  return [expr {[[[$iterm getInst] getMaster] isBlock] ? 0.5952 : 2.5074}]
}

# One buffer on each signal net whose capacitance or the slew at one of its loads comes over the
# share of its limit (untouched for a net on extracted wires, touched for one to be rerouted), at
# the slow corner. The buffer takes the loads more than 100 um from the driver (all loads if none
# is) and stands on the way to their centre; an eight-fold buffer where those loads span more
# than 400 um.
set splits 0
set signal_gap [expr {30 * $dbu}]
proc split_loaded_nets {touched untouched_share touched_share} {
  global block dbu splits signal_gap
  set scene [sta::cmd_scene]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
        || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set share [expr {[dict exists $touched [$net getName]] ? $touched_share : $untouched_share}]
    # An SRAM output has 64 fF in all: rerouted by closing run E's ECO, the state RAM's
    # A_DOUT[21] grew from 42 to 61.5 fF of wire and came to 65 fF after being judged at 45
    if {[[[$driver getInst] getMaster] isBlock]} {
      set share [expr {min($share, 0.6)}]
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      continue
    }
    set capacitance [$sta_net capacitance $scene max]
    set limit [capacitance_limit $driver]
    # The estimate of a net to be rerouted runs straight over the macros, where the router cannot
    # take an upright wire. Such a net whose far load lies across the field gets the wire of the
    # way round it as well, at the extraction's 0.27 fF/um (closing run E: an ECO buffer judged
    # under the share came to 322 fF against 300 with its far loads across banks 12 and 9). The
    # 20 um gaps between the macro columns count as closed for signals: the clock trees fill
    # them, and on trial e30 of the run record a net with a 608 um way through one came to
    # 311 fF, about 1,100 um of wire. A net on extracted wires is judged as it stands.
    if {[dict exists $touched [$net getName]] && $capacitance > 0.4 * $share * $limit} {
      lassign [location_of $driver] driver_x driver_y
      set straight 0
      set around 0
      foreach iterm [$net getITerms] {
        if {$iterm ne $driver && [$iterm isInputSignal]} {
          lassign [location_of $iterm] x y
          set straight [expr {max($straight, abs($x - $driver_x) + abs($y - $driver_y))}]
          set around [expr {max($around, [lindex [macro_path $driver_x $driver_y $x $y $signal_gap] 0])}]
        }
      }
      set capacitance [expr {$capacitance + max(0, $around - $straight) / double($dbu) * 0.27e-15}]
    }
    set over [expr {$capacitance > $share * $limit}]
    foreach iterm [$net getITerms] {
      if {!$over && $iterm ne $driver && [$iterm isInputSignal]} {
        set slew [get_property [pin_of $iterm] slew_max]
        if {$slew ne "" && $slew > $share * [slew_limit $iterm]} {
          set over 1
        }
      }
    }
    if {$over} {
      lappend nets $net
    }
  }
  set count 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    lassign [location_of $driver] driver_x driver_y
    set loads {}
    set far {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} {
        continue
      }
      lassign [location_of $iterm] x y
      lappend loads [list $x $y $iterm]
      if {abs($x - $driver_x) + abs($y - $driver_y) > 100 * $dbu} {
        lappend far [list $x $y $iterm]
      }
    }
    if {[llength $far] == 0} {
      set far $loads
    }
    if {[llength $far] == 0} {
      continue
    }
    set xs [lmap item $far {lindex $item 0}]
    set ys [lmap item $far {lindex $item 1}]
    set center_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $far])}]
    set center_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $far])}]
    # Along the path round the macro field (macro_path of the tree stage), on a row: a buffer
    # put on the straight line over a macro was legalised up to 314 um away on trial e21 of the
    # run record, across the state RAM from its driver, and its input wire reached 2.66 ns
    lassign [macro_path $driver_x $driver_y [expr {int($center_x)}] [expr {int($center_y)}] $signal_gap] span corners
    if {![llength $corners]} {
      set corners [list [list $driver_x $driver_y] [list $driver_x [expr {int($center_y)}]] \
        [list [expr {int($center_x)}] [expr {int($center_y)}]]]
    }
    # At most 200 um from the driver, unless that leaves the buffer over 700 um to drive: a way
    # round the field runs up to 1,500 um, and each round of splits takes only one step
    set on [expr {$span > 0 ? min(0.5 * $span, max(200.0 * $dbu, $span - 700.0 * $dbu)) : 0}]
    set spot [placeable_along $corners $on 0 [expr {max($on, 0.8 * $span)}]]
    if {![llength $spot]} {
      set spot [point_along $corners $on]
    }
    set x [expr {[lindex $spot 0] / double($dbu)}]
    set y [expr {[lindex $spot 1] / double($dbu)}]
    set share [expr {$span > 0 ? $on / double($span) : 0.0}]
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set cell [expr {$extent > 400 * $dbu ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    while {[$block findInst eco_split_[incr splits]] ne "NULL"} {}
    insert_buffer -buffer_cell $cell -load_pins [lmap item $far {pin_of [lindex $item 2]}] \
      -location [list $x $y] -buffer_name eco_split_$splits -net_name eco_split_$splits
    puts [format "Split %s: %d of %d loads to eco_split_%d (%s) %.0f um on" [$net getName] \
      [llength $far] [llength $loads] $splits $cell [expr {$share * $span / $dbu}]]
    incr count
  }
  return $count
}


# Extracted wires
# Repaired nets take global-route estimates, so the estimate comes first and the extraction
# then replaces it on every net that the repairs leave alone. Closing run F's ECO split 645 nets
# (the wire of the way round the field was then added to extracted nets too) and stopped on the
# incremental router's update of a late split (GRT-0229, an edge at 65,535, then EST-0104).
# With placement estimates instead, its global route ended congested and the detailed route
# stuck at 720 violations.
set start [clock seconds]
remove_fillers
# The router's capacities come from this first route, with Metal5 open over the SRAMs as in
# the global route stage. Without it every clock net that the ECO reroutes across the field
# met a closed Metal5, and on run F's route the ECO's global route ended congested and its
# antenna round stopped on congested guides (DRT-0352, trial e37 of the run record).
open_metal5_over_srams
global_route -start_incremental -allow_congestion
close_metal5_over_srams
estimate_parasitics -global_routing
read_corner_spef $build/6_final.spef
report_corner_slack
report_violation_counts $build/7_eco_drv_before.rpt
set before [cell_states]
puts "ECO step load: [elapsed $start]"

# fabric_clk is brought level with core_clk. The tester drives both from one source in shift
# and capture, and with the fabric tree 1.7 ns ahead of the core's, hold failed by up to 1 ns on
# every crossing from the fabric and at the AHB-Lite outputs in those modes. The tree stage
# builds it so; this step adds buffers only where routing left it more than 0.2 ns ahead.
set start [clock seconds]
set fabric_gap [expr {[register_mean core_clk] - [register_mean fabric_clk]}]
set fabric_delays [expr {max(0, int(($fabric_gap - 0.1) / 0.1))}]
set port_box [[lindex [[$block findBTerm fabric_clk] getBPins] 0] getBBox]
set port_location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
  [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]]

# insert_buffer legalizes what it adds and stops on a floating point error unless the detailed
# placer has run once in the session; every cell is locked for that run
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
for {set index 1} {$index <= $fabric_delays} {incr index} {
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets fabric_clk] -location $port_location \
    -buffer_name clock_fabric_eco_$index -net_name clock_fabric_eco_$index
}
read_sdc $::env(FLOW_SDC)
puts [format "Fabric clock: %.3f ns ahead of core_clk, %d delay buffers, now %.3f ns ahead" \
  $fabric_gap $fabric_delays [expr {[register_mean core_clk] - [register_mean fabric_clk]}]]
puts "ECO step fabric clock: [elapsed $start]"

# Long clock wires on the extraction: a tree or repeater buffer whose load reads over 0.140 ns of
# slew at the slow corner, or stands over 600 um away on the path round the macros, gets an
# sg13g2_buf_16 halfway along that path for its far loads, ahead of the balancing below, which
# then takes delay out where the repeater made a group late. The global route's one repeater on a
# detoured wire left release run R3 with clock_repeater_5/A 657 um from its driver on that path,
# at 0.152 ns on the final extraction against the 0.150 ns limit.
proc repeat_long_clock_wires {limit reach} {
  global block dbu repeaters
  set nets {}
  foreach pin [clock_tree_inputs] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver [$net getFirstOutput]
    set iterm [sta::sta_to_db_pin $pin]
    if {$driver eq "NULL" || $iterm eq "NULL" || [string match clock_trunk_* [$net getName]]
        || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [location_of $driver] driver_x driver_y
    lassign [location_of $iterm] x y
    lassign [macro_path $driver_x $driver_y $x $y] length points
    if {[get_property $pin slew_max] > $limit || $length > $reach * $dbu} {
      dict lappend nets [$net getName] [list $iterm $length $points]
    }
  }
  set count 0
  foreach name [lsort [dict keys $nets]] {
    set net [$block findNet $name]
    set far [lindex [lsort -real -decreasing -index 1 [dict get $nets $name]] 0]
    lassign $far seed length points
    lassign [location_of [$net getFirstOutput]] driver_x driver_y
    lassign [location_of $seed] seed_x seed_y
    # With no macro in the way the path is either corner of the two points' box
    set paths [expr {[llength $points] ? [list $points] : [list \
      [list [list $driver_x $driver_y] [list $driver_x $seed_y] [list $seed_x $seed_y]] \
      [list [list $driver_x $driver_y] [list $seed_x $driver_y] [list $seed_x $seed_y]]]}]
    set spot {}
    foreach points $paths {
      set spot [placeable_along $points [expr {$length / 2}] [expr {$length / 5}] [expr {$length * 4 / 5}]]
      if {[llength $spot]} {
        break
      }
    }
    if {![llength $spot]} {
      puts "Clock net $name: no row on its path for a repeater"
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [location_of $iterm] x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= 250 * $dbu} {
        lappend loads [pin_of $iterm]
      }
    }
    set moved [llength $loads]
    # insert_buffer, as for the delay buffers, so that the session's parasitics take the new nets
    while {[$block findInst clock_repeater_[incr repeaters]] ne "NULL"} {}
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads \
      -location [lmap value $spot {expr {double($value) / $dbu}}] \
      -buffer_name clock_repeater_$repeaters -net_name clock_repeater_$repeaters
    incr count
    puts [format "Clock net %s: %.0f um on the path round the macros to %s, repeater clock_repeater_%d for %d loads" \
      $name [expr {$length / double($dbu)}] [[$seed getInst] getName] $repeaters $moved]
  }
  return $count
}
set start [clock seconds]
puts "Clock repeaters on the extraction: [repeat_long_clock_wires 0.140 600]"
puts "ECO step clock wires: [elapsed $start]"

# Clock groups and SRAM clocks balanced once more on the extracted wires, since the detailed
# route moves them apart again
set start [clock seconds]
source flow/clock_rebalance.tcl
rebalance_clock_groups 0.05
# In rounds, as at the tree stage: one round left banks 2 and 5 of the first routed layout of
# fd9a88b 0.208 and 0.242 ns ahead of their read-data registers on the ECO's extraction, against
# the 0.15 ns window of the specification's section Clock tree
foreach round {1 2 3 4} {
  set added [trim_sram_clocks 0.0]
  puts "SRAM clock delay buffers, round $round: $added"
  if {$added == 0} {
    break
  }
}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} {
    set arrival [get_property [pin_of [$macro findITerm A_CLK]] arrival_max_rise]
    puts [format "SRAM clock %s: %.3f ns ahead of its read-data registers" [$macro getName] \
      [expr {[mean_arrival [read_registers $macro]] - $arrival}]]
  }
}
puts "ECO step clock groups: [elapsed $start]"

# Repairs, with the trunk held
set_dont_touch [get_nets clock_trunk_*]
set start [clock seconds]
repair_design -slew_margin 10 -cap_margin 10 -verbose

# repair_design puts its repeaters on the straight line, which can run over the macro field, where
# no upright wire is open. Run R8's ECO put wire24979 below the state RAM for a driver 320 um
# north of it, across the state RAM and a bank, and the incremental global route then stopped on
# that net (GRT-0183, heap underflow in the 3D maze). A repeater whose input wire has to go round the field is taken out
# again, and the long-net splits below, which stand on the path round the field, take its net.
set field_repeaters {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || [$input getSigType] ne "SIGNAL" || [$input getFirstOutput] eq "NULL"} {
    continue
  }
  lassign [location_of [$input getFirstOutput]] driver_x driver_y
  lassign [location_of [$inst findITerm A]] x y
  set straight [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  set around [lindex [macro_path $driver_x $driver_y $x $y $signal_gap] 0]
  if {$around > $straight + 200 * $dbu} {
    lappend field_repeaters [$inst getName]
  }
}
if {[llength $field_repeaters]} {
  remove_buffers {*}$field_repeaters
}
puts "Repeaters over the macro field taken out: [llength $field_repeaters]"
report_violation_counts $build/7_eco_drv_repaired.rpt
puts "ECO step repair_design: [elapsed $start]"

# Long nets that repair_design leaves near or over their limits get a buffer part of the way to
# their far loads. The resizer judges a net by its own Steiner estimate at the platform's
# 0.19 fF/um (slow corner), while the extracted wires of trial B+ of the run record carried
# 0.26 to 0.28 fF/um, so it left extracted misses in place (the state RAM's A_DOUT[39] at 80 fF
# against 64, u_ingest.wr_addr[4] at 343 fF against 300), and nets that the ECO reroutes came
# out up to 0.07 ns over the SRAM input slew limit. Every net counts from 75% of a limit: in
# closing run D, nets that the ECO rerouted after this step (for timing repair or pin access)
# came out up to 30% longer than their extraction (the state RAM's A_DOUT[21] from 53 to 68 fF
# against 64), and nets split from 80% of the estimate still missed.
set start [clock seconds]
set split_share 0.75
set splits [split_loaded_nets [touched_nets $before [cell_states]] $split_share $split_share]
puts "Long nets split: $splits"
report_violation_counts $build/7_eco_drv_split.rpt
puts "ECO step long nets: [elapsed $start]"

set start [clock seconds]
repair_timing -setup -verbose
puts "ECO step setup repair: [elapsed $start]"

set start [clock seconds]
repair_timing -hold -hold_margin 0.05 -verbose
report_corner_slack
puts "ECO step hold repair: [elapsed $start]"

# Nets that the timing repairs made or changed, judged as above
set start [clock seconds]
set late_splits [split_loaded_nets [touched_nets $before [cell_states]] $split_share $split_share]
puts "Long nets split after timing repair: $late_splits"
report_violation_counts $build/7_eco_drv_late_split.rpt
# Those buffers lengthen a few paths (setup -0.045 ns at the slow corner on closing run D's
# database): timing is repaired once more
repair_timing -setup -verbose
repair_timing -hold -hold_margin 0.05 -verbose
report_corner_slack
puts "ECO step late long nets: [elapsed $start]"

# Clock gate outputs
# Each gate drives one tree buffer. An sg13g2_slgcp_1 with 20 um of wire to its sg13g2_buf_16
# came to 0.151 to 0.157 ns of slew at the slow corner on trial e30 of the run record, against
# 0.127 to 0.136 ns where the two abut. The legaliser found no closer site around the gates
# (trial e33), so a buffer more than 12 um off takes the site next to its gate, and the cells
# standing there, clock delay buffers too, move to where the buffer was.
proc place_beside {buffer gate neighbours} {
  global block clock_gates
  set gate_box [$gate getBBox]
  set width [[$buffer getMaster] getWidth]
  set height [expr {[$gate_box yMax] - [$gate_box yMin]}]
  set core [$block getCoreArea]
  set spots [list [list [$gate_box xMax] [$gate_box yMin]] \
    [list [expr {[$gate_box xMin] - $width}] [$gate_box yMin]] \
    [list [$gate_box xMin] [expr {[$gate_box yMin] + $height}]] \
    [list [$gate_box xMin] [expr {[$gate_box yMin] - $height}]]]
  foreach spot $spots {
    lassign $spot x y
    if {$x < [$core xMin] || $x + $width > [$core xMax] || $y < [$core yMin] || $y + $height > [$core yMax]} {
      continue
    }
    set orient ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] == $y && [$row_box xMin] <= $x && [$row_box xMax] >= $x + $width} {
        set orient [$row getOrient]
      }
    }
    if {$orient eq ""} {
      continue
    }
    set movers {}
    set clear 1
    foreach item $neighbours {
      lassign $item inst left bottom right top
      if {$inst eq $buffer || $right <= $x || $left >= $x + $width || $top <= $y || $bottom >= $y + $height} {
        continue
      }
      if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]
          || [[$inst getMaster] getName] in $clock_gates || [string match clock_trunk_* [$inst getName]]} {
        set clear 0
      }
      lappend movers $inst
    }
    if {!$clear} {
      continue
    }
    lassign [$buffer getLocation] old_x old_y
    foreach inst $movers {
      $inst setLocation $old_x $old_y
    }
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus LOCKED
    return $movers
  }
  return ""
}

set start [clock seconds]
set gate_buffers {}
set moved_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_gates} {
    continue
  }
  set output [$inst findITerm GCLK]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] gate_x gate_y
  lassign [$buffer getLocation] buffer_x buffer_y
  if {abs($buffer_x - $gate_x) + abs($buffer_y - $gate_y) <= 12 * $dbu} {
    continue
  }
  set neighbours {}
  foreach other [$block getInsts] {
    lassign [$other getLocation] x y
    if {abs($x - $gate_x) < 40 * $dbu && abs($y - $gate_y) < 40 * $dbu} {
      set box [$other getBBox]
      lappend neighbours [list $other [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set movers [place_beside $buffer $inst $neighbours]
  if {![llength $movers] && [$buffer getPlacementStatus] ne "LOCKED"} {
    puts "Clock gate [$inst getName]: no site beside it for [$buffer getName]"
    continue
  }
  dict set gate_buffers [$buffer getName] [$inst getName]
  foreach mover $movers {
    dict set moved_cells [$mover getName] 1
  }
}

# Antenna diodes for SRAM pins whose nets the repairs split. The legalizer left the global
# route stage's diodes up to 54 um from their pins (run R8), so a diode within 60 um counts.
source flow/macro_diodes.tcl
macro_pin_diodes 60

# Only new, resized and moved cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && ![dict exists $moved_cells $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
dict for {buffer gate} $gate_buffers {
  [$block findInst $buffer] setPlacementStatus PLACED
  lassign [[$block findInst $buffer] getLocation] buffer_x buffer_y
  lassign [[$block findInst $gate] getLocation] gate_x gate_y
  puts [format "Clock gate %s: %s now %.1f um away" $gate $buffer \
    [expr {(abs($buffer_x - $gate_x) + abs($buffer_y - $gate_y)) / double($dbu)}]]
}

# Wires off every net whose pins changed or moved, including the nets of removed cells
set after [cell_states]
set added 0
set resized 0
set removed 0
dict for {name state} $after {
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
    incr resized
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr removed
  }
}
set touched [touched_nets $before $after]
puts "ECO: access points cleared on [clear_stale_access_points $before $after] resized or turned cells"
# Every clock net is routed again whole. On the ECO of build r6 the detailed route tore up parts
# of untouched trunk nets (double width and spacing) and of delay nets near the changes and left
# 16 of them open; with no old wire left, the router lays them as the first route did.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    dict set touched [$net getName] 1
    incr clock_nets
  }
}
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO cells: $added added, $resized resized, $removed removed, [dict size $touched] nets rerouted ($clock_nets clock nets)"
open_metal5_over_srams
global_route -end_incremental -allow_congestion
close_metal5_over_srams
puts "ECO step placement and global route: [elapsed $start]"

# Detailed route. The router can stop on pins of untouched nets that lost their access points
# (DRT-1231, mostly on the state RAM), so those nets lose their wires as well and it runs again.
set access_nets {}
set start [clock seconds]
route_eco main
puts "ECO step detailed route: [elapsed $start]"

set start [clock seconds]
antenna_rounds 7_eco
puts "ECO step antennas: [elapsed $start]"

# Fill, supplies and final checks
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement
if {![design_is_routed]} {
  error "nets left unrouted"
}
foreach net_name [dict keys $access_nets] {
  dict set touched $net_name 1
}
puts "ECO nets rerouted in all: [dict size $touched], [dict size $access_nets] of them for pin access"
report_corner_slack
report_violation_counts $build/7_eco_drv.rpt

write_db $build/7_eco.odb
