# ============================================================================
# puppi_top_eco.toml  Sign-off configuration of the top-level ECO
# ============================================================================

include = ["signoff/puppi_top.limits.toml", "signoff/puppi_top.bumps.toml"]
design  = "designs/puppi_top_eco.json"
patience = 4

[files]
synth = "build/puppi_top_eco/1_synth.v"
odb   = "build/puppi_top_eco/6_final.odb"
gds   = "build/puppi_top_eco/6_final.gds"

# ----------------------------------------------------------------------------
# Against release 1.1's routed top
# ----------------------------------------------------------------------------
# The ECO adds the keep logic and its registers, stitched into the chains of
# their clock and clocked from the tree that release 1.1 built: PT_KEEP's
# fourteen registers on a new gate on the leaf of apb_config's gates, each
# entry's two keep flags on that entry's gate copies, and bit 34 of each
# lane on the output register's gate copies, with a new copy where one
# would pass 20 registers. The ties that drove bit 34 alone are removed, and
# their port buffers take the new logic.

[frozen]
start  = "build/puppi_top/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "cfg_pt_keep*", "u_apb_config.u_pt_keep.u_gate.u_icg",
  "u_completion_buffer.jet_data[34]_reg", "u_completion_buffer.jet_data[98]_reg",
  "u_completion_buffer.g_entry*.joined[42]_reg", "u_completion_buffer.g_entry*.joined[43]_reg",
  "_43866__5", "_43867__6",
]
reason = "PT_KEEP's registers and gate, the entries' keep flags, the registers of bit 34 and any new gate copy are new sinks of the clock tree; the two ties that drove bit 34 alone are removed"

# The bound on added cells is the patch counted by kind, about 440 cells:
# 78 registers (14 of PT_KEEP, 62 keep flags in the entries, 2 of bit 34),
# 1 clock gate, 33 inverters of start nets and about 325 cells of logic, of
# which about 85 invert the scan flops' QN outputs (the kit's scan flops have
# no Q). At most 160 cells of repair come on top: buffers on new nets to half
# the slew limit, fanout and scan enable buffers, and hold cells. So the
# top's own routed cells stay at most 31,850 (release 1.1 routes 31,248).
# The plan's first count of 250 came before the keep flags and the QN
# inverters were counted; the ECO plan's corrected bound is 600.
[[goal]]
figure = "cells_added"             # the ECO plan's corrected bound, counted by kind above
max    = 600

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"           # the ties of bit 34
max    = 2

[[goal]]
figure = "nets_rerouted"           # every signal net is routed again, 31,525 in run 51
max    = 31525

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/puppi_top.func.sdc", "constraints/puppi_top_eco.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/puppi_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and the hardened tile
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "puppi_tile"
lef  = "build/puppi_tile/puppi_tile.lef"
gds  = "build/puppi_tile/6_final.gds"
lib  = { slow = "build/puppi_tile/puppi_tile_slow.lib", typical = "build/puppi_tile/puppi_tile_typical.lib", fast = "build/puppi_tile/puppi_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Ports that the locked budgets leave out
# ----------------------------------------------------------------------------
# Scan data in mode func, and the clock, reset and test pins, take the core
# budgets; every port takes half the shift period in mode shift.

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.424]
output_ns = [0.0, 0.377]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.424]
output_ns = [0.0, 0.377]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
# Reserved fields of the ports' words, from the interface's word layouts

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words on word addresses, so the byte offset is ignored"

[[allow]]
what   = "unread_input"
names  = [
  "rgn_chg_data[35]", "rgn_chg_data[36]", "rgn_chg_data[37]", "rgn_chg_data[38]", "rgn_chg_data[39]",
  "rgn_chg_data[40]", "rgn_chg_data[41]", "rgn_chg_data[42]", "rgn_chg_data[43]", "rgn_chg_data[44]",
  "rgn_chg_data[45]", "rgn_chg_data[46]", "rgn_chg_data[47]", "rgn_chg_data[48]", "rgn_chg_data[49]",
  "rgn_chg_data[50]", "rgn_chg_data[51]", "rgn_chg_data[52]", "rgn_chg_data[53]", "rgn_chg_data[54]",
  "rgn_chg_data[55]",
]
reason = "bits 55:35 of the charged word in lane 0 are reserved"

[[allow]]
what   = "unread_input"
names  = [
  "rgn_chg_data[99]", "rgn_chg_data[100]", "rgn_chg_data[101]", "rgn_chg_data[102]", "rgn_chg_data[103]",
  "rgn_chg_data[104]", "rgn_chg_data[105]", "rgn_chg_data[106]", "rgn_chg_data[107]", "rgn_chg_data[108]",
  "rgn_chg_data[109]", "rgn_chg_data[110]", "rgn_chg_data[111]", "rgn_chg_data[112]", "rgn_chg_data[113]",
  "rgn_chg_data[114]", "rgn_chg_data[115]", "rgn_chg_data[116]", "rgn_chg_data[117]", "rgn_chg_data[118]",
  "rgn_chg_data[119]", "rgn_chg_data[120]", "rgn_chg_data[121]", "rgn_chg_data[122]", "rgn_chg_data[123]",
  "rgn_chg_data[124]", "rgn_chg_data[125]", "rgn_chg_data[126]", "rgn_chg_data[127]",
]
reason = "bits 55:35 of the charged word in lane 1 are reserved, and so is its event-number byte, which only lane 0 carries"

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
# Configuration crosses with a four-phase request and acknowledge, and its
# fields stay still from before the request until the acknowledge falls

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_config.request_reg", "u_apb_config.acknowledge_reg"]
reason = "the request and the acknowledge each cross through a sync_2ff"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset is synchronized by a reset_sync in each clock domain"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "the APB reset is synchronized by a reset_sync on pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_config.request_write_reg", "u_apb_config.request_wdata[*]_reg", "u_apb_config.request_index[*]_reg"]
reason = "held from before the request; the core takes them through u_capture_gate, enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_config.response_rdata[*]_reg", "u_apb_config.response_error_reg"]
reason = "held from the acknowledge until the request falls; apb_prdata and apb_pslverr take them on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { test_se = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
reason = "scan flops and chains are inserted after synthesis; the RTL drives scan_out low"
