# ============================================================================
# pdn.tcl  Power grid from the block's rails and straps
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers

# Rails
foreach layer $pdn_rails {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}

# Straps
foreach strap $pdn_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}

# Vias, with a cut pitch where one is given
proc pdn_connect {grid pair} {
  lassign $pair lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid $grid -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

foreach pair $pdn_connects {
  pdn_connect core $pair
}

# Macro grids join the pins of macros and hardened blocks to the core grid.
# Each entry: name, cells, halo in um, and the layer pair that meets the
# pins with its cut pitch; optionally then straps of the grid's own over its
# macros (layer, width, spacing, pitch, offset from the macro's edge) and
# further layer pairs.
if {[info exists pdn_macro_grids]} {
  foreach grid $pdn_macro_grids {
    lassign $grid name cells halo pair straps pairs
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells \
      -halo [list $halo $halo $halo $halo] -grid_over_boundary
    foreach strap $straps {
      lassign $strap layer width spacing pitch offset
      add_pdn_stripe -grid $name -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
    }
    pdn_connect $name $pair
    foreach extra $pairs {
      pdn_connect $name $extra
    }
  }
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
