# ============================================================================
# handoff_model_drive.tcl  SDC's drive into the top model's pins
# ============================================================================

# Run from the project root, one corner a session, ahead of handoff_model.tcl:
#   CORNER=SS HANDOFF_DIR=build/handoff sta -no_splash -threads 4 -exit scripts/handoff_model_drive.tcl
# Writes work/NAME_TAG_drive.txt: the delay from each input port of a
# one-instance wrapper to the model's pin, and the clock arrival at the
# model's clock pins, in ps. The SDC's driving cell sees the pin's
# capacitance there as one lumped load, where the flat design has the
# port's wire. "none" stands where a pin has no arrival. Exit status 2 when
# the table cannot be written.

if {[catch {
  if {![info exists ::env(FLOW_HOME)]} { error "FLOW_HOME is not set" }
  source scripts/measure_common.tcl
  source scripts/model_ports.tcl
  source flow/lib/platform.tcl
  # HANDOFF_TOP names the top level that the hand-off is made from
  source flow/[expr {[info exists ::env(HANDOFF_TOP)] ? $::env(HANDOFF_TOP) : "puppi_top"}]/setup.tcl

  set corner  $::env(CORNER)
  set handoff $::env(HANDOFF_DIR)
  if {$corner ni {SS TT FF}} { error "CORNER is $corner, want SS, TT or FF" }
  set tag [dict get {SS slow TT typical FF fast} $corner]
  set nominal $handoff/work/${design_name}_${tag}_nominal.lib
  set netlist $handoff/$design_name/$design_name.v
  foreach file [list $nominal $netlist $sdc_func] {
    if {![file exists $file]} { error "no file $file" }
  }

  # Only the model's pin capacitances matter here, which the nominal model
  # already has
  set wrapper $handoff/work/${design_name}_wrapper.v
  write_model_wrapper $netlist $wrapper
  suppress_msg 1212
  foreach file [liberty_files $corner $vt_list] { read_liberty $file }
  foreach name $kit_macros { read_liberty [macro_liberty $name] }
  read_liberty $nominal
  read_verilog $wrapper
  link_design ${design_name}_wrapper

  # The test pins stay free and every input gets a delay, so that each one
  # has an arrival
  set ::flow_test_free 1
  unset -nocomplain ::flow_port_margin
  set ::clock_tree_built 1
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  sta::worst_slack_cmd max
  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    set arrival [get_property [sta::get_port_pin $port] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      set_input_delay 0 -clock [get_clocks clk] $port
    }
  }
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  set rows {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set port_pin [sta::get_port_pin $port]
    set model_pin [get_pins u_model/$name]
    set row [list [expr {$name in $clock_ports ? "clock" : "input"}] $name]
    foreach side {max min} {
      foreach rf {rise fall} {
        set at_model [get_property $model_pin arrival_${side}_$rf]
        if {$name in $clock_ports} {
          set at_port 0.0
        } else {
          set at_port [get_property $port_pin arrival_${side}_$rf]
        }
        # The resets carry no hold check, so they have no early arrival
        set known 1
        foreach value [list $at_model $at_port] {
          if {![string is double -strict $value] || abs($value) > 1e6} { set known 0 }
        }
        lappend row [expr {$known ? [format %.3f [expr {$at_model - $at_port}]] : "none"}]
      }
    }
    lappend rows [join $row " "]
  }

  set table $handoff/work/${design_name}_${tag}_drive.txt
  set channel [open $table w]
  puts $channel "kind port max_rise max_fall min_rise min_fall"
  puts $channel [join [lsort -dictionary -index 1 $rows] \n]
  close $channel
} message]} {
  puts "ERROR handoff_model_drive could not run: $message"
  exit 2
}

puts "FIGURE handoff_model_drive_${corner}_ports [llength $rows]"
puts "PASS drive into the model's pins at $corner: [llength $rows] inputs, $table"
