# ============================================================================
# floorplan.tcl  Top tiles, macros, keep-outs and pins
# ============================================================================

# Macros are placed on their computed origins and fixed for the placer
proc fix_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# The first half by name is the upper row, west to east, in R0, and the
# second half the lower row in MX, so every tile's pin edge faces the spine
set index 0
foreach inst $tiles {
  set column [expr {$index % $columns}]
  set x [expr {$tile_west + $column * $tile_pitch}]
  if {$index < $columns} {
    fix_macro $inst $x $upper_row_y R0
  } else {
    fix_macro $inst $x $lower_row_y MX
  }
  incr index
}

# ----------------------------------------------------------------------------
# Buffer block
# ----------------------------------------------------------------------------
# Bank A stands in the west column in MY and bank B in the east column in
# R0, so both face the channel between them with their pins
foreach inst $buffers {
  if {![regexp {(neutral|charged)_(lane[0-9]+)_bank_([ab])} [$inst getName] -> kind lane bank]} {
    error "floorplan: buffer macro [$inst getName] names no kind, lane and bank"
  }
  set row [lsearch -exact $buffer_order ${kind}_$lane]
  if {$row < 0} {
    error "floorplan: ${kind}_$lane has no row in buffer_order"
  }
  set y [expr {$buffer_south + ($buffer_rows - 1 - $row) * $buffer_pitch}]
  if {$bank eq "a"} {
    fix_macro $inst $buffer_west $y MY
  } else {
    fix_macro $inst [expr {$buffer_east - $buffer_width}] $y R0
  }
}

# ----------------------------------------------------------------------------
# Weight maps
# ----------------------------------------------------------------------------
# Lane 0 in the west in MY, lane 1 in the east in R0, facing each other
fix_macro [lindex $maps 0] $map_west $map_south MY
fix_macro [lindex $maps 1] [expr {$map_east - $weight_width}] $map_south R0

# Tie cells went in before the macros and stand at the core origin, which
# the buffer block covers now. They are left for the placer.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# ----------------------------------------------------------------------------
# Rows and keep-outs
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# Channels beside the tiles, north and south of the spine, take no cells.
# Logic there would sit a tile's height away from everything it drives.
set channel_wests [list $buffer_east]
for {set column 1} {$column < $columns} {incr column} {
  lappend channel_wests [expr {$tile_west + $column * $tile_pitch - $tile_channel}]
}
set channel_easts {}
for {set column 0} {$column < $columns} {incr column} {
  lappend channel_easts [expr {$tile_west + $column * $tile_pitch}]
}

# Their rows go too, so that no end cap stands inside a keep-out
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach west $channel_wests east $channel_easts {
  foreach {south north} [list $lower_row_y $spine_south $spine_north [expr {$core_margin_um + $core_height}]] {
    create_blockage -region [list $west $south $east $north]
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      if {[$box xMin] >= $west * $dbu - 1 && [$box xMax] <= $east * $dbu + 1 &&
          [$box yMin] >= $south * $dbu - 1 && [$box yMax] <= $north * $dbu + 1} {
        odb::dbRow_destroy $row
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pins go on the routing tracks of their layer, clear of the core grid's
# straps on that layer, spread evenly over a span of their edge. A strap's
# offset counts to its centre line.
proc strap_spans {layer} {
  global pdn_straps core_margin_um die_width die_height
  set spans {}
  foreach strap $pdn_straps {
    lassign $strap name width spacing pitch offset
    if {$name ne $layer} continue
    set length [expr {max($die_width, $die_height)}]
    set first  [expr {$core_margin_um + $offset - $width / 2}]
    for {set start $first} {$start < $length} {set start [expr {$start + $pitch}]} {
      lappend spans [list $start [expr {$start + 2 * $width + $spacing}]]
    }
  }
  return $spans
}

proc layer_tracks {layer} {
  set block [ord::get_db_block]
  set grid  [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set dbu   [$block getDbUnitsPerMicron]
  set tracks {}
  set upright [expr {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "VERTICAL"}]
  foreach position [expr {$upright ? [$grid getGridX] : [$grid getGridY]}] {
    lappend tracks [expr {double($position) / $dbu}]
  }
  return $tracks
}

proc edge_pins {names layer edge from to} {
  global die_width die_height used_tracks
  if {![llength $names]} return
  set layer_object [[[ord::get_db] getTech] findLayer $layer]
  set width  [expr {double([$layer_object getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set clear  [expr {1.5 * $width}]
  set free {}
  foreach track [layer_tracks $layer] {
    if {$track < $from || $track > $to || [info exists used_tracks($layer,$track)]} continue
    set blocked 0
    foreach span [strap_spans $layer] {
      if {$track > [lindex $span 0] - $clear && $track < [lindex $span 1] + $clear} {
        set blocked 1
        break
      }
    }
    if {!$blocked} { lappend free $track }
  }
  set count [llength $names]
  if {[llength $free] < $count} {
    error "floorplan: $count pins for [llength $free] free $layer tracks on the $edge edge"
  }
  set step [expr {double([llength $free]) / $count}]
  set index 0
  foreach name $names {
    set track [lindex $free [expr {int(($index + 0.5) * $step)}]]
    set used_tracks($layer,$track) 1
    switch $edge {
      south { set location [list $track 0];           set size [list $width 0.192] }
      west  { set location [list 0 $track];           set size [list 0.256 $width] }
      east  { set location [list $die_width $track];  set size [list 0.256 $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set ::placed($name) 1
    incr index
  }
}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && ![info exists ::placed($name)]} {
        lappend names $name
      }
    }
  }
  return [lsort -dictionary -unique $names]
}

array unset placed
array unset used_tracks
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { set placed([$bterm getName]) 1 }
}

# Streams on the spine's edges
edge_pins [ports_matching $west_pins] $west_layer west [expr {$spine_south + 1}] [expr {$spine_north - 1}]
edge_pins [ports_matching $east_pins] $east_layer east [expr {$spine_south + 1}] [expr {$spine_north - 1}]

# Each tile's scan ports sit in the channel beside the end of its pin edge
# that holds them, chain inputs west of the column and outputs east of it,
# so they rise straight up the channel to the spine
array set channel_outputs {}
array set channel_inputs {}
set index 0
foreach inst $tiles {
  set column [expr {$index % $columns}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match scan_* $pin] || [$iterm getNet] eq "NULL"} continue
    foreach bterm [[$iterm getNet] getBTerms] {
      if {[string match scan_in* $pin]} {
        lappend channel_inputs($column) [$bterm getName]
      } else {
        lappend channel_outputs([expr {$column + 1}]) [$bterm getName]
      }
    }
  }
  incr index
}

# The core clock and reset rise through the middle channel to the spine
# centre, between the chain outputs of the tiles west of it and the inputs
# of those east of it
set middle [expr {$columns / 2}]
lappend channel_wests $tile_east
lappend channel_easts $die_width
for {set side 0} {$side <= $columns} {incr side} {
  set names {}
  if {[info exists channel_outputs($side)]} { lappend names {*}[lsort -dictionary $channel_outputs($side)] }
  if {$side == $middle} { lappend names clk rst_n }
  if {[info exists channel_inputs($side)]} { lappend names {*}[lsort -dictionary $channel_inputs($side)] }
  edge_pins $names $south_layer south \
    [expr {[lindex $channel_wests $side] + 0.2}] [expr {[lindex $channel_easts $side] - 0.2}]
}

# APB under the lower tile west of the middle channel and the test ports
# under the one east of it. Their nets climb over the tiles on M7.
set apb_west [expr {$tile_west + ($middle - 1) * $tile_pitch}]
edge_pins [ports_matching {pclk presetn apb_*}] $south_layer south \
  [expr {$apb_west + 2}] [expr {$apb_west + $tile_width - 2}]
set test_west [expr {$tile_west + $middle * $tile_pitch}]
edge_pins [ports_matching {test_* scan_*}] $south_layer south \
  [expr {$test_west + 2}] [expr {$test_west + $tile_width / 2}]

foreach bterm [[ord::get_db_block] getBTerms] {
  if {![info exists placed([$bterm getName])]} {
    error "floorplan: port [$bterm getName] belongs to no pin group"
  }
}
