# ============================================================================
# prove_keep_compare.ys  keep_compare against the rule for all inputs
# ============================================================================

# Run from the project's root after make eco-sources. The tree of the
# compare must equal enabled & (pt >= threshold) for every pT, threshold
# and enable, thresholds 1 and 16383 among them.
read_verilog -sv build/eco/rtl/keep_compare.sv
read_verilog -sv <<EOT
module keep_rule (
  input  [13:0] pt,
  input  [13:0] threshold,
  input         enabled,
  output        keep
);
  assign keep = enabled & (pt >= threshold);
endmodule
EOT
proc
opt_clean
miter -equiv -flatten -make_assert keep_rule keep_compare keep_miter
hierarchy -top keep_miter
sat -verify -prove-asserts -show-inputs keep_miter
