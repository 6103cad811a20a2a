# ============================================================================
# top_outline.tcl  Top outline from the tile and macro sizes
# ============================================================================

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "outline: no view of $name"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Instances of a master, sorted by name
proc instances_of {name} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend named [list [$inst getName] $inst]
    }
  }
  set found {}
  foreach entry [lsort -dictionary -index 0 $named] {
    lappend found [lindex $entry 1]
  }
  return $found
}

proc layer_pitch {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  return [expr {double([$layer getPitch]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Up or down to a whole number of grid steps, in whole nanometres
proc snap_up {value grid} {
  return [expr {round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0}]
}

proc snap_down {value grid} {
  return [expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}]
}

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
set tile_master [lindex $hard_blocks 0]
lassign [master_size $tile_master] tile_width tile_height
lassign [master_size $buffer_macro] buffer_width buffer_height
lassign [master_size $weight_macro] weight_width weight_height

set tiles   [instances_of $tile_master]
set buffers [instances_of $buffer_macro]
set maps    [instances_of $weight_macro]
if {[llength $tiles] % 2 || [llength $buffers] % 2 || [llength $maps] != 2} {
  error "outline: want tiles and buffer macros in pairs and two weight maps,\
    found [llength $tiles], [llength $buffers] and [llength $maps]"
}
set columns      [expr {[llength $tiles] / 2}]
set buffer_rows  [expr {[llength $buffers] / 2}]

# ----------------------------------------------------------------------------
# Spine height
# ----------------------------------------------------------------------------
# Every horizontal net of the top runs in the spine, because the tiles block
# M1 to M6 and M7 runs upright. About 1,080 nets cross the spine centre.
# M2, M4 and M6 give 27.8 + 20.8 + 15.6 = 64.2 tracks per um of height. The
# global router keeps 75% of each, cell pins and local wiring take half of
# M2, and the spine's own M6 straps take 12% of M6. That leaves about 36
# tracks per um, so the cut line needs 30 um. The weight maps need 42 um and
# a halo each side, 46.3 um. The buffer columns of four 42 um macros, one
# M4 pitch apart, span the south pin strip, both tile rows and the spine,
# which with the tile at 54.0 um sets it at 168.144 - 3.24 - 2 x 54.0 =
# 56.90 um, or 211 rows (56.97 um).
foreach strap $pdn_straps {
  lassign $strap layer width spacing pitch
  if {$layer eq "M6"} {
    set m6_strap_share [expr {(2 * $width + $spacing) / $pitch}]
  }
}
set tracks_per_um [expr {(1.0 - $route_adjustment) * \
  (0.5 / [layer_pitch M2] + 1.0 / [layer_pitch M4] + (1.0 - $m6_strap_share) / [layer_pitch M6])}]
set cut_height    [expr {$spine_nets / $tracks_per_um}]
set map_height    [expr {$weight_height + 2 * $macro_halo_um}]

# A strip of rows along the south edge, below the lower tiles, holds the
# port buffers of the south pins. Without it those buffers sit a tile's
# height from the nearest row and cannot be legalized.
set south_strip   [expr {$macro_halo_um + $south_strip_rows * $row_um}]
# Stacked buffer macros stand one M4 pitch apart. Abutted, the M4 pin at
# the lower corner of each upper macro broke the spacing rule against the
# macro below (six markers in run 25).
set buffer_gap    [layer_pitch M4]
set buffer_pitch  [expr {$buffer_height + $buffer_gap}]
set buffer_column [expr {$buffer_rows * $buffer_pitch - $buffer_gap}]
set column_height [expr {$buffer_column - 2 * $tile_height - $south_strip}]
set spine_height  [snap_up [expr {max($cut_height, $map_height, $column_height)}] $row_um]
puts [format "outline: spine %.2f um (cut line %.1f, weight maps %.1f, buffer columns %.2f)" \
  $spine_height $cut_height $map_height $column_height]

# ----------------------------------------------------------------------------
# Columns, west to east
# ----------------------------------------------------------------------------
# Tiles stand on the M5 pitch, so every copy's pins stay on track, which
# rounds the channel up from tile_channel_um
set m5_pitch      [layer_pitch M5]
set buffer_west   $core_margin_um
set buffer_east   [expr {$buffer_west + 2 * $buffer_width + $pair_channel_um}]
set tile_west     [snap_up [expr {$buffer_east + $tile_channel_um}] $m5_pitch]
set tile_pitch    [snap_up [expr {$tile_width + $tile_channel_um}] $m5_pitch]
set tile_channel  [expr {$tile_pitch - $tile_width}]
set tile_east     [expr {$tile_west + ($columns - 1) * $tile_pitch + $tile_width}]
set core_width    [snap_up [expr {$tile_east - $core_margin_um}] $site_um]
set core_east     [expr {$core_margin_um + $core_width}]

# ----------------------------------------------------------------------------
# Rows of tiles and the spine, south to north
# ----------------------------------------------------------------------------
set core_height   [snap_up [expr {$south_strip + 2 * $tile_height + $spine_height}] $row_um]
set lower_row_y   [expr {$core_margin_um + $south_strip}]
set upper_row_y   [expr {$core_margin_um + $core_height - $tile_height}]
set spine_south   [expr {$lower_row_y + $tile_height}]
set spine_north   $upper_row_y

# Buffer columns, centred on the core and on the M4 pitch of their pins
set m4_pitch      [layer_pitch M4]
set buffer_south  [snap_down [expr {$core_margin_um + ($core_height - $buffer_column) / 2}] $m4_pitch]
if {$buffer_south < $core_margin_um || $buffer_south + $buffer_column > $core_margin_um + $core_height} {
  error "outline: the buffer columns do not fit the core height"
}

# ----------------------------------------------------------------------------
# Weight maps at the east end of the spine
# ----------------------------------------------------------------------------
# The maps stand flush with the core's east edge, and the completion buffer
# fills the spine between the standardizer and the maps. With the maps west
# of the completion buffer, global routing left 324 overflows over them,
# where the buffer's two halves and the east tiles' nets crossed.
set map_east     $core_east
set map_west     [expr {$map_east - 2 * $weight_width - $pair_channel_um}]
set map_south    [snap_down [expr {$spine_south + ($spine_height - $weight_height) / 2}] $m4_pitch]
set spine_centre [expr {$tile_west + $columns / 2 * $tile_pitch - $tile_channel / 2}]
if {$map_west < $spine_centre} {
  error "outline: the weight maps reach the spine centre"
}

puts [format "outline: core %.3f x %.3f um, tiles %.3f um apart (channel %.3f), weight maps from %.3f um" \
  $core_width $core_height $tile_pitch $tile_channel $map_west]
