# ============================================================================
# handoff_excerpt.tcl  Short excerpt of the hand-off's reports
# ============================================================================

# Run from the project root: tclsh scripts/handoff_excerpt.tcl build/handoff
# Writes HANDOFF/excerpt.txt. A missing report or summary is an error.

lassign $argv handoff
set levels  {puppi_tile puppi_top flat}
set modes   {func shift}
set corners {SS FF}

# Group rows of a report's summary, as {group setup hold}
proc summary_rows {file} {
  if {![file exists $file]} { error "no file $file" }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set start [lsearch -regexp $lines {^group\s+setup\s+hold$}]
  if {$start < 0} { error "$file has no summary" }
  set rows {}
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {[string trim $line] eq ""} break
    if {![regexp {^(.*\S)\s+(\S+)\s+(\S+)$} $line -> group setup hold]} {
      error "$file: cannot read the summary line '$line'"
    }
    lappend rows [list $group $setup $hold]
  }
  if {![llength $rows]} { error "$file has an empty summary" }
  return $rows
}

proc log_lines {file pattern} {
  if {![file exists $file]} { return [list "(no log $file)"] }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  return [lsearch -all -inline -regexp $lines $pattern]
}

set out [list "Hand-off of puppi_top and puppi_tile, excerpt of $handoff" ""]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
lappend out "Worst slack in ps by path group, setup and hold (none: no constrained path)."
foreach level $levels {
  foreach mode $modes {
    set table {}
    foreach corner $corners {
      foreach row [summary_rows $handoff/timing/${level}_${mode}_$corner.txt] {
        lassign $row group setup hold
        dict lappend table $group $setup $hold
      }
    }
    lappend out "" "$level, mode $mode"
    lappend out [format "  %-26s %8s %8s %8s %8s" group "SS su" "SS ho" "FF su" "FF ho"]
    dict for {group values} $table {
      if {[llength $values] != 4} { error "$level $mode: group $group is not in every corner" }
      lappend out [format "  %-26s %8s %8s %8s %8s" $group {*}$values]
    }
  }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
lappend out "" "Checks of the top's abstracts and of the GDS"
foreach step {gds check_lef check_model_SS check_model_FF} {
  foreach line [log_lines $handoff/logs/$step.log {^(PASS|FAIL|ERROR|NOTE) }] {
    lappend out "  $step: $line"
  }
}
foreach corner $corners {
  set lines [log_lines $handoff/logs/check_model_$corner.log {^(group|regionizer|jet stage|APB|scan|resets|test controls) }]
  lappend out "" "Model against flat at $corner, worst port slack in ps by group"
  foreach line $lines { lappend out "  $line" }
}

# ----------------------------------------------------------------------------
# Wall times
# ----------------------------------------------------------------------------
lappend out "" "Wall time of each step before this excerpt"
foreach file [lsort [glob -nocomplain $handoff/logs/*.time]] {
  if {[file rootname [file tail $file]] in {excerpt readme}} continue
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {([\d.]+) s elapsed} $text -> seconds]} { set seconds "?" }
  lappend out [format "  %-32s %8s s" [file rootname [file tail $file]] $seconds]
}

set channel [open $handoff/excerpt.txt w]
puts $channel [join $out \n]
close $channel
puts "handoff_excerpt: wrote $handoff/excerpt.txt, [llength $out] lines"
