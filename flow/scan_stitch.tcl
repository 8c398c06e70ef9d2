# Chains are stitched by location after global placement: chains 0 to 13 on clk_core and 14 and 15 on
# clk_fab, never mixed. Each chain takes an equal share of its clock's flops from one vertical strip of the
# core and runs down its west half and up its east half, so both ends lie near the north edge. SI takes the
# previous flop's QN, so every stage inverts.
set block [ord::get_db_block]

proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc centre {inst axis} {
  set box [$inst getBBox]
  return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}

proc by_axis {insts axis order} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [centre $inst $axis] [$inst getName] $inst]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 -$order [lsort -index 1 $keyed]] {
    lappend sorted [lindex $entry 2]
  }
  return $sorted
}

proc split_even {insts parts} {
  set total [llength $insts]
  set groups {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $total / $parts}]
    set last [expr {($part + 1) * $total / $parts - 1}]
    lappend groups [lrange $insts $first $last]
  }
  return $groups
}

proc driven_by_tie {inst} {
  set net [[$inst findITerm D] getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc inner_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
    return $net
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {[$other isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

proc drive_port {bterm net} {
  set old [$bterm getNet]
  if {$old eq "NULL"} {
    $bterm connect $net
    return
  }
  foreach other [$old getITerms] {
    set inst [$other getInst]
    if {[$other isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      $input disconnect
      $input connect $net
      return
    }
  }
  $bterm disconnect
  $bterm connect $net
}

# FLOPS BY CLOCK
set domains [dict create clk_core {} clk_fab {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root $inst]
  if {![dict exists $domains $root]} {
    utl::error FLW 811 "scan_stitch: [$inst getName] is clocked from '$root'"
  }
  dict lappend domains $root $inst
}

# CHAINS
set chains {}
foreach {clock count} {clk_core 14 clk_fab 2} {
  foreach strip [split_even [by_axis [dict get $domains $clock] x increasing] $count] {
    lassign [split_even $strip 2] west east
    set chain [concat [by_axis $west y decreasing] [by_axis $east y increasing]]
    # A chain must not end on a synchronizer's first stage, whose D is tied.
    if {[driven_by_tie [lindex $chain end]]} {
      set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
    }
    lappend chains [list $clock $chain]
  }
}

# STITCH
set listing [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $listing "chain\tclock\tposition\tinstance"
set index 0
foreach entry $chains {
  lassign $entry clock chain
  set previous [inner_net [$block findBTerm "scan_in\[$index\]"]]
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    puts $listing "$index\t$clock\t$position\t[$inst getName]"
    incr position
  }
  drive_port [$block findBTerm "scan_out\[$index\]"] $previous
  puts "scan_stitch: chain $index on $clock, [llength $chain] flops"
  incr index
}
close $listing

# UNUSED TIE CELLS
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}
