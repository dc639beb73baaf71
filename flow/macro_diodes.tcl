# Antenna diodes at the SRAM edges

# The SRAM abstracts carry none of the metal and gates inside the macros, so check_antennas
# passes nets across a macro edge that break the antenna rule in the GDS, where a driver or a
# diode protects a gate only from the metal layer that joins it. Every macro input therefore
# gets an sg13g2_antennanp beside its pin, and every cell input that a macro output drives gets
# one beside its cell. A pin that already has a diode on its net within reach (in um) keeps it,
# so a later call adds diodes only where new buffers have split a net. The diodes are left
# unlegalized for the detailed placer.
proc macro_pin_diodes {reach} {
  global block dbu pin_side_halo row_height
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set gap [expr {int($pin_side_halo * $dbu)}]
  set row [expr {int($row_height * $dbu)}]
  set added 0
  set kept 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y

      # Macro input: one row out past the pin-side halo
      if {[$iterm getIoType] eq "INPUT"} {
        if {[macro_diode_near $net $pin_x $pin_y $reach]} {
          incr kept
          continue
        }
        if {$pin_y < $middle} {
          set y [expr {[$box yMin] - $gap - $row}]
        } else {
          set y [expr {[$box yMax] + $gap}]
        }
        macro_diode_add $master $net [expr {$pin_x - $width / 2}] $y
        incr added
        continue
      }

      # Macro output: beside each cell input on its net
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load getIoType] ne "INPUT" || [[$inst getMaster] isBlock]
            || [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
          continue
        }
        lassign [$load getAvgXY] found load_x load_y
        if {[macro_diode_near $net $load_x $load_y $reach]} {
          incr kept
          continue
        }
        set cell [$inst getBBox]
        macro_diode_add $master $net [$cell xMax] [$cell yMin]
        incr added
      }
    }
  }
  puts "Macro pin diodes: $added added, $kept pins with a diode already"
  return $added
}

proc macro_diode_near {net x y reach} {
  global dbu
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    lassign [$inst getLocation] diode_x diode_y
    if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach * $dbu} {
      return 1
    }
  }
  return 0
}

proc macro_diode_add {master net x y} {
  global block macro_diode_count
  if {![info exists macro_diode_count]} {
    set macro_diode_count 0
  }
  while {[$block findInst macro_diode_[incr macro_diode_count]] ne "NULL"} {}
  set inst [odb::dbInst_create $block $master macro_diode_$macro_diode_count]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return $inst
}
