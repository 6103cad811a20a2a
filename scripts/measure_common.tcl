# ============================================================================
# measure_common.tcl  Procedures shared by the timing measurements
# ============================================================================

# Drivers that the SPEF leaves out and that drive a load. Unloaded ones are
# expected and harmless: unused test pins, spare tie cells and the clock
# tree's dummy loads.
proc unannotated_loaded_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers.\n(.*)$} \
      $text -> count names partial partial_names]} {
    error "cannot read the parasitic annotation report"
  }
  set names [regexp -all -inline -line {^ \S+$} $names]
  set partial_names [regexp -all -inline -line {^ \S+$} $partial_names]
  if {[llength $names] != $count || [llength $partial_names] != $partial} {
    error "the parasitic annotation report counts $count and $partial drivers\
      but lists [llength $names] and [llength $partial_names]"
  }

  # Partly annotated drivers always count
  set loaded [lmap name $partial_names {string trim $name}]
  foreach name $names {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {![llength $net] || $net eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend loaded $name
    }
  }
  return $loaded
}

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------
# Fill, decap and taps have no Liberty view and stay black boxes
set physical_cells {FILLER* DECAP* TAPCELL*}

# A level and its hardened blocks, linked flat from their netlists with
# each level's parasitics, for one corner. The blocks are read as
# netlists, never as their Liberty models. netlists and parasitics map
# each level to its file. Returns the block instances as {path block}.
# With port_reference "all" the SDC's at_mean_arrival takes its register
# from every register of the flat design. With "own" the port budgets
# count from the register that sign-off's session takes, where the blocks
# are Liberty models (see own_port_reference).
# The SDC files of a mode. The ECO's level reads its own func constraints
# after the top's.
proc mode_sdc_files {mode} {
  global sdc_func sdc_shift eco_sdc_func
  set files [list [set sdc_$mode]]
  if {$mode eq "func" && [info exists eco_sdc_func]} { lappend files $eco_sdc_func }
  return $files
}

# sdc is a list of files, read in order.
proc read_flat_design {corner sdc netlists parasitics {port_reference all}} {
  global design_name vt_list kit_macros hard_blocks physical_cells
  set blocks [expr {[info exists hard_blocks] ? $hard_blocks : {}}]
  if {$port_reference ni {all own}} { error "port_reference is $port_reference, want all or own" }
  unset -nocomplain ::flow_port_reference
  # Black boxes are checked after the link, so their warnings are held
  suppress_msg 198 1212

  foreach level [concat $blocks [list $design_name]] {
    foreach file [list [dict get $netlists $level] [dict get $parasitics $level]] {
      if {![file exists $file]} { error "no file $file" }
    }
  }
  foreach file $sdc {
    if {![file exists $file]} { error "no file $file" }
  }

  # The first SDC's derates apply to every cell of the flat design, the
  # tiles' own included, so the run needs them there
  set channel [open [lindex $sdc 0]]
  set text [read $channel]
  close $channel
  foreach {edge value} {early 0.95 late 1.05} {
    foreach kind {cell_delay net_delay} {
      if {![regexp "set_timing_derate\\s+-$edge\\s+$value\\s+-$kind" $text]} {
        error "[lindex $sdc 0] sets no -$edge $value derate on -$kind"
      }
    }
  }

  # Cells, macros and netlists
  foreach file [liberty_files $corner $vt_list] { read_liberty $file }
  if {[info exists kit_macros]} {
    foreach name $kit_macros { read_liberty [macro_liberty $name] }
  }
  foreach level [concat $blocks [list $design_name]] { read_verilog [dict get $netlists $level] }
  link_design $design_name

  set black_boxes {}
  foreach cell [get_cells -hierarchical * -filter "is_hierarchical == 0"] {
    if {[get_property $cell liberty_cell] ne "NULL"} continue
    set master [get_property $cell ref_name]
    set physical 0
    foreach pattern $physical_cells {
      if {[string match $pattern $master]} { set physical 1 }
    }
    if {!$physical} { lappend black_boxes "[get_full_name $cell] ($master)" }
  }
  if {[llength $black_boxes]} {
    error "[llength $black_boxes] cells without a timing view, first: [lindex $black_boxes 0]"
  }

  set instances {}
  foreach block $blocks {
    set found [get_cells -quiet -filter "ref_name == $block" *]
    if {![llength $found]} { error "no instance of $block in $design_name" }
    foreach inst $found { lappend instances [list [get_full_name $inst] $block] }
  }

  # Parasitics and constraints. The port budgets take their reference
  # register once the wires are known, and the SDC's loads need the
  # parasitics read again. Every level is read again, because a net that
  # crosses a block's pins is stitched from both levels' SPEF and the top's
  # alone would leave it partly annotated.
  foreach file $sdc { read_sdc $file }
  read_flat_parasitics $parasitics $instances
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  if {$port_reference eq "own"} {
    set ::flow_port_reference {}
    foreach clock [all_clocks] {
      dict set ::flow_port_reference [get_name $clock] [own_port_reference [get_name $clock]]
    }
  }
  foreach file $sdc { read_sdc $file }
  set_propagated_clock [all_clocks]
  read_flat_parasitics $parasitics $instances
  if {$port_reference eq "own"} { check_port_reference }

  set unannotated [unannotated_loaded_drivers]
  if {[llength $unannotated]} {
    error "[llength $unannotated] loaded drivers without parasitics, first: [lindex $unannotated 0]"
  }
  set unclocked {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![llength [get_property $pin clocks]]} { lappend unclocked [get_full_name $pin] }
  }
  if {[llength $unclocked]} {
    error "[llength $unclocked] register clock pins without a clock, first: [lindex $unclocked 0]"
  }
  return $instances
}

# The words "-clock CLOCK -reference_pin PIN" that at_mean_arrival gives in
# sign-off's session of the level alone. There the blocks and SRAMs are
# Liberty models and no registers of the mean, so only the level's own
# registers count here: the mean of their arrivals at each corner, and the
# register nearest it at every corner, first by name on a tie. The arrivals
# come from the procedures of the sign-off installation, so that both
# sessions measure a register alike. own_port_mean keeps the count of
# registers and the means, {clock {count {corner seconds}}}.
proc own_port_reference {clock} {
  global kit_macros
  set macros [expr {[info exists kit_macros] ? $kit_macros : {}}]
  set all [::clock_arrival::latencies $macros]
  if {![dict exists $all $clock]} { error "no register of $clock has a propagated clock arrival" }

  # Registers of the level itself
  set top [sta::top_instance]
  set own [dict filter [dict get $all $clock] script {pin corners} {
    expr {[[$pin instance] parent] eq $top}
  }]
  if {![dict size $own]} { error "no register of the level itself is clocked by $clock" }

  # Mean at each corner
  set times {}
  dict for {pin corners} $own {
    dict for {corner time} $corners { dict lappend times $corner $time }
  }
  set means [dict map {corner values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  dict set ::own_port_mean $clock [list [dict size $own] $means]

  # Nearest register on its rising edge
  set ranked {}
  dict for {pin corners} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock]} continue
    set distance 0
    dict for {corner time} [dict get $rising $clock] {
      set distance [expr {max($distance, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $distance [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} { error "$clock reaches every register of the level inverted" }
  set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  return [list -clock $clock -reference_pin $pin]
}

# Every port delay must count from the register that flow_port_reference
# names for its clock. An SDC that ignores the variable would leave the
# flat mean's register in its place, so the constraints are written out
# and read back.
proc check_port_reference {} {
  set channel [file tempfile written .sdc]
  close $channel
  write_sdc $written
  set channel [open $written]
  set text [read $channel]
  close $channel
  file delete $written

  set count 0
  foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp {\-clock \[get_clocks (?:\{([^\}]+)\}|([^\]\s]+))\]} $line -> braced bare]} continue
    set clock $braced$bare
    if {![regexp {\-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\]\s]+))\]} $line -> braced bare]} {
      error "a port delay of $clock has no reference register: $line"
    }
    set pin $braced$bare
    set expected [get_full_name [lindex [dict get $::flow_port_reference $clock] end]]
    if {$pin ne $expected} {
      error "a port delay of $clock counts from $pin, not from $expected"
    }
    incr count
  }
  if {!$count} { error "no port delay counts from a clock" }
}

proc read_flat_parasitics {parasitics instances} {
  global design_name
  read_spef [dict get $parasitics $design_name]
  foreach entry $instances {
    lassign $entry path block
    read_spef -path $path [dict get $parasitics $block]
  }
}

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------
# Worst setup and hold slack in ps at every signal port other than a clock
# source, as {port direction setup hold}, with "none" where no path is
# constrained. The port's net has the port's name.
proc port_slacks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set rows {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $direction ni {input output}} continue
    set row [list $name $direction]
    # An input that drives nothing is its own endpoint, whose slack counts
    # against a required time of 0
    set unread [expr {$direction eq "input"
      && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]]}]
    # A port held by case analysis reads a slack of 0
    set held [expr {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}}]
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {$unread || $held || ![string is double -strict $slack] || abs($slack) > 1e6} {
        set slack none
      }
      lappend row $slack
    }
    lappend rows $row
  }
  return [lsort -dictionary -index 0 $rows]
}
