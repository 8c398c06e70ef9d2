# CLOCK GATE SPLIT
# The placer lays the slot frames out by bit, next to each bit's read multiplexer, so the 88 registers behind
# each of the 128 slot-frame clock gates spread over 210 um of the 241 um core. A gated branch then needs its
# own tree across the die: in the build of 7e5e08a those trees were most of the 5,357 tree buffers, their
# registers were clocked about 40 ps after the ungated ones (hold misses at the port registers), and their
# buffers filled 14% of the cells' area at the spot where detailed routing stalled. Here, after global
# placement, the sinks of each clock gate whose registers span more than clock_gate_span are split by
# recursive bisection into groups of at most that span, and every group past the first gets a copy of the gate
# (same clock, enable and test enable) at its centre. The original gate moves to the centre of the first group.
# The tree builder then reaches each copy from the ungated tree, and each gated net stays local.
set ::clock_gate_span [expr {round(40.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]

source [file dirname [info script]]/bisect.tcl

proc group_centre {loads} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  return [list [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set split_gates 0
set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    utl::error FLW 871 "clock_gate_split: [$gate getName] drives no net"
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list {*}[[$iterm getInst] getLocation] $iterm]
    }
  }
  if {[llength $loads] < 2 || [sink_span $loads] <= $::clock_gate_span} {
    continue
  }
  set groups [bisect $loads [list apply {{limit loads} {expr {[sink_span $loads] <= $limit}}} $::clock_gate_span]]
  $gate setLocation {*}[group_centre [lindex $groups 0]]
  set index 1
  foreach group [lrange $groups 1 end] {
    set name [$gate getName]_split_$index
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    if {$copy eq "NULL"} {
      utl::error FLW 872 "clock_gate_split: cannot create $name"
    }
    $copy setLocation {*}[group_centre $group]
    $copy setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 873 "clock_gate_split: [$gate getName]/$pin is unconnected"
      }
      [$copy findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $block [$output getName]_split_$index]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    incr index
    incr copies
  }
  incr split_gates
}
puts [format "clock_gate_split: %d of %d clock gates split into groups of at most %.0f um, %d copies added" \
  $split_gates [llength $gates] [expr {$::clock_gate_span / double([$block getDbUnitsPerMicron])}] $copies]
