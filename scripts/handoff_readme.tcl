# ============================================================================
# handoff_readme.tcl  Note on the hand-off folder's contents
# ============================================================================

# Run from the project root: tclsh scripts/handoff_readme.tcl build/handoff
# Writes HANDOFF/README.txt from the files and logs of the same run.

lassign $argv handoff

proc read_lines {file} {
  if {![file exists $file]} { error "no file $file" }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return $lines
}

# Figures of this run
set empty_cells [read_lines $handoff/check/gds_cells.txt]
set references {}
foreach corner {SS FF} {
  foreach line [read_lines $handoff/timing/flat_func_${corner}_ports.txt] {
    if {[regexp {^reference (\S+) (\S+) early (\S+) late (\S+)$} $line -> clock pin early late]} {
      lappend references [format "  %-6s %-6s %8.1f %8.1f  %s" $corner $clock $early $late $pin]
    }
  }
}
if {![llength $references]} { error "no reference register in the flat runs' port tables" }
set verdicts {}
foreach step {model_SS model_TT model_FF check_lef check_model_SS check_model_FF} {
  foreach line [read_lines $handoff/logs/$step.log] {
    if {[regexp {^(PASS|FAIL|ERROR) } $line]} { lappend verdicts "  $line" }
  }
}

# Files with their sizes
set files {}
foreach folder {puppi_top puppi_tile timing check} {
  foreach file [lsort [glob -nocomplain -directory $handoff/$folder *]] {
    lappend files [format "  %-44s %12d" [string range $file [string length $handoff/] end] [file size $file]]
  }
}

# HANDOFF_TOP names the top level that the hand-off is made from
set top_level [expr {[info exists ::env(HANDOFF_TOP)] ? $::env(HANDOFF_TOP) : "puppi_top"}]
set source_note ""
if {$top_level ne "puppi_top"} {
  set source_note " The top is\nrelease 1.2's ECO ($top_level), whose module and files keep the name\npuppi_top."
}

set text [subst {Kiwano-PUPPI hand-off
=====================

1. Design

puppi_top is one Kiwano-PUPPI engine: eight instances of the hardened tile
puppi_tile and ten SRAM macros of the ASAP7 kit. Its core clock clk has a
period of 943 ps at SS (0.63 V, 100 C), and the APB clock pclk one of
10 ns. Modes are func and shift. Every file of this folder was written by
make handoff from the databases in build/$top_level and
build/puppi_tile.$source_note Nothing here is committed to the repository.

2. Files

The table lists the delivered files with their size in bytes. Liberty and
SPEF carry the corner in their name (slow SS, typical TT, fast FF).

[join $files \n]

The folder logs holds each step's log and wall time, and work the nominal
models, the drive tables, the wrapper and the model's constraints.

3. Layout

puppi_top/puppi_top.gds is the top's streamed GDS with the tile's GDS
merged, as the finish stage wrote it. The merged tile matches the tile's
own GDS in instance count and in the extent of every layer. The SRAM cells
stay the kit's abstract cells and hold no layout: [join $empty_cells {, }].
The chip's stream must replace them with the memory layouts.

puppi_top/puppi_top.lef is an abstract of the routed top. Signal pins lie
at the die edge: the regionizer streams on M6 at the west edge, the jet
stage stream on M6 at the east edge, and APB, scan, clocks, resets and test
controls on M5 at the south edge. M1 to M7 are obstructed over the whole
core. VDD and VSS have pins on every M8 and M9 strap and no other shape
above M7.

4. Timing views

puppi_top/puppi_top_CORNER.lib and puppi_top_CORNER_early.lib model the
top's ports at each corner. The first serves max (setup) analysis and the
second min (hold) analysis, as read_liberty -max and -min read them in
OpenSTA. Both hold the same setup and hold checks. Their clock-to-output
arcs differ: the latest path in the first, the earliest in the second. The
arcs hold the engine's own derates (5%, and 10% on the SRAMs' arcs), so the
chip's derates must be set to 1.0 on the engine's instances.

write_timing_model wrote a nominal model in the top's session of each
corner (work/puppi_top_CORNER_nominal.lib), from the functional SDC
without its driving cell and with the test pins free, so that it also
holds the scan arcs of mode shift. scripts/handoff_model.tcl then measured
every clocked arc again on the flat design, with the SDC's driving cells,
loads and derates, less the delay of the same driving cell into the model
pin's capacitance (work/puppi_top_CORNER_drive.txt). It kept the nominal
model's pins, capacitances and load tables. The model therefore gives the
flat run's port slacks at the SDC's drive and load. With another driver,
the port's own wire is seen as one lumped load on the pin. The resets'
arcs (rst_n, presetn) stay nominal, because a set_max_delay bounds their
paths instead of a clock.

The tile's LEF and Liberty are those that the top was built and signed off
with. Each Liberty view was written in a session of its own corner. Its
checks carry the tile's derates, and each output has an early and a late
clock-to-output arc. make measure times every register slack through the
tile pins (3,344 at each corner) once with these views and once flat, and
passes when no two differ by more than 5 ps at SS and at FF. The
integration notes ("Hand-off views") give the release's figures. Flat
timing across the hierarchy can also use the netlists and SPEF of this
folder.

The SDCs source /opt/signoff/sdc.tcl, whose at_mean_arrival counts every
port budget from the register nearest the mean clock arrival. A model has
no registers, so a budget must be moved by that register's clock arrival
after the clk pin, late for setup and early for hold. The table gives it in
ps as the flat run (mode func) reads it, and the model's arcs count from
the same register.

  corner clock     early     late  reference register
[join $references \n]

check/model_SS.txt and check/model_FF.txt compare the model's port slacks,
in a one-instance wrapper with the SDC's budgets moved as above, with the
flat run's.

[join $verdicts \n]

5. Parasitics

The kit has one set of extraction rules, so the SPEF of the three corners
hold the same values. Each was extracted from 6_final.odb in its corner's
session.

6. Timing reports

timing/LEVEL_MODE_CORNER.txt gives the worst setup and hold paths of each
path group (all paths, ports in, ports out, register to register, into and
out of the tiles and of the SRAMs, crossings between clk and pclk), one
path for each clock. The levels
are timed from their databases with the tile by its Liberty views, and the
flat runs from the netlists and SPEF of this folder. Mode func holds the
test pins by case analysis as sign-off does. excerpt.txt summarizes them.
}]

set channel [open $handoff/README.txt w]
puts -nonewline $channel $text
close $channel
puts "handoff_readme: wrote $handoff/README.txt"
