# Region guides for global placement (PLACE_REGION_GUIDES=1, a trial, off in the flow): each
# lane by its channel mouth and the tracker beside the state RAM, as the architecture's
# floorplan plan places them, from the unit members that flow/unit_members.py writes. After the
# initial (quadratic) placement each unit's cells are spread over their region, in the order of
# their quadratic positions along x and along y, and the Nesterov placement starts from there.
# They are guides, not fences: no cell is held in or out of a region, so the buffers that later
# stages add may stand anywhere. The placer's own regions (dbRegion and dbGroup fences) were
# tried first and diverged (GPL-0305): it counts every fixed macro of the die into each region.

# One box a unit, in um, die coordinates: x1 y1 x2 y2
set unit_region_boxes {
  lane0   {1400.0 1160.0 2270.0 1520.0}
  lane1   {1400.0  640.0 2000.0 1120.0}
  tracker { 600.0   20.0 1700.0  450.0}
}

proc read_unit_members {members_file} {
  set block [ord::get_db_block]
  set members {}
  set stream [open $members_file]
  while {[gets $stream line] >= 0} {
    # Names keep their backslashes, so the line is split, not read as a list
    if {![regexp {^(\S+) (\S+)$} $line -> unit name]} {
      close $stream
      error "unit_regions: cannot read '$line'"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      close $stream
      error "unit_regions: no instance $name"
    }
    dict lappend members $unit $inst
  }
  close $stream
  return $members
}

# Positions by rank: the i-th of n along an axis goes to i/n of the region's extent
proc spread_by_rank {insts axis low high} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend keyed [list [expr {$axis eq "x" ? $x : $y}] $inst]
  }
  set sorted [lsort -integer -index 0 $keyed]
  set n [llength $sorted]
  set positions {}
  set i 0
  foreach pair $sorted {
    dict set positions [lindex $pair 1] [expr {round($low + ($high - $low) * ($i + 0.5) / $n)}]
    incr i
  }
  return $positions
}

proc seed_unit_regions {members_file} {
  global unit_region_boxes
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members [read_unit_members $members_file]
  set count 0
  foreach {unit box} $unit_region_boxes {
    if {![dict exists $members $unit]} {
      error "unit_regions: no members for $unit"
    }
    lassign $box x1 y1 x2 y2
    set insts [dict get $members $unit]
    set xs [spread_by_rank $insts x [expr {$x1 * $dbu}] [expr {$x2 * $dbu}]]
    set ys [spread_by_rank $insts y [expr {$y1 * $dbu}] [expr {$y2 * $dbu}]]
    foreach inst $insts {
      set master [$inst getMaster]
      $inst setLocation [expr {[dict get $xs $inst] - [$master getWidth] / 2}] \
        [expr {[dict get $ys $inst] - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      incr count
    }
    puts "Region guide $unit: [llength $insts] cells spread over $box"
  }
  return $count
}
