# ============================================================================
# eco_swap.tcl  Flavour swaps after the final route, and the ECO helpers
# ============================================================================

# A block's eco.tcl sets eco_corners, eco_hold_target_ps, eco_swap_limit_ps
# and eco_swap_target_ps, then sources this file. Run as the swap session
# (ECO_SWAP set), it gives the driver of every net with a pin over
# eco_swap_limit_ps at any of eco_corners a faster flavour of the same cell,
# until the net is under eco_swap_target_ps, as far as hold through it
# allows, and lists the swaps for the finish session.

proc worst_path {side corner args} {
  lindex [find_timing_paths -path_delay $side -corner $corner {*}$args] 0
}

proc path_slack {side corner args} {
  set path [worst_path $side $corner {*}$args]
  if {$path eq ""} {
    return 1e6
  }
  get_property $path slack
}

proc worst_hold {args} {
  global eco_corners
  set worst 1e6
  foreach corner $eco_corners {
    set worst [expr {min($worst, [path_slack min $corner {*}$args])}]
  }
  return $worst
}

proc cell_output {cell} {
  get_pins -of_objects [get_cells $cell] -filter "direction == output"
}

# Pins over the session's max transition at each corner, as name, net and
# driving cell, for nets with one driver. Each corner's list is written to
# STEM_CORNER.txt.
proc slew_violators {corners stem} {
  set lines {}
  foreach corner $corners {
    report_check_types -max_slew -violators -corner $corner > ${stem}_$corner.txt
    set channel [open ${stem}_$corner.txt]
    lappend lines {*}[split [read $channel] \n]
    close $channel
  }
  set result {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      # A port's net carries the port's name
      set net [get_nets $name]
    } else {
      set net [get_nets -of_objects $pin]
    }
    set driver {}
    foreach object [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[sta::object_type $object] eq "Pin"} {
        lappend driver $object
      }
    }
    if {[llength $driver] != 1} continue
    lappend result [list $name [get_full_name $net] [get_full_name [$driver instance]]]
  }
  return $result
}

# Tries a driver's candidate cells in order, keeping the last one that
# leaves hold through it at the target or at its present slack, whichever is
# lower, and stopping once the net is under the slew target. Returns the
# output pin, the master before and after, and the net's slew before and
# after.
proc resize_for_slew {cell candidates target} {
  global eco_hold_target_ps
  set output [cell_output $cell]
  set net [get_nets -of_objects $output]
  set before [net_slew $net]
  set hold_floor [expr {min($eco_hold_target_ps, [worst_hold -through $output])}]
  set master [get_property [get_cells $cell] ref_name]
  set chosen $master
  foreach candidate $candidates {
    replace_cell [get_cells $cell] $candidate
    if {[worst_hold -through $output] < $hold_floor} break
    set chosen $candidate
    if {[net_slew $net] <= $target} break
  }
  replace_cell [get_cells $cell] $chosen
  list [get_full_name $output] $master $chosen $before [net_slew $net]
}

# The same cell in each faster flavour, fastest last
proc faster_flavours {master} {
  global dont_use_place
  if {![regexp {^(.+)_ASAP7_75t_([A-Z]+)$} $master -> base flavour]} {
    return {}
  }
  array set faster {R {L SL} L {SL} SL {}}
  if {![info exists faster($flavour)]} {
    return {}
  }
  set names {}
  foreach candidate $faster($flavour) {
    set name ${base}_ASAP7_75t_$candidate
    if {[get_lib_cells -quiet */$name] eq ""} continue
    set usable 1
    foreach pattern $dont_use_place {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable} {
      lappend names $name
    }
  }
  return $names
}

# The slowest edge on any cell pin of a net
proc net_slew {net} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[sta::object_type $pin] ne "Pin"} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# ============================================================================
# Swap session, after the final route
# ============================================================================
# Reads the finish stage's database, written ahead of extraction, with the
# finish stage's parasitics at SS and FF. The swaps are written into that
# database, netlist and DEF, and listed for the finish session.
if {[info exists ::env(ECO_SWAP)]} {
  source [file join [file dirname [info script]] common.tcl]
  suppress_message STA 1010
  read_views $eco_corners
  read_db $build_dir/6_final.odb.part
  foreach corner $eco_corners {
    read_spef -corner $corner $build_dir/6_final.spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]

  set_max_transition $eco_swap_limit_ps [current_design]
  set drivers {}
  foreach violator [slew_violators $eco_corners $report_dir/6_final_slew] {
    set cell [lindex $violator 2]
    if {$cell ni $drivers} {
      lappend drivers $cell
    }
  }

  set swaps {}
  set report {}
  foreach cell $drivers {
    set candidates [faster_flavours [get_property [get_cells $cell] ref_name]]
    lassign [resize_for_slew $cell $candidates $eco_swap_target_ps] output master chosen before after
    if {$chosen ne $master} {
      lappend swaps [list $cell $chosen]
    }
    lappend report [format "swap   %-60s %8.1f %8.1f  %s to %s" $output $before $after $master $chosen]
  }

  set channel [open $report_dir/6_final_swap.txt w]
  puts $channel [format "%-6s %-60s %8s %8s" check driver before after]
  puts $channel [join $report \n]
  close $channel
  puts [exec cat $report_dir/6_final_swap.txt]
  set channel [open $build_dir/6_final_swaps.txt w]
  puts $channel [join $swaps \n]
  close $channel
  if {[llength $swaps]} {
    write_db $build_dir/6_final.odb.part
    write_verilog $build_dir/6_final.v
    write_def $build_dir/6_final.def
  }
  puts "eco swap: [llength $swaps] of [llength $drivers] drivers given a faster flavour"
  exit
}
