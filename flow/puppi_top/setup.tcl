# ============================================================================
# setup.tcl  Top-level settings for every flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design_name   puppi_top
set rtl_files {
  rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/range_log2.sv
  rtl/pair_unit.sv rtl/puppi_tile.sv rtl/sram_256x64.sv rtl/sram_256x32.sv
  rtl/input_writer.sv rtl/event_buffer.sv rtl/charged_feeder.sv
  rtl/neutral_feeder.sv rtl/broadcast.sv rtl/central_reduction.sv
  rtl/standardizer.sv rtl/weight_lookup.sv rtl/completion_buffer.sv
  rtl/apb_config.sv rtl/port_gate.sv rtl/puppi_top.sv
}
set sdc_func      constraints/puppi_top.func.sdc
set sdc_shift     constraints/puppi_top.shift.sdc
set thread_count  8

if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
  set rtl_files $::env(RTL_FILES)
}

# ----------------------------------------------------------------------------
# Macros and hardened blocks
# ----------------------------------------------------------------------------
set kit_macros    {fakeram_256x64 fakeram7_256x32}
set buffer_macro  fakeram_256x64
set weight_macro  fakeram7_256x32
set hard_blocks   {puppi_tile}

# The tile's LEF and Liberty views by corner. BLOCK_VIEWS points at another
# folder that holds the same names, such as an abstract of a placed tile.
set block_views   build/puppi_tile
if {[info exists ::env(BLOCK_VIEWS)] && $::env(BLOCK_VIEWS) ne ""} {
  set block_views $::env(BLOCK_VIEWS)
}
set block_corners {SS slow FF fast}
set view_files {}
foreach name $hard_blocks {
  lappend view_files $block_views/$name.lef $block_views/6_final.gds
  foreach {corner tag} $block_corners {
    lappend view_files $block_views/${name}_$tag.lib
  }
}

# The kit's SRAMs ship no GDS, so their cells stay empty in the stream
set gds_allow_empty {fakeram.*}

# Top-only flow scripts, so make runs a stage again when they change
set flow_files    {flow/lib/top_outline.tcl flow/lib/top_scan.tcl flow/lib/top_legalize.tcl}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set vt_list          {LVT RVT SLVT}
set clock_period_ps  943
set abc_load_ff      3.9
set dont_use_synth   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# Flops take their RTL names before synthesis, so that the RTL comparison
# pairs them
set synth_rtl_register_names 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# 2.16 um is a whole number of rows (0.27), sites (0.054) and M4 and M5
# pitches (0.048), so the core origin lies on every grid that the macros
# and tiles are placed on.
set core_margin_um    2.16
set outline_script    flow/lib/top_outline.tcl
set signal_layers     {M2 M7}
set clock_layers      {M4 M7}
set top_layer         M7
set tap_distance_um   25
set route_adjustment  0.25

# Buffer macro rows, north to south. The neutral banks, which feed the
# broadcast, take the two rows beside the spine.
set buffer_order      {charged_lane0 neutral_lane0 neutral_lane1 charged_lane1}

# Macro pairs face each other across a channel of rows that holds their
# multiplexers and read registers
set pair_channel_um   10.8
set tile_channel_um   5.4

# tapcell cuts the rows again with its own 2 um halo, so the halo is the
# next whole number of rows above it
set macro_halo_um     2.16
set south_strip_rows  4

# Cut line at the spine centre, in horizontal nets: row buses 2 x 160,
# partial sums of one half 224, core reset to the tiles 8, neutral fields to
# the completion buffer 81, credit 1, configuration to the standardizer and
# weight maps 444
set spine_nets        1078

# Pin edges and layers
set west_pins         {rgn_chg_* rgn_neu_*}
set east_pins         {jet_*}
set west_layer        M6
set east_layer        M6
set south_layer       M5

# Power grid: layer, width, spacing, pitch and offset in um. M5 and M6 repeat
# the tile's straps in the spine and run over the SRAMs. M7 alternates VDD
# and VSS every 5.4 um, so each tile M6 pin meets a strap of its net every
# 10.8 um. The bumps sit on a 50 um grid with VSS at 25 um from the die
# origin and VDD 25 um further in x and y. pdngen starts each layer with VSS
# and counts the offset to a strap's centre.
set bump_pitch_um     50.0
set bump_origin_um    25.0

# M8 and M9 form a mesh of 2 um straps, the deck's widest. A 2 um strap
# needs 1 um to the next (M8.S.8 and M9.S.8), and each bump must lie over a
# strap of its own net, so a net's straps repeat at 50 / n um with the other
# net's half-way between: n = 7 gives 7.14 um, 28% of each layer per net,
# against 20% at the 10 um of run 27 (n = 5), whose drop still reached 4.24%
# at the buffer block, 25 to 50 um from the nearest VDD bumps.
set mesh_width_um     2.0
set mesh_pitch_um     [expr {$bump_pitch_um / 7}]
set mesh_offset_um    [expr {fmod($bump_origin_um, $mesh_pitch_um) - $core_margin_um}]
set pdn_pin_layers    {M9}
set pdn_rails         {M1 M2}
set pdn_straps [list \
  {M5  0.120  0.072   5.40   0.300} \
  {M6  0.288  0.096   5.40   0.513} \
  {M7  0.544  4.856  10.80   2.000} \
  [list M8 $mesh_width_um [expr {$mesh_pitch_um / 2 - $mesh_width_um}] $mesh_pitch_um $mesh_offset_um] \
  [list M9 $mesh_width_um [expr {$mesh_pitch_um / 2 - $mesh_width_um}] $mesh_pitch_um $mesh_offset_um] \
]
# V6 cuts at pdngen's default pitch break the via spacing rule, and V8
# arrays break the stream's via shapes, so both get a cut pitch
set pdn_connects      {{M1 M2} {M2 M5} {M5 M6} {M6 M7 {0.34 0.08}} {M7 M8} {M8 M9 0.114}}

# Macro grids: cells, halo in um, layers joined and cut pitch, then the
# grid's own straps and further layer pairs. The SRAMs' M4 pins meet M5
# straps of the grid's own, 0.312 um wide with each net every 2.16 um, ten
# times the core's M5 over them; the core's 0.12 um straps every 5.4 um were
# the only way out of the pins in run 27. M7 straps of the grid's own, each
# net every 5.4 um, double the core's M7 over the SRAMs, which draw 6 mW
# each in the drop analysis, and join its M8. A tile's M6 pins meet the M7
# straps. The tile grid's halo is half the placement halo, so the spine's
# M5 straps cross the rails of its outer rows, and pdngen trims them back to
# those rails, away from the tile's M5 pins. With the full halo the straps
# stopped at the first M6 strap, and the outer rows had no via along the
# spine.
set pdn_tile_halo_um  [expr {$macro_halo_um / 2}]
set pdn_macro_grids [list \
  [list sram [list $buffer_macro $weight_macro] 0.0  {M4 M5} \
    {{M5 0.312 0.768 2.160 0.300} {M7 0.544 2.156 5.400 1.000}} \
    {{M5 M6} {M6 M7 {0.34 0.08}} {M7 M8}}] \
  [list tile $hard_blocks $pdn_tile_halo_um {M6 M7 {0.34 0.08}}] \
]

# M8 and M9 carry no resistance in the kit's RC file, which stops the
# drop analysis; these are the extraction rules' figures
set supply_layer_rc   {M8 8.4e-3 M9 8.9e-3}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Tile chains are ports 0 to 31. The top's own flops form chains by clock,
# on the ports listed.
set scan_enable_port  test_se
set scan_domains      {clk {32 33 34} pclk {35}}
set scan_column_um    4.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density     0.60
set legalize_script   flow/lib/top_legalize.tcl
# The south strip under the lower tiles is 12 rows high, and the APB port
# registers and the pclk tree crowd it near the middle channel, so the
# legalizer may move a cell further along it than its default reach
set max_displacement  {2000 100}
set dont_use_place    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*}
# Hold repair alone may use the delay cells, each of which stands for two
# or three BUFx2
set hold_buffer_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The routed top's extracted wires gave 68 pins over the 320 ps slew limit,
# most of them test_se pins of the clock gate copies, and 13 hold misses at
# FF after a repair with 10 ps to spare at global route (run 25)
set route_hold_margin_ps 12

# Run 27 still had 15 pins over the slew limit at SS, up to 356 ps, after
# a repair with 15% to spare at global route
set repair_slew_margin   30

# Flow margins on the input ports, setup and hold in ps, which the SDC reads
# in flow sessions only (see its section on them). Run 27 missed hold by up
# to 9.9 ps on APB and scan inputs, and setup by 4.8 ps on rgn_neu_first,
# where a hold buffer sat on the path.
set port_margin_ps       {10 15}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Markers that the detailed router leaves go on to the GDS, so that the top
# reaches sign-off and its DRC lists them
set route_keep_markers 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set macro_orientations [list $buffer_macro {R0 MY} $weight_macro {R0 MY} puppi_tile {R0 MX}]
