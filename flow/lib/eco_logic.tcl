# ============================================================================
# eco_logic.tcl  Functional ECO on a routed database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set start_odb $project_root/build/$eco_start_block/6_final.odb
set dbu_per_um 1000

read_views {SS FF}
read_db $start_odb
set block_db [ord::get_db_block]
set dbu_per_um [$block_db getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# The routed netlist is written from the start database, so the patch is
# found against exactly what was routed
write_verilog $build_dir/eco_start.v
set liberty_args {}
foreach file [liberty_files SS $vt_list] {
  lappend liberty_args $file
}
exec $eco_python flow/lib/eco_patch.py \
  --start $build_dir/eco_start.v --new $build_dir/1_synth_flat.v \
  --liberty {*}$liberty_args \
  --constant {*}$eco_constant_ports --clock {*}$eco_clock_ports --inserted {*}$eco_inserted_ports \
  --tie-low [kit_cell TIELOx1 RVT] --inverter [kit_cell INVx3 RVT] \
  --or-gate [kit_cell OR2x2 RVT] --and-gate [kit_cell AND2x2 RVT] \
  --and-or-gate [kit_cell AO21x1 RVT] --mux-gate [kit_cell AO22x1 RVT] \
  --edits $build_dir/eco_edits.txt --report $report_dir/eco_patch.txt >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Names from the netlist carry bare brackets, which the database escapes
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_net {name} {
  global block_db
  set net [$block_db findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$block_db findNet $name]
  }
  return $net
}

proc net_for {name} {
  global block_db
  set net [find_net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block_db [db_name $name]]
  }
  return $net
}

proc find_inst {name} {
  global block_db
  set inst [$block_db findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

remove_fillers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
set_global_routing_layer_adjustment M2 0.45
global_route -start_incremental

set channel [open $build_dir/eco_edits.txt]
set edits [split [string trim [read $channel]] \n]
close $channel

set new_insts {}
set new_registers {}
set new_gates {}
set rewired_nets {}
set clock_of {}
foreach edit $edits {
  if {[string match "#*" $edit]} continue
  switch [lindex $edit 0] {
    add_cell {
      lassign $edit - name master kind
      # New registers take the scan twin of their synthesized flop
      if {$kind eq "register" && [regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> size flavour]} {
        set master SDFHx${size}_ASAP7_75t_$flavour
      }
      set db_master [[ord::get_db] findMaster $master]
      if {$db_master eq "NULL"} {
        error "eco: no master $master"
      }
      set inst [odb::dbInst_create $block_db $db_master [db_name $name]]
      lappend new_insts $inst
      if {$kind eq "register"} {
        lappend new_registers $inst
      } elseif {$kind eq "gate"} {
        lappend new_gates [list $name $inst]
      }
    }
    drive -
    connect {
      lassign $edit - name pin net
      connect_pin [find_inst $name] $pin [net_for $net]
    }
    rewire {
      lassign $edit - kind name net
      switch $kind {
        reg  { set inst [find_inst $name]; set pin D }
        icg  { set inst [find_inst $name]; set pin ENA }
        pin  { set inst [find_inst [file dirname $name]]; set pin [file tail $name] }
        default { error "eco: unknown target $edit" }
      }
      set old [[$inst findITerm $pin] getNet]
      if {$old ne "NULL"} {
        lappend rewired_nets $old
      }
      connect_pin $inst $pin [net_for $net]
    }
    remove {
      set inst [find_inst [lindex $edit 1]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend rewired_nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    clock {
      lappend clock_of [lrange $edit 1 2]
    }
    default {
      error "eco: unknown edit $edit"
    }
  }
}
puts "eco: [llength $new_insts] cells added, [llength $new_registers] registers, [llength $new_gates] clock gates"

# Start instances, those removed aside
array set is_new {}
foreach inst $new_insts {
  set is_new($inst) 1
}
set start_insts {}
array set is_start {}
foreach inst [$block_db getInsts] {
  if {![info exists is_new($inst)]} {
    lappend start_insts $inst
    set is_start($inst) 1
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each new cell goes to the centre of the cells that it connects to, start
# and new alike, over a few passes, so that registers settle beside their
# loads. The legalizer then places them with every start cell locked.
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Registers of eco_remote_sources launch multicycle paths, and so does any
# new cell whose every input comes from them or from such a cell. Such
# cells pull no other cell, unless it has no other neighbour, so that the
# long wires fall on the multicycle paths.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc mark_remote {insts} {
  global eco_remote_sources is_remote_inst
  array set is_remote_inst {}
  foreach inst $insts {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $eco_remote_sources {
      if {[string match $pattern $name]} {
        set is_remote_inst($inst) 1
      }
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $insts {
      if {[info exists is_remote_inst($inst)] || [[$inst getMaster] isSequential]} continue
      set inputs 0
      set remote 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        incr inputs
        set driver [driver_of [$iterm getNet]]
        if {$driver ne "" && [info exists is_remote_inst($driver)]} {
          incr remote
        }
      }
      if {$inputs && $remote == $inputs} {
        set is_remote_inst($inst) 1
        set changed 1
      }
    }
  }
  puts "eco: [array size is_remote_inst] cells on the multicycle side"
}

proc place_at_neighbours {insts passes {held {}}} {
  global is_new is_remote_inst
  array set placed {}
  foreach inst $held {
    set placed($inst) 1
  }
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $insts {
      set xs {}
      set ys {}
      set remote_xs {}
      set remote_ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst} continue
          if {[info exists is_new($peer)] && ![info exists placed($peer)]} continue
          lassign [inst_centre $peer] x y
          if {[info exists is_remote_inst($peer)]} {
            lappend remote_xs $x
            lappend remote_ys $y
          } else {
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {![llength $xs]} {
        set xs $remote_xs
        set ys $remote_ys
      }
      if {[llength $xs]} {
        $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
          [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $inst setPlacementStatus PLACED
        set placed($inst) 1
      }
    }
  }
  foreach inst $insts {
    if {![info exists placed($inst)]} {
      error "eco: [$inst getName] has no neighbour to place it by"
    }
  }
}

proc legalize_new {} {
  global start_insts placement_reach
  set locked {}
  foreach inst $start_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}$placement_reach
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Registers of a new gate join it before placement, so that the gate
# settles beside them
foreach pair $new_gates {
  lassign $pair name inst
  connect_pin $inst GCLK [net_for "${name}_clock"]
}
foreach pair $clock_of {
  lassign $pair register gate
  set gate_inst [$block_db findInst [db_name $gate]]
  if {$gate_inst ne "NULL" && [info exists is_new($gate_inst)]} {
    connect_pin [find_inst $register] CLK [[$gate_inst findITerm GCLK] getNet]
  }
}

mark_remote $new_insts
place_at_neighbours $new_insts 6

# New cells of a pattern in eco_anchors go beside the start cells of its
# anchor pattern, at their centre
foreach {pattern anchor} $eco_anchors {
  set xs {}
  set ys {}
  foreach inst $start_insts {
    if {[string match $anchor [string map {\\ {}} [$inst getName]]]} {
      lassign [inst_centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "eco: no start cell matches the anchor $anchor"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set count 0
  foreach inst $new_insts {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      $inst setLocation $x $y
      incr count
    }
  }
  puts "eco: $count cells of $pattern placed beside $anchor"
}

# The other new cells settle again around the anchored ones
set anchored {}
set free {}
foreach inst $new_insts {
  set name [string map {\\ {}} [$inst getName]]
  set matched 0
  foreach {pattern anchor} $eco_anchors {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {$matched} {
    lappend anchored $inst
  } else {
    lappend free $inst
  }
}
place_at_neighbours $free 6 $anchored

# The nearest start instance whose master matches a pattern
proc nearest_inst {inst pattern {port ""}} {
  global start_insts
  lassign [inst_centre $inst] x y
  set best ""
  set best_distance 0
  foreach other $start_insts {
    if {![string match $pattern [[$other getMaster] getName]]} continue
    lassign [inst_centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    if {$port ne "" && [clock_port [$other findITerm CLK]] ne $port} continue
    set best $other
    set best_distance $distance
  }
  if {$best eq ""} {
    error "eco: no $pattern near [$inst getName]"
  }
  return $best
}

# The clock port behind a clock pin, through buffers and gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Clocks and scan enable
# ----------------------------------------------------------------------------
# A new gate hangs on the clock net of the nearest start gate of its clock,
# where it now stands, and takes that gate's scan enable and master. Run 55
# left PT_KEEP's gate as synthesized (ICGx2), and its 14 registers saw
# 67.7 ps of clock slew at TT against the 60 ps limit.
foreach pair $new_gates {
  lassign $pair name inst
  set peer ""
  foreach {gate pattern} $eco_gate_peers {
    if {$gate ne $name} continue
    foreach other $start_insts {
      if {[string match $pattern [string map {\\ {}} [$other getName]]]} {
        set peer $other
        break
      }
    }
  }
  if {$peer eq ""} {
    set peer [nearest_inst $inst ICG* clk]
  }
  foreach pin {CLK SE} {
    connect_pin $inst $pin [[$peer findITerm $pin] getNet]
  }
  $inst swapMaster [$peer getMaster]
  puts "eco: gate $name on [[[$peer findITerm CLK] getNet] getName], beside [$peer getName], as [[$peer getMaster] getName]"
}

# Registers of a start gate take the copy of that gate with the fewest
# registers, or a new copy of it beside them once every copy has
# eco_gate_registers
proc gate_copies {base} {
  global block_db
  set copies {}
  set pattern "^[string map {. \\. [ \\[ ] \\]} [db_name $base]]_clone\[0-9\]+\$"
  foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {$name eq [db_name $base] || [regexp $pattern $name]} {
      lappend copies $inst
    }
  }
  return $copies
}

proc gate_registers {gate} {
  expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}
}

set clock_copies 0
set scan_enable_loads {}
foreach pair $clock_of {
  lassign $pair register gate
  set inst [find_inst $register]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  set gate_inst [$block_db findInst [db_name $gate]]
  if {$gate_inst ne "NULL" && [info exists is_new($gate_inst)]} {
    set clock_net [[$gate_inst findITerm GCLK] getNet]
  } else {
    set copies [gate_copies $gate]
    if {![llength $copies]} {
      error "eco: no clock gate $gate for $register"
    }
    set chosen [lindex [lsort -command {apply {{a b} {expr {[gate_registers $a] - [gate_registers $b]}}}} $copies] 0]
    if {[gate_registers $chosen] >= $eco_gate_registers} {
      set copy [odb::dbInst_create $block_db [$chosen getMaster] [db_name "${gate}_eco$clock_copies"]]
      incr clock_copies
      foreach pin {CLK ENA SE} {
        connect_pin $copy $pin [[$chosen findITerm $pin] getNet]
      }
      connect_pin $copy GCLK [net_for "[$copy getName]_clock"]
      lassign [inst_centre $inst] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      lappend new_insts $copy
      set is_new($copy) 1
      set chosen $copy
    }
    set clock_net [[$chosen findITerm GCLK] getNet]
  }
  connect_pin $inst CLK $clock_net

  # The register stands among the other registers of its gate copy, so its
  # clock wire stays as short as theirs. In run 55 the keep flags stood by
  # their data, and entry 15's gate saw 71.0 ps of clock slew at TT.
  set xs {}
  set ys {}
  foreach iterm [$clock_net getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $inst || ![info exists is_start($sink)] || ![$iterm isInputSignal]} continue
    lassign [inst_centre $sink] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs]} {
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
  set peer [nearest_inst $inst SDFH*]
  connect_pin $inst SE [[$peer findITerm SE] getNet]
  dict lappend scan_enable_loads [[$peer findITerm SE] getNet] $inst
}

# The new registers on one scan enable net take it through a buffer of
# their own, so the start registers on it keep their edges
set scan_enable_buffers 0
dict for {net insts} $scan_enable_loads {
  if {[llength $insts] < 2} continue
  set xs [lmap inst $insts {lindex [inst_centre $inst] 0}]
  set ys [lmap inst $insts {lindex [inst_centre $inst] 1}]
  set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu_per_um)}] \
                  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu_per_um)}]]
  set pins [lmap inst $insts {string cat [string map {\\ {}} [$inst getName]] /SE}]
  insert_buffer -buffer_cell $eco_fanout_buffer -load_pins [get_pins $pins] -location $location \
    -buffer_name eco_scan_enable_$scan_enable_buffers -net_name eco_scan_enable_net_$scan_enable_buffers
  incr scan_enable_buffers
}
puts "eco: $scan_enable_buffers scan enable buffers"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The new registers of one clock net form a run, in order of place, that
# goes into a chain ahead of the nearest start register on that net (or of
# its clock, when the net has none). Each link inside the run then shifts
# between registers of one leaf, where hold needs no delay cell.
set scan_runs {}
foreach inst $new_registers {
  dict lappend scan_runs [[$inst findITerm CLK] getNet] $inst
}

proc distance {a b} {
  lassign [inst_centre $a] ax ay
  lassign [inst_centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

dict for {clock_net insts} $scan_runs {
  set run [list [lindex $insts 0]]
  set left [lrange $insts 1 end]
  while {[llength $left]} {
    set next [lindex [lsort -command {apply {{a b} {
      expr {[distance [lindex $::run end] $a] - [distance [lindex $::run end] $b]}
    }}} $left] 0]
    lappend run $next
    set left [lsearch -all -inline -not -exact $left $next]
  }
  set last [lindex $run end]
  set peer ""
  foreach iterm [$clock_net getITerms] {
    set other [$iterm getInst]
    if {![info exists is_start($other)] || ![string match SDFH* [[$other getMaster] getName]]} continue
    if {$peer eq "" || [distance $last $other] < [distance $last $peer]} {
      set peer $other
    }
  }
  if {$peer eq ""} {
    set peer [nearest_inst $last SDFH* [clock_port [$last findITerm CLK]]]
  }
  set shift_net [[$peer findITerm SI] getNet]
  foreach inst $run {
    connect_pin $inst SI $shift_net
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      connect_pin $inst QN [net_for "[$inst getName]_scan"]
    }
    set shift_net [$qn getNet]
  }
  connect_pin $peer SI $shift_net
  puts "eco: [llength $run] registers on [$clock_net getName] shift into [$peer getName]"
}

global_connect
legalize_new

# ----------------------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------------------
# A new net with many loads gets a buffer at its loads' centre
set fanout_buffers 0
foreach inst $new_insts {
  # A gate's registers are its clock tree's own sinks
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] <= $eco_fanout_limit} continue
    # Loads in order along x, a buffer for each group at its centre
    set ordered [lsort -integer -index 1 [lmap load $loads {list $load {*}[inst_centre [$load getInst]]}]]
    for {set first 0} {$first < [llength $ordered]} {incr first $eco_fanout_group} {
      set group [lrange $ordered $first [expr {$first + $eco_fanout_group - 1}]]
      set xs [lmap load $group {lindex $load 1}]
      set ys [lmap load $group {lindex $load 2}]
      set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu_per_um)}] \
                      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu_per_um)}]]
      set pins [lmap load $group {
        set inst_name [string map {\\ {}} [[[lindex $load 0] getInst] getName]]
        string cat $inst_name / [[[lindex $load 0] getMTerm] getName]
      }]
      insert_buffer -buffer_cell $eco_fanout_buffer -load_pins [get_pins $pins] -location $location \
        -buffer_name eco_fanout_$fanout_buffers -net_name eco_fanout_net_$fanout_buffers
      incr fanout_buffers
    }
  }
}
puts "eco: $fanout_buffers fanout buffers"
write_db $build_dir/eco_1_placed.odb

# ----------------------------------------------------------------------------
# Timing repair on the new paths
# ----------------------------------------------------------------------------
# Start cells are held, so repair sizes the new cells alone. Hold misses
# get a delay cell ahead of the pin, as in release 1.1's ECO.
set ::clock_tree_built 1
read_sdc $sdc_func
read_sdc $eco_sdc_func
set_propagated_clock [all_clocks]
# Start nets keep their extracted parasitics, and the new nets and those
# that the edits changed take estimates from placement
proc read_start_parasitics {} {
  global block_db new_insts rewired_nets build_dir project_root eco_start_block eco_python
  array set touched {}
  foreach inst [concat $new_insts [eco_added_insts]] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        set touched([string map {\\ {}} [[$iterm getNet] getName]]) 1
      }
    }
  }
  foreach net $rewired_nets {
    set touched([string map {\\ {}} [$net getName]]) 1
  }
  set channel [open $build_dir/eco_touched_nets.txt w]
  puts $channel [join [array names touched] \n]
  close $channel
  exec $eco_python flow/lib/spef_without.py $project_root/build/$eco_start_block/6_final.spef \
    $build_dir/eco_touched_nets.txt $build_dir/eco_start_untouched.spef >@ stdout 2>@ stderr
  set_parasitic_model
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/eco_start_untouched.spef
  }
}

# Cells that the repair added
proc eco_added_insts {} {
  global block_db is_start is_new
  set insts {}
  foreach inst [$block_db getInsts] {
    if {![info exists is_start($inst)] && ![info exists is_new($inst)]} {
      lappend insts $inst
    }
  }
  return $insts
}

read_start_parasitics

set eco_corners {SS FF}
source [file join [file dirname [info script]] eco_swap.tcl]

foreach inst $start_insts {
  $inst setDoNotTouch 1
}
set_dont_use $dont_use_place
repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning -skip_last_gasp
foreach inst $start_insts {
  $inst setDoNotTouch 0
}

# Then slew, load and setup on the nets that the edits touched, with
# buffers where needed. Start nets that the edits left alone are held. A
# start cell may end with a faster flavour of its own width, which moves
# nothing, and any other change to a start cell is taken back.
set start_master {}
foreach inst $start_insts {
  lappend start_master [list $inst [$inst getMaster]]
}
set held_nets {}
array set touched_name {}
set channel [open $build_dir/eco_touched_nets.txt]
foreach name [split [read $channel] \n] {
  set touched_name($name) 1
}
close $channel
foreach net [$block_db getNets] {
  if {![$net isSpecial] && ![info exists touched_name([string map {\\ {}} [$net getName]])]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
read_start_parasitics
repair_design -slew_margin $eco_slew_margin
read_start_parasitics
repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_buffer_removal -skip_gate_cloning -skip_last_gasp
foreach net $held_nets {
  $net setDoNotTouch 0
}
set flavour_swaps 0
set taken_back 0
foreach pair $start_master {
  lassign $pair inst master
  set now [$inst getMaster]
  if {$now eq $master} continue
  if {[$now getWidth] == [$master getWidth]} {
    incr flavour_swaps
  } else {
    $inst swapMaster $master
    incr taken_back
  }
}
puts "eco: $flavour_swaps start cells took a faster flavour, $taken_back resizes of start cells taken back"
legalize_new
read_start_parasitics

# The cell that insert_buffer put ahead of a pin
proc delay_cell_at {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  get_cells [get_full_name [$driver instance]]
}

# Only paths through the new cells count: release 1.1's own paths keep the
# hold that it was signed off with
array set new_name {}
foreach inst $new_insts {
  set new_name([string map {\\ {}} [$inst getName]]) 1
}
proc through_new {path} {
  global new_name
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    if {[info exists new_name([get_full_name [$pin instance]])]} {
      return 1
    }
  }
  return 0
}

array set hold_cell {}
set hold_cells 0
for {set round 1} {$round <= 3} {incr round} {
  set ends {}
  foreach corner $eco_corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $eco_hold_margin_ps] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port] || ![through_new $path]} continue
      lappend ends [get_full_name $pin]
    }
  }
  set ends [lsort -unique $ends]
  if {![llength $ends]} break
  foreach endpoint $ends {
    if {[info exists hold_cell($endpoint)]} {
      set buffer [delay_cell_at $endpoint]
      set index [lsearch $hold_buffer_cells [get_property $buffer ref_name]]
      if {$index + 1 >= [llength $hold_buffer_cells]} continue
      replace_cell $buffer [lindex $hold_buffer_cells [expr {$index + 1}]]
    } else {
      insert_buffer -buffer_cell [lindex $hold_buffer_cells 0] -load_pins [get_pins $endpoint] \
        -buffer_name eco_hold_$hold_cells -net_name eco_hold_net_$hold_cells
      set hold_cell($endpoint) 1
      incr hold_cells
    }
    # A delay cell that takes setup below the margin goes back a size
    if {[path_slack max SS -to $endpoint] < $eco_setup_margin_ps} {
      set buffer [delay_cell_at $endpoint]
      set index [lsearch $hold_buffer_cells [get_property $buffer ref_name]]
      if {$index > 0} {
        replace_cell $buffer [lindex $hold_buffer_cells [expr {$index - 1}]]
      }
    }
  }
  puts "eco: hold round $round, [llength $ends] endpoints, $hold_cells delay cells"
}

set moved {}
foreach inst [$block_db getInsts] {
  if {![info exists is_start($inst)]} {
    lappend moved $inst
  }
}
legalize_new
global_connect
read_start_parasitics
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -digits 1 > $report_dir/eco_repaired_setup.txt
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -digits 1 > $report_dir/eco_repaired_hold.txt
puts "eco: [llength $moved] cells added, worst setup [format %.1f [worst_slack -max]] ps, worst hold [format %.1f [worst_slack -min]] ps at placement"
write_db $build_dir/eco_2_repaired.odb
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placement"} {
  exit
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# As in release 1.1's ECO, every signal net is routed again on the global
# route's guides and the clock network keeps its wires, but for the clock
# nets that reach a new cell. The walk is the top's own ECO's, repeated
# here because release 1.1's flow scripts stay as they were built.
proc clock_network_nets {} {
  global block_db
  set front {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block_db findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend front [$bterm getNet]
      }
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

array set kept_clock_net {}
foreach name [clock_network_nets] {
  set kept_clock_net($name) 1
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      unset -nocomplain kept_clock_net([[$iterm getNet] getName])
    }
  }
}
set rerouted 0
foreach net [$block_db getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [info exists kept_clock_net([$net getName])]} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco: $rerouted nets to route again, [array size kept_clock_net] clock nets kept"
global_route -end_incremental

# Timing on the global route's wires, where the ECO is judged before the
# detailed route
set_parasitic_model
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $report_dir/eco_grt_setup.txt
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -digits 1 > $report_dir/eco_grt_hold.txt
puts "eco: worst setup [format %.1f [worst_slack -max]] ps, worst hold [format %.1f [worst_slack -min]] ps at global route"
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global_route"} {
  exit
}

detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  write_db $build_dir/eco_violations.odb
  error "eco: $violations violations left, see $report_dir/eco_drc.rpt"
}

# ----------------------------------------------------------------------------
# Fill, final database, parasitics and GDS
# ----------------------------------------------------------------------------
# As in flow/lib/finish.tcl, which release 1.1's build keeps as it is
set fill_cells {}
foreach vt $vt_list {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells [kit_cell $cell $vt]
  }
}
filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/6_final.odb.part
write_verilog $build_dir/6_final.v
write_def $build_dir/6_final.def

# Every cell that the ECO added, fill aside, for the run record's picture
set channel [open $report_dir/eco_new_cells.txt w]
foreach inst [$block_db getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists is_start($inst)] || [regexp {FILLER|DECAP|TAP} $master]} continue
  set box [$inst getBBox]
  puts $channel [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] $master \
    [expr {[$box xMin] / double($dbu_per_um)}] [expr {[$box yMin] / double($dbu_per_um)}] \
    [expr {[$box xMax] / double($dbu_per_um)}] [expr {[$box yMax] / double($dbu_per_um)}]]
}
close $channel
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

read_spef $build_dir/6_final.spef
set_propagated_clock [all_clocks]
read_sdc $sdc_func
read_sdc $eco_sdc_func
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

# ----------------------------------------------------------------------------
# Setup on the extracted wires
# ----------------------------------------------------------------------------
# The detailed route can leave a path under the margin that the estimates
# passed (in run 58 the read-back's new gates read -9.9 ps at SS). The logic
# cells of such a path take a faster flavour of their own footprint, added
# cells first and the nearest the endpoint first, as far as hold through
# each allows. Pins and outline stay, so no wire changes.
foreach corner $eco_corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
array set start_name {}
foreach inst $start_insts {
  set start_name([string map {\\ {}} [$inst getName]]) 1
}
set setup_ends {}
foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $eco_setup_margin_ps] {
  lappend setup_ends [get_full_name [get_property $path endpoint]]
}
set setup_swaps {}
foreach endpoint $setup_ends {
  set before [path_slack max SS -to $endpoint]
  set added_cells {}
  set start_cells {}
  foreach point [lreverse [get_property [worst_path max SS -to $endpoint] points]] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    set cell [get_full_name [$pin instance]]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [get_property [get_cells $cell] ref_name]]} continue
    if {[info exists start_name($cell)]} {
      lappend start_cells $cell
    } else {
      lappend added_cells $cell
    }
  }
  foreach cell [concat $added_cells $start_cells] {
    if {[path_slack max SS -to $endpoint] >= $eco_setup_margin_ps} break
    set master [get_property [get_cells $cell] ref_name]
    set hold_floor [expr {min($eco_hold_margin_ps, [worst_hold -through [cell_output $cell]])}]
    set chosen $master
    foreach candidate [faster_flavours $master] {
      replace_cell [get_cells $cell] $candidate
      if {[worst_hold -through [cell_output $cell]] < $hold_floor} break
      set chosen $candidate
      if {[path_slack max SS -to $endpoint] >= $eco_setup_margin_ps} break
    }
    replace_cell [get_cells $cell] $chosen
    if {$chosen ne $master} {
      lappend setup_swaps [list [[sta::sta_to_db_inst [get_cells $cell]] getName] $chosen]
      puts "eco: $cell from $master to $chosen"
    }
  }
  puts [format "eco: setup at %s from %.1f to %.1f ps" $endpoint $before [path_slack max SS -to $endpoint]]
}
puts "eco: [llength $setup_swaps] cells took a faster flavour for setup on the routed wires"
if {[llength $setup_swaps]} {
  set channel [open $build_dir/6_final_setup_swaps.txt w]
  puts $channel [join $setup_swaps \n]
  close $channel
  exec env BLOCK=$block [info nameofexecutable] -exit -no_splash flow/lib/eco_apply_swaps.tcl \
    >@ stdout 2>@ stderr
  foreach corner $eco_corners {
    read_spef -corner $corner $build_dir/6_final.spef
  }
}
report_stage 6_final

set block_views [file normalize $block_views]
set block_gds {}
foreach name $hard_blocks {
  lappend block_gds $block_views/6_final.gds
}
exec $::env(KLAYOUT) -zz -r flow/lib/stream.py -rd block_gds_files=[join $block_gds ,] \
  -rd allow_empty=$gds_allow_empty \
  -rd def_file=$build_dir/6_final.def \
  -rd lef_files=[join [concat [list $tech_lef] [cell_lefs $vt_list] [macro_lefs]] ,] \
  -rd gds_files=[join [cell_gds $vt_list] ,] \
  -rd technology_file=$layer_map \
  -rd layer_properties=[file rootname $layer_map].lyp \
  -rd top_cell=$design_name \
  -rd out_file=$build_dir/6_final.gds \
  -rd image_file=$report_dir/layout.png >@ stdout 2>@ stderr
exec $::env(KLAYOUT) -zz -r flow/lib/eco_picture.py -rd gds_file=$build_dir/6_final.gds \
  -rd cells_file=$report_dir/eco_new_cells.txt -rd window=[join $eco_picture_window ,] \
  -rd image_file=$report_dir/eco_new_cells.png >@ stdout 2>@ stderr

file rename -force $build_dir/6_final.odb.part $build_dir/6_final.odb
