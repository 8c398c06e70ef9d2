# SPREAD LEAVES
# The tree builder clusters sinks only on nets of more than 200 sinks, so the gated slot-frame branches (88
# registers each) are built as plain H-trees whose leaves take the nearest free sinks. Where a branch's
# registers bunch in a few places, a leaf buffer drove 6 sinks over up to 150 x 25 um and their clock pins
# saw 173 ps of slew at TT from the global routes. Each leaf net that reaches a register more than
# clock_leaf_reach from its buffer is split here by recursive bisection into groups no wider than
# clock_leaf_span, and each group gets a buffer of the leaf's own master at its centre, so those registers
# are clocked one buffer later. Only the branches behind clock gates are split: the register tree's own
# leaves are clustered and met the slew limit.
set ::clock_leaf_reach [expr {round(45.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
set ::clock_leaf_span [expr {round(20.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]

source [file dirname [info script]]/bisect.tcl

# GATED BRANCHES
set block [ord::get_db_block]
set gated [dict create]
set frontier {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} {
      lappend frontier $output
    }
  }
}
while {[llength $frontier]} {
  set frontier [lassign $frontier net]
  dict set gated [$net getId] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![dict exists $gated [$output getId]]} {
        lappend frontier $output
      }
    }
  }
}

# SPLIT
set split_nets 0
set leaf_buffers 0
foreach net [$block getNets] {
  if {![dict exists $gated [$net getId]]} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend loads [list {*}[$inst getLocation] $iterm]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $loads] < 2} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set reach 0
  foreach load $loads {
    set reach [expr {max($reach, abs([lindex $load 0] - $driver_x) + abs([lindex $load 1] - $driver_y))}]
  }
  if {$reach <= $::clock_leaf_reach} {
    continue
  }

  # The tree names the leaves of a split gate's copy (net G_split_N) clknet_*_G_split_N, so a suffix _split_N
  # here took the name of another leaf and dbNet_create gave NULL. The buffer is named as the tree names its
  # own (clkbuf_ for clknet_): a buffer named as its net made each node name:N of the net read in SPEF as a
  # pin of the buffer, so closure run 3 read no wire parasitics on its 19 group nets (STA-1652).
  set master [$driver getMaster]
  set index 0
  foreach group [bisect $loads [list apply {{limit loads} {expr {[sink_span $loads] <= $limit}}} $::clock_leaf_span]] {
    set xs [lmap load $group {lindex $load 0}]
    set ys [lmap load $group {lindex $load 1}]
    set name [$net getName]_group_$index
    if {![regsub {^clknet_} $name clkbuf_ buffer_name]} {
      set buffer_name ${name}_buf
    }
    set buffer [odb::dbInst_create $block $master $buffer_name]
    if {$buffer eq "NULL"} {
      utl::error FLW 881 "clock_leaves: cannot create the buffer $buffer_name"
    }
    $buffer setLocation [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] \
      [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block $name]
    if {$leaf eq "NULL"} {
      utl::error FLW 882 "clock_leaves: cannot create the net $name"
    }
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    [$buffer findITerm A] connect $net
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $leaf
    }
    incr index
    incr leaf_buffers
  }
  incr split_nets
}
set dbu [$block getDbUnitsPerMicron]
puts [format "clock_leaves: %d leaf nets reaching beyond %.0f um split into groups of %.0f um with %d buffers" \
  $split_nets [expr {$::clock_leaf_reach / double($dbu)}] [expr {$::clock_leaf_span / double($dbu)}] $leaf_buffers]
