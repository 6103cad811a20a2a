# ============================================================================
# common.tcl  Session set-up shared by the OpenROAD stages
# ============================================================================

set project_root [file normalize [file join [file dirname [info script]] .. ..]]
set block        $::env(BLOCK)
set build_dir    $project_root/build/$block
set report_dir   $build_dir/reports
cd $project_root
source flow/lib/platform.tcl
source flow/$block/setup.tcl
file mkdir $report_dir

set_thread_count $thread_count

# Kit Liberty notes timing groups on output pins; harmless here
suppress_message STA 1212

# The flow leaves the test pins free, so repair also sees the shift paths
set ::flow_test_free 1

# A block's SDC may read flow margins on its ports, in ps, from here
if {[info exists port_margin_ps]} {
  set ::flow_port_margin $port_margin_ps
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
proc read_views {corners} {
  global tech_lef vt_list
  read_lef $tech_lef
  foreach file [cell_lefs $vt_list] {
    read_lef $file
  }
  foreach file [macro_lefs] {
    read_lef $file
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [concat [liberty_files $corner $vt_list] [macro_liberty_files $corner]] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    foreach file [concat [liberty_files $corners $vt_list] [macro_liberty_files $corners]] {
      read_liberty $file
    }
  }
}

# Kit macros and hardened blocks, where the block has them. A block's views
# are named by the tags of block_corners, such as puppi_tile_slow.lib.
proc macro_lefs {} {
  global kit_macros hard_blocks block_views
  set files {}
  if {[info exists kit_macros]} {
    foreach name $kit_macros { lappend files [macro_lef $name] }
  }
  if {[info exists hard_blocks]} {
    foreach name $hard_blocks { lappend files $block_views/$name.lef }
  }
  return $files
}

proc macro_liberty_files {corner} {
  global kit_macros hard_blocks block_views block_corners
  set files {}
  if {[info exists kit_macros]} {
    foreach name $kit_macros { lappend files [macro_liberty $name] }
  }
  if {[info exists hard_blocks]} {
    foreach name $hard_blocks {
      lappend files $block_views/${name}_[dict get $block_corners $corner].lib
    }
  }
  return $files
}

proc read_stage {name corners} {
  global build_dir sdc_func
  read_views $corners
  read_db $build_dir/$name
  read_sdc $sdc_func
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.part
  file rename -force $build_dir/$name.part $build_dir/$name
}

proc set_parasitic_model {} {
  global rc_tcl
  source $rc_tcl
  # The kit's clock wire figure (51 ohm/um) is far above the M4 to M6 layers
  # that clock nets use, so clock wires take M5's values
  set_wire_rc -clock -layer M5
  # Supply layers that the kit's RC file leaves without resistance
  global supply_layer_rc
  if {[info exists supply_layer_rc]} {
    foreach {layer resistance} $supply_layer_rc {
      set_layer_rc -layer $layer -resistance $resistance
    }
  }
}

# The legalizer's reach in sites and rows, where a block widens it
set placement_reach {}
if {[info exists max_displacement]} {
  set placement_reach [list -max_displacement $max_displacement]
}

# Cells that a step left over macros go to the macros' edges first, where
# the block has a script for it
proc legalize_cells {} {
  global legalize_script
  if {[info exists legalize_script]} {
    uplevel #0 [list source $legalize_script]
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc report_stage {stage} {
  global report_dir
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  array set flavour {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    regexp {_75t_([A-Z]+)$} [$master getName] -> tag
    incr flavour($tag)
  }
  set dbu [$block getDbUnitsPerMicron]
  set area [expr {$area / $dbu / $dbu}]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set slvt 0
  if {[info exists flavour(SL)]} { set slvt $flavour(SL) }

  set channel [open $report_dir/${stage}_summary.txt w]
  puts $channel [format "%-22s %s" stage $stage]
  puts $channel [format "%-22s %d" cells $cells]
  puts $channel [format "%-22s %.1f" cell_area_um2 $area]
  puts $channel [format "%-22s %.1f" core_area_um2 $core_area]
  puts $channel [format "%-22s %.1f" utilization_pct [expr {100.0 * $area / $core_area}]]
  puts $channel [format "%-22s %.1f" slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]]
  puts $channel [format "%-22s %.1f" worst_slack_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $channel [format "%-22s %.1f" total_negative_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  close $channel
  puts [exec cat $report_dir/${stage}_summary.txt]

  report_checks -path_delay max -group_path_count 20 -format end \
      > $report_dir/${stage}_endpoints.txt
  report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -format summary > $report_dir/${stage}_paths.txt
  report_checks -path_delay max -group_path_count 3 \
      -fields {slew cap fanout input_pins} -digits 1 > $report_dir/${stage}_worst.txt
}
