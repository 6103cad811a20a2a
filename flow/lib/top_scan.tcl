# ============================================================================
# top_scan.tcl  Scan chains of a block with several clocks
# ============================================================================

# Uses the flop and port procs of scan.tcl. Each clock's flops get their
# own chains on the scan ports listed for that clock, so no chain crosses
# between asynchronous clocks and none needs a lock-up latch.

# The clock port that a clock net comes from, through clock gates, buffers
# and inverters
proc clock_source {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [clock_source [$input getNet]]
      }
    }
  }
  return ""
}

# A chain's first flop takes its scan input through a buffer of its own, as
# every other port has one. The RTL leaves these inputs unread, so the port
# buffers that placement adds before the chains exist skip them, and in run
# 27 two of them met their flop directly.
proc connect_scan_in {port flop} {
  global vt_list
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster [kit_cell BUFx2 [lindex $vt_list 0]]]
  set buffer [odb::dbInst_create $block $master [string map {[ _ ] {}} $port]_buffer]
  set net    [odb::dbNet_create $block [$buffer getName]_net]
  set box    [$flop getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [port_net $port]
  [$buffer findITerm Y] connect $net
  [$flop findITerm SI] connect $net
}

proc stitch_domain_chains {domains column_um} {
  array set by_clock {}
  foreach inst [scan_flops] {
    set net [[$inst findITerm CLK] getNet]
    set clock [expr {$net eq "NULL" ? "" : [clock_source $net]}]
    lappend by_clock($clock) $inst
  }
  foreach {clock ports} $domains {
    if {![info exists by_clock($clock)]} {
      error "scan: no flops on clock $clock"
    }
    stitch_flops $by_clock($clock) $ports $column_um
    unset by_clock($clock)
  }
  foreach clock [array names by_clock] {
    error "scan: [llength $by_clock($clock)] flops on '$clock', which has no chains"
  }
}

# ----------------------------------------------------------------------------
# Chains by clock group
# ----------------------------------------------------------------------------
# Flops that share a clock net (one clock gate, or the free clock) follow
# each other, west to east within the group, and groups follow in the order
# of their mean x. The gates' branches differ in arrival far more than two
# flops on one gate, so a chain then changes branch only between groups,
# and scan-in hold needs few buffers. The ordered flops are cut into chains
# of equal count. A chain never ends on a synchronizer's first stage.
proc stitch_flops {flops ports column_um} {
  array set group {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set net [[$inst findITerm CLK] getNet]
    set key [expr {$net eq "NULL" ? "" : [$net getName]}]
    lappend group($key) [list $inst $x]
  }
  set keys {}
  foreach key [array names group] {
    set sum 0
    foreach entry $group($key) {
      incr sum [lindex $entry 1]
    }
    lappend keys [list $key [expr {$sum / [llength $group($key)]}]]
  }
  set all {}
  foreach entry [lsort -integer -index 1 [lsort -index 0 $keys]] {
    foreach member [lsort -integer -index 1 $group([lindex $entry 0])] {
      lappend all [lindex $member 0]
    }
  }

  set chains [llength $ports]
  set total  [llength $all]
  if {$total < $chains} {
    error "scan: $total flops for $chains chains"
  }
  puts "scan: [llength $keys] clock groups"

  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port    [lindex $ports $chain]
    set first   [expr {$chain * $total / $chains}]
    set last    [expr {($chain + 1) * $total / $chains - 1}]
    set ordered [lrange $all $first $last]

    if {[string match *first_stage* [[lindex $ordered end] getName]]} {
      for {set i [expr {[llength $ordered] - 2}]} {$i >= 0} {incr i -1} {
        if {![string match *first_stage* [[lindex $ordered $i] getName]]} break
      }
      if {$i < 0} {
        error "scan: chain $port holds only synchronizer first stages"
      }
      set keep [lindex $ordered $i]
      set ordered [lreplace $ordered $i $i]
      lappend ordered $keep
    }

    connect_scan_in "scan_in\[$port\]" [lindex $ordered 0]
    for {set i 1} {$i < [llength $ordered]} {incr i} {
      [[lindex $ordered $i] findITerm SI] connect [flop_output [lindex $ordered [expr {$i - 1}]]]
    }
    connect_scan_out [flop_output [lindex $ordered end]] "scan_out\[$port\]" [lindex $ordered end]
    lappend lengths "$port:[llength $ordered]"
  }
  puts "scan: chains (port:flops) [join $lengths {, }]"
}
