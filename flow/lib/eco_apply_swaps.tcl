# ============================================================================
# eco_apply_swaps.tcl  ECO flavour swaps into the unextracted database
# ============================================================================

# Run by eco_logic.tcl after its setup swaps. The database of that session
# holds the extraction's RC network, and written from there its wires came
# out split (run 60's GDS lost nine of them), so the swaps go into the
# database written ahead of extraction, and the parasitics are extracted
# from it again.
source [file join [file dirname [info script]] common.tcl]
read_db $build_dir/6_final.odb.part
set block_db [ord::get_db_block]

set channel [open $build_dir/6_final_setup_swaps.txt]
set swaps [split [string trim [read $channel]] \n]
close $channel
foreach swap $swaps {
  lassign $swap name master_name
  set inst   [$block_db findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco swaps: cannot apply '$swap'"
  }
  $inst swapMaster $master
}

write_db $build_dir/6_final.odb.part
write_verilog $build_dir/6_final.v
write_def $build_dir/6_final.def
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
puts "eco swaps: [llength $swaps] cells given their new flavour"
