# ============================================================================
# puppi_top_eco.func.sdc  Hard-neutral keep ECO, mode func
# ============================================================================

# Read after constraints/puppi_top.func.sdc

# ----------------------------------------------------------------------------
# PT_KEEP
# ----------------------------------------------------------------------------
# PT_KEEP is written only while the engine is idle and cleared by the core
# reset, so it holds still from long before the first join of any traffic.
# Its paths through the join compare to the product registers and the
# entries' keep flags take two cycles. The completion buffer asserts that
# no join comes within two cycles of a change of PT_KEEP or of its enable.
# The read-back to the APB response keeps one cycle.
set pt_keep_registers [get_cells {cfg_pt_keep*_reg}]
set join_registers    [get_cells {u_completion_buffer.product*_reg u_completion_buffer.g_entry*.joined*_reg}]
set_multicycle_path -setup 2 -from $pt_keep_registers -to $join_registers
set_multicycle_path -hold 1 -from $pt_keep_registers -to $join_registers
