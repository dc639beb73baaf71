# Notchback-DDT flow settings, by stage

# Platform
set top notchback_ddt
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set bank_master RM_IHPSG13_1P_512x32_c2_bm_bist
set state_master RM_IHPSG13_1P_64x64_c2_bm_bist
set macro_masters [list $bank_master $state_master]
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $sram_dir/lef/$master.lef
}
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
  lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
# Runs repeat exactly only at a fixed thread count
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Synthesis
set clock_period_ps 8333
set synth_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_antennanp sg13g2_dlygate*}
set keep_cells [list sg13g2_slgcp_1 $bank_master $state_master]
# ORFS's area script for ABC, which on this kit gives faster logic than its speed script
set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set tie_hi {sg13g2_tiehi L_HI}
set tie_lo {sg13g2_tielo L_LO}
set pass_buffer {sg13g2_buf_1 A X}

# Floorplan
set site CoreSite
set site_width 0.48
set row_height 3.78
set core_utilization 0.53
set core_aspect 1.5
# The outline of the specification's section Floorplan, sized once from the synthesized area at
# the starting utilization and the aspect above, and now the die size goal: 4,732 sites by 401
# rows. Sized again from each synthesis, it followed the netlist: closing run H's synthesis
# (0.35% more area) gave a core 3 sites wider and a die of 3,527,631 um2, over the goal's
# 3,526,000.
set core_width 2271.36
set core_height 1515.78
set core_margin_x 10.08
set core_margin_y 11.34
set track_x_pitch 0.48
set track_y_pitch 0.42
set min_signal_layer Metal2
set max_signal_layer Metal5
set routing_adjustment 0.3

# Macro field
set west_strip 80.0
set north_margin 10.0
set column_gap 20.0
set channel_height 100.0
set back_gap 10.0
set macro_halo 10.0
set pin_side_halo 2.0
set pin_strip 1.0
# Metal4 over a macro is already closed by its own supply stripes and obstructions, and an
# obstruction there would sit on the grid's vias into those stripes.
set macro_route_block {Metal1 Metal2 Metal3}

# Pins
set pin_pitch_west 4.2
set pin_pitch_east 3.36
set pin_pitch_south 9.6
set pin_length 1.0
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal2

# Power grid
set rail_width 0.44
set metal5_width 2.0
set metal5_spacing 2.0
set metal5_pitch 37.8
set macro_strap_offset 10.0
set tm1_width 2.2
set tm1_spacing 3.0
set tm1_pitch 75.6
set tm2_width 2.2
set tm2_spacing 3.0
set tm2_pitch 75.6
set bar_width 10.0
set bar_spacing 5.0
set bar_offset 1.0

# Placement
set place_density 0.60
set place_padding 1
set place_timing_driven 1
set place_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Timing report
set derate 0.05

# Libraries and views for an OpenROAD session, both corners
proc read_libraries {} {
  global slow_libs fast_libs tech_lef cell_lef macro_lefs
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# Every supply pin on its net, and each net's grid in one piece
proc check_supplies {report_prefix} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$loose < 20} {
          puts "Unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr loose
      }
    }
  }
  if {$loose > 0} {
    error "$loose supply pins unconnected"
  }
  check_power_grid -net VDD -error_file ${report_prefix}_VDD.rpt
  check_power_grid -net VSS -error_file ${report_prefix}_VSS.rpt
}

# Wire RC by corner. Sign-off extracts the slow corner at 1.12 times the kit's capacitance and the
# fast corner at 0.88 times, so every estimate and extraction of the flow is scaled the same way.
set corner_capacitance {slow 1.12 fast 0.88}
# An estimate_scale above one raises every estimated capacitance beyond the corner's scale (the
# ECO sets it, see there); extracted nets keep their extraction.
proc set_corner_rc {{estimate_scale 1.0}} {
  global platform_dir corner_capacitance
  set file [open $platform_dir/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  foreach {corner scale} $corner_capacitance {
    foreach line $lines {
      if {![regexp {^(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
        continue
      }
      set index [lsearch -exact $arguments -capacitance]
      if {$index >= 0} {
        lset arguments [expr {$index + 1}] \
          [expr {[lindex $arguments $index+1] * $scale * $estimate_scale}]
      }
      $command {*}$arguments -corner $corner
    }
  }
}

# Extracted parasitics by corner, from one extraction with the kit's rules
proc read_corner_spef {spef} {
  global corner_capacitance
  foreach {corner scale} $corner_capacitance {
    set scaled [file rootname $spef]_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $scaled
    read_spef -corner $corner $scaled
  }
}

# Metal5 over the SRAMs. The global router also closes the layer above a block's highest
# obstruction, so the SRAMs' Metal4 obstructions take Metal5 with them and every net that
# crosses the field overflows at a macro. For the route the SRAM masters count as plain cells,
# and a Metal4 obstruction of the design's own keeps Metal4 closed over each SRAM, as the
# floorplan does for Metal1 to Metal3. Both are undone before the database is written.
proc open_metal5_over_srams {} {
  global block sram_masters sram_covers
  set tech [[ord::get_db] getTech]
  set sram_masters {}
  set sram_covers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend sram_covers [odb::dbObstruction_create $block [$tech findLayer Metal4] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$master ni $sram_masters} {
      lappend sram_masters $master
    }
  }
  foreach master $sram_masters {
    $master setType CORE
  }
}

proc close_metal5_over_srams {} {
  global sram_masters sram_covers
  foreach master $sram_masters {
    $master setType BLOCK
  }
  foreach cover $sram_covers {
    odb::dbObstruction_destroy $cover
  }
}

# An environment setting of the own scripts, or its default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
