# Procedures of the ECO rounds (flow/eco.tcl on the routed database, flow/eco_sizing.tcl on the
# first round's extraction)

# Master, place and nets of each cell, to find what the repairs change
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

proc report_violation_counts {report} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set counts {"max slew" 0 "max capacitance" 0 "max fanout" 0}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[dict exists $counts $line]} {
      set check $line
    } elseif {[string match "*(VIOLATED)" $line]} {
      dict incr counts $check
    }
  }
  close $stream
  puts [format "Electrical violations: %d slew, %d capacitance, %d fanout" {*}[dict values $counts]]
}

# Nets whose pins changed or moved between two cell states, including the nets of removed cells
proc touched_nets {before after} {
  set touched {}
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    if {[dict exists $before $name]} {
      foreach net_name [lindex [dict get $before $name] 3] {
        dict set touched $net_name 1
      }
    }
    foreach net_name [lindex $state 3] {
      dict set touched $net_name 1
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      foreach net_name [lindex $state 3] {
        dict set touched $net_name 1
      }
    }
  }
  return $touched
}

# A resized or turned cell keeps the access points that the detailed router gave its old master's
# pins, and the global router takes a pin's gcell from them. In run R6e the sizing round's resized
# _59973_ (a21oi_1 to a21oi_2) kept B1's old point, one gcell west of the new pin, so the guides
# of its net missed the pin. Cleared, the pin's gcell comes from its shapes, and the detailed
# router gives it new points. A resize by repair_timing left the incremental global router with
# the old guides of the cell's nets even so; a move of one unit and back marks them for rerouting.
# Returns the number of cells cleared.
proc clear_stale_access_points {before after} {
  set block [ord::get_db_block]
  set count 0
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] eq [lindex $state 0] && [lindex $old 2] eq [lindex $state 2]} {
      continue
    }
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 1}] $y
    $inst setLocation $x $y
    incr count
  }
  return $count
}

proc elapsed {start} {
  return [format "%.1f min" [expr {([clock seconds] - $start) / 60.0}]]
}

# Detailed route of what lost its wires. The router can stop on pins of untouched nets that lost
# their access points (DRT-1231, mostly on the state RAM), so those nets lose their wires as well
# and it runs again.
proc route_eco {label} {
  global build block access_nets eco_name
  set rounds 4
  for {set round 1} {$round <= $rounds} {incr round} {
    set log $build/${eco_name}_route_${label}_$round.log
    set command [list detailed_route -output_drc $build/${eco_name}_drc.rpt -or_seed 1 -verbose 1]
    if {![catch {tee -file $log $command} message]} {
      return
    }
    set stream [open $log]
    set text [read $stream]
    close $stream
    set pins [regexp -all -inline {ERROR DRT-\d+\] (?:Pin|No access point for) (\S+)} $text]
    if {$pins eq ""} {
      error $message
    }
    set nets {}
    foreach {line pin} $pins {
      set inst [$block findInst [string range $pin 0 [string last / $pin]-1]]
      if {$inst eq "NULL"} {
        error "detailed_route: no cell for $pin"
      }
      set iterm [$inst findITerm [string range $pin [string last / $pin]+1 end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "detailed_route: no net on $pin"
      }
      set net [$iterm getNet]
      dict set nets [$net getName] $net
    }
    foreach net [dict values $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set access_nets [$net getName] 1
    }
    puts "ECO route $label round $round: [dict size $nets] nets rerouted for pin access"
  }
  error "detailed_route found pins without access points after $rounds rounds"
}

proc unmark_congested_guides {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set marked {}
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        lappend marked $guide
      }
    }
    foreach guide $marked {
      odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0
      odb::dbGuide_destroy $guide
      incr count
    }
  }
  return $count
}

# Antenna diodes that the repair puts far from the pins that they protect. In closing run G,
# repair_antennas put the four diodes of bank 12's A_DIN[19] net at the top of the west strip,
# 1,180 um from the pin, and the wire out to them took the net to 284 fF and the pin to
# 0.619 ns of slew against its 0.595 ns. A new diode more than 30 um from every input of its
# net is put at the nearest input and legalised there with every other cell held, and its net
# is routed again.
proc diode_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      dict set names [$inst getName] 1
    }
  }
  return $names
}

# Distance in database units from a diode to the nearest other input of its net, and that
# input's centre
proc nearest_input {diode} {
  set best {}
  lassign [$diode getLocation] x y
  foreach iterm [[[$diode findITerm A] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $pin_x $pin_y]
    }
  }
  if {$best eq ""} {
    error "diode [$diode getName] has no other input on its net"
  }
  return $best
}

proc far_diodes {before limit} {
  global block dbu
  set far {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && ![dict exists $before [$inst getName]]
        && [lindex [nearest_input $inst] 0] > $limit * $dbu} {
      lappend far $inst
    }
  }
  return $far
}

proc place_far_diodes {before limit} {
  global block dbu
  set far [far_diodes $before $limit]
  if {$far eq ""} {
    return 0
  }
  open_metal5_over_srams
  global_route -start_incremental -allow_congestion
  set distances {}
  foreach diode $far {
    lassign [nearest_input $diode] distance pin_x pin_y
    dict set distances [$diode getName] $distance
    $diode setLocation $pin_x $pin_y
    $diode setPlacementStatus PLACED
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $far $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach diode $far {
    set net [[$diode findITerm A] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts [format "Antenna diode %s on %s: %.1f um from the nearest input, now %.1f um" \
      [$diode getName] [$net getName] [expr {[dict get $distances [$diode getName]] / double($dbu)}] \
      [expr {[lindex [nearest_input $diode] 0] / double($dbu)}]]
  }
  global_route -end_incremental -allow_congestion
  close_metal5_over_srams
  return [llength $far]
}

# Pins that an antenna report gives as violated, each with its net
proc antenna_violations {report} {
  set stream [open $report]
  set pins {}
  set net ""
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      dict set pins $pin $net
    }
  }
  close $stream
  return $pins
}

# Wires that diodes do not clear. In release run R1 two nets kept their violation through three
# rounds: each was one Metal2 wire of over 400 um up the channel between two macro columns,
# landing on a small gate, and the router joined the diodes beside the gate on Metal3, so at
# Metal2 the gate still saw the whole wire. Here a buffer with a large input (sg13g2_buf_16,
# 1.45 um2 of gate against 0.24 um2 for the gates that failed) goes beside the gate and takes
# the net's inputs within `reach` um of it, so that the long wire ends on the buffer's input at
# about a sixth of the ratio, and the net is routed again.
set antenna_buffers 0
proc buffer_antenna_pins {pins reach} {
  global block dbu antenna_buffers
  set count 0
  set buffers {}
  open_metal5_over_srams
  global_route -start_incremental -allow_congestion
  foreach pin [dict keys $pins] {
    set split [string last / $pin]
    set name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "antenna buffer: no cell $name"
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "antenna buffer: no net on $pin"
    }
    set net [$iterm getNet]
    if {[string match antenna_buffer_* [$net getName]]} {
      continue
    }
    lassign [location_of $iterm] x y
    set loads {}
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {[$other getIoType] ne "INPUT" || [$master getName] eq "sg13g2_antennanp"} {
        continue
      }
      lassign [location_of $other] other_x other_y
      if {abs($other_x - $x) + abs($other_y - $y) <= $reach * $dbu} {
        lappend loads [pin_of $other]
      }
    }
    while {[$block findInst antenna_buffer_[incr antenna_buffers]] ne "NULL"} {}
    set buffer antenna_buffer_$antenna_buffers
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $buffer -net_name $buffer
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    # insert_buffer adds a number to the name; the gate's new driver is the buffer
    set inserted [[[$iterm getNet] getFirstOutput] getInst]
    if {[[$inserted getMaster] getName] ne "sg13g2_buf_16"} {
      error "antenna buffer: $pin is not driven by the new buffer"
    }
    puts "Antenna buffer [$inserted getName] on [$net getName] beside $pin for [llength $loads] inputs"
    lappend buffers $inserted
    incr count
  }
  # insert_buffer leaves the buffer where it is put, over the gate's neighbours (DPL-0033 at the
  # final placement check of the first trial): it is legalised with every other cell held
  if {$count > 0} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental -allow_congestion
  close_metal5_over_srams
  return $count
}

# Antenna rounds. The trunk is held against the resizer, but antenna diodes must reach it too.
# The first two rounds add diodes; a net still violated in the third round gets a buffer.
proc antenna_rounds {prefix} {
  global build
  unset_dont_touch [get_nets clock_trunk_*]
  set eco_diodes_before [diode_names]
  foreach round {1 2 3 4} {
    if {[check_antennas -report_file $build/${prefix}_antenna_$round.rpt] == 0} {
      break
    }
    if {$round >= 3} {
      set pins [antenna_violations $build/${prefix}_antenna_$round.rpt]
      puts "Antenna buffers: [buffer_antenna_pins $pins 50]"
      puts "Congested guides unmarked: [unmark_congested_guides]"
      route_eco antenna$round
      continue
    }
    set diodes_before [diode_names]
    open_metal5_over_srams
    repair_antennas -iterations 1 -ratio_margin 30
    close_metal5_over_srams
    puts "Antenna diodes placed again beside their pins: [place_far_diodes $diodes_before 30]"
    # The antenna repair's own route marks guides as congested, and the detailed route then
    # refuses them all (DRT-0352 on trials e37 and e39 of the run record), while it routed the
    # ECO's congested global route clean. The marks are taken off.
    puts "Congested guides unmarked: [unmark_congested_guides]"
    route_eco antenna$round
  }
  check_antennas -report_file $build/${prefix}_antenna.rpt
  puts "ECO antenna diodes over 30 um from every input of their net: [llength [far_diodes $eco_diodes_before 30]]"
}
