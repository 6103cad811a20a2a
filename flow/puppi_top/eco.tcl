# ============================================================================
# eco.tcl  Top edits on the routed database
# ============================================================================

# The top has no edits, so the routed database passes through unchanged.

# The stream's DEF reader looks for LEF files from the DEF's folder, so with
# a relative path it drew the tile as an empty cell and placed the mirrored
# lower tiles a tile's height too low. The tile's views are named by their
# absolute path from here on.
set block_views [file normalize $block_views]
