# ============================================================================
# route.tcl  Detailed routing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage 5_grt.odb SS
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
detailed_route -output_drc $report_dir/6_route_drc.rpt -droute_end_iter 64 -verbose 1

# A routed database with markers left is kept for inspection only, so the
# later stages never start from it, unless the block lets its markers go on
# to the GDS, where sign-off's DRC judges them
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  write_db $build_dir/6_route_violations.odb
  if {![info exists route_keep_markers] || !$route_keep_markers} {
    error "route: $violations violations left, see $report_dir/6_route_drc.rpt"
  }
  puts "route: $violations violations left and kept, see $report_dir/6_route_drc.rpt"
}

write_stage 6_route.odb
