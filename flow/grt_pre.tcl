# LAYER ADJUSTMENTS
# The block runs out of horizontal tracks before vertical ones, so the router keeps less in reserve on the
# upper layers, whose pin access is sparse. M2 and M3 keep more for the cells' pin access.
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M5 0.1
set_global_routing_layer_adjustment M6-M7 0.05

# CLOCK RULES
# The global router drops the tree's double-spacing rule one net at a time where tracks are short, and
# restarts its extra iterations each time, which took hours here. The rule is removed from every net first.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

