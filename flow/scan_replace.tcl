# ASAP7's scan_replace crashes, so every DFFHQN flop is replaced here by its SDFH twin under the same name.
# SDFH has only QN, as DFFHQN has, so the function is unchanged and the chains invert at every stage. swapMaster
# refuses masters with more pins, so each flop is made anew. Flops with an asynchronous reset (the reset
# synchronizers) have no scan twin and stay out of the chains.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no SDFH twin of $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]]} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
puts "scan_replace: $swapped flops replaced by SDFH, [llength $left] other sequential cells kept"
foreach name $left {
  puts "  $name"
}
