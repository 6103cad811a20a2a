# ============================================================================
# measure_hold_cells.tcl  Hold cells of one level by the endpoints they serve
# ============================================================================

# Run from the project root: ODB=build/puppi_top/6_final.odb
#   openroad -exit -no_splash scripts/measure_hold_cells.tcl
# Prints a FIGURE line and PASS. Exit status 2 when the database cannot be
# read, holds no hold cell, or a hold cell has no input or output net.
#
# Hold cells are the cells that the flow's hold repair names hold<N> and the
# ECO's delay cells eco_hold_<N>. A chain of them is followed through to
# the pins it serves and back to the cell or port that drives it. A cell
# counts under "ports" when its chain starts at an input port or reaches an
# output port, under "scan" when every pin it reaches is a scan input (SI),
# and under "registers" otherwise (register, clock gate and macro inputs).

proc is_hold {inst} {
  set name [$inst getName]
  expr {[string match hold* $name] || [string match eco_hold_* $name]}
}

proc signal_net {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The pins and ports that a net reaches, through hold cells
proc reached {net} {
  set ends {}
  foreach bterm [$net getBTerms] {
    lappend ends [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_hold $inst]} {
      set out [signal_net $inst out]
      if {$out ne "NULL"} {
        lappend ends {*}[reached $out]
      }
    } else {
      lappend ends [list pin [[$iterm getMTerm] getName]]
    }
  }
  return $ends
}

# What drives a net, back through hold cells: port, cell or none
proc source_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return port }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_hold $inst]} {
      set in [signal_net $inst in]
      if {$in eq "NULL"} { return none }
      return [source_of $in]
    }
    return cell
  }
  return none
}

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "ERROR measure_hold_cells: set ODB to a readable database"
  exit 2
}
read_db $::env(ODB)
set block [ord::get_db_block]

array set count {ports 0 scan 0 registers 0}
set total 0
set broken {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set in  [signal_net $inst in]
  set out [signal_net $inst out]
  if {$in eq "NULL" || $out eq "NULL"} {
    lappend broken [$inst getName]
    continue
  }
  set ends [reached $out]
  set class registers
  set port [expr {[source_of $in] eq "port"}]
  set all_scan [expr {[llength $ends] > 0}]
  foreach end $ends {
    if {[lindex $end 0] eq "port"} { set port 1 }
    if {[lindex $end 0] eq "pin" && [lindex $end 1] ne "SI"} { set all_scan 0 }
  }
  if {$port} {
    set class ports
  } elseif {$all_scan} {
    set class scan
  }
  incr count($class)
}

if {[llength $broken]} {
  puts "ERROR measure_hold_cells: [llength $broken] hold cells without an input or output net: [lrange $broken 0 9]"
  exit 2
}
if {$total == 0} {
  puts "ERROR measure_hold_cells: no hold cell in $::env(ODB)"
  exit 2
}
puts [format "FIGURE hold cells %s: %d, ports %d, scan inputs %d, registers %d" \
  $::env(ODB) $total $count(ports) $count(scan) $count(registers)]
puts "PASS measure_hold_cells"
