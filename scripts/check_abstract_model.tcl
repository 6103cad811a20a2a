# ============================================================================
# check_abstract_model.tcl  Top's Liberty model against flat port slacks
# ============================================================================

# Run from the project root, one corner a session:
#   CORNER=SS HANDOFF_DIR=build/handoff sta -no_splash -threads 4 -exit scripts/check_abstract_model.tcl
# MODEL, EARLY and PORTS name other files than the hand-off's late and
# early models of the corner and the flat run's port table in mode func. Exit status 1 when a port
# differs by more than the tolerance, 2 when the check cannot run.

set tolerance_ps 5.0

# Port groups of the top, by name and direction
set port_groups {
  "regionizer in"  input  {rgn_*}
  "regionizer out" output {rgn_*}
  "jet stage in"   input  {jet_*}
  "jet stage out"  output {jet_*}
  "APB in"         input  {apb_*}
  "APB out"        output {apb_*}
  "scan in"        input  {scan_in*}
  "scan out"       output {scan_out*}
  "resets"         input  {rst_n presetn}
  "test controls"  input  {test_*}
}

# Groups left out of the comparison, with the reason. The resets' bound
# ignores the clock latency that the model's checks hold, and mode func
# holds the test controls by case analysis.
set unmatched_groups {
  "resets"        "set_max_delay -ignore_clock_latency"
  "test controls" "case analysis"
}

proc group_of {port direction} {
  foreach {label group_direction patterns} $::port_groups {
    if {$direction ne $group_direction} continue
    foreach pattern $patterns {
      if {[string match $pattern $port]} { return $label }
    }
  }
  error "port $port ($direction) is in no group"
}

# ----------------------------------------------------------------------------
# Flat run's table
# ----------------------------------------------------------------------------
proc read_port_table {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set references {}
  set slacks {}
  set header 0
  foreach line $lines {
    if {[regexp {^reference (\S+) (\S+) early (-?[\d.]+) late (-?[\d.]+)$} $line -> clock pin early late]} {
      dict set references $clock [list $pin $early $late]
    } elseif {[regexp {^port\s+dir\s+setup_rise\s+setup_fall\s+hold_rise\s+hold_fall$} $line]} {
      set header 1
    } elseif {$header && [regexp {^(\S+)\s+(input|output)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> port direction \
        setup_rise setup_fall hold_rise hold_fall]} {
      set values [list $setup_rise $setup_fall $hold_rise $hold_fall]
      foreach value $values {
        if {$value ne "none" && ![string is double -strict $value]} {
          error "$file: cannot read the line '$line'"
        }
      }
      dict set slacks $port [list $direction {*}$values]
    } else {
      error "$file: cannot read the line '$line'"
    }
  }
  if {!$header || ![dict size $slacks]} { error "$file holds no port table" }
  return [list $references $slacks]
}

# ----------------------------------------------------------------------------
# Budgets from the SDC
# ----------------------------------------------------------------------------
# The SDC counts its budgets from a register near the mean clock arrival,
# which the model hides. at_mean_arrival takes the model's own clk pin for
# that register, so each port delay is given instead against the clock at
# the model's pin, moved by the flat run's reference register's arrival:
# late for -max and early for -min, as a reference pin counts in OpenSTA.
proc offset_delay {command arguments} {
  global references
  set options {}
  set values {}
  set clock ""
  set side ""
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -clock          { set clock [lindex $arguments [incr i]]; lappend options -clock $clock }
      -reference_pin  { incr i }
      -max - -min     { set side $word; lappend options $word }
      default {
        if {[string index $word 0] eq "-"} {
          lappend options $word
        } else {
          lappend values $word
        }
      }
    }
  }
  if {[llength $values] != 2} { error "$command $arguments: want one delay and one object list" }
  lassign $values delay objects
  if {$clock eq ""} { error "$command without -clock" }
  if {$side eq ""} { error "$command without -max or -min, which this check cannot move" }
  if {![dict exists $references $clock]} { error "no reference register of clock $clock in the flat run" }
  lassign [dict get $references $clock] pin early late
  set arrival [expr {$side eq "-max" ? $late : $early}]
  if {$command eq "set_input_delay"} {
    set delay [expr {$delay + $arrival}]
  } else {
    set delay [expr {$delay - $arrival}]
  }
  sdc_$command {*}$options $delay $objects
}

# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------
if {[catch {
  if {![info exists ::env(FLOW_HOME)]} { error "FLOW_HOME is not set" }
  source scripts/measure_common.tcl
  source scripts/model_ports.tcl
  source flow/lib/platform.tcl
  source flow/puppi_top/setup.tcl

  set corner  $::env(CORNER)
  set handoff $::env(HANDOFF_DIR)
  if {$corner ni {SS FF}} { error "CORNER is $corner, want SS or FF" }
  set tag     [dict get {SS slow FF fast} $corner]
  set model   [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "$handoff/$design_name/${design_name}_$tag.lib"}]
  set early   [expr {[info exists ::env(EARLY)] ? $::env(EARLY) : "$handoff/$design_name/${design_name}_${tag}_early.lib"}]
  set ports   [expr {[info exists ::env(PORTS)] ? $::env(PORTS) : "$handoff/timing/flat_func_${corner}_ports.txt"}]
  set netlist $handoff/$design_name/$design_name.v
  foreach file [list $model $early $ports $netlist $sdc_func] {
    if {![file exists $file]} { error "no file $file" }
  }
  lassign [read_port_table $ports] references flat

  set wrapper $handoff/check/${design_name}_wrapper.v
  write_model_wrapper $netlist $wrapper

  # Kit cells for the SDC's driving cell and macro derates, then the model
  suppress_msg 1212
  foreach file [liberty_files $corner $vt_list] { read_liberty $file }
  foreach name $kit_macros { read_liberty [macro_liberty $name] }
  read_liberty -max $model
  read_liberty -min $early
  read_verilog $wrapper
  link_design ${design_name}_wrapper
  if {[get_property [get_cells u_model] liberty_cell] eq "NULL"} {
    error "u_model is not linked to the model"
  }

  # Sign-off's reading of the SDC, with the port delays moved
  unset -nocomplain ::flow_test_free ::flow_port_margin
  rename set_input_delay sdc_set_input_delay
  rename set_output_delay sdc_set_output_delay
  proc set_input_delay {args} { offset_delay set_input_delay $args }
  proc set_output_delay {args} { offset_delay set_output_delay $args }
  set ::clock_tree_built 1
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]

  # The model's arcs hold the engine's own derates
  set_timing_derate -early 1.0 -cell_delay [get_cells u_model]
  set_timing_derate -late 1.0 -cell_delay [get_cells u_model]
} message]} {
  puts "ERROR check_abstract_model could not run: $message"
  exit 2
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
if {[catch {
  set report $handoff/check/model_$corner.txt
  set channel [open $report w]
  puts $channel "Port slacks of $design_name at $corner in mode func: flat run against the model"
  puts $channel "Flat: $ports"
  puts $channel "Model: $model and $early in $wrapper"
  dict for {clock reference} $references {
    lassign $reference pin early late
    puts $channel [format "Budgets of %s count from %s (early %.1f ps, late %.1f ps)" $clock $pin $early $late]
  }
  # Each port is compared rising and falling, so that an arc of either
  # edge is seen, and not only the worse one
  set sides {setup_rise setup_fall hold_rise hold_fall}
  set row_format "%-24s %-6s[string repeat { %9s %9s %7s} 4]"
  puts $channel "\nSlacks in ps of a rising and a falling port, flat run, model and difference"
  puts $channel [format $row_format port dir {*}[concat {*}[lmap side $sides {list flat_$side model - }]]]

  set compared {setup 0 hold 0}
  set missing {}
  set model_only {}
  set outside {}
  set worst_difference 0.0
  set groups {}
  foreach row [port_edge_slacks] {
    set port [lindex $row 0]
    set direction [lindex $row 1]
    if {![dict exists $flat $port]} { error "port $port is not in the flat run's table" }
    set flat_row [dict get $flat $port]
    set flat_direction [lindex $flat_row 0]
    if {$flat_direction ne $direction} { error "port $port is $direction here and $flat_direction in the flat run" }
    set group [group_of $port $direction]
    set cells [list $port $direction]
    set unmatched [dict exists $unmatched_groups $group]
    foreach side $sides flat_value [lrange $flat_row 1 end] model_value [lrange $row 2 end] {
      set kind [lindex [split $side _] 0]
      if {$model_value ne "none"} { set model_value [format %.1f $model_value] }
      if {$unmatched} {
        lappend cells $flat_value $model_value -
        continue
      }
      if {$flat_value eq "none" && $model_value eq "none"} {
        lappend cells - - -
        continue
      }
      if {$model_value eq "none"} {
        lappend missing "$port $side"
        lappend cells $flat_value - -
        continue
      }
      if {$flat_value eq "none"} {
        lappend model_only "$port $side"
        lappend cells - $model_value -
        continue
      }
      set difference [expr {$model_value - $flat_value}]
      dict incr compared $kind
      if {abs($difference) > $tolerance_ps} { lappend outside [list $port $side $difference] }
      set worst_difference [expr {max($worst_difference, abs($difference))}]
      lappend cells [format %.1f $flat_value] $model_value [format %+.1f $difference]

      # Worst slack of the group on either side, and its largest difference
      foreach {key value} [list flat_$kind $flat_value model_$kind $model_value] {
        if {![dict exists $groups $group $key] || $value < [dict get $groups $group $key]} {
          dict set groups $group $key $value
        }
      }
      if {![dict exists $groups $group difference] || abs($difference) > abs([dict get $groups $group difference])} {
        dict set groups $group difference $difference
      }
    }
    puts $channel [format $row_format {*}$cells]
  }
  close $channel
} message]} {
  puts "ERROR check_abstract_model could not compare: $message"
  exit 2
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts [format "%-16s %9s %9s %9s %9s %8s" group flat_su model_su flat_ho model_ho max_diff]
foreach {label direction patterns} $port_groups {
  if {[dict exists $unmatched_groups $label]} {
    puts [format "%-16s not compared (%s)" $label [dict get $unmatched_groups $label]]
    continue
  }
  if {![dict exists $groups $label]} {
    puts [format "%-16s %s" $label "no port compared"]
    continue
  }
  set cells [list $label]
  foreach key {flat_setup model_setup flat_hold model_hold} {
    if {[dict exists $groups $label $key]} {
      lappend cells [format %.1f [dict get $groups $label $key]]
    } else {
      lappend cells -
    }
  }
  lappend cells [format %+.1f [dict get $groups $label difference]]
  puts [format "%-16s %9s %9s %9s %9s %8s" {*}$cells]
}

set prefix check_model_$corner
puts [format "FIGURE %s_setup_slacks %d" $prefix [dict get $compared setup]]
puts [format "FIGURE %s_hold_slacks %d" $prefix [dict get $compared hold]]
puts [format "FIGURE %s_worst_difference_ps %.1f" $prefix $worst_difference]
if {[llength $model_only]} {
  puts "NOTE [llength $model_only] port checks constrained by the model only, first: [lindex $model_only 0]"
}
set text "model of $design_name at $corner: [dict get $compared setup] setup and\
  [dict get $compared hold] hold port slacks (rising and falling), worst difference [format %.1f $worst_difference] ps, report $report"
if {[dict get $compared setup] == 0 || [dict get $compared hold] == 0} {
  puts "FAIL $text: a side has no port to compare"
  exit 1
}
if {[llength $missing]} {
  puts "FAIL $text: [llength $missing] port checks of the flat run missing in the model, first: [lindex $missing 0]"
  exit 1
}
if {[llength $outside]} {
  set largest {}
  foreach entry [lrange [lsort -real -decreasing -index 3 [lmap entry $outside {
      concat $entry [expr {abs([lindex $entry 2])}]}]] 0 4] {
    lassign $entry port side difference
    lappend largest [format "%s %s %+.1f" $port $side $difference]
  }
  puts "FAIL $text: [llength $outside] over $tolerance_ps ps, largest: [join $largest {; }]"
  exit 1
}
puts "PASS $text"
