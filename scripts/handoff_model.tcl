# ============================================================================
# handoff_model.tcl  Top's port model with the flat run's derated arcs
# ============================================================================

# Run from the project root, one corner a session:
#   CORNER=SS HANDOFF_DIR=build/handoff sta -no_splash -threads 4 -exit scripts/handoff_model.tcl
# Reads the nominal model that write_timing_model gave in the level's own
# session (work/NAME_TAG_nominal.lib) and writes NAME_TAG.lib (late arcs)
# and NAME_TAG_early.lib (early arcs) beside the level's other views.
# Exit status 2 when the model cannot be written.

# write_timing_model sets the SDC's derates aside and keeps one delay per
# output arc, and the level's session reads the tiles by their own nominal
# views. Every clocked arc is therefore measured again here, on the flat
# design with the derates, and the nominal model's values are replaced. The
# file's layout, pins, capacitances and load tables are kept.

# ----------------------------------------------------------------------------
# Arcs of the flat design
# ----------------------------------------------------------------------------
# As write_timing_model counts them, in ps and against the clock at the
# model's own pin: a check is the data delay from the pin, less the clock
# latency, plus the register's margin (the reverse for hold); an output arc
# is the arrival at the pin after the clock edge. Uncertainty is left to
# the user of the model, as are the port budgets.
#
# The flat design is timed with the SDC's driving cells, whose delay and
# slew into each port's wire are part of what the flat run sees. A user of
# the model sees instead the same cell drive the pin's capacitance as one
# load (handoff_model_drive.tcl), so that delay is taken off the arcs, and
# the model gives the flat run's port slacks at the SDC's drive and load.

# {max|min} -> value of the worst path end on either side, or none
# A path search for one port leaves the other arrivals invalid, so the
# ports' own arrivals are read beforehand (port_arrivals)
# A port that the SDC gives no input delay (the test controls) is timed
# from the edge of the arc's clock, as write_timing_model times it. A port
# bounded by set_max_delay (the resets) keeps its nominal arcs, since a
# check against the clock cannot carry that bound; {} is returned.
proc check_arcs {port clock rf} {
  set found {}
  set name [get_full_name $port]
  set unclocked [expr {$name in $::unclocked_ports}]
  if {$unclocked} {
    set_input_delay 0 -clock [get_clocks $clock] $port
  }
  set ends [path_ends [list -${rf}_from $port -to [get_clocks $clock]]]
  foreach end $ends {
    if {[$end is_path_delay]} {
      set found {}
      break
    }
    set side [$end min_max]
    if {$unclocked} {
      set port_arrival 0.0
    } else {
      set port_arrival [dict get $::port_arrivals $name $side $rf]
      if {$port_arrival eq "none"} { error "$name has no $side $rf arrival" }
    }
    set data [expr {[ps [$end data_arrival_time]] - $port_arrival}]
    set drive [dict get $::drive_delays $name ${side}_$rf]
    set clock_early [dict get $::drive_delays $clock min_rise]
    set clock_late [dict get $::drive_delays $clock max_rise]
    foreach value [list $drive $clock_early $clock_late] {
      if {$value eq "none"} { error "$name or $clock has no $side arrival in the drive table" }
    }
    set value [check_margin $end $data]
    if {$side eq "max"} {
      set value [expr {$value - $drive + $clock_early}]
    } else {
      set value [expr {$value + $drive - $clock_late}]
    }
    if {[dict exists $found $side]} { error "two $side path ends from $name" }
    dict set found $side $value
  }
  if {$unclocked} {
    unset_input_delay -clock [get_clocks $clock] $port
  }
  return $found
}

proc output_arcs {port clock rf} {
  set found {}
  foreach end [path_ends [list -from [get_clocks $clock] -${rf}_to $port]] {
    set side [$end min_max]
    if {[dict exists $found $side]} { error "two $side path ends to [get_full_name $port]" }
    set clock_arrival [dict get $::drive_delays $clock [expr {$side eq "max" ? "max_rise" : "min_rise"}]]
    dict set found $side [expr {[ps [$end data_arrival_time]] - $clock_arrival}]
  }
  return $found
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[catch {
  if {![info exists ::env(FLOW_HOME)]} { error "FLOW_HOME is not set" }
  source scripts/measure_common.tcl
  source flow/lib/model_arcs.tcl
  source flow/lib/platform.tcl
  # HANDOFF_TOP names the top level that the hand-off is made from
  source flow/[expr {[info exists ::env(HANDOFF_TOP)] ? $::env(HANDOFF_TOP) : "puppi_top"}]/setup.tcl

  set corner  $::env(CORNER)
  set handoff $::env(HANDOFF_DIR)
  if {$corner ni {SS TT FF}} { error "CORNER is $corner, want SS, TT or FF" }
  set tag [dict get {SS slow TT typical FF fast} $corner]
  set nominal $handoff/work/${design_name}_${tag}_nominal.lib
  if {![file exists $nominal]} { error "no file $nominal" }

  # The test pins stay free, so that the scan arcs serve shift mode too
  set ::flow_test_free 1
  unset -nocomplain ::flow_port_margin

  # Delay from each port into the model's pin, and the clock's arrival at
  # its pin, as the model's user sees them
  set drive_table $handoff/work/${design_name}_${tag}_drive.txt
  if {![file exists $drive_table]} { error "no file $drive_table" }
  set channel [open $drive_table]
  set drive_lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $drive_lines 0] ne "kind port max_rise max_fall min_rise min_fall"} {
    error "$drive_table: cannot read the header"
  }
  set drive_delays {}
  foreach line [lrange $drive_lines 1 end] {
    set number {(-?[\d.]+|none)}
    if {![regexp "^(input|clock) (\\S+) $number $number $number $number\$" $line -> kind port \
        max_rise max_fall min_rise min_fall]} {
      error "$drive_table: cannot read the line '$line'"
    }
    dict set drive_delays $port [dict create max_rise $max_rise max_fall $max_fall min_rise $min_rise min_fall $min_fall]
  }

  set netlists {}
  set parasitics {}
  foreach name [concat $hard_blocks [list $design_name]] {
    dict set netlists $name $handoff/$name/$name.v
    dict set parasitics $name $handoff/$name/${name}_$tag.spef
  }
  read_flat_design $corner [mode_sdc_files func] $netlists $parasitics
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]

  # Input delays at the ports, ahead of any path search and once the
  # arrivals are found
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set port_arrivals {}
  foreach port [all_inputs] {
    set pin [sta::get_port_pin $port]
    foreach side {max min} {
      foreach rf {rise fall} {
        set arrival [get_property $pin arrival_${side}_$rf]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
          set arrival none
        }
        dict set port_arrivals [get_full_name $port] $side $rf $arrival
      }
    }
  }
  set constrained_ports [port_slacks]
  set unclocked_ports {}
  foreach row $constrained_ports {
    lassign $row port direction setup hold
    if {$direction eq "input" && $setup eq "none" && $hold eq "none"} { lappend unclocked_ports $port }
  }
} message]} {
  puts "ERROR handoff_model could not read the design: $message"
  exit 2
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
if {[catch {
  set channel [open $nominal]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel

  set late_lines {}
  set early_lines {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set indices {}
  set arcs {}
  set counts {check 0 output 0 tree 0 nominal 0}
  set kept_nominal {}
  foreach line $lines {
    set late $line
    set early $line
    if {[regexp {^\s*library \((\S+)\) \{$} $line -> name]} {
      set late  [string map [list $name ${design_name}_$tag] $line]
      set early [string map [list $name ${design_name}_${tag}_early] $line]
    } elseif {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
      set related ""
      set type ""
      set pin_load 0.0
    } elseif {[regexp {^\s*capacitance : (\S+);$} $line -> pin_load]} {
    } elseif {[regexp {^\s*related_pin : "([^"]+)";$} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\S+);$} $line -> type]} {
      if {$type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
        error "$pin has an arc of type $type, which this script does not measure"
      }
      if {$type in {setup_rising hold_rising rising_edge}} {
        set key [list $pin $related]
        if {![dict exists $arcs $key]} {
          set port [get_ports $pin]
          if {$type eq "rising_edge"} {
            dict set arcs $key [dict create rise [output_arcs $port $related rise] fall [output_arcs $port $related fall]]
          } else {
            set rise [check_arcs $port $related rise]
            set fall [check_arcs $port $related fall]
            if {$rise eq "" || $fall eq ""} {
              lappend kept_nominal $pin
              set rise {}
              set fall {}
            }
            dict set arcs $key [dict create rise $rise fall $fall]
          }
        }
      }
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\((\S+)\) \{$} \
        $line -> table]} {
      set indices {}
    } elseif {[regexp {^\s*index_1\("([^"]+)"\);$} $line -> text]} {
      set indices [number_list $text]
    } elseif {[regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head text tail]} {
      set values [number_list $text]
      set rf [expr {[string match rise* $table] || $table eq "cell_rise" ? "rise" : "fall"}]
      if {$table in {rise_constraint fall_constraint}} {
        # Checks: one value serves both files
        set side [expr {$type eq "setup_rising" ? "max" : "min"}]
        set measured [dict get $arcs [list $pin $related] $rf]
        if {$measured eq "" && $pin in $kept_nominal} {
          dict incr counts nominal
        } elseif {![dict exists $measured $side]} {
          error "$pin $type $rf to $related: the flat design has no such path"
        } else {
          set value [format %.5f [dict get $measured $side]]
          set late  "$head$value$tail"
          set early $late
          dict incr counts check
        }
      } elseif {$table in {cell_rise cell_fall} && $type eq "rising_edge"} {
        # Output arcs: the table moved so that it gives the measured arrival
        # at the SDC's load, for the latest path in one file and the earliest
        # in the other. The table counts the pin's own load (its capacitance
        # here, the net inside the level) in its index, as a delay calculator
        # does.
        set measured [dict get $arcs [list $pin $related] $rf]
        foreach side {max min} {
          if {![dict exists $measured $side]} {
            error "$pin $rf from $related: the flat design has no $side path"
          }
        }
        if {[llength $indices] != [llength $values]} { error "$pin $table: index and values differ in length" }
        set port [get_ports $pin]
        set load [expr {$pin_load + ([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
        set at_load [table_value $indices $values $load]
        foreach side {max min} name {late early} {
          set shift [expr {[dict get $measured $side] - $at_load}]
          set $name "$head[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]$tail"
        }
        dict incr counts output
      } elseif {$table in {cell_rise cell_fall}} {
        # Clock insertion, whose cells and wires all take the kit's derates
        if {[llength $values] != 1} { error "$pin $type: want one value" }
        set factor [expr {$type eq "max_clock_tree_path" ? 1.05 : 0.95}]
        set late  "$head[format %.5f [expr {$values * $factor}]]$tail"
        set early $late
        dict incr counts tree
      }
    } elseif {[regexp {^/\* Written by} $line]} {
      set late  "/* Written by scripts/handoff_model.tcl from [file tail $nominal] and the flat design at $corner, late arcs */"
      set early "/* Written by scripts/handoff_model.tcl from [file tail $nominal] and the flat design at $corner, early arcs */"
    }
    lappend late_lines $late
    lappend early_lines $early
  }
  if {[dict get $counts check] == 0 || [dict get $counts output] == 0} {
    error "$nominal holds [dict get $counts check] check and [dict get $counts output] output tables"
  }

  # Every constrained port of the flat design has its arc
  set modelled {}
  dict for {key value} $arcs { lappend modelled [lindex $key 0] }
  foreach row $constrained_ports {
    lassign $row port direction setup hold
    if {($setup ne "none" || $hold ne "none") && $port ni $modelled} {
      error "port $port is constrained in the flat design and has no arc in $nominal"
    }
  }

  foreach {name body} [list ${design_name}_$tag $late_lines ${design_name}_${tag}_early $early_lines] {
    set file $handoff/$design_name/$name.lib
    set channel [open $file.part w]
    puts $channel [join $body \n]
    close $channel
    file rename -force $file.part $file
  }
} message]} {
  puts "ERROR handoff_model could not write the model: $message"
  exit 2
}

puts [format "FIGURE handoff_model_%s_check_tables %d" $corner [dict get $counts check]]
puts [format "FIGURE handoff_model_%s_output_tables %d" $corner [dict get $counts output]]
puts [format "FIGURE handoff_model_%s_nominal_tables %d" $corner [dict get $counts nominal]]
if {[llength $kept_nominal]} {
  puts "NOTE nominal arcs kept on [join [lsort -unique $kept_nominal] {, }], whose paths are bounded by set_max_delay"
}
puts "PASS model of $design_name at $corner: [dict size $arcs] arcs measured on the flat design,\
  $handoff/$design_name/${design_name}_$tag.lib and ${design_name}_${tag}_early.lib"
