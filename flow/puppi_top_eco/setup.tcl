# ============================================================================
# setup.tcl  Hard-neutral keep ECO on the routed top
# ============================================================================

# The ECO synthesizes the top from the patched copy of the RTL that make
# writes under build/eco, with every other setting of the top
source flow/puppi_top/setup.tcl

set eco_source_dir build/eco
set rtl_files [linsert $rtl_files end-1 rtl/keep_compare.sv rtl/pt_keep_register.sv]
set rtl_files [lmap file $rtl_files {file join $eco_source_dir $file}]

# The outputs of the new terms stay wires in synthesis, so that ABC doesn't
# fold them into release 1.1's cones and the patch finds each one whole on
# the routed net that it joins. The elaborator drops attributes, so in a
# synthesis session they are set right after the first command that
# follows elaboration in flow/lib/synth.tcl.
# The join compare's levels are kept too, or ABC maps it back into a
# borrow chain of ten levels.
set eco_kept_wires {
  u_apb_config.pt_keep_rdata
  u_completion_buffer.join_keep0 u_completion_buffer.join_keep1
  u_completion_buffer.u_join_keep*.greater[1-4] u_completion_buffer.u_join_keep*.equal[1-4]
}
if {[info commands chformal] ne ""} {
  proc eco_keep_wires {args} {
    global eco_kept_wires
    foreach wire $eco_kept_wires {
      setattr -set keep 1 w:$wire
    }
  }
  trace add execution chformal leave eco_keep_wires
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

# The new nets are repaired to half the slew limit on their estimates. With
# the top's 30% margin, run 53 routed the INVx1 on apb_pready_reg/D at
# 337.7 ps, over the 320 ps limit, though its estimate had been within 224.
set eco_slew_margin      50

# New nets with more loads than this get a buffer
set eco_fanout_limit     8
set eco_fanout_buffer    BUFx6f_ASAP7_75t_L

# PT_KEEP stands with the other idle registers of apb_config, where it is
# written and read back, and its gate takes their gates' leaf. Only its
# two-cycle paths to the join compares cross the spine, so cells on them
# are placed by their other neighbours.
set eco_anchors        {cfg_pt_keep* cfg_pt_band2*_reg u_apb_config.u_pt_keep.u_gate.u_icg u_apb_config.u_pt_band2_gate.u_icg}
set eco_gate_peers     {u_apb_config.u_pt_keep.u_gate.u_icg u_apb_config.u_pt_band2_gate.u_icg}
set eco_remote_sources {cfg_pt_keep*}
set eco_fanout_group     16

# Window of the new cells' picture in um: the spine from apb_config to the
# east edge
set eco_picture_window {230 40 490 130}

# The ECO's own constraints, read after the top's
set eco_sdc_func         constraints/puppi_top_eco.func.sdc
