# SCAN ENABLE AND TEST MODE TREES
# Each test input reaches thousands of pins across the die. Left to the resizer, the enable of each band became
# a chain of five buffers with about 100 loads each and 634 ps of slew at the far end. Here the loads are split
# by recursive bisection at the median of the wider side until a group has at most tree_leaf_loads pins, each
# group gets a buffer at its centre, and the buffers are grouped the same way, level by level, up to one root on
# the port's net. The placement stage legalizes the buffers, and repair_design then mends what is left.
set block [ord::get_db_block]
set ::tree_leaf_loads 24
set ::tree_branch_loads 12
set ::tree_leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set ::tree_branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

# A load is {x y object pin}: a sink's ITerm with an empty pin name, or a buffer of the level below and its input.
source [file dirname [info script]]/bisect.tcl

proc centre {loads} {
  set x 0
  set y 0
  foreach load $loads {
    incr x [lindex $load 0]
    incr y [lindex $load 1]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

proc build_tree {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 861 "scan_enable_tree: no net on port $port_name"
  }
  set source [$port getNet]

  # The port's own buffer stays. The buffers that placement's repair put behind it are removed, and the pins that
  # they drove become the loads of the new tree.
  set first [lindex [$source getITerms] 0]
  if {[llength [$source getITerms]] == 1 && [string match BUF* [[[$first getInst] getMaster] getName]]} {
    set source [[[$first getInst] findITerm Y] getNet]
  }
  set loads {}
  set buffers {}
  set frontier [list $source]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend frontier $output
        }
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [$inst getLocation] x y
      }
      lappend loads [list $x $y $iterm {}]
    }
  }
  set old_nets {}
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && $output ne $source} {
      lappend old_nets $output
    }
    odb::dbInst_destroy $inst
  }
  set pins [llength $loads]

  set limit $::tree_leaf_loads
  set master $::tree_leaf_master
  set level 0
  set counts {}
  while {[llength $loads] > 1} {
    set groups [bisect $loads [list apply {{limit loads} {expr {[llength $loads] <= $limit}}} $limit]]
    if {[llength $groups] == 1 && $level > 0} {
      break
    }
    set next {}
    set index 0
    foreach group $groups {
      set name ${port_name}_tree_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      lassign [centre $group] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $net
      foreach load $group {
        lassign $load - - object pin
        set iterm [expr {$pin eq "" ? $object : [$object findITerm $pin]}]
        $iterm disconnect
        $iterm connect $net
      }
      lappend next [list $x $y $buffer A]
      incr index
    }
    lappend counts [llength $groups]
    set loads $next
    set limit $::tree_branch_loads
    set master $::tree_branch_master
    incr level
  }
  foreach load $loads {
    [[lindex $load 2] findITerm A] connect $source
  }
  foreach net [lsort -unique $old_nets] {
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
      utl::error FLW 862 "scan_enable_tree: [$net getName] still has pins after the rebuild"
    }
    odb::dbNet_destroy $net
  }
  puts "scan_enable_tree: $port_name, $pins pins, [llength $buffers] buffers of placement removed, new buffers by level from the loads up: [join $counts { }]"
}

build_tree scan_en
build_tree test_mode
