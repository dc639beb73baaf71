# Routed netlists of the final database, plain and with supply pins
set build $::env(FLOW_BUILD)
set final $::env(FINAL)
set views $::env(VIEWS_DIR)

read_db $build/$final.odb

# Physical-only cells. Antenna diodes stay in both netlists, because the SPEF connects their pins.
set fillers {}
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[regexp {fill} $name]} {
      lappend fillers $name
    }
    if {[regexp {fill|decap|tap} $name]} {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $views/notchback_ddt.v

# LVS needs every cell that holds devices, so only the fillers, which hold none, are left out
write_verilog -include_pwr_gnd -remove_cells $fillers $views/notchback_ddt_pwr.v
