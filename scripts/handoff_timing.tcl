# ============================================================================
# handoff_timing.tcl  Worst paths by group, per level or flat
# ============================================================================

# Run from the project root, one mode and corner a session. A level is
# timed from its database, its blocks by their Liberty views:
#   LEVEL=puppi_top MODE=func CORNER=SS HANDOFF_DIR=build/handoff THREADS=4
#     openroad -exit -no_splash scripts/handoff_timing.tcl
# LEVEL=flat times the top and its tiles flat from the hand-off netlists
# and SPEF in sta, with -threads on its command line. Exit status 1 on a
# negative slack, 2 when the report cannot be made.

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------
# Each group is a label and the options that select its paths. The blocks'
# pins are hierarchical in the flat design and model pins at the level. The
# SRAMs' views have no register, so their paths get groups of their own.
proc path_groups {blocks memories} {
  set groups [list \
    "all paths"            {} \
    "ports in"             [list -from [all_inputs -no_clocks]] \
    "ports out"            [list -to [all_outputs]] \
    "register to register" [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]]
  foreach {label cells} [list tiles $blocks SRAMs $memories] {
    if {![llength $cells]} continue
    set cells [get_cells $cells]
    lappend groups "into the $label" \
      [list -through [get_pins -of_objects $cells -filter "direction == input"]]
    lappend groups "out of the $label" \
      [list -through [get_pins -of_objects $cells -filter "direction == output"]]
  }
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  foreach from $clocks {
    foreach to $clocks {
      if {$from eq $to} continue
      lappend groups "crossing $from to $to" [list -from [get_clocks $from] -to [get_clocks $to]]
    }
  }
  return $groups
}

# Worst paths of one group to the report, and its slack, or "none"
proc report_group {report label options delay} {
  sta::redirect_string_begin
  report_checks {*}$options -path_delay $delay -group_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1
  set text [sta::redirect_string_end]
  set side [expr {$delay eq "max" ? "setup" : "hold"}]
  set channel [open $report a]
  puts $channel "\n[string repeat = 78]\n$label, $side\n[string repeat = 78]"
  puts -nonewline $channel $text
  close $channel
  if {[regexp {No paths found} $text]} {
    return none
  }
  # One path for each clock's path group, and the group's figure is the worst
  set slacks [regexp -all -inline {(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)} $text]
  if {![llength $slacks]} {
    error "no slack in the report of $label, $side"
  }
  return [tcl::mathfunc::min {*}[lmap {match slack} $slacks {set slack}]]
}

# Slack at every port, rising and falling, and the register that the port
# budgets count from, for the check of the top's model (ps)
proc write_port_slacks {file} {
  set channel [open $file w]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    # The flat run names its reference itself, and the SDC's mean is then
    # never taken
    set references {}
    if {[info exists ::flow_port_reference] && [dict exists $::flow_port_reference $clock]} {
      lappend references [get_full_name [lindex [dict get $::flow_port_reference $clock] end]]
    }
    foreach key [array names ::clock_arrival::chosen $clock,*] {
      lappend references [lindex [split $key ,] 1]
    }
    if {[llength [lsort -unique $references]] != 1} {
      error "clock $clock has [llength [lsort -unique $references]] reference registers, want one"
    }
    set pin [get_pins [lindex $references 0]]
    puts $channel [format "reference %s %s early %.2f late %.2f" $clock [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  puts $channel [format "%-24s %-6s %10s %10s %10s %10s" port dir setup_rise setup_fall hold_rise hold_fall]
  foreach row [port_edge_slacks] {
    set values [lmap value [lrange $row 2 end] {
      if {$value eq "none"} { string cat none } else { format %.2f $value }
    }]
    puts $channel [format "%-24s %-6s %10s %10s %10s %10s" {*}[lrange $row 0 1] {*}$values]
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[catch {
  set level $::env(LEVEL)
  if {$level eq "flat"} {
    if {![info exists ::env(FLOW_HOME)]} { error "FLOW_HOME is not set" }
    source scripts/measure_common.tcl
    source scripts/model_ports.tcl
    source flow/lib/platform.tcl
    source flow/[expr {[info exists ::env(HANDOFF_TOP)] ? $::env(HANDOFF_TOP) : "puppi_top"}]/setup.tcl
  } else {
    # HANDOFF_TOP names the top level that the hand-off is made from
    set ::env(BLOCK) $level
    if {$level eq "puppi_top" && [info exists ::env(HANDOFF_TOP)]} {
      set ::env(BLOCK) $::env(HANDOFF_TOP)
    }
    source flow/lib/common.tcl
    source scripts/measure_common.tcl
    source scripts/model_ports.tcl
    # Sign-off's reading of the SDC: test pins held, ports at their budgets
    unset -nocomplain ::flow_test_free ::flow_port_margin
    set_thread_count $::env(THREADS)
  }

  # Set after the settings, which use the same names in their loops
  set mode    $::env(MODE)
  set corner  $::env(CORNER)
  set handoff $::env(HANDOFF_DIR)
  if {$mode ni {func shift}} { error "MODE is $mode, want func or shift" }
  if {$corner ni {SS FF}} { error "CORNER is $corner, want SS or FF" }
  set tag [dict get {SS slow FF fast} $corner]
  set sdc [mode_sdc_files $mode]

  if {$level eq "flat"} {
    set netlists {}
    set parasitics {}
    foreach name [concat $hard_blocks [list $design_name]] {
      dict set netlists $name $handoff/$name/$name.v
      dict set parasitics $name $handoff/$name/${name}_$tag.spef
    }
    set instances [read_flat_design $corner $sdc $netlists $parasitics own]
    set blocks [lmap entry $instances {lindex $entry 0}]
    set source "netlists and $tag SPEF of every level in $handoff"
  } else {
    set spef $handoff/$level/${level}_$tag.spef
    foreach file [list $build_dir/6_final.odb $spef] {
      if {![file exists $file]} { error "no file $file" }
    }
    read_views $corner
    read_db $build_dir/6_final.odb

    # The port budgets take their reference register once the wires are
    # known, and the SDC's loads need the parasitics read again
    foreach file $sdc { read_sdc $file }
    read_spef $spef
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    foreach file $sdc { read_sdc $file }
    set_propagated_clock [all_clocks]
    read_spef $spef

    set unannotated [unannotated_loaded_drivers]
    if {[llength $unannotated]} {
      error "[llength $unannotated] loaded drivers without parasitics, first: [lindex $unannotated 0]"
    }
    set blocks {}
    if {[info exists hard_blocks]} {
      foreach name $hard_blocks {
        foreach cell [get_cells -filter "ref_name == $name" *] {
          lappend blocks [get_full_name $cell]
        }
      }
    }
    set source "6_final.odb of $level, $tag SPEF from $handoff"
    if {[llength $blocks]} {
      append source ", [join $hard_blocks {, }] by its Liberty views"
    }
  }

  # Kit SRAMs, where the level has them
  set memories {}
  if {[info exists kit_macros]} {
    foreach name $kit_macros {
      foreach cell [get_cells -quiet -filter "ref_name == $name" *] {
        lappend memories [get_full_name $cell]
      }
    }
  }
} message]} {
  puts "ERROR handoff_timing could not run: $message"
  exit 2
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
if {[catch {
  file mkdir $handoff/timing
  set name ${level}_${mode}_$corner
  set report $handoff/timing/$name.txt
  set channel [open $report w]
  puts $channel "Timing of $level in mode $mode at $corner"
  puts $channel "Read: $source, constraints $sdc"
  close $channel

  set rows {}
  set slacks {}
  set failed 0
  foreach {label options} [path_groups $blocks $memories] {
    set setup [report_group $report $label $options max]
    set hold  [report_group $report $label $options min]
    lappend rows [format "%-28s %10s %10s" $label $setup $hold]
    dict set slacks $label [list $setup $hold]
    foreach slack [list $setup $hold] {
      if {$slack ne "none" && $slack < 0} { set failed 1 }
    }
  }
  # Every level has constrained ports and registers, in both modes
  foreach label {"ports in" "ports out" "register to register"} {
    if {"none" in [dict get $slacks $label]} {
      error "the group $label has no constrained setup or hold path"
    }
  }

  # Summary ahead of the paths
  set channel [open $report]
  set paths [read $channel]
  close $channel
  set lines [split $paths \n]
  set channel [open $report w]
  puts $channel [join [lrange $lines 0 1] \n]
  puts $channel "\nWorst slack by group in ps (none: no constrained path)"
  puts $channel [format "%-28s %10s %10s" group setup hold]
  puts $channel [join $rows \n]
  puts -nonewline $channel [join [lrange $lines 2 end] \n]
  close $channel

  if {$level in {flat puppi_top}} {
    write_port_slacks $handoff/timing/${name}_ports.txt
  }
} message]} {
  puts "ERROR handoff_timing could not report: $message"
  exit 2
}

puts [format "%-28s %10s %10s" group setup hold]
puts [join $rows \n]
set text "$level $mode at $corner: [llength $rows] groups, report $report"
if {$failed} {
  puts "FAIL $text, a slack is negative"
  exit 1
}
puts "PASS $text"
