// ============================================================================
// sim_cells.sv  Kit clock gate for own Verilator builds
// ============================================================================

// The kit's Verilog model drives its latch from the delayed copies of its
// timing checks, which Verilator never drives, so the gate is modelled from
// its Liberty state table: the enable latch is open while CLK is low.
module ICGx2_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
