# Procedures shared by the metal-only ECO stages

source [file join [file dirname [info script]] abort_common.tcl]

# Cells other than spares whose every output is open, which stay with their inputs connected
proc open_output_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set outputs 0
    set open 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
          incr open
        }
      }
    }
    if {$outputs && $open == $outputs} {
      lappend cells [$inst getName]
    }
  }
  return [lsort $cells]
}
