# CLOCK WIRES
# The tree is routed on M5 and above (MIN_CLK_ROUTING_LAYER), whose resistance is well under the platform's
# mixed estimate, so the builder sizes its buffers for M5.
set_wire_rc -clock -layer M5

# LEAF FANOUT
# The tree builder ends each branch at 15 sinks unless a fanout limit is set. The 168 gated slot-frame branches
# spread their 88 registers over up to 150 x 45 um, so a last buffer drove 10 sinks over 92 x 43 um of M2 and M3
# and its clock pins saw 270 ps of slew at TT. With a limit of 8 the builder splits each branch once more. The
# limit binds the tree only: cts_post.tcl lifts it before repair.
set_max_fanout 8 [current_design]

# SRAM CLOCK PINS
# The tree builder puts macro clock pins on a tree of their own, which clocks the SRAMs well ahead of the
# registers that they talk to. Their pins are taken off the clock nets here, with the registers that shared
# each net, and cts_post.tcl hangs each pin on the leaf net of the nearest of those registers.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 831 "cts_pre: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
    set registers {}
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getName] eq "CLK" && [[[$other getInst] getMaster] isSequential]} {
        lappend registers [$other getInst]
      }
    }
    lappend ::sram_clock_pins [list $iterm [$net getName] $registers]
    $iterm disconnect
  }
}
puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins taken off their nets"
