# ============================================================================
# model_ports.tcl  Port slacks by edge and a timing model's wrapper
# ============================================================================

# Worst setup and hold slack in ps at every signal port, for a rising and
# a falling port, as {port direction setup_rise setup_fall hold_rise
# hold_fall}. "none" stands where port_slacks (measure_common.tcl) finds
# no constrained path on that side.
proc port_edge_slacks {} {
  set rows {}
  foreach row [port_slacks] {
    lassign $row name direction setup hold
    set port [get_ports $name]
    set values {}
    foreach side {max min} summary [list $setup $hold] {
      foreach rf {rise fall} {
        set slack [get_property $port slack_${side}_$rf]
        if {$summary eq "none" || ![string is double -strict $slack] || abs($slack) > 1e6} {
          set slack none
        }
        lappend values $slack
      }
    }
    lappend rows [list $name $direction {*}$values]
  }
  return $rows
}

# The instance u_model of design_name has its ports wired to the wrapper's
# of the same name, which the level's netlist declares. The module is
# NAME_wrapper.
proc write_model_wrapper {netlist wrapper} {
  global design_name
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $text]
  if {![llength $declarations]} { error "$netlist declares no port" }
  set names {}
  set lines {}
  foreach {match direction range name} $declarations {
    lappend names $name
    lappend lines "  $direction [string trim $range] $name;"
  }
  file mkdir [file dirname $wrapper]
  set channel [open $wrapper w]
  puts $channel "// Written by scripts/model_ports.tcl from [file tail $netlist]"
  puts $channel "module ${design_name}_wrapper ([join $names {, }]);"
  puts $channel [join $lines \n]
  puts $channel "  $design_name u_model ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
  puts $channel "endmodule"
  close $channel
}
