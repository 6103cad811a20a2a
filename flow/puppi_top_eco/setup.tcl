# ============================================================================
# setup.tcl  Hard-neutral keep ECO on the routed top
# ============================================================================

# The ECO synthesizes the top from the patched copy of the RTL that make
# writes under build/eco, with every other setting of the top
source flow/puppi_top/setup.tcl

set eco_source_dir build/eco
set rtl_files [lmap file $rtl_files {file join $eco_source_dir $file}]
