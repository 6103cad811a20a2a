# ============================================================================
# synth.tcl  Yosys synthesis of one block to kit cells
# ============================================================================

yosys -import

set project_root [file normalize [file join [file dirname [info script]] .. ..]]
set block        $::env(BLOCK)
set build_dir    $project_root/build/$block
cd $project_root
source flow/lib/platform.tcl
source flow/$block/setup.tcl
file mkdir $build_dir/reports $build_dir/lib

# ----------------------------------------------------------------------------
# Slow-corner Liberty
# ----------------------------------------------------------------------------
# ABC reads no compressed Liberty, so the slow views are expanded once into
# the build folder.
set liberty {}
foreach file [liberty_files SS $vt_list] {
  set plain $build_dir/lib/[file rootname [file tail $file]]
  if {[file extension $file] ne ".gz"} {
    set plain $file
  } elseif {![file exists $plain]} {
    exec gzip -dc $file > $plain.part
    file rename -force $plain.part $plain
  }
  lappend liberty $plain
}
set liberty_args {}
foreach file $liberty {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $dont_use_synth {
  lappend dont_use_args -dont_use $pattern
}

foreach file $liberty {
  read_liberty -lib -overwrite -setattr liberty_cell $file
}

# ----------------------------------------------------------------------------
# Black boxes
# ----------------------------------------------------------------------------
# Kit macros come in as cells from their Liberty. A hardened block keeps the
# ports of its RTL and is not elaborated, so the netlist instantiates it.
foreach name [expr {[info exists kit_macros] ? $kit_macros : {}}] {
  read_liberty -lib [macro_liberty $name]
}
set blackbox_args {}
foreach name [expr {[info exists hard_blocks] ? $hard_blocks : {}}] {
  lappend blackbox_args --blackboxed-module $name
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
read_slang --top $design_name {*}$blackbox_args {*}$rtl_files
hierarchy -check -top $design_name

# Assertions in the RTL serve simulation and leave no logic
chformal -remove

# Slang gives each black-box instance its module's parameters and genvars,
# which the netlist readers reject. The blocks are built with their default
# parameters, so every one is dropped.
foreach name [expr {[info exists hard_blocks] ? $hard_blocks : {}}] {
  tee -q -o $build_dir/reports/${name}_parameters.txt dump t:$name
  set channel [open $build_dir/reports/${name}_parameters.txt]
  set parameters {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s+parameter \\(\S+) } $line -> parameter]} {
      lappend parameters $parameter
    }
  }
  close $channel
  foreach parameter [lsort -unique $parameters] {
    setparam -unset $parameter t:$name
  }
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# No clockgate pass: the RTL gates every enabled group through clock_gate,
# and a gate inferred here would tie its test enable low and stop shifting.
# Register arrays become single-bit flops with the names that the RTL gives
# them before synthesis can share their write ports. Shared ports make wide
# words, and flops named after word and bit then no longer match the RTL. A
# flop also takes the name of the wire inside its own module, because after
# flattening the shorter name of the parent's wire would win.
if {[info exists synth_rtl_register_names] && $synth_rtl_register_names} {
  yosys proc
  flatten
  opt_clean
  memory_collect
  memory_map
  opt_clean
  simplemap {t:$*dff*}
  yosys rename -wire -suffix _reg {t:$_*DFF*}
}

synth -top $design_name -flatten -noabc
opt -purge

# Registers are named after what they drive, so paths read in RTL terms
yosys rename -wire -suffix _reg {t:$_*DFF*}

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, so every flop becomes a DFFHQN that the floorplan
# swaps for an SDFH.
dfflibmap -liberty [sequential_liberty SS [lindex $vt_list 0]] {*}$dont_use_args
opt
setundef -zero

# ----------------------------------------------------------------------------
# Logic mapping for delay
# ----------------------------------------------------------------------------
set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell [kit_cell BUFx2 [lindex $vt_list 0]]"
puts $channel "set_load $abc_load_ff"
close $channel

set abc_script "+&get,-n;&st;&dch;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&put;buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c"
abc -script $abc_script {*}$liberty_args {*}$dont_use_args \
    -constr $constraint_file -D $clock_period_ps

splitnets
opt_clean -purge

# ----------------------------------------------------------------------------
# Ties and feed-throughs
# ----------------------------------------------------------------------------
set primary [lindex $vt_list 0]
hilomap -singleton -hicell [kit_cell TIEHIx1 $primary] H -locell [kit_cell TIELOx1 $primary] L
insbuf -buf [kit_cell BUFx2 $primary] A Y

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $build_dir/reports/synth_check.txt check -assert -mapped
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v.part
file rename -force $build_dir/1_synth.v.part $build_dir/1_synth.v
