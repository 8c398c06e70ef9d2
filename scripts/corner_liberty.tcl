# LIBERTY AT ONE CORNER
# SS and FF take the flow's lists. TT takes, for each file of the SS list, the first TT file of the same family and
# flavour, since the kit ships some families under two dates. The SRAMs have one view, read at every corner.
switch $corner {
  SS {
    set libraries $::env(SLOW_LIB_FILES)
  }
  FF {
    set libraries $::env(FAST_LIB_FILES)
  }
  TT {
    set libraries {}
    foreach file $::env(SLOW_LIB_FILES) {
      if {$file in $::env(ADDITIONAL_LIBS)} {
        lappend libraries $file
      } elseif {[regexp {^(asap7sc7p5t_[A-Z]+_[A-Z]+)_SS_nldm_} [file tail $file] -> stem]} {
        set typical [lsort [glob -nocomplain [file dirname $file]/${stem}_TT_nldm_*]]
        if {![llength $typical]} {
          error "no TT Liberty for $stem in [file dirname $file]"
        }
        lappend libraries [lindex $typical 0]
      } else {
        error "$file is neither a cell library at SS nor an SRAM view"
      }
    }
  }
  default {
    error "HANDOFF_CORNER is '$corner', not SS, TT or FF"
  }
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $libraries {
  read_liberty $library
}
