# ============================================================================
# flat_timing.tcl  Flat timing of a level and its hardened blocks
# ============================================================================

# Run from the project root, one corner a session:
#   TOP=puppi_top CORNER=SS sta -no_splash -threads 4 -exit scripts/flat_timing.tcl
# Every level's 6_final.v and 6_final.spef are read from BUILD_ROOT/LEVEL
# (default build). SDC defaults to the top's functional SDC. The report goes
# to build/measure/TOP_flat_CORNER.txt. Exit status 1 on a negative setup
# or hold slack, 2 when the design cannot be timed in full.

source scripts/measure_common.tcl

# Port groups of the top, by direction and name. Resets and test controls
# are left out, as their setup is a set_max_delay bound or a case value.
set port_groups {
  regionizer_in  input  {rgn_*}
  regionizer_out output {rgn_*}
  jet_in         input  {jet_*}
  jet_out        output {jet_*}
  apb_in         input  {apb_*}
  apb_out        output {apb_*}
  scan_in        input  {scan_in*}
  scan_out       output {scan_out*}
}
set unclocked_ports {rst_n presetn test_*}

proc worst_slack {delay pins} {
  set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
  if {![llength $paths]} { error "no $delay path through [llength $pins] tile pins" }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack]} { error "no $delay slack through the tile pins" }
  return $slack
}

if {[catch {
  set top $::env(TOP)
  if {![info exists ::env(FLOW_HOME)]} { error "FLOW_HOME is not set" }
  source flow/lib/platform.tcl
  source flow/$top/setup.tcl

  # Set after the settings, which use the same names in their loops
  set corner     $::env(CORNER)
  set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
  if {$corner ni {SS FF}} { error "CORNER is $corner, want SS or FF" }
  set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : [mode_sdc_files func]}]
  set blocks [expr {[info exists hard_blocks] ? $hard_blocks : {}}]

  # Files of every level
  set netlists {}
  set parasitics {}
  foreach level $blocks {
    dict set netlists $level $build_root/$level/6_final.v
    dict set parasitics $level $build_root/$level/6_final.spef
  }

  # The ECO's level keeps the top's module name
  dict set netlists $design_name $build_root/$top/6_final.v
  dict set parasitics $design_name $build_root/$top/6_final.spef
  set instances [read_flat_design $corner $sdc $netlists $parasitics own]
} message]} {
  puts "ERROR flat_timing could not run: $message"
  exit 2
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
if {[catch {
  file mkdir build/measure
  set report build/measure/${top}_flat_$corner.txt
  set prefix ${top}_flat_$corner
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  if {abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6} { error "no constrained setup or hold path" }
  set figures [list setup_wns_ps $setup_wns setup_tns_ps $setup_tns hold_wns_ps $hold_wns hold_tns_ps $hold_tns]

  # Reference registers. The budgets count from the register that sign-off
  # takes. at_mean_arrival on the flat design names the one that the mean
  # over every register would give, and each offset is its arrival less
  # that of sign-off's.
  set references {}
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set own  [lindex [dict get $::flow_port_reference $clock] end]
    set flat [lindex [at_mean_arrival $clock] end]
    lassign [dict get $::own_port_mean $clock] count means
    set mean [sta::time_sta_ui [lindex [dict values $means] 0]]
    set early [expr {[get_property $flat arrival_min_rise] - [get_property $own arrival_min_rise]}]
    set late  [expr {[get_property $flat arrival_max_rise] - [get_property $own arrival_max_rise]}]
    lappend figures reference_offset_${clock}_early_ps $early reference_offset_${clock}_late_ps $late
    lappend references [format "Reference %s, mean %.1f ps over %d registers of %s: %s (early %.1f, late %.1f ps)" \
      $clock $mean $count $design_name [get_full_name $own] \
      [get_property $own arrival_min_rise] [get_property $own arrival_max_rise]]
    lappend references [format "Flat mean of %s would take %s (early %.1f, late %.1f ps)" \
      $clock [get_full_name $flat] [get_property $flat arrival_min_rise] [get_property $flat arrival_max_rise]]
  }

  # Worst slack of each port group
  set group_slacks {}
  foreach row [port_slacks] {
    lassign $row port direction setup hold
    set group ""
    foreach {label group_direction patterns} $port_groups {
      if {$direction ne $group_direction} continue
      foreach pattern $patterns {
        if {[string match $pattern $port]} { set group $label }
      }
      if {$group ne ""} break
    }
    if {$group eq ""} {
      set unclocked 0
      foreach pattern $unclocked_ports {
        if {[string match $pattern $port]} { set unclocked 1 }
      }
      if {!$unclocked} { error "port $port ($direction) is in no group" }
      continue
    }
    foreach side {setup hold} slack [list $setup $hold] {
      if {$slack eq "none"} continue
      if {![dict exists $group_slacks $group $side] || $slack < [dict get $group_slacks $group $side]} {
        dict set group_slacks $group $side $slack
      }
    }
  }
  foreach {label direction patterns} $port_groups {
    foreach side {setup hold} {
      if {![dict exists $group_slacks $label $side]} { error "no constrained $side path at the ports $label" }
      lappend figures ${label}_${side}_ps [dict get $group_slacks $label $side]
    }
  }

  set channel [open $report w]
  puts $channel "Flat timing of $design_name at $corner, [llength $instances] hardened block instances"
  puts $channel "Netlists and SPEF from $build_root, constraints $sdc"
  puts $channel [join $references \n]
  puts $channel "\nWorst slack by port group in ps"
  puts $channel [format "%-16s %9s %9s" group setup hold]
  foreach {label direction patterns} $port_groups {
    puts $channel [format "%-16s %9.1f %9.1f" $label [dict get $group_slacks $label setup] [dict get $group_slacks $label hold]]
  }
  puts $channel ""
  close $channel
  puts [join $references \n]
  report_checks -path_delay max -fields {slew cap fanout input_pins} -digits 1 >> $report
  report_checks -path_delay min -fields {slew cap fanout input_pins} -digits 1 >> $report

  # Paths across the boundary of the blocks
  if {[llength $instances]} {
    set cells [get_cells [lmap entry $instances {lindex $entry 0}]]
    set into  [get_pins -of_objects $cells -filter "direction == input"]
    set out   [get_pins -of_objects $cells -filter "direction == output"]
    foreach {label pins} [list into_blocks $into out_of_blocks $out] {
      lappend figures ${label}_setup_ps [worst_slack max $pins] ${label}_hold_ps [worst_slack min $pins]
      set channel [open $report a]
      puts $channel "\nWorst paths $label, setup and hold"
      close $channel
      report_checks -through $pins -path_delay max -group_path_count 10 -format end -digits 1 >> $report
      report_checks -through $pins -path_delay min -group_path_count 10 -format end -digits 1 >> $report
      report_checks -through $pins -path_delay max -fields {slew cap fanout input_pins} -digits 1 >> $report
      report_checks -through $pins -path_delay min -fields {slew cap fanout input_pins} -digits 1 >> $report
    }
  }
} message]} {
  puts "ERROR flat_timing could not report: $message"
  exit 2
}

foreach {name value} $figures {
  puts [format "FIGURE %s_%s %.1f" $prefix $name $value]
}
set text [format "%s flat at %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), report %s" \
  $design_name $corner $setup_wns $setup_tns $hold_wns $hold_tns $report]
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "FAIL $text"
  exit 1
}
puts "PASS $text"
