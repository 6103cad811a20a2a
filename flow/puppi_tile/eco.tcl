# ============================================================================
# eco.tcl  Tile edits on the routed database
# ============================================================================

# The tile has no edits in the finish session, so the routed database passes
# through unchanged. After the final route, a session of its own gives the
# driver of every net with a pin over eco_swap_limit_ps at SS or FF a faster
# flavour of the same cell, until the net is under eco_swap_target_ps, as
# far as hold through it allows (no lower than eco_hold_target_ps, or than
# its present slack where that is lower). The flavours share footprint and
# pins, so no wire moves. Run 42's tile left 305.9 ps at SS on the net of a
# scan flop's QN (SDFHx1, low threshold) with 15 loads and a scan input
# 57 um away.
set eco_hold_target_ps  10
set eco_corners         {SS FF}
set eco_swap_limit_ps   290
set eco_swap_target_ps  280
set eco_swap_session    1

source [file join [file dirname [info script]] .. lib eco_swap.tcl]
