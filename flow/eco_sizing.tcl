# Second ECO round, on the first round's own extraction: cells on paths that come within the
# margin of missing setup are resized in place, and only the nets of the resized cells are routed
# again.
#
# The first round (flow/eco.tcl) judges the nets that it changes by estimates, and routes them
# again after its repairs. In release run R3 its output's extraction read the path from the
# tracker's state to the sequencer's 0.146 ns worse than the round's own view (-0.076 against
# +0.070 ns), and a setup margin on that view (run R3e) did not reach the path, which came out
# 0.36 ns slower once rerouted. This round reads the extraction itself and adds no cell. A second
# round built like the first did not run on R3's 7_final: the guides that the first round leaves
# miss 28 pins that its last placement steps moved, so the resizer's route-based estimates
# stopped on such a net (RSZ-0074), and the global router's antenna repair then stopped on a heap
# underflow (GRT-0183). Here the resized cells' nets take placement estimates, and their new
# guides come from the incremental global route.
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count $threads
set input [setting ECO_INPUT 7_eco_final]
set output [setting ECO_OUTPUT 7_eco2]
set margin [setting ECO_SETUP_MARGIN 0.1]

read_libraries
read_db $build/$input.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_corner_rc 1.4
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_procedures_only 1
source flow/cts.tcl
source flow/eco_procs.tcl
set eco_name $output
set access_nets {}

# Worst setup slack at the slow corner and worst hold slack at either corner, in seconds as the
# timer keeps them; the margin is given in ns
set margin_seconds [expr {$margin * 1e-9}]
proc worst_slacks {} {
  return [list [sta::worst_slack_scene [sta::find_scene slow] max] \
    [expr {min([sta::worst_slack_scene [sta::find_scene fast] min], \
      [sta::worst_slack_scene [sta::find_scene slow] min])}]]
}

set start [clock seconds]
# Fillers go first: removed behind the resizer's back they leave its parasitics inconsistent
# (EST-0104)
remove_fillers
estimate_parasitics -placement
read_corner_spef $build/$input.spef
report_corner_slack
lassign [worst_slacks] setup hold
if {$setup >= $margin_seconds && $hold >= 0} {
  puts [format "ECO sizing: setup %s ns and hold %s ns met on %s's extraction, written unchanged" \
    [sta::format_time $setup 3] [sta::format_time $hold 3] $input]
  # A copy keeps its source's time, which make would read as older than this stage's inputs
  file copy -force $build/$input.odb $build/$output.odb
  file mtime $build/$output.odb [clock seconds]
  exit
}
puts [format "ECO sizing: setup %s ns, hold %s ns on %s's extraction" \
  [sta::format_time $setup 3] [sta::format_time $hold 3] $input]

# Resizing only; the clock network is left alone. The global router follows the changes
# (without its incremental state its database callback crashes on the first resized cell) and
# routes the changed nets again at the end; the old guides serve only the nets left alone.
open_metal5_over_srams
global_route -start_incremental -allow_congestion
close_metal5_over_srams
set_dont_touch [get_nets clock_trunk_*]
set before [cell_states]
# The resizer judges a resized cell's nets by their placement estimate. The extraction is read
# again after each pass, so that those nets' extracted wires, which their rerouting follows,
# judge the result, and a pass follows while setup stays within the margin.
foreach pass {1 2 3} {
  repair_timing -setup -setup_margin $margin -skip_buffering -skip_gate_cloning -skip_pin_swap \
    -skip_buffer_removal -skip_last_gasp -verbose
  read_corner_spef $build/$input.spef
  report_corner_slack
  lassign [worst_slacks] setup hold
  puts [format "ECO sizing pass %d: setup %s ns, hold %s ns on the extracted wires" $pass \
    [sta::format_time $setup 3] [sta::format_time $hold 3]]
  if {$setup >= $margin_seconds} {
    break
  }
}
puts "ECO sizing step repair: [elapsed $start]"

# Only resized cells move, as little as the rows allow
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {20 2}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set after [cell_states]
set resized 0
dict for {name state} $after {
  if {![dict exists $before $name]} {
    error "ECO sizing: cell $name was added"
  }
  if {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
    incr resized
    puts "Resized [string map {\\ {}} $name]: [lindex [dict get $before $name] 0] to [lindex $state 0]"
  }
}
if {[dict size $after] != [dict size $before]} {
  error "ECO sizing: cells were removed"
}
set touched [touched_nets $before $after]
puts "ECO sizing: access points cleared on [clear_stale_access_points $before $after] resized or turned cells"

# Every pin of a net routed again must lie in a gcell of the net's new guides
proc guide_covers {net iterm} {
  set box [$iterm getBBox]
  foreach guide [$net getGuides] {
    set gbox [$guide getBox]
    if {[$box xMin] < [$gbox xMax] && [$box xMax] > [$gbox xMin]
        && [$box yMin] < [$gbox yMax] && [$box yMax] > [$gbox yMin]} {
      return 1
    }
  }
  return 0
}
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    error "ECO sizing: clock net $net_name changed"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO sizing cells: $resized resized, [dict size $touched] nets rerouted"
open_metal5_over_srams
global_route -end_incremental -allow_congestion
close_metal5_over_srams
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![guide_covers $net $iterm]} {
      error "ECO sizing: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] lies outside the guides of $net_name"
    }
  }
}
# Every clock net is routed again whole, as in the first round, on the guides that the first
# round's global route gave it. On the first routed layout of fd9a88b this round rerouted 6
# signal nets only, and its detailed route and antenna rounds left 8 untouched clock nets open
# (5 trunk nets, 3 delay nets), which the router did not report.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr clock_nets
  }
}
puts "ECO sizing: $clock_nets clock nets to be routed again on their guides"
puts "ECO sizing step placement: [elapsed $start]"

set start [clock seconds]
route_eco sizing
puts "ECO sizing step detailed route: [elapsed $start]"

# Antenna rounds as in the first round: the detailed router also moves wires of nets beside the
# rerouted ones, and on R3's 7_final one such net (net17515) came out over the ratio
set start [clock seconds]
antenna_rounds $output
puts "ECO sizing step antennas: [elapsed $start]"

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement
if {![design_is_routed]} {
  error "nets left unrouted"
}
report_corner_slack
report_violation_counts $build/${output}_drv.rpt
write_db $build/$output.odb
