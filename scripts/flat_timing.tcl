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
  set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : $sdc_func}]
  set blocks [expr {[info exists hard_blocks] ? $hard_blocks : {}}]

  # Files of every level
  set netlists {}
  set parasitics {}
  foreach level [concat $blocks [list $top]] {
    dict set netlists $level $build_root/$level/6_final.v
    dict set parasitics $level $build_root/$level/6_final.spef
  }
  set instances [read_flat_design $corner $sdc $netlists $parasitics]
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

  set channel [open $report w]
  puts $channel "Flat timing of $design_name at $corner, [llength $instances] hardened block instances"
  puts $channel "Netlists and SPEF from $build_root, constraints $sdc"
  close $channel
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
