# ESTIMATE CALIBRATION
# scale_layer_capacitance sets the layer capacitances of M2 to M7 that the platform's RC file gives, scaled by
# the given factor, for the estimate from global routes; resistances stay as the file gives them. A layer that
# the file does not give stops the caller (FLW-0890). flow/config.mk (GRT_CAP_SCALE) says where the factor comes
# from, and flow/estimate_calibration.tcl with scripts/spef_compare.py measures it on a routed block.
proc scale_layer_capacitance {path scale} {
  set rc_file [open $path]
  set scaled {}
  foreach line [split [read $rc_file] \n] {
    if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
      set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
      lappend scaled $layer
    }
  }
  close $rc_file
  if {[lsort $scaled] ne {M2 M3 M4 M5 M6 M7}} {
    error "FLW-0890: layer capacitances found for [lsort $scaled] only, M2 to M7 expected"
  }
  return $scaled
}
