# ============================================================================
# finish.tcl  ECO, fill, final database and GDS
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage 6_route.odb SS
source flow/$block/eco.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set fill_cells {}
foreach vt $vt_list {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells [kit_cell $cell $vt]
  }
}
filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Database, netlist and DEF
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so the database and the DEF are
# written ahead of it. The database gets its final name only after the GDS
# is written, so a failed stream leaves no finished stage behind.
write_db $build_dir/6_final.odb.part
write_verilog $build_dir/6_final.v
write_def $build_dir/6_final.def

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# A block's ECO may swap cells for faster flavours of the same footprint in
# a session of its own, on the database written above. The swaps are made
# here too, so that this session's report sees them.
if {[info exists eco_swap_session] && $eco_swap_session} {
  exec env BLOCK=$block ECO_SWAP=1 [info nameofexecutable] -exit -no_splash flow/$block/eco.tcl \
    >@ stdout 2>@ stderr
  set channel [open $build_dir/6_final_swaps.txt]
  set swaps [split [string trim [read $channel]] \n]
  close $channel
  foreach swap $swaps {
    replace_cell [get_cells [lindex $swap 0]] [lindex $swap 1]
  }
  puts "finish: [llength $swaps] cells swapped after the route"
}

# The port budgets take their reference register once the wires are known,
# and the SDC's loads need the parasitics read again
read_spef $build_dir/6_final.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef
report_stage 6_final

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------
# Hardened blocks bring their own GDS, and kit macros without one stay empty
set stream_options {}
if {[info exists hard_blocks]} {
  set block_gds {}
  foreach name $hard_blocks {
    lappend block_gds $block_views/6_final.gds
  }
  lappend stream_options -rd block_gds_files=[join $block_gds ,]
}
if {[info exists gds_allow_empty]} {
  lappend stream_options -rd allow_empty=$gds_allow_empty
}
exec $::env(KLAYOUT) -zz -r flow/lib/stream.py {*}$stream_options \
  -rd def_file=$build_dir/6_final.def \
  -rd lef_files=[join [concat [list $tech_lef] [cell_lefs $vt_list] [macro_lefs]] ,] \
  -rd gds_files=[join [cell_gds $vt_list] ,] \
  -rd technology_file=$layer_map \
  -rd layer_properties=[file rootname $layer_map].lyp \
  -rd top_cell=$design_name \
  -rd out_file=$build_dir/6_final.gds \
  -rd image_file=$report_dir/layout.png >@ stdout 2>@ stderr

file rename -force $build_dir/6_final.odb.part $build_dir/6_final.odb
