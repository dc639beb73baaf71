# Clock tree: leaf trees below the trunk taps, SRAM clocks ahead of their registers, repair at both corners
source flow/settings.tcl
set clock_gates {sg13g2_slgcp_1 sg13g2_lgcp_1}
set clock_slew_limit 0.150

# Clock and gate pins
proc clock_pins {} {
  set pins [get_pins [all_registers -clock_pins]]
  foreach cell [get_cells -quiet -filter "ref_name =~ *gcp_1"] {
    lappend pins [get_pins [get_full_name $cell]/CLK]
  }
  return $pins
}

# Every input on a clock net, from each clock's port through each cell that passes the clock on
proc clock_tree_inputs {} {
  global block
  set inputs {}
  set queue {}
  set seen {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend queue [[[$block findBTerm [get_full_name $source]] getNet] getName]
    }
  }
  while {[llength $queue]} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
      lappend inputs $pin
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          lappend queue [get_full_name [get_nets -of_objects $output]]
        }
      }
    }
  }
  return $inputs
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc location_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc add_clock_buffer {name master_name input_net location} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  return $output_net
}

# Long leaf wires: far sinks of a clock net, in groups that lie together, get a buffer of their
# own near them, or one step of at most the reach towards them, so that a long wire such as a
# clock port's to its root buffer gets a chain of repeaters over the rounds. A buffer that
# drives such a net is only made the strongest in its round, since a repeater makes its far
# sinks later than the rest. On a trunk net only the loads that are no trunk buffers count: the
# trunk's own stages are 450 um apart by design, but the banks' clock gates hang on the nearest
# open trunk buffer, up to 800 um away, and on Metal4 and Metal5 (about 0.9 kohm over 1.3 mm)
# such a branch reached 0.48 ns of slew at the slow corner in trial B+ of the run record.
set repeaters 0

# Routed length between two points round the macro field. Over an SRAM, Metal4 is closed and
# Metal5 runs only east to west, so a clock wire crosses a row of macros north to south only in
# a gap between them or beyond their ends. In closing run D, clock_repeater_7 below the state
# RAM fed clock_repeater_13 above bank 10, 338 um away as the crow flies; the route went round
# the state RAM's west end and up the gap east of bank 10, 1,060 um, and left 0.249 ns of slew at
# the slow corner against the estimate's 0.145. The path runs along the first point's row, up or
# down the nearest free column (a gap between macros or beyond the field's ends), and along the
# second point's row. The global router does not always take a gap that this finds open: what it
# takes instead is judged on its guides after global routing (split_detoured_clock_nets).
set macro_boxes {}
proc macro_boxes {} {
  global block macro_boxes
  if {![llength $macro_boxes]} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $macro_boxes
}

proc macro_path {x0 y0 x1 y1 {closed_gap 0}} {
  global dbu
  set low [expr {min($y0, $y1)}]
  set high [expr {max($y0, $y1)}]
  set blocked {}
  foreach box [macro_boxes] {
    lassign $box left bottom right top
    # A macro's own clock pin lies just inside its outline
    set inside [expr {($x0 >= $left && $x0 <= $right && $y0 >= $bottom && $y0 <= $top)
      || ($x1 >= $left && $x1 <= $right && $y1 >= $bottom && $y1 <= $top)}]
    if {!$inside && $bottom < $high && $top > $low} {
      lappend blocked [list $left $right]
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span left right
    if {[llength $merged] && $left <= [lindex $merged end 1] + $closed_gap} {
      lset merged end 1 [expr {max([lindex $merged end 1], $right)}]
    } else {
      lappend merged [list $left $right]
    }
  }
  set west [expr {min($x0, $x1)}]
  set east [expr {max($x0, $x1)}]
  # A free column between the two points: no detour
  set free_x ""
  set cursor $west
  foreach span $merged {
    lassign $span left right
    if {$left > $cursor} {
      break
    }
    set cursor [expr {max($cursor, $right)}]
  }
  if {$cursor <= $east} {
    return [list [expr {abs($x1 - $x0) + $high - $low}] {}]
  }
  # Otherwise the nearest edge of the blocked stretch, halfway into the gap beyond it
  set best ""
  for {set index 0} {$index < [llength $merged]} {incr index} {
    lassign [lindex $merged $index] left right
    if {$right < $west || $left > $east} {
      continue
    }
    set previous [expr {$index > 0 ? [lindex $merged [expr {$index - 1}] 1] : $left - 80 * $dbu}]
    set next [expr {$index + 1 < [llength $merged] ? [lindex $merged [expr {$index + 1}] 0] : $right + 80 * $dbu}]
    foreach column [list [expr {($previous + $left) / 2}] [expr {($right + $next) / 2}]] {
      set length [expr {abs($x0 - $column) + abs($column - $x1) + $high - $low}]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length [list [list $x0 $y0] [list $column $y0] [list $column $y1] [list $x1 $y1]]]
      }
    }
  }
  return $best
}

# Rows by their index from the core's foot, to find where a cell can stand
set row_spans {}
proc placeable {x y} {
  global block row_spans row_base row_pitch
  if {![dict size $row_spans]} {
    set row_base ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$row_base eq "" || [$box yMin] < $row_base} {
        set row_base [$box yMin]
        set row_pitch [expr {[$box yMax] - [$box yMin]}]
      }
    }
    foreach row [$block getRows] {
      set box [$row getBBox]
      dict lappend row_spans [expr {([$box yMin] - $row_base) / $row_pitch}] \
        [list [$box xMin] [$box xMax]]
    }
  }
  set index [expr {int(floor(($y - $row_base) / double($row_pitch)))}]
  if {![dict exists $row_spans $index]} {
    return 0
  }
  foreach span [dict get $row_spans $index] {
    if {$x >= [lindex $span 0] + 2000 && $x <= [lindex $span 1] - 6000} {
      return 1
    }
  }
  return 0
}

# The point at a distance along a path of corners, and the placeable point on the path nearest
# to a target distance (sampled every 5 um) within a window; empty if the window has none
proc point_along {points distance} {
  set left $distance
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$left <= $length} {
      set share [expr {$length > 0 ? $left / double($length) : 0.0}]
      return [list [expr {int($x0 + $share * ($x1 - $x0))}] [expr {int($y0 + $share * ($y1 - $y0))}]]
    }
    set left [expr {$left - $length}]
  }
  return [lindex $points end]
}

proc placeable_along {points target low high} {
  global dbu
  set step [expr {5 * $dbu}]
  for {set offset 0} {$offset <= $high - $low} {incr offset $step} {
    foreach distance [list [expr {$target - $offset}] [expr {$target + $offset}]] {
      if {$distance < $low || $distance > $high} {
        continue
      }
      lassign [point_along $points $distance] x y
      # or a row beside the path, up to 20 um off it
      foreach shift {0 5 10 15 20} {
        set shift [expr {$shift * $dbu}]
        foreach {dx dy} [list 0 0 $shift 0 -$shift 0 0 $shift 0 -$shift] {
          if {[placeable [expr {$x + $dx}] [expr {$y + $dy}]]} {
            return [list [expr {$x + $dx}] [expr {$y + $dy}]]
          }
        }
      }
    }
  }
  return {}
}

# Database objects in the order of their names. lsort on the objects themselves sorts SWIG
# pointer strings, whose order follows memory addresses and changes from run to run: the tree
# stage of release run R1 named and placed its clock repeaters in another order than run I's.
proc by_name {objects} {
  set named {}
  foreach object $objects {
    dict set named [$object getName] $object
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

proc split_long_clock_nets {limit reach} {
  global block dbu repeaters
  set count 0
  set nets {}
  foreach pin [clock_tree_inputs] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[get_property $pin slew_max] > $limit} {
      lappend nets $net
      continue
    }
    # A load over 1.8 times the reach away on the path round the macros counts as well. The
    # placement estimate takes such wires at two thirds of their extracted slew: on the final
    # extraction of closing run D, clock_tree_474/A, 471 um from its driver, had 0.155 ns against
    # an estimate of 0.102, while pins on short wires matched their estimates within 10 ps.
    set driver [$net getFirstOutput]
    set iterm [sta::sta_to_db_pin $pin]
    if {$driver ne "NULL" && $iterm ne "NULL"} {
      lassign [location_of $driver] driver_x driver_y
      lassign [location_of $iterm] x y
      if {[lindex [macro_path $driver_x $driver_y $x $y] 0] > 1.8 * $reach * $dbu} {
        lappend nets $net
      }
    }
  }
  foreach net [by_name $nets] {
    set trunk [string match clock_trunk_* [$net getName]]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [location_of $driver] driver_x driver_y
      set master [[$driver getInst] getMaster]
      if {!$trunk && [string match sg13g2_buf_* [$master getName]] && [$master getName] ne "sg13g2_buf_16"} {
        [$driver getInst] swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
        incr count
        continue
      }
    } elseif {[llength [$net getBTerms]]} {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      continue
    }
    set far {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} {
        continue
      }
      if {$trunk && [string match clock_trunk_* [[$iterm getInst] getName]]} {
        continue
      }
      lassign [location_of $iterm] x y
      set distance [lindex [macro_path $driver_x $driver_y $x $y] 0]
      if {$distance > $reach * $dbu} {
        lappend far [list $distance $x $y $iterm]
      }
    }
    set far [lsort -real -decreasing -index 0 $far]
    while {[llength $far]} {
      lassign [lindex $far 0] distance seed_x seed_y
      set group {}
      set rest {}
      foreach item $far {
        lassign $item distance x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach * $dbu} {
          lappend group $item
        } else {
          lappend rest $item
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      foreach item $group {
        incr sum_x [lindex $item 1]
        incr sum_y [lindex $item 2]
      }
      set center_x [expr {$sum_x / [llength $group]}]
      set center_y [expr {$sum_y / [llength $group]}]
      lassign [macro_path $driver_x $driver_y $center_x $center_y] length corners
      if {[llength $corners]} {
        # Round the macros: halfway along the path, at most twice the reach, on a row, and
        # not within a fifth of the path of either end
        set spot [placeable_along $corners [expr {min($length / 2, 2 * $reach * $dbu)}] \
          [expr {$length / 5}] [expr {$length * 4 / 5}]]
        if {![llength $spot]} {
          continue
        }
        lassign $spot x y
      } else {
        set span [expr {abs($center_x - $driver_x) + abs($center_y - $driver_y)}]
        set step [expr {$span > 0 ? min(0.8, $reach * $dbu / double($span)) : 0.8}]
        # On a row: back towards the driver where the step ends over a macro
        set back $step
        while {$back > 0.2 * $step} {
          set x [expr {$driver_x + int($back * ($center_x - $driver_x))}]
          set y [expr {$driver_y + int($back * ($center_y - $driver_y))}]
          if {[placeable $x $y]} {
            break
          }
          set back [expr {$back - 5.0 * $dbu / max($span, 1)}]
        }
        if {![placeable $x $y]} {
          set x [expr {$driver_x + int($step * ($center_x - $driver_x))}]
          set y [expr {$driver_y + int($step * ($center_y - $driver_y))}]
        }
      }
      incr count
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      while {[$block findInst clock_repeater_[incr repeaters]] ne "NULL"} {}
      set output [add_clock_buffer clock_repeater_$repeaters sg13g2_buf_8 $net [list $x $y]]
      foreach item $group {
        set iterm [lindex $item 3]
        $iterm disconnect
        $iterm connect $output
      }
      $net setDoNotTouch $held
    }
  }
  return $count
}

# After global routing: a clock wire that the router took a long way round, judged on its
# guides. A load whose guided path from the driver is over 1.8 times the reach and 100 um longer
# than the straight distance gets a repeater halfway along that path, on a row, together with
# the loads within the reach of it. The placement estimate and the
# global-route estimate both read such wires low (clock_repeater_13/A of closing run D: 0.145 ns
# at global route, 0.249 ns extracted).
proc guide_path {boxes from_x from_y to_x to_y} {
  set count [llength $boxes]
  set starts {}
  set ends {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] level left bottom right top
    if {$from_x >= $left && $from_x <= $right && $from_y >= $bottom && $from_y <= $top} {
      lappend starts $i
    }
    if {$to_x >= $left && $to_x <= $right && $to_y >= $bottom && $to_y <= $top} {
      lappend ends $i
    }
  }
  if {![llength $starts] || ![llength $ends]} {
    return {}
  }
  set centers {}
  foreach box $boxes {
    lassign $box level left bottom right top
    lappend centers [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
  }
  set distance {}
  set previous {}
  set done {}
  for {set i 0} {$i < $count} {incr i} {
    lappend distance [expr {[lsearch -exact $starts $i] >= 0 ? 0 : 1e18}]
    lappend previous -1
    lappend done 0
  }
  while {1} {
    set best -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $done $i] && [lindex $distance $i] < 1e18
          && ($best < 0 || [lindex $distance $i] < [lindex $distance $best])} {
        set best $i
      }
    }
    if {$best < 0} {
      return {}
    }
    lset done $best 1
    if {[lsearch -exact $ends $best] >= 0} {
      break
    }
    lassign [lindex $boxes $best] level left bottom right top
    lassign [lindex $centers $best] x y
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $done $i]} {
        continue
      }
      lassign [lindex $boxes $i] other_level other_left other_bottom other_right other_top
      if {abs($other_level - $level) > 1 || $other_left > $right || $other_right < $left
          || $other_bottom > $top || $other_top < $bottom} {
        continue
      }
      lassign [lindex $centers $i] other_x other_y
      set length [expr {[lindex $distance $best] + abs($other_x - $x) + abs($other_y - $y)}]
      if {$length < [lindex $distance $i]} {
        lset distance $i $length
        lset previous $i $best
      }
    }
  }
  set points [list [list $to_x $to_y]]
  for {set i $best} {$i >= 0} {set i [lindex $previous $i]} {
    lappend points [lindex $centers $i]
  }
  lappend points [list $from_x $from_y]
  set points [lreverse $points]
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return [list $length $points]
}

proc split_detoured_clock_nets {reach} {
  global block dbu repeaters
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    # Only nets whose upper guides run well beyond their pins' box are traced
    set boxes {}
    set upper 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set level [[$guide getLayer] getRoutingLevel]
      lappend boxes [list $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$level >= 4} {
        incr upper [expr {max([$box dx], [$box dy])}]
      }
    }
    set box [$net getTermBBox]
    if {$upper < [$box dx] + [$box dy] + 200 * $dbu} {
      continue
    }
    lassign [location_of $driver] driver_x driver_y
    # Loads, less the trunk's own stages on a trunk net
    set trunk [string match clock_trunk_* [$net getName]]
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver && [$iterm isInputSignal]
          && !($trunk && [string match clock_trunk_* [[$iterm getInst] getName]])} {
        lappend loads [list $iterm {*}[location_of $iterm]]
      }
    }
    set detoured {}
    foreach load $loads {
      lassign $load iterm x y
      set path [guide_path $boxes $driver_x $driver_y $x $y]
      if {![llength $path]} {
        continue
      }
      set length [lindex $path 0]
      set straight [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$length > 1.8 * $reach * $dbu && $length > $straight + 100 * $dbu} {
        lappend detoured [list $length $x $y $iterm [lindex $path 1]]
      }
    }
    if {![llength $detoured]} {
      continue
    }
    lassign [lindex [lsort -real -decreasing -index 0 $detoured] 0] length seed_x seed_y seed points
    # One repeater, an sg13g2_buf_16, halfway along the path on a row. Each repeater adds about
    # 0.1 ns to a branch that the detour has already made the latest: on trial e26 of the run
    # record a chain of two took the latest register to 2.88 ns and every other group with it.
    set spots {}
    set spot [placeable_along $points [expr {$length / 2}] [expr {$length / 5}] [expr {$length * 4 / 5}]]
    if {[llength $spot]} {
      lappend spots $spot
    }
    if {![llength $spots]} {
      puts "Clock net [$net getName]: no row on its guided path for a repeater"
      continue
    }
    set group {}
    foreach load $loads {
      lassign $load iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach * $dbu} {
        lappend group $iterm
      }
    }
    incr count
    # The trunk is held against the resizer; the repeater joins it all the same
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set output $net
    set names {}
    foreach spot $spots {
      while {[$block findInst clock_repeater_[incr repeaters]] ne "NULL"} {}
      set output [add_clock_buffer clock_repeater_$repeaters sg13g2_buf_16 $output $spot]
      lappend names clock_repeater_$repeaters
    }
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    $net setDoNotTouch $held
    puts [format "Clock net %s: guided path %.0f um to %s, repeaters %s for %d loads" \
      [$net getName] [expr {$length / double($dbu)}] [[$seed getInst] getName] $names [llength $group]]
  }
  return $count
}

# Rounds of the above until no clock pin is over the limit
proc repair_clock_slew {limit reach} {
  set total 0
  for {set round 1} {$round <= 8} {incr round} {
    set added [split_long_clock_nets $limit $reach]
    if {$added == 0} {
      break
    }
    incr total $added
    estimate_parasitics -placement
  }
  return $total
}

# The tree's root over a port can drive sixteen branches; Liberty allows eight, so every clock net
# over eight loads gets a level of buffers, one for each group of eight neighbouring loads
proc split_wide_clock_nets {limit} {
  global block
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match clock_trunk_* [$net getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [location_of $iterm] x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach item $group {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
      }
      incr count
      set output [add_clock_buffer [$net getName]_split_$count sg13g2_buf_8 $net \
        [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]]
      foreach item $group {
        [lindex $item 2] disconnect
        [lindex $item 2] connect $output
      }
    }
  }
  return $count
}

# Registers below a clock net, through buffers, up to the next clock gate
proc tree_registers {net} {
  global clock_gates
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] in $clock_gates || [$master isBlock]} {
        continue
      } elseif {[$master isSequential]} {
        lappend registers $inst
      } elseif {[string match sg13g2_buf_* [$master getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $registers
}

proc clock_arrival {inst} {
  set name [$inst getName]
  set pin [get_pins -quiet "$name/CLK"]
  if {$pin eq ""} {
    set pin [get_pins "$name/GATE_N"]
  }
  return [get_property $pin arrival_max_rise]
}

proc mean_arrival {registers} {
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [clock_arrival $register]}]
  }
  return [expr {$total / [llength $registers]}]
}

proc register_mean {clock} {
  set total 0.0
  set pins [get_pins [all_registers -clock $clock -clock_pins]]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Taps are the trunk's end nets with loads other than clock gates. A trunk net that goes on to
# further trunk buffers is no tap, even where repeaters or delay buffers for a gate hang on it,
# since its registers would then take in every tap downstream and a delay there would delay them all.
proc tap_nets {} {
  global clock_gates
  set taps {}
  foreach net [get_nets -quiet clock_trunk_*] {
    set cells [get_cells -quiet -of_objects [get_pins -of_objects $net -filter "direction == input"]]
    if {[llength [get_cells -quiet $cells -filter "name =~ clock_trunk_*"]] > 0} {
      continue
    }
    if {[llength [get_cells -quiet $cells -filter "ref_name !~ *gcp_1"]] > 0} {
      lappend taps [sta::sta_to_db_net $net]
    }
  }
  return $taps
}

# A buffer in front of a latency group: after a tap's driver, or beside a clock gate together
# with any SRAM clock buffer on the gate's net, so that the SRAM's lead stays. insert_buffer
# legalizes the buffer, so the session must have run the detailed placer once (otherwise it
# stops on a floating point error).
set delays 0
proc add_clock_delay {kind object} {
  global block delays dbu
  while {[$block findInst clock_delay_[incr delays]] ne "NULL"} {}
  set name clock_delay_$delays
  if {$kind eq "tap"} {
    set location [location_of [$object getFirstOutput]]
    set location [lmap value $location {expr {double($value) / $dbu}}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$object getName]] -location $location \
      -buffer_name $name -net_name $name
    return
  }
  set clock [$object findITerm CLK]
  set loads [list [pin_of $clock]]
  foreach iterm [[$clock getNet] getITerms] {
    if {[string match clock_sram_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      lappend loads [pin_of $iterm]
    }
  }
  set location [lmap value [location_of $clock] {expr {double($value) / $dbu}}]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location $location \
    -buffer_name $name -net_name $name
}

# Latency groups are the registers below each tap and below each clock gate. Every group whose
# mean comes early against the latest group of eight registers or more gets delay buffers, about
# 0.13 ns each: with the parasitics estimated again between rounds, or with no estimate (after the
# global route, whose parasitics the new nets don't have) all at once.
proc balance_clock_groups {tolerance {estimate ""}} {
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
  set target 0.0
  foreach group $groups {
    set registers [lindex $group 2]
    if {[llength $registers] >= 8} {
      set target [expr {max($target, [mean_arrival $registers])}]
    }
  }
  set added 0
  for {set round 0} {$round < 8} {incr round} {
    set early 0
    foreach group $groups {
      lassign $group kind object registers
      if {[llength $registers] == 0} {
        continue
      }
      set gap [expr {$target - $tolerance - [mean_arrival $registers]}]
      if {$gap <= 0} {
        continue
      }
      set count [expr {max(1, int(round($gap / 0.13)))}]
      for {set index 0} {$index < $count} {incr index} {
        add_clock_delay $kind $object
      }
      incr early
      incr added $count
    }
    if {$early == 0 || $estimate eq ""} {
      break
    }
    estimate_parasitics $estimate
  }
  puts [format "Clock groups: %d, latest mean %.3f ns, delay buffers %d" [llength $groups] $target $added]
}

# SRAM clock lead over the read-data registers
proc report_sram_clocks {} {
  global block
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set arrival [get_property [pin_of [$macro findITerm A_CLK]] arrival_max_rise]
    set registers [read_registers $macro]
    set mean [mean_arrival $registers]
    puts [format "SRAM clock %-45s %.3f ns, read-data registers %3d at %.3f ns, lead %.3f ns" \
      [$macro getName] $arrival [llength $registers] $mean [expr {$mean - $arrival}]]
  }
}

# Electrical repair with the test controls free, then the constraints again: scan_en, test mode
# and the BIST enable switch in other modes, but function mode's case analysis holds them, so
# their nets and the logic that they drive go unrepaired
proc repair_design_all_modes {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_pins u_tap.test_mode*/Q]
  unset_case_analysis [get_pins u_mbist.bist_en*/Q]
  repair_design
  read_sdc $::env(FLOW_SDC)
}

# Worst slack and total negative slack by corner
proc report_corner_slack {} {
  foreach {scene side} {slow max fast min slow min} {
    set corner [sta::find_scene $scene]
    puts [format "%s at %s: worst slack %s ns, total negative slack %s ns" \
      [expr {$side eq "max" ? "Setup" : "Hold"}] $scene \
      [sta::format_time [sta::worst_slack_scene $corner $side] 3] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $corner $side] 3]]
  }
}

# Registers that an SRAM's outputs reach, directly or through one cell
proc read_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend registers $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach next [[$output getNet] getITerms] {
            if {[$next isInputSignal] && [[[$next getInst] getMaster] isSequential]} {
              lappend registers [$next getInst]
            }
          }
        }
      }
    }
  }
  return [by_name $registers]
}

# SRAM clocks: each macro's clock pins hang on a buffer that taps the ungated tree above its
# nearest read-data register, at the point that puts the macro $lead ahead of the mean of its
# read-data registers. Clock gates are passed on the way up, so no SRAM clock is gated.
proc hang_sram_clock {macro lead} {
  global clock_gates dbu
  set pins {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] eq "NULL"} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} {
    return
  }
  set registers [read_registers $macro]
  if {[llength $registers] == 0} {
    error "[$macro getName]: no read-data registers found"
  }
  set target [expr {[mean_arrival $registers] - $lead}]

  lassign [location_of [lindex $pins 0]] pin_x pin_y
  set nearest ""
  foreach register $registers {
    lassign [[$register findITerm CLK] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $register
      set best $distance
    }
  }

  # The clock path of that register up to its trunk tap; only nets above the last clock gate
  # on it are ungated
  set chain {}
  set net [[$nearest findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [[$driver getInst] getMaster]
    set gate [expr {[$cell getName] in $clock_gates}]
    lappend chain [list $net $driver $gate]
    if {[string match clock_trunk_* [$net getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm [expr {$gate ? "CLK" : "A"}]] getNet]
  }
  set last_gate -1
  for {set index 0} {$index < [llength $chain]} {incr index} {
    if {[lindex $chain $index 2]} {
      set last_gate $index
    }
  }
  set chain [lrange $chain [expr {$last_gate + 1}] end]

  # The lowest of those nets that is early enough and has room for one more load
  # The buffer takes about 0.12 ns and its wire to the macro 0.5 ns a millimetre, repeated
  foreach link $chain {
    lassign $link net driver gate
    set arrival [get_property [pin_of $driver] arrival_max_rise]
    set loads [expr {[llength [$net getITerms]] - 1}]
    lassign [location_of $driver] driver_x driver_y
    set span [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
    if {$arrival + 0.12 + 0.0005 * $span <= $target + 0.05 && $loads < 8} {
      break
    }
  }
  regsub -all {[^A-Za-z0-9]+} [lindex [split [$macro getName] .] 1] _ unit
  set name clock_sram_[string trim $unit _]
  # The buffer sits at the tapped net's driver and drives the wire to the macro alone, so that the
  # tapped net, which often clocks a bank's gate, keeps its slew
  set output_net [add_clock_buffer $name sg13g2_buf_16 $net [location_of $driver]]
  foreach iterm $pins {
    $iterm connect $output_net
  }
}

# One delay buffer taken out of a clock path: its loads go back on its input net. The resizer
# does it, since a cell removed by odb alone leaves the parasitics estimate inconsistent
# (EST-0104); remove_buffers with no name strips every buffer, so the name is checked first.
proc remove_clock_delay {inst} {
  global block
  set name [$inst getName]
  if {![string match clock_delay_* $name] || [$block findInst $name] eq "NULL"} {
    error "remove_clock_delay: no delay buffer $name"
  }
  set input_net [[$inst findITerm A] getNet]
  set held [$input_net isDoNotTouch]
  $input_net setDoNotTouch 0
  remove_buffers $name
  $input_net setDoNotTouch $held
  if {[$block findInst $name] ne "NULL"} {
    error "remove_clock_delay: $name stayed"
  }
}

# The delay buffers of one master in a row in front of a pin, nearest first
proc delays_before {iterm master} {
  set delays {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match clock_delay_* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
      break
    }
    lappend delays $inst
    set net [[$inst findITerm A] getNet]
  }
  return $delays
}

# SRAM clocks that lead by 0.08 ns more than they should get delay buffers, one a round. One that
# lags its registers by over 0.08 ns sheds the delay buffers that this step gave it, one at a time
# while it still lags so: in closing run E's final extraction before the ECO, bank 6's clock pin
# came 0.1 ns after its registers and set the insertion delay (3.059 ns), with five such buffers
# in front of it.
proc trim_sram_clocks {lead} {
  global block dbu delays
  set added 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set arrival [get_property [pin_of [$macro findITerm A_CLK]] arrival_max_rise]
    set registers [read_registers $macro]
    if {$arrival - [mean_arrival $registers] > 0.08} {
      set sram_buffer [[[$macro findITerm A_CLK] getNet] getFirstOutput]
      foreach delay [delays_before [[$sram_buffer getInst] findITerm A] sg13g2_buf_2] {
        remove_clock_delay $delay
        incr added -1
        set arrival [get_property [pin_of [$macro findITerm A_CLK]] arrival_max_rise]
        if {$arrival - [mean_arrival $registers] <= 0.08} {
          break
        }
      }
      continue
    }
    if {[mean_arrival $registers] - $arrival <= $lead + 0.08} {
      continue
    }
    set driver [[[$macro findITerm A_CLK] getNet] getFirstOutput]
    set input [[$driver getInst] findITerm A]
    while {[$block findInst clock_delay_[incr delays]] ne "NULL"} {}
    set location [lmap value [location_of $input] {expr {double($value) / $dbu}}]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [pin_of $input]] -location $location \
      -buffer_name clock_delay_$delays -net_name clock_delay_$delays
    incr added
  }
  return $added
}

# Latency over the register clock pins (late, slow corner) and slew at every clock pin
proc report_clock_tree {limit} {
  global macro_masters clock_gates
  foreach clock [all_clocks] {
    set half [expr {[get_property $clock period] / 2.0}]
    set latencies {}
    foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
        continue
      }
      # A register behind a clock inverter starts from the falling edge
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival >= $half} {
        set arrival [expr {$arrival - $half}]
      }
      lappend latencies $arrival
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    puts [format "Clock %-10s registers %5d  latency min %.3f max %.3f mean %.3f ns  skew %.3f ns" \
      [get_name $clock] [llength $latencies] $low $high \
      [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [expr {$high - $low}]]
  }
  set pins [clock_tree_inputs]
  set worst 0.0
  set over 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      incr over
      puts [format "Clock slew %.3f ns at %s" $slew [get_full_name $pin]]
    }
  }
  puts [format "Clock tree inputs %d, worst slew %.3f ns, %d over %.3f ns" [llength $pins] $worst $over $limit]
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}

# Balanced tree below a clock net: the sinks are quartered by count, halving twice across the
# longer side of the box, level by level, until no part holds more than eight, with a buffer at
# the middle of each part. Every sink then sits behind the same number of buffers. We build it
# ourselves because TritonCTS leaves nets under about 200 sinks unclustered, with leaf wires of
# 400 to 600 um that the repeaters then lengthen unevenly, and it ignores a clock slew limit
# (configure_cts_characterization -max_slew and set_max_transition -clock_path alike).
set tree_buffers 0
proc build_clock_tree {net} {
  global dbu clock_gates block tree_buffers tree_halvings
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clock_trunk_* [[$iterm getInst] getName]]} {
      lassign [location_of $iterm] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set levels 0
  while {[llength $sinks] > 8 * (1 << ($tree_halvings * $levels))} {
    incr levels
  }
  # A clock gate drives no wire longer than the one to its first buffer
  set driver [$net getFirstOutput]
  if {$levels == 0 && ($driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $clock_gates)} {
    return 0
  }
  if {$levels == 0} {
    set location [location_of $driver]
    while {[$block findInst clock_tree_[incr tree_buffers]] ne "NULL"} {}
    set output [add_clock_buffer clock_tree_$tree_buffers sg13g2_buf_8 $net $location]
    foreach item $sinks {
      [lindex $item 2] disconnect
      [lindex $item 2] connect $output
    }
    return 1
  }
  place_tree_part $net $sinks $levels 1
  return $levels
}

proc split_sinks {sinks} {
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs [lmap item $sinks {lindex $item 0}]
  set ys [lmap item $sinks {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  # Upright wires cannot cross the macro field on Metal4 and go round it, so parts are cut across
  # their height first
  set sorted [lsort -integer -index [expr {$width >= 2 * $height ? 0 : 1}] $sinks]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

set tree_branch_reach 350
set tree_leaf_reach 120
# Each level quarters its sinks. Splitting in eight saved one level on the large groups, but
# with repeaters on all eight branches it took 50% more tree buffers, more skew (0.59 against
# 0.42 ns at the tree stage) and five times the global route's overflow rounds.
set tree_halvings 2
proc place_tree_part {net sinks levels {top 0} {whole 0}} {
  global block tree_buffers dbu tree_branch_reach tree_leaf_reach tree_halvings
  set sum_x 0
  set sum_y 0
  foreach item $sinks {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  set location [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
  # The first buffer sits at the root, since a clock gate cannot drive a long wire
  if {$top && [$net getFirstOutput] ne "NULL"} {
    set location [location_of [$net getFirstOutput]]
  }
  while {[$block findInst clock_tree_[incr tree_buffers]] ne "NULL"} {}
  set name clock_tree_$tree_buffers
  if {$levels == 0} {
    # A leaf whose sinks lie far apart gets two buffers, one for each half
    set spread 0
    foreach item $sinks {
      set spread [expr {max($spread, abs([lindex $item 0] - [lindex $location 0]) + abs([lindex $item 1] - [lindex $location 1]))}]
    }
    if {$spread > $tree_leaf_reach * $dbu && [llength $sinks] > 1 && !$whole} {
      foreach half [split_sinks $sinks] {
        place_tree_part $net $half 0 0 1
      }
      return
    }
    set output [add_clock_buffer $name sg13g2_buf_8 $net $location]
    foreach item $sinks {
      [lindex $item 2] disconnect
      [lindex $item 2] connect $output
    }
    return
  }
  set halves [list $sinks]
  for {set cut 0} {$cut < $tree_halvings} {incr cut} {
    set parts {}
    foreach half $halves {
      lappend parts {*}[split_sinks $half]
    }
    set halves $parts
  }
  set reach 0
  foreach half $halves {
    set half_x 0
    set half_y 0
    foreach item $half {
      incr half_x [lindex $item 0]
      incr half_y [lindex $item 1]
    }
    set reach [expr {$reach + abs($half_x / [llength $half] - [lindex $location 0]) \
      + abs($half_y / [llength $half] - [lindex $location 1])}]
  }
  set master [expr {$top || $reach > 400 * $dbu ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
  set output [add_clock_buffer $name $master $net $location]

  # Long branches: every branch of the part gets the same number of repeaters, evenly spaced
  # along its own length, so that the far part is not later by a chain of its own. The division
  # is in integers, so a part's branches get their first repeater at twice the reach (700 um),
  # and shorter long branches get theirs from the slew repair below, on that branch alone. In
  # real division (a repeater each reach) the large gated trees grew deeper on release run R2's
  # placement: the balancing's target rose from 2.484 to 2.559 ns and the latest register from
  # 2.774 to 2.795 ns at the tree stage (run record *Tree stage budget*), so it stays.
  set far 0
  set centres {}
  foreach half $halves {
    set half_x 0
    set half_y 0
    foreach item $half {
      incr half_x [lindex $item 0]
      incr half_y [lindex $item 1]
    }
    set centre [list [expr {$half_x / [llength $half]}] [expr {$half_y / [llength $half]}]]
    lappend centres $centre
    set far [expr {max($far, abs([lindex $centre 0] - [lindex $location 0]) + abs([lindex $centre 1] - [lindex $location 1]))}]
  }
  set stages [expr {int(ceil($far / ($tree_branch_reach * $dbu))) - 1}]
  foreach half $halves centre $centres {
    set branch $output
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set share [expr {double($stage) / ($stages + 1)}]
      set point [list [expr {int([lindex $location 0] + $share * ([lindex $centre 0] - [lindex $location 0]))}] \
        [expr {int([lindex $location 1] + $share * ([lindex $centre 1] - [lindex $location 1]))}]]
      while {[$block findInst clock_tree_[incr tree_buffers]] ne "NULL"} {}
      set branch [add_clock_buffer clock_tree_$tree_buffers sg13g2_buf_16 $branch $point]
    }
    place_tree_part $branch $half [expr {$levels - 1}]
  }
}

# The global route stage takes the procedures above and stops here
if {[info exists ::clock_procedures_only]} {
  return
}

set build $::env(FLOW_BUILD)
set_thread_count $threads
read_libraries
read_db $build/4_1_trunk.odb
read_sdc $::env(FLOW_SDC)
set_corner_rc
# The tree's upper nets run on Metal4 and Metal5; the platform's clock wire is far more resistive
set_wire_rc -clock -layer Metal4
set_dont_use $place_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal4-Metal5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Each SRAM's clock pin is tapped level with its read-data registers: the extracted read path of
# the second full pass had 0.93 ns to spare without the 0.38 ns lead it was built with
set sram_lead 0.0
set setup_margin 0.1
set hold_margin 0.05

# Trunk at double width and spacing
set trunk_nets [get_nets clock_trunk_*]
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [get_full_name $net]
}
detailed_placement

# Trees below the taps and behind the clock gates; fabric_clk and tck get the tree builder's own
foreach net [tap_nets] {
  set levels [build_clock_tree $net]
  puts "Clock tree [$net getName]: $levels levels"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $clock_gates} {
    build_clock_tree [[$inst findITerm GCLK] getNet]
  }
}
puts "Clock tree buffers: $tree_buffers"
clock_tree_synthesis -clk_nets {fabric_clk tck} -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 400 -dont_use_dummy_load \
  -apply_ndr none -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Clock fanout buffers: [split_wide_clock_nets 8]"
estimate_parasitics -placement
puts "Clock repeaters: [repair_clock_slew [expr {$clock_slew_limit - 0.03}] 250]"
balance_clock_groups 0.03 -placement

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    hang_sram_clock $inst $sram_lead
  }
}
detailed_placement
estimate_parasitics -placement
puts "Clock repeaters after the SRAM clocks: [repair_clock_slew [expr {$clock_slew_limit - 0.03}] 250]"
foreach round {1 2 3 4 5 6} {
  set added [trim_sram_clocks $sram_lead]
  puts "SRAM clock delay buffers, round $round: $added"
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "Clock repeaters after the SRAM delays: [repair_clock_slew [expr {$clock_slew_limit - 0.03}] 250]"

# fabric_clk level with core_clk. The tester drives both from one source in shift and capture, and
# with the fabric tree 1.65 ns ahead of the core's, hold failed by up to 1.1 ns on every crossing
# from the fabric and at the AHB-Lite outputs in those modes.
estimate_parasitics -placement
set fabric_gap [expr {[register_mean core_clk] - [register_mean fabric_clk]}]
set fabric_delays [expr {max(0, int(round($fabric_gap / 0.1)))}]
set port_box [[lindex [[$block findBTerm fabric_clk] getBPins] 0] getBBox]
set port_location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
  [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]]
for {set index 1} {$index <= $fabric_delays} {incr index} {
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets fabric_clk] -location $port_location \
    -buffer_name clock_fabric_delay_$index -net_name clock_fabric_delay_$index
}
estimate_parasitics -placement
puts [format "Fabric clock: %.3f ns ahead of core_clk, %d delay buffers, now %.3f ns" \
  $fabric_gap $fabric_delays [expr {[register_mean core_clk] - [register_mean fabric_clk]}]]
detailed_placement
estimate_parasitics -placement
report_sram_clocks
report_clock_tree $clock_slew_limit
write_db $build/4_2_tree.odb

# SRAM enables: a buffer beside each macro's pins, since their drivers sit up to 650 um away
source flow/sram_controls.tcl
puts "SRAM control buffers: [buffer_sram_controls]"
detailed_placement

# Port budgets against the built tree, electrical repair, then setup and hold at both corners
set_dont_touch [get_nets clock_trunk_*]
set ::clock_tree_built 1
estimate_parasitics -placement
repair_design_all_modes
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin -verbose
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    lappend hold_buffers $inst
  }
}

detailed_placement
estimate_parasitics -placement

# The SRAM clocks trimmed once more after the repairs, which move them against their registers:
# in release run R3 bank 6's clock pin came from 0.024 ns to 0.092 ns after its read-data
# registers between the tree and the end of this stage, and at 2.722 ns set the stage's insertion
# delay over every sink, above its 2.7 ns share (run record Tree stage budget). Hold is repaired
# again where a trim makes an SRAM's outputs earlier.
set late_trims 0
foreach round {1 2 3} {
  set added [trim_sram_clocks $sram_lead]
  puts "SRAM clock delay buffers after the repairs, round $round: $added"
  if {$added == 0} {
    break
  }
  incr late_trims
  estimate_parasitics -placement
}
if {$late_trims > 0} {
  set before_late_hold {}
  foreach inst [$block getInsts] {
    dict set before_late_hold [$inst getName] 1
  }
  repair_timing -hold -hold_margin $hold_margin -verbose
  foreach inst [$block getInsts] {
    if {![dict exists $before_late_hold [$inst getName]] && ![string match clock_delay_* [$inst getName]]} {
      lappend hold_buffers $inst
    }
  }
  detailed_placement
}
check_placement -verbose
global_connect
estimate_parasitics -placement

# Results
set hold_area [cell_area $hold_buffers]
set total_area [cell_area [$block getInsts]]
puts [format "Hold buffers: %d, %.0f um2 of %.0f um2 cell area (%.2f%%)" [llength $hold_buffers] \
  [expr {$hold_area / $dbu / $dbu}] [expr {$total_area / $dbu / $dbu}] [expr {100.0 * $hold_area / $total_area}]]
report_corner_slack
report_sram_clocks
report_clock_tree $clock_slew_limit
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $build/4_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -digits 3 > $build/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/4_cts_drv.rpt

write_db $build/4_cts.odb
write_sdc $build/4_cts.sdc
