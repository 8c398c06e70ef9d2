# CLOCK WIRES
# The global router keeps clock nets on M4 and above (the platform's MIN_CLK_ROUTING_LAYER). M4 and M5 have
# about 20 ohm/um against the platform's clock estimate of 51, so the builder sizes its buffers for M5.
set_wire_rc -clock -layer M5

# LEAF FANOUT
# No fanout limit is set: the builder ends each branch at 15 sinks. A limit of 8 served while each slot-frame
# clock gate drove 88 registers across the die; since clock_gate_split.tcl gives each group of at most 40 um
# a gate of its own, the gated nets are local and the limit would only add buffers.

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
