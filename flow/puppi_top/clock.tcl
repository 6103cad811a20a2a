# ============================================================================
# clock.tcl  Top clock tree settings
# ============================================================================

# The tree rises from the clk pin at the middle channel to the spine centre
# and is balanced against each tile's insertion delay from its timing view
set clock_root_buffer  BUFx12_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_um   40
set clock_gate_cell    ICGx5_ASAP7_75t_SL
set hold_margin_ps     10

# The top's gates drive up to 456 registers spread along the spine, too
# many for one gate as a leaf. Each is cloned to groups of at most 20
# registers, and the copies are the tree's sinks. Groups of 16 took 719
# gate cells and their leaf buffers 5.1 mW of clock power in run 39. Groups
# of 24 took 601 and 4.65 mW at global route (run 40a), but an ICGx5 with
# 23 registers left 64.7 ps of clock slew at TT, over the 60 ps limit, in
# the first release 1.1 build. With 20, the copies' worst slew at the tree
# stage fell from 65.0 to 49.7 ps at SS.
set gates_as_leaves    0
set clock_gate_fanout  20

# A leaf net, below a gate copy or a leaf buffer, spans at most 40 um of
# half-perimeter. Wider ones left up to 190 ps of clock slew at TT.
set clock_leaf_span_um 40

# The clk trunk: a riser from the pin to the spine's centre line, then
# three levels of branches along it to eight taps. BUFx12f stages of at
# most 120 um keep the trunk's slew near 50 ps at SS.
set clock_trunk_clock      clk
set clock_trunk_buffer     BUFx12f_ASAP7_75t_L
set clock_trunk_levels     3
set clock_trunk_segment_um 120
set clock_tap_trim_ps      10
set clock_tap_fanout       8

# Leaf buffers by kind, the largest number of loads for each size. BUFx12
# leaf buffers took 0.81 mW of internal power, most of it where a BUFx8 or
# a BUFx4 drives the group (run 37a).
set clock_leaf_buffers {
  gates     {8 BUFx8_ASAP7_75t_L 16 BUFx12_ASAP7_75t_L}
  registers {20 BUFx4_ASAP7_75t_L}
}

# The row-end tiles and the corner SRAMs lie up to 330 um of line from the
# pin and arrived 30 to 60 ps after their aim with the registers at 312 ps
# (run 37a). The taps are delayed until the macros have their lead, but not
# past this mean at the tree stage's estimate, which leaves 10 ps to the
# specification's 350 ps.
set clock_register_ceiling_ps 340

# A lone HB1 ahead of a tap buffer added 38 ps against its 21 ps figure,
# and the first cell of longer chains 17 to 19 ps more than its figure
set clock_trim_excess_ps   17

# Tiles and SRAMs hang on the macro line in pairs, each pair on one branch
# buffer: a tile with the one across the spine, 57 um away, and an SRAM
# with its twin across the buffer block's channel or the other weight map.
# A branch of five SRAMs left 257 ps of slew at their pin buffers. Each
# pair is aimed 15 ps early and delayed to its aim once measured.
set clock_block_group_um   60
set clock_sram_group_um    60
set clock_hang_margin_ps   15

# The APB registers' tree is small, and its branch buffers drive registers
# themselves: in run 27 one drove the acknowledge synchronizer 60 um north
# of the rest, with 102 ps of clock slew at TT. Its buffers' loads are split
# as the leaf buffers' are.
set clock_split_buffers {clkbuf_leaf_* clkbuf_*_pclk_regs}

# Upper branch nets span at most 80 um, or drive at most four loads
set clock_branch_span_um 80

# The tree builder takes the gate copies for macros, which it clusters by
# four over 210 um, so each cluster net spanned much of the spine. They are
# clustered like registers instead.
set clock_macro_cluster_size 16
set clock_macro_cluster_um   40

# The tile's view gives 109 to 154 ps (rise) and 118 to 166 ps (fall) from
# its clk pin to its registers at SS, so its pin is aimed 140 ps ahead of
# the top's registers. The buffer at the pin counts 30 ps.
set block_insertion_ps   140
set block_buffer_ps      30

# The builder's H-tree puts buffers over the tiles unless told not to, and
# each tree buffer then moves to the middle of its loads
set clock_obstruction_aware 1
set clock_buffer_recentre   1

# Delay cells for the leaf drivers' inputs, with their delay at SS on a
# short net. The platform bars the xp cells against congestion, but a few
# hundred in the spine's clock tree cost far fewer cells than BUFx4 stages.
set clock_delay_cells {
  HB4xp67_ASAP7_75t_L 55
  HB3xp67_ASAP7_75t_L 43
  HB2xp67_ASAP7_75t_L 31
  HB1xp67_ASAP7_75t_L 21
}

# The SRAMs take 50 ps of hold at every corner. Clocked 60 ps ahead of the
# registers, their inputs need no hold buffers, and their read data leave
# earlier; the register-to-SRAM paths give up the 60 ps.
set sram_clock_advance_ps 60

# A macro's clock buffer, a BUFx12 for the SRAMs' 25 fF clock pins too,
# counts 30 ps. A pair takes its branch from a point of the macro line
# within 200 um of its farther pin: the row-end tiles took the line's riser,
# 194 um away, as their earliest point (run 37b).
set sram_buffer_ps        30
set hang_reach_um         200

