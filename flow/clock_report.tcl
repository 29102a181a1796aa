# Clock arrival by branch of the tree

# Each register and macro clock pin is traced back through the tree's buffers and inverters to the
# clock gate or port that heads its branch, and the arrival of the rising edge is summed by branch
# at each corner, so that the gated branches, the free one and the SRAM clock pins compare.

proc branch_head {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return undriven
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      return [$inst getName]
    }
    set net NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set net [$pin getNet]
      }
    }
    if {$net eq "NULL"} {
      return [$inst getName]
    }
  }
  return deep
}

proc rise_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene $pin}
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

set branches [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  if {$iterm eq "NULL" || $iterm eq {}} {
    continue
  }
  set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : "register"}]
  dict lappend branches "[branch_head $iterm] $kind" $pin
}

foreach scene {slow fast} {
  utl::info FLW 940 "Clock arrival at the $scene corner, early to late, in ns:"
  foreach key [lsort [dict keys $branches]] {
    set low 1e9
    set high -1e9
    set sum 0.0
    set count 0
    foreach pin [dict get $branches $key] {
      set times [rise_arrival $pin $scene]
      if {$times eq {}} {
        continue
      }
      lassign $times early late
      set low [expr {min($low, $early)}]
      set high [expr {max($high, $late)}]
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
    if {$count > 0} {
      utl::info FLW 941 [format "  %-28s %-8s %5d pins  %6.3f to %6.3f, mean %6.3f" \
        {*}$key $count $low $high [expr {$sum / $count}]]
    }
  }
}
