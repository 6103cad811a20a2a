# ============================================================================
# handoff.tcl  Hand-off LEF, Liberty and SPEF of one level
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# The setup's thread count is for a flow stage on a machine of its own
set_thread_count $::env(THREADS)
# The flow's port margins are for repair only
unset -nocomplain ::flow_port_margin

set view     $::env(VIEW)
set out_dir  $::env(HANDOFF_DIR)/$design_name
set work_dir $::env(HANDOFF_DIR)/work
file mkdir $out_dir $work_dir

set final_db $build_dir/6_final.odb
if {![file exists $final_db]} {
  error "no file $final_db"
}

# Corner tags as the tile's views are named
set corner_tags {SS slow TT typical FF fast}
dict set block_corners TT typical

proc write_with_header {file header} {
  set channel [open $file.part]
  set body [read $channel]
  close $channel
  set channel [open $file w]
  puts $channel $header
  puts -nonewline $channel $body
  close $channel
  file delete $file.part
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The supply straps above the signal layers become pins. Only M9 holds pins
# in the database, so the M8 straps are added to them in this session.
proc write_abstract {} {
  global final_db out_dir design_name top_layer
  read_views SS
  read_db $final_db
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set routing_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend routing_layers [$layer getName]
  }
  set signal_top [lsearch $routing_layers $top_layer]
  set strap_layers [lrange $routing_layers [expr {$signal_top + 1}] end]
  set obstruction_layers [lrange $routing_layers 0 $signal_top]

  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      error "supply net [$net getName] has [llength $bterms] terminals, want one"
    }
    set bterm [lindex $bterms 0]
    set known {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend known [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set added 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set layer [$wire getTechLayer]
        if {[$layer getName] ni $strap_layers} continue
        set shape [list [$layer getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        if {$shape in $known} continue
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        $bpin setPlacementStatus FIRM
        incr added
      }
    }
    puts "handoff: [$net getName] pins [llength $known] in the database, $added straps added"
  }

  # The abstract takes a pin's use from its terminal, which the flow left as
  # a signal on the clock ports
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] eq "CLOCK"} {
      $bterm setSigType CLOCK
    }
  }

  set lef $out_dir/$design_name.lef
  write_abstract_lef -bloat_occupied_layers $lef.raw

  # Obstructions on the signal layers only, since the straps are pins
  set source [open $lef.raw]
  set target [open $lef.part w]
  set in_obstruction 0
  set keep 1
  foreach line [split [string trimright [read $source] \n] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep [expr {$layer in $obstruction_layers}]
    }
    if {$keep} {
      puts $target $line
    }
  }
  close $source
  close $target
  file delete $lef.raw
  write_with_header $lef \
    "# Written by flow/lib/handoff.tcl (write_abstract_lef) from [file tail $final_db]"
}

# ----------------------------------------------------------------------------
# Parasitics and timing model of one corner
# ----------------------------------------------------------------------------
proc write_corner {corner} {
  global final_db out_dir work_dir design_name sdc_func platform_dir corner_tags hard_blocks eco_sdc_func
  set tag [dict get $corner_tags $corner]
  read_views $corner
  read_db $final_db

  # The kit has one set of extraction rules, which serves every corner
  set spef $out_dir/${design_name}_$tag.spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef.part
  file rename -force $spef.part $spef

  # A level with hardened blocks gets a model. The tile's own views are
  # copied, as the top reads them.
  if {![info exists hard_blocks]} {
    return
  }

  # The model is written from the constraints without their driving cell,
  # since write_timing_model counts the clock port's driver into every arc.
  # The test pins stay free, so the model keeps the scan arcs for shift.
  set model_sdc $work_dir/$design_name.model.sdc
  set source [open $sdc_func]
  set target [open $model_sdc w]
  puts $target "# Written by flow/lib/handoff.tcl from $sdc_func, without set_driving_cell"
  foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $target $line
    }
  }
  close $source
  close $target

  # The port budgets take their reference register once the wires are known,
  # and the SDC's loads need the parasitics read again. The ECO's own
  # constraints follow the top's.
  set sdc_files [list $model_sdc]
  if {[info exists eco_sdc_func]} {
    lappend sdc_files $eco_sdc_func
  }
  foreach file $sdc_files { read_sdc $file }
  read_spef $spef
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  foreach file $sdc_files { read_sdc $file }
  set_propagated_clock [all_clocks]
  read_spef $spef

  puts [format "handoff: %s at %s, setup %.1f ps, hold %.1f ps, clk mean arrival %.1f ps" \
    $design_name $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [mean_clock_arrival clk]]
  # scripts/handoff_model.tcl measures the arcs again on the flat design and
  # writes the delivered model from this one
  set model $work_dir/${design_name}_${tag}_nominal.lib
  write_timing_model -library_name ${design_name}_$tag -cell_name $design_name $model.part
  write_with_header $model \
    "/* Written by flow/lib/handoff.tcl (write_timing_model) from [file tail $final_db] at $corner */"
}

if {$view eq "lef"} {
  write_abstract
} else {
  write_corner $view
}
