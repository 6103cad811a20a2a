# ============================================================================
# check_abstract_lef.tcl  Top's abstract LEF against the routed database
# ============================================================================

# Run from the project root:
#   HANDOFF_DIR=build/handoff openroad -exit -no_splash -threads 4 scripts/check_abstract_lef.tcl
# LEF names another file than the hand-off's abstract. Exit status 1 on a
# difference, 2 when the check cannot run.

# ----------------------------------------------------------------------------
# LEF reader
# ----------------------------------------------------------------------------
# Returns a dict: size {w h}, pins {name {direction D use U shapes {{layer
# x1 y1 x2 y2} ...}}}, obstructions {layer {rects}}. Coordinates are in
# database units. A line that the reader does not know is an error.
proc read_abstract {file dbu} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set abstract [dict create size {} pins {} obstructions {}]
  set section top
  set pin ""
  set layer ""
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set where "$file line $number"
    switch -regexp -matchvar match -- $line {
      {^(VERSION|BUSBITCHARS|DIVIDERCHAR) .* ;$} {}
      {^UNITS$} { set section units }
      {^DATABASE MICRONS (\d+) ;$} {
        if {[lindex $match 1] != $dbu} { error "$where: $line, the database has $dbu" }
      }
      {^END UNITS$} { set section top }
      {^MACRO (\S+)$} { set section macro }
      {^(FOREIGN|CLASS) .* ;$} {}
      {^SIZE (\S+) BY (\S+) ;$} {
        dict set abstract size [list [to_dbu [lindex $match 1] $dbu] [to_dbu [lindex $match 2] $dbu]]
      }
      {^PIN (\S+)$} {
        set section pin
        set pin [lindex $match 1]
        if {[dict exists $abstract pins $pin]} { error "$where: pin $pin twice" }
        dict set abstract pins $pin [dict create direction "" use "" shapes {}]
      }
      {^DIRECTION (\S+) ;$} { dict set abstract pins $pin direction [lindex $match 1] }
      {^USE (\S+) ;$} { dict set abstract pins $pin use [lindex $match 1] }
      {^PORT$} { set section port }
      {^LAYER (\S+) ;$} { set layer [lindex $match 1] }
      {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;$} {
        set box [lmap value [lrange $match 1 4] {to_dbu $value $dbu}]
        if {$section eq "port"} {
          set shapes [dict get $abstract pins $pin shapes]
          lappend shapes [concat [list $layer] $box]
          dict set abstract pins $pin shapes $shapes
        } elseif {$section eq "obstruction"} {
          set boxes [expr {[dict exists $abstract obstructions $layer] ? [dict get $abstract obstructions $layer] : {}}]
          lappend boxes $box
          dict set abstract obstructions $layer $boxes
        } else {
          error "$where: RECT outside a port or obstruction"
        }
      }
      {^END$} {
        if {$section eq "port"} {
          set section pin
        } elseif {$section eq "obstruction"} {
          set section macro
        } else {
          error "$where: END in section $section"
        }
      }
      {^END (\S+)$} {
        if {$section eq "pin" && [lindex $match 1] eq $pin} {
          set section macro
        } elseif {$section eq "macro" || [lindex $match 1] eq "LIBRARY"} {
          set section top
        } else {
          error "$where: $line in section $section"
        }
      }
      {^OBS$} { set section obstruction }
      default { error "$where: cannot read '$line'" }
    }
  }
  if {![dict size [dict get $abstract pins]]} { error "$file has no pin" }
  return $abstract
}

proc to_dbu {value dbu} {
  if {![string is double -strict $value]} { error "'$value' is no number" }
  return [expr {round($value * $dbu)}]
}

proc box_shape {layer box} {
  list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
if {[catch {
  source flow/lib/platform.tcl
  # HANDOFF_TOP names the top level that the hand-off is made from
  set top_level [expr {[info exists ::env(HANDOFF_TOP)] ? $::env(HANDOFF_TOP) : "puppi_top"}]
  source flow/$top_level/setup.tcl
  set handoff $::env(HANDOFF_DIR)
  set lef [expr {[info exists ::env(LEF)] ? $::env(LEF) : "$handoff/$design_name/$design_name.lef"}]
  set odb build/$top_level/6_final.odb
  foreach file [list $lef $odb] {
    if {![file exists $file]} { error "no file $file" }
  }
  read_db $odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set abstract [read_abstract $lef $dbu]

  # Signal layers up to the top's ceiling, supply straps above
  set routing_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
  }
  set ceiling [lsearch $routing_layers $top_layer]
  set signal_layers [lrange $routing_layers 0 $ceiling]
  set strap_layers [lrange $routing_layers [expr {$ceiling + 1}] end]

  # Pins of the database: their own shapes, and for a supply its straps
  set pins {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [box_shape [[$box getTechLayer] getName] $box]
      }
    }
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ni $strap_layers} continue
          lappend shapes [box_shape [[$wire getTechLayer] getName] $wire]
        }
      }
    }
    dict set pins [$bterm getName] [dict create io [$bterm getIoType] \
      sig [$bterm getSigType] shapes [lsort -unique $shapes]]
  }
  set die [$block getDieArea]
} message]} {
  puts "ERROR check_abstract_lef could not run: $message"
  exit 2
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
set faults {}
set die_size [list [$die dx] [$die dy]]
if {[dict get $abstract size] ne $die_size} {
  lappend faults "size [dict get $abstract size] against the die's $die_size"
}

foreach name [lsort -unique [concat [dict keys $pins] [dict keys [dict get $abstract pins]]]] {
  if {![dict exists $pins $name]} { lappend faults "pin $name is not in the database"; continue }
  if {![dict exists $abstract pins $name]} { lappend faults "pin $name is missing"; continue }
  set expected [dict get $pins $name]
  set found [dict get $abstract pins $name]
  if {[dict get $found direction] ne [dict get $expected io]} {
    lappend faults "pin $name is [dict get $found direction], the database has [dict get $expected io]"
  }
  set shapes [lsort -unique [dict get $found shapes]]
  if {$shapes ne [dict get $expected shapes]} {
    set extra {}
    foreach shape $shapes {
      if {$shape ni [dict get $expected shapes]} { lappend extra $shape }
    }
    set lost {}
    foreach shape [dict get $expected shapes] {
      if {$shape ni $shapes} { lappend lost $shape }
    }
    lappend faults "pin $name: [llength $lost] shapes of the database missing, [llength $extra] not in it, first {[lindex [concat $lost $extra] 0]}"
  }
}

# Obstructions on every signal layer and no other, each covering the core
set core [$block getCoreArea]
set obstructions [dict get $abstract obstructions]
if {[lsort [dict keys $obstructions]] ne [lsort $signal_layers]} {
  lappend faults "obstructions on [lsort [dict keys $obstructions]], want $signal_layers"
}
dict for {layer boxes} $obstructions {
  set covered 0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x1 <= [$core xMin] && $y1 <= [$core yMin] && $x2 >= [$core xMax] && $y2 >= [$core yMax]} {
      set covered 1
    }
  }
  if {!$covered} { lappend faults "the obstruction on $layer leaves part of the core open" }
}

# Sides and layers of the signal pins, as the floorplan places them
set side_count {}
dict for {name found} [dict get $abstract pins] {
  if {[dict get $found use] in {POWER GROUND}} continue
  set side south
  set layer $south_layer
  foreach pattern $west_pins {
    if {[string match $pattern $name]} { set side west; set layer $west_layer }
  }
  foreach pattern $east_pins {
    if {[string match $pattern $name]} { set side east; set layer $east_layer }
  }
  foreach shape [dict get $found shapes] {
    lassign $shape shape_layer x1 y1 x2 y2
    set edges {}
    if {$x1 == [$die xMin]} { lappend edges west }
    if {$x2 == [$die xMax]} { lappend edges east }
    if {$y1 == [$die yMin]} { lappend edges south }
    if {$y2 == [$die yMax]} { lappend edges north }
    if {$edges ne [list $side] || $shape_layer ne $layer} {
      lappend faults "pin $name is on $shape_layer at the [join $edges {, }] edge, want $layer on the $side edge"
    }
  }
  dict incr side_count "$side $layer"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set supply_shapes 0
dict for {name found} [dict get $abstract pins] {
  if {[dict get $found use] in {POWER GROUND}} {
    incr supply_shapes [llength [dict get $found shapes]]
  }
}
dict for {key count} $side_count {
  puts [format "FIGURE check_lef_pins_%s %d" [join $key _] $count]
}
puts [format "FIGURE check_lef_supply_shapes %d" $supply_shapes]
foreach fault [lrange $faults 0 19] {
  puts "  $fault"
}
set text "abstract $lef: [dict size [dict get $abstract pins]] pins, $supply_shapes supply shapes,\
  obstructions on [llength [dict keys $obstructions]] layers"
if {[llength $faults]} {
  puts "FAIL $text: [llength $faults] differences from $odb"
  exit 1
}
puts "PASS $text, as in $odb"
