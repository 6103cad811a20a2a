# ============================================================================
# measure_clock.tcl  Clock arrival and skew by sink group
# ============================================================================

# Run from the project root, one corner a session:
#   BLOCK=puppi_tile CORNER=SS THREADS=4 openroad -exit -no_splash scripts/measure_clock.tcl
# ODB and SPEF default to the block's 6_final.odb and 6_final.spef. The
# table goes to build/measure/BLOCK_clock_CORNER.txt. Exit status 1 when a
# sink has no propagated clock, 2 when the figures cannot be made.

# Registers on a port path form the port groups. The rest are grouped by
# the first level of their instance name, which is the unit at the top and
# the generate block in the tile. Macro clock pins go by master.
proc module_group {name} {
  if {[regexp {^([^./]+)[./]} $name -> unit]} {
    return "registers $unit"
  }
  return "registers at the block's own level"
}

proc path_registers {paths side} {
  set found {}
  foreach path $paths {
    set pin [get_property $path $side]
    if {[get_property $pin is_port]} continue
    lappend found [get_full_name [get_cells -of_objects $pin]]
  }
  return [lsort -unique $found]
}

proc clock_of {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} { return "" }
  return [get_name $clocks]
}

proc arrival_row {name arrivals} {
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach value $arrivals { set sum [expr {$sum + $value}] }
  set low  [lindex $arrivals 0]
  set high [lindex $arrivals end]
  return [format "%-52s %6d %8.1f %8.1f %8.1f %7.1f" $name [llength $arrivals] \
    $low [expr {$sum / [llength $arrivals]}] $high [expr {$high - $low}]]
}

proc measure {corner report} {
  global design_name

  # Sinks. Each search frees the paths of the one before, so the
  # registers are taken from each before the next.
  set inputs [path_registers [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] endpoint]
  foreach name $inputs { set group($name) "input port registers" }
  set outputs [path_registers [find_timing_paths -to [all_outputs] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] startpoint]
  foreach name $outputs {
    if {![info exists group($name)]} { set group($name) "output port registers" }
  }

  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[info exists group($cell)]} {
      lappend sinks $pin $group($cell)
    } else {
      lappend sinks $pin [module_group $cell]
    }
  }
  foreach gate [get_cells -hierarchical -filter "is_clock_gate == 1"] {
    lappend sinks [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] "clock gate pins"
  }
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend masters [[$inst getMaster] getName] }
  }
  foreach master [lsort -unique $masters] {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "direction == input"] {
      if {[llength [get_property $pin clocks]]} {
        lappend sinks $pin "macro $master clock pins"
      }
    }
  }

  # Arrivals
  set unclocked {}
  set table [dict create]
  set all [dict create]
  foreach {pin name} $sinks {
    set clock [clock_of $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {$clock eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    dict lappend table "$clock $name" $arrival
    dict lappend all $clock $arrival
  }
  if {![dict size $all]} { error "no clock sink has an arrival" }

  set channel [open $report w]
  puts $channel "Clock arrival in ps at $corner, rising edge, late, by clock and sink group"
  puts $channel [format "%-52s %6s %8s %8s %8s %7s" group sinks min mean max spread]
  foreach name [lsort [dict keys $table]] {
    puts $channel [arrival_row $name [dict get $table $name]]
  }
  foreach clock [lsort [dict keys $all]] {
    puts $channel [arrival_row "$clock all sinks" [dict get $all $clock]]
  }
  close $channel
  report_clock_skew -digits 1 >> $report
  report_clock_skew -hold -digits 1 >> $report
  puts [exec cat $report]

  foreach clock [lsort [dict keys $all]] {
    set arrivals [lsort -real [dict get $all $clock]]
    set prefix ${design_name}_${corner}_$clock
    puts [format "FIGURE %s_insertion_min_ps %.1f" $prefix [lindex $arrivals 0]]
    puts [format "FIGURE %s_insertion_max_ps %.1f" $prefix [lindex $arrivals end]]
    puts [format "FIGURE %s_spread_ps %.1f" $prefix [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
  puts [format "FIGURE %s_%s_skew_setup_ps %.1f" $design_name $corner [sta::worst_clock_skew -setup]]
  puts [format "FIGURE %s_%s_skew_hold_ps %.1f" $design_name $corner [sta::worst_clock_skew -hold]]

  set text "$design_name at $corner: [expr {[llength $sinks] / 2}] sinks in [dict size $table] groups"
  if {[llength $unclocked]} {
    puts "FAIL $text, [llength $unclocked] without a propagated clock, first: [lindex $unclocked 0]"
    return 0
  }
  puts "PASS $text, every sink clocked"
  return 1
}

if {[catch {
  source flow/lib/common.tcl
  source scripts/measure_common.tcl
  # The block's own thread count is for flow stages on a machine of their own
  set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  # Read the SDC as sign-off does, with the test pins held and the ports at
  # their budgets
  unset -nocomplain ::flow_test_free ::flow_port_margin

  set corner $::env(CORNER)
  if {$corner ni {SS FF}} { error "CORNER is $corner, want SS or FF" }
  set odb  [expr {[info exists ::env(ODB)]  ? $::env(ODB)  : "$build_dir/6_final.odb"}]
  set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/6_final.spef"}]
  foreach file [list $odb $spef] {
    if {![file exists $file]} { error "no file $file" }
  }

  # The port budgets take their reference register once the wires are
  # known, and the SDC's loads need the parasitics read again
  read_views $corner
  read_db $odb
  read_sdc $sdc_func
  read_spef $spef
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
  read_spef $spef

  set unannotated [unannotated_loaded_drivers]
  if {[llength $unannotated]} {
    error "[llength $unannotated] loaded drivers without parasitics from $spef, first: [lindex $unannotated 0]"
  }

  file mkdir build/measure
  set passed [measure $corner build/measure/${design_name}_clock_$corner.txt]
} message]} {
  puts "ERROR measure_clock could not run: $message"
  exit 2
}
exit [expr {$passed ? 0 : 1}]
