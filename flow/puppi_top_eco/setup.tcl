# ============================================================================
# setup.tcl  Hard-neutral keep ECO on the routed top
# ============================================================================

# The ECO synthesizes the top from the patched copy of the RTL that make
# writes under build/eco, with every other setting of the top
source flow/puppi_top/setup.tcl

set eco_source_dir build/eco
set rtl_files [linsert $rtl_files end-1 rtl/keep_compare.sv rtl/pt_keep_register.sv]
set rtl_files [lmap file $rtl_files {file join $eco_source_dir $file}]

# The ECO's new blocks stay modules of their own in synthesis, so that the
# logic around them keeps release 1.1's structure and the patch finds it in
# the routed netlist. The elaborator drops attributes, so in a synthesis
# session they are set right after the first command that follows
# elaboration in flow/lib/synth.tcl.
set eco_kept_modules {keep_compare pt_keep_register}
if {[info commands chformal] ne ""} {
  proc eco_keep_modules {args} {
    global eco_kept_modules
    setattr -mod -set keep_hierarchy 1 {*}$eco_kept_modules
  }
  trace add execution chformal leave eco_keep_modules
}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Release 1.1's final top database is the start
set eco_start_block      puppi_top
set eco_python           python3
set eco_constant_ports   {test_se test_mode}
set eco_clock_ports      {clk pclk}
set eco_inserted_ports   {scan_out*}

# A gate copy drives at most this many registers: 23 on one copy broke the
# 60 ps clock slew at TT in run 41
set eco_gate_registers   20

# The full reroute has cost up to 3 ps of setup on this top, and hold takes
# the top's own route margin
set eco_setup_margin_ps  10
set eco_hold_margin_ps   $route_hold_margin_ps

# New nets with more loads than this get a buffer
set eco_fanout_limit     8
set eco_fanout_buffer    BUFx6f_ASAP7_75t_L

# PT_KEEP feeds the four compares of the completion buffer, so its registers
# and gate stand beside the product registers, and the gate takes the
# product gate's leaf, where the registers that it launches to are clocked
set eco_anchors    {cfg_pt_keep* u_completion_buffer.product*_reg u_apb_config.u_pt_keep.u_gate.u_icg u_completion_buffer.product*_reg}
set eco_gate_peers {u_apb_config.u_pt_keep.u_gate.u_icg u_completion_buffer.u_product_gate.u_icg*}
set eco_fanout_group     16

# The ECO's own constraints, read after the top's
set eco_sdc_func         constraints/puppi_top_eco.func.sdc
