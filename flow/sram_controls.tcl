# SRAM control buffers, planned by macro from the floorplan

proc sram_control_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc sram_control_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc sram_control_mean {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Wire from a point to each item, the star that a buffer there would drive
proc sram_control_star {point items} {
  set length 0
  foreach item $items {
    incr length [sram_control_distance $point [lindex $item 0]]
  }
  return $length
}

# One buffer on the net of the given loads (odb terminals), at a point in DBU for the detailed
# placer to legalize. insert_buffer numbers the names it is given, so odb makes the buffer.
proc sram_control_buffer {master loads point} {
  global block sram_control_count
  while {[$block findInst sram_control_[incr sram_control_count]] ne "NULL"
         || [$block findNet sram_control_${sram_control_count}_net] ne "NULL"} {}
  set name sram_control_$sram_control_count
  set master [[ord::get_db] findMaster $master]
  set input_net [[lindex $loads 0] getNet]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [lindex $point 1]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  # A net named like a cell reads back from SPEF as that cell's pins (STA-1652)
  set output_net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $output_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output_net
  }
  return [$inst findITerm A]
}

# Beside the pin edge of a macro, one row out past the halo
proc sram_control_beside {macro x} {
  global dbu pin_side_halo row_height
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [sram_control_point $iterm] pin_x pin_y
      break
    }
  }
  set box [$macro getBBox]
  set gap [expr {int($pin_side_halo * $dbu)}]
  if {$pin_y < ([$box yMin] + [$box yMax]) / 2} {
    return [list $x [expr {[$box yMin] - $gap - int($row_height * $dbu)}]]
  }
  return [list $x [expr {[$box yMax] + $gap}]]
}

# A point on a macro or its halo moves out to the pin edge, since the macros' backs face each
# other across slivers that take no cells
proc sram_control_clear {point} {
  global block dbu macro_halo
  lassign $point x y
  set gap [expr {int($macro_halo * $dbu)}]
  foreach macro [$block getInsts] {
    set box [$macro getBBox]
    if {[[$macro getMaster] isBlock] && $x >= [$box xMin] - $gap && $x <= [$box xMax] + $gap
        && $y >= [$box yMin] - $gap && $y <= [$box yMax] + $gap} {
      return [sram_control_beside $macro $x]
    }
  }
  return $point
}

# Macro inputs by net: the enables, and on a net that reaches several macros every pin. Clock
# pins and tied pins are left alone.
proc sram_control_nets {} {
  global block
  set enable_pins {A_MEN A_BIST_MEN A_WEN A_REN A_BIST_WEN A_BIST_REN A_BIST_EN}
  set nets {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
          || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match *tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      dict lappend nets [$net getName] $iterm
    }
  }
  set chosen {}
  dict for {name iterms} $nets {
    if {[llength [lsort -unique [lmap iterm $iterms {$iterm getInst}]]] > 1} {
      dict set chosen $name $iterms
      continue
    }
    set enables {}
    foreach iterm $iterms {
      if {[[$iterm getMTerm] getName] in $enable_pins} {
        lappend enables $iterm
      }
    }
    if {[llength $enables]} {
      dict set chosen $name $enables
    }
  }
  return $chosen
}

# Halving across the longer side until every group holds at most four items and a star of at
# most the given wire from its middle. Pairs are not split.
proc sram_control_groups {items wire} {
  set middle [sram_control_mean [lmap item $items {lindex $item 0}]]
  if {[llength $items] <= 2 || ([llength $items] <= 4 && [sram_control_star $middle $items] <= $wire)} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0 0}]
  set ys [lmap item $items {lindex $item 0 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [list 0 [expr {$width >= $height ? 0 : 1}]] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sram_control_groups [lrange $sorted 0 $half-1] $wire] \
    [sram_control_groups [lrange $sorted $half end] $wire]]
}

# Every SRAM control net gets a buffer beside each macro's pin cluster that drives only that
# macro's pins and the net's other loads within reach of it. On a net over several macros the
# leaves are gathered by branch buffers, each driving at most four loads and a star of at most
# the given wire, up to one buffer in the middle. A driver of drive strength n gets a buffer
# beside it for a wire longer than n spans. A net with one macro is left alone when its driver
# and every other load lie within reach of the pins. Lengths are in micrometres, and 600 um of
# wire is about 130 fF in the placement estimate. The buffers are left unlegalized for the
# detailed placer.
proc buffer_sram_controls {{reach 20} {span 150} {wire 600}} {
  global block dbu
  set added 0
  dict for {name pins} [sram_control_nets] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set source [sram_control_point $driver]
      set driver_name [[[$driver getInst] getMaster] getName]
      set strength 0
      regexp {_(\d+)$} $driver_name -> strength
    } else {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set source [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set driver_name port
      set strength 4
    }

    # Leaves by macro
    set by_macro {}
    foreach iterm $pins {
      dict lappend by_macro [$iterm getInst] $iterm
    }
    set leaves {}
    dict for {macro macro_pins} $by_macro {
      set x [lindex [sram_control_mean [lmap iterm $macro_pins {sram_control_point $iterm}]] 0]
      lappend leaves [list [sram_control_beside $macro $x] $macro_pins]
    }
    set others {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && $iterm ni $pins} {
        lappend others $iterm
      }
    }
    set far [sram_control_distance $source [lindex $leaves 0 0]]
    foreach iterm $others {
      set far [expr {max($far, [sram_control_distance [sram_control_point $iterm] [lindex $leaves 0 0]])}]
    }
    if {[llength $leaves] == 1 && $far <= $reach * $dbu} {
      continue
    }

    # Nearby loads go with the closest leaf
    foreach iterm $others {
      set point [sram_control_point $iterm]
      set best -1
      for {set index 0} {$index < [llength $leaves]} {incr index} {
        set distance [sram_control_distance $point [lindex $leaves $index 0]]
        if {$distance <= $reach * $dbu && ($best < 0 || $distance < $nearest)} {
          set best $index
          set nearest $distance
        }
      }
      if {$best >= 0} {
        lset leaves $best 1 [concat [lindex $leaves $best 1] [list $iterm]]
      }
    }

    set buffers 0
    set level {}
    foreach leaf $leaves {
      lassign $leaf point loads
      lappend level [list $point [sram_control_buffer sg13g2_buf_2 $loads $point]]
      incr buffers
    }

    # Branches
    while {[llength $level] > 1 && ([llength $level] > 4 || [sram_control_star $source $level] > $wire * $dbu)} {
      set next {}
      foreach group [sram_control_groups $level [expr {$wire * $dbu}]] {
        if {[llength $group] == 1} {
          lappend next [lindex $group 0]
          continue
        }
        set point [sram_control_clear [sram_control_mean [lmap item $group {lindex $item 0}]]]
        lappend next [list $point [sram_control_buffer sg13g2_buf_8 [lmap item $group {lindex $item 1}] $point]]
        incr buffers
      }
      set level $next
    }

    # Root beside the driver
    set longest 0
    foreach item $level {
      set longest [expr {max($longest, [sram_control_distance $source [lindex $item 0]])}]
    }
    if {$longest > $span * $strength * $dbu} {
      set master [expr {[llength $leaves] > 1 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
      sram_control_buffer $master [lmap item $level {lindex $item 1}] $source
      incr buffers
    }
    incr added $buffers
    puts [format "SRAM control %s: %d macros, %d pins, %d other loads, driver %s at %.0f um, %d buffers" \
      $name [llength $leaves] [llength $pins] [llength $others] $driver_name \
      [expr {double([sram_control_distance $source [lindex $leaves 0 0]]) / $dbu}] $buffers]
  }
  return $added
}
