# ============================================================================
# setting.tcl  Prints block settings for make
# ============================================================================

lassign $argv block
source flow/$block/setup.tcl
# Settings that only some blocks have print as empty where unset
set optional {view_files flow_files eco_sdc_func}
foreach name [lrange $argv 1 end] {
  if {$name in $optional && ![info exists $name]} {
    puts ""
    continue
  }
  puts [join [set $name]]
}
