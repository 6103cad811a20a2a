# ============================================================================
# eco.tcl  Top timing repair on the routed database
# ============================================================================

# The finish stage sources this file in its session at SS. The edits are
# chosen in a second session of this file, with SS and FF loaded and the
# routed parasitics, and the finish session applies them and routes every
# signal net again.

set eco_setup_target_ps 3
set eco_slew_target_ps  260
set eco_split_cell      BUFx8_ASAP7_75t_L
set eco_hold_target_ps  10
set eco_corners         {SS FF}
set eco_delay_cells     {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# After the final route, a third session gives the driver of every net with
# a pin over eco_swap_limit_ps at SS or FF a faster flavour of the same
# cell, until the net is under eco_swap_target_ps, as far as hold through it
# allows. The flavours share footprint and pins, so no wire moves.
set eco_swap_limit_ps   290
set eco_swap_target_ps  280
set eco_swap_session    1

proc remove_buffer {name} {
  # remove_buffers with an empty or unmatched list strips every buffer
  if {[llength [get_cells -quiet $name]] != 1} {
    error "eco: no single cell $name to remove"
  }
  remove_buffers [get_cells $name]
}

# ============================================================================
# Edit plan, in a session of its own
# ============================================================================
# The swap session, and the helpers that it shares with the edit plan
source [file join [file dirname [info script]] .. lib eco_swap.tcl]

# Delay of a cell on a path, from the arrivals at its pins
proc cell_delay {path cell} {
  set arrivals {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_full_name [$pin instance]] eq $cell} {
      lappend arrivals [get_property $point arrival]
    }
  }
  expr {[lindex $arrivals end] - [lindex $arrivals 0]}
}

# The cell that insert_buffer put ahead of a pin
proc delay_cell_at {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  get_cells [get_full_name [$driver instance]]
}

# Larger cells of a cell's family and flavour, smallest first
# Larger sizes of the cell's own flavour first, then the same and larger
# sizes of each faster flavour. Run 34 left a 318.9 ps slew on the net of an
# AO21x2_R, the largest AO21, which its LVT twin drives faster.
proc larger_cells {master} {
  global dont_use_place
  if {![regexp {^(.+)x(p?[0-9]+f?)_ASAP7_75t_([A-Z]+)$} $master -> family - flavour]} {
    return {}
  }
  set own [get_property [lindex [get_lib_cells */$master] 0] area]
  array set faster {R {R L SL} L {L SL} SL {SL}}
  set names {}
  foreach candidate $faster($flavour) {
    set sizes {}
    foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$candidate] {
      set name [get_name $cell]
      if {![regexp "^${family}x(p?\[0-9\]+f?)_ASAP7_75t_$candidate\$" $name]} continue
      set usable 1
      foreach pattern $dont_use_place {
        if {[string match $pattern $name]} {
          set usable 0
        }
      }
      set area [get_property $cell area]
      if {$usable && ($area > $own || ($candidate ne $flavour && $area == $own))} {
        lappend sizes [list $name $area]
      }
    }
    foreach size [lsort -real -index 1 [lsort -unique -index 0 $sizes]] {
      lappend names [lindex $size 0]
    }
  }
  return $names
}

# Nets from the clock ports through buffers, inverters, delay cells and
# clock gates, down to the registers' and macros' clock pins
proc clock_network_nets {} {
  set block [ord::get_db_block]
  set front {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: clock [get_name $clock] has no port net"
      }
      lappend front [$bterm getNet]
    }
  }
  array set seen {}
  while {[llength $front]} {
    set front [lassign $front net]
    if {[info exists seen([$net getName])]} continue
    set seen([$net getName]) 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }
  array names seen
}

if {[info exists ::env(ECO_PLAN)]} {
  source [file join [file dirname [info script]] .. lib common.tcl]
  suppress_message STA 1010
  read_views $eco_corners
  read_db $build_dir/6_route.odb
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/6_eco_plan.spef
  foreach corner $eco_corners {
    read_spef -corner $corner $build_dir/6_eco_plan.spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]

  set edits {}
  set report {}

  # --------------------------------------------------------------------------
  # Setup: delay cells off input paths that hold repair lengthened
  # --------------------------------------------------------------------------
  # Each delay cell on a failing path is made smaller, or taken out, as far
  # as hold through it allows, the slowest first
  # Paths are found again after each edit, which frees the earlier ones
  set setup_ends {}
  foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $eco_setup_target_ps] {
    lappend setup_ends [get_full_name [get_property $path endpoint]]
  }
  foreach endpoint $setup_ends {
    set path [worst_path max SS -to $endpoint]
    set before [get_property $path slack]
    set candidates {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      set cell [get_full_name [$pin instance]]
      set master [get_property [get_cells $cell] ref_name]
      if {$master in $eco_delay_cells} {
        lappend candidates [list $cell [cell_delay $path $cell]]
      }
    }
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
      lassign $candidate cell -
      if {[path_slack max SS -to $endpoint] >= $eco_setup_target_ps} break
      set master [get_property [get_cells $cell] ref_name]
      set smaller [lrange $eco_delay_cells 0 [expr {[lsearch $eco_delay_cells $master] - 1}]]

      # The smallest cell that meets setup, or else the smallest that hold allows
      set chosen $master
      foreach size [lreverse $smaller] {
        replace_cell [get_cells $cell] $size
        if {[worst_hold -through [cell_output $cell]] < $eco_hold_target_ps} break
        set chosen $size
        if {[path_slack max SS -to $endpoint] >= $eco_setup_target_ps} break
      }
      replace_cell [get_cells $cell] $chosen
      if {$chosen ne $master} {
        lappend edits [list replace_cell $cell $chosen]
        puts "eco plan: $cell $master to $chosen"
      }

      # Out altogether, where the hold through it covers its delay
      if {[path_slack max SS -to $endpoint] < $eco_setup_target_ps} {
        set removable 1
        foreach corner $eco_corners {
          set hold_path [worst_path min $corner -through [cell_output $cell]]
          if {$hold_path eq ""} continue
          if {[get_property $hold_path slack] - [cell_delay $hold_path $cell] < $eco_hold_target_ps} {
            set removable 0
          }
        }
        if {$removable} {
          remove_buffer $cell
          lappend edits [list remove_buffer $cell]
          puts "eco plan: $cell removed"
        }
      }
    }
    set after [path_slack max SS -to $endpoint]
    lappend report [format "setup  %-60s %8.1f %8.1f" $endpoint $before $after]
  }

  # --------------------------------------------------------------------------
  # Slew: larger drivers on nets whose routed wires slow the edges
  # --------------------------------------------------------------------------
  # Sign-off holds every pin to the kit's 320 ps at each corner, and the
  # release keeps 15 ps of it. The drivers are sized against 260 ps, because
  # the final route moves slews: in run 39 a net under 288 ps in the plan
  # read 317.1 ps at sign-off.
  set_max_transition $eco_slew_target_ps [current_design]
  set slow_drivers {}
  set slow_nets {}
  foreach violator [slew_violators $eco_corners $report_dir/6_eco_slew] {
    lassign $violator name net cell
    if {$net ni $slow_nets} {
      lappend slow_nets $net
    }
    if {[llength [larger_cells [get_property [get_cells $cell] ref_name]]] == 0} {
      lappend report [format "slew   %-60s %8.1f %8s  no larger cell" $name [net_slew [get_nets $net]] --]
      continue
    }
    if {$cell ni $slow_drivers} {
      lappend slow_drivers $cell
    }
  }
  foreach cell $slow_drivers {
    set candidates [larger_cells [get_property [get_cells $cell] ref_name]]
    lassign [resize_for_slew $cell $candidates $eco_slew_target_ps] output master chosen before after
    if {$chosen ne $master} {
      lappend edits [list replace_cell $cell $chosen]
    }
    lappend report [format "slew   %-60s %8.1f %8.1f  %s" $output $before $after $chosen]
  }

  # A net still slow at its driver's largest size is split: each half of its
  # loads, by location, takes a buffer at its centre. In run 39 the tiles'
  # test_mode net, routed around four tiles, kept 381.6 ps on a BUFx24.
  set splits 0
  foreach name $slow_nets {
    set net [get_nets $name]
    set before [net_slew $net]
    if {$before <= $eco_slew_target_ps} continue
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[sta::object_type $pin] ne "Pin"} continue
      set box [[sta::sta_to_db_pin $pin] getBBox]
      lappend loads [list [get_full_name $pin] [expr {([$box xMin] + [$box xMax]) / 2}] \
                       [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $loads] < 2} {
      lappend report [format "slew   %-60s %8.1f %8s  one load" $name $before --]
      continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[::tcl::mathfunc::max {*}$xs] - [::tcl::mathfunc::min {*}$xs] >= \
                    [::tcl::mathfunc::max {*}$ys] - [::tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
      set x 0
      set y 0
      foreach load $group {
        incr x [lindex $load 1]
        incr y [lindex $load 2]
      }
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set location [list [expr {double($x) / [llength $group] / $dbu}] [expr {double($y) / [llength $group] / $dbu}]]
      set pins [lmap load $group {lindex $load 0}]
      insert_buffer -buffer_cell $eco_split_cell -load_pins [get_pins $pins] -location $location \
        -buffer_name eco_split_$splits -net_name eco_split_net_$splits
      lappend edits [list split_net $splits $eco_split_cell $location $pins]
      incr splits
    }
    lappend report [format "slew   %-60s %8.1f %8.1f  split" $name $before [net_slew $net]]
  }

  # --------------------------------------------------------------------------
  # Hold: a delay cell ahead of each endpoint that misses at either corner
  # --------------------------------------------------------------------------
  # The target is twice the margin that run 33 showed too small: the full
  # route after the edits took 5.5 ps off a path that the plan saw at 5.3 ps
  # A delay cell ahead of one load of a net unloads the net and speeds its
  # other loads: in the second release 1.1 build, the cell at one SRAM's
  # wd_in[63] took another's below zero. The misses are found again after
  # each round, and a cell that this plan added is made larger.
  # insert_buffer without a name for the new cell crashes
  set added 0
  array set inserted {}
  for {set round 1} {$round <= 3} {incr round} {
    set hold_ends {}
    foreach corner $eco_corners {
      foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $eco_hold_target_ps] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} continue
        set name [get_full_name $pin]
        if {$name ni $hold_ends} {
          lappend hold_ends $name
        }
      }
    }
    if {![llength $hold_ends]} break

    foreach endpoint [lsort $hold_ends] {
      set before [worst_hold -to $endpoint]
      if {[info exists inserted($endpoint)]} {
        set buffer [delay_cell_at $endpoint]
        set sizes [lrange $eco_delay_cells [expr {[lsearch $eco_delay_cells [get_property $buffer ref_name]] + 1}] end]
      } else {
        insert_buffer -buffer_cell [lindex $eco_delay_cells 0] -load_pins [get_pins $endpoint] \
          -buffer_name eco_hold_$added -net_name eco_hold_net_$added
        set buffer [delay_cell_at $endpoint]
        set sizes [lrange $eco_delay_cells 1 end]
      }

      # The next larger cell while hold misses, as long as setup stays met
      foreach size $sizes {
        if {[worst_hold -to $endpoint] >= $eco_hold_target_ps} break
        set previous [get_property $buffer ref_name]
        replace_cell $buffer $size
        if {[path_slack max SS -to $endpoint] < $eco_setup_target_ps} {
          replace_cell $buffer $previous
          break
        }
      }
      set size [get_property $buffer ref_name]
      if {[info exists inserted($endpoint)]} {
        lset edits $inserted($endpoint) 2 $size
      } else {
        set inserted($endpoint) [llength $edits]
        lappend edits [list insert_delay $endpoint $size $added]
        incr added
      }
      set after [worst_hold -to $endpoint]
      lappend report [format "hold   %-60s %8.1f %8.1f  %s  round %d" $endpoint $before $after $size $round]
    }
  }

  set channel [open $build_dir/6_eco_edits.txt w]
  puts $channel [join $edits \n]
  close $channel
  set channel [open $report_dir/6_eco_plan.txt w]
  puts $channel [format "%-6s %-60s %8s %8s" check endpoint before after]
  puts $channel [join $report \n]
  close $channel
  puts [exec cat $report_dir/6_eco_plan.txt]
  exit
}

# ============================================================================
# Finish session
# ============================================================================

# The stream's DEF reader looks for LEF files from the DEF's folder, so with
# a relative path it drew the tile as an empty cell and placed the mirrored
# lower tiles a tile's height too low. The tile's views are named by their
# absolute path from here on.
set block_views [file normalize $block_views]

exec env BLOCK=$block ECO_PLAN=1 [info nameofexecutable] -exit -no_splash flow/$block/eco.tcl \
  >@ stdout 2>@ stderr
set channel [open $build_dir/6_eco_edits.txt]
set edits [split [string trim [read $channel]] \n]
close $channel
puts "eco: [llength $edits] edits"

if {[llength $edits]} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
  set_global_routing_layer_adjustment M2 0.45
  global_route -start_incremental

  # ----------------------------------------------------------------------------
  # Edits
  # ----------------------------------------------------------------------------
  set moved {}
  foreach edit $edits {
    puts "eco: $edit"
    switch [lindex $edit 0] {
      replace_cell {
        replace_cell [get_cells [lindex $edit 1]] [lindex $edit 2]
        lappend moved [lindex $edit 1]
      }
      remove_buffer {
        remove_buffer [lindex $edit 1]
      }
      split_net {
        lassign $edit - index cell location pins
        insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location $location \
          -buffer_name eco_split_$index -net_name eco_split_net_$index
        lappend moved [get_full_name [delay_cell_at [lindex $pins 0]]]
      }
      insert_delay {
        lassign $edit - endpoint cell index
        insert_buffer -buffer_cell $cell -load_pins [get_pins $endpoint] \
          -buffer_name eco_hold_$index -net_name eco_hold_net_$index
        lappend moved [get_full_name [delay_cell_at $endpoint]]
      }
      default {
        error "eco: unknown edit $edit"
      }
    }
  }

  # Only new and resized cells move. They are matched as database objects,
  # since the database escapes the brackets of a bus register's name: a
  # resized apb_prdata[28]_reg stayed locked by its name in the second
  # release 1.1 build and overlapped its neighbour by a site.
  set block_db [ord::get_db_block]
  set moved_insts {}
  array set is_moved {}
  foreach name $moved {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    lappend moved_insts $inst
    set is_moved($inst) 1
  }
  set locked {}
  foreach inst [$block_db getInsts] {
    if {[info exists is_moved($inst)] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  # A site on each side of the new cells keeps the neighbours' pins open
  set_placement_padding -left 1 -right 1 -instances [get_cells $moved]
  detailed_placement {*}$placement_reach
  set_placement_padding -left 0 -right 0 -instances [get_cells $moved]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # The detailed router, run on the routed nets around the edits, stopped on
  # pins of untouched nets that the old wires left without an access point
  # (DRT-1231), and once past them kept 377 markers through 60 rounds. Every
  # signal net is routed again on the global route's guides instead. The
  # clock nets keep their wires: routed again in the first release 1.1
  # build, a trunk net moved a port register's clock 27 ps earlier, and its
  # input path missed setup by 16.7 ps at sign-off.
  # A clock net that reaches a moved cell is routed again
  array set clock_net {}
  foreach name [clock_network_nets] {
    set clock_net($name) 1
  }
  foreach inst $moved_insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        unset -nocomplain clock_net([[$iterm getNet] getName])
      }
    }
  }
  set rerouted 0
  foreach net [$block_db getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [info exists clock_net([$net getName])]} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  puts "eco: $rerouted nets to route again, [array size clock_net] clock nets kept"
  global_route -end_incremental

  # ----------------------------------------------------------------------------
  # Routing
  # ----------------------------------------------------------------------------
  detailed_route -output_drc $report_dir/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    write_db $build_dir/6_eco_violations.odb
    if {![info exists route_keep_markers] || !$route_keep_markers} {
      error "eco: $violations violations left, see $report_dir/6_eco_drc.rpt"
    }
  }
  puts "eco: $violations violations left after the edits"
}
