# Power grid: met1 rails, met4 and met5 straps, SRAM rings joined from met5

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pitch
# The chip grid meets the block at its west and east edges, so each met5 strap carries its share of
# the current sideways to both ends and the drop peaks mid-die. For straps of width w at pitch p over
# L = 2,508 um and H = 1,254 um, a current I spread evenly drops I * (p / H) * 0.0285 ohm * (L / w) / 8.
# With 50 mW of logic and the seven SRAMs at 4 mW each (43 mA), 3.2 um straps at 108.8 um (40 rows)
# give 10 mV for the even share. The SRAM currents enter only through the three or four straps that
# cross each macro, which brings the worst point to about 18 mV, 1% of 1.8 V against the 3% limit.
# Twice that logic power stays under 2%. Rails fed every 55.2 um (120 sites) and the met4 pieces
# between met5 straps add well under 1 mV.
set met5_width 3.2
set met5_pitch 108.8
set met4_width 1.6
set met4_pitch 55.2

# Standard cell grid
# The met5 straps run out to the die edge and are the block's supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_width -pitch $met4_pitch \
  -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core_grid -layer met5 -width $met5_width -pitch $met5_pitch \
  -offset [expr {$met5_pitch / 4}] -starts_with GROUND -extend_to_boundary

# North strip
# The rows between the capture RAMs and the north edge of the core are cut off from the straps below
# by the macros, so their met4 straps need a VDD and a VSS met5 strap inside the strip. The strip's
# height changes with the outline and the regular straps fall anywhere in it. A regular strap whose
# full width lies in the strip serves its net. A net without one gets its own strap, or both nets
# get a pair 3.6 um apart, centred in the widest room inside the strip clear of the regular straps.
# pdngen drops a met5 strap closer than one met5 pitch (3.4 um) to a strap of the other net, though
# the layer's spacing is 1.6 um, and either patches the gap with a strap that stops short of the die
# edges or stops with PDN-0179. The room therefore keeps a full pitch from the regular straps.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $units}]
set core_top [expr {double([[$block getCoreArea] yMax]) / $units}]
set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set halo_y [lindex $::env(MACRO_PLACE_HALO) 1]
set strip_bottom [expr {double($macro_top) / $units + $halo_y}]
set strip_top $core_top

# Regular strap centres, VSS first
set regular {}
set served {}
for {set index 0} {1} {incr index} {
  set centre [expr {$core_bottom + $met5_pitch / 4 + $index * $met5_pitch / 2}]
  if {$centre - $met5_width / 2 > $core_top} {
    break
  }
  set net [expr {$index % 2 ? "VDD" : "VSS"}]
  lappend regular $centre
  if {$centre - $met5_width / 2 >= $strip_bottom && $centre + $met5_width / 2 <= $strip_top} {
    dict set served $net 1
  }
}
set missing [lmap net {VDD VSS} {expr {[dict exists $served $net] ? [continue] : $net}}]

# Room for the missing straps
set met5_clearance [expr {double([[[ord::get_db_tech] findLayer met5] getPitch]) / $units}]
set pair_spacing 3.6
set half [expr {[llength $missing] * $met5_width / 2 + ([llength $missing] - 1) * $pair_spacing / 2}]
# The fit check of add_pdn_stripe takes the offset as the strap's lower edge, so the room stops
# half a strap lower at the core's top edge to avoid its error
set rooms [list [list [expr {$strip_bottom + $half}] [expr {$strip_top - $half - $met5_width / 2}]]]
foreach centre $regular {
  set low [expr {$centre - $met5_width / 2 - $met5_clearance - $half}]
  set high [expr {$centre + $met5_width / 2 + $met5_clearance + $half}]
  set left {}
  foreach room $rooms {
    lassign $room bottom top
    if {$low >= $bottom} {
      lappend left [list $bottom [expr {min($top, $low)}]]
    }
    if {$high <= $top} {
      lappend left [list [expr {max($bottom, $high)}] $top]
    }
  }
  set rooms $left
}
set widest {}
foreach room $rooms {
  lassign $room bottom top
  if {$widest eq {} || $top - $bottom > [lindex $widest 1] - [lindex $widest 0]} {
    set widest $room
  }
}

if {[llength $missing]} {
  lassign $widest bottom top
  if {$widest eq {} || $top < $bottom} {
    utl::error FLW 943 [format "No room for %s met5 in the north strip from %.2f to %.2f um." \
      [join $missing " and "] $strip_bottom $strip_top]
  }
  # Offsets are to the first strap's centre, on the 5 nm grid
  set centre [expr {round(($bottom + $top) / 2 * 200) / 200.0}]
  set offset [expr {$centre - $half + $met5_width / 2 - $core_bottom}]
  add_pdn_stripe -grid core_grid -layer met5 -width $met5_width -spacing $pair_spacing \
    -pitch $met5_pitch -number_of_straps 1 -offset $offset -nets $missing -extend_to_boundary
  utl::info FLW 944 [format "North strip %.2f to %.2f um: %s met5 added at %.2f um." \
    $strip_bottom $strip_top [join $missing " and "] [expr {$centre - $half + $met5_width / 2}]]
} else {
  utl::info FLW 944 [format "North strip %.2f to %.2f um is served by regular met5 straps." \
    $strip_bottom $strip_top]
}

add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM grid
# The met4 sides of each SRAM's vccd1 and vssd1 rings meet the met5 straps that cross the macro.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {sky130_sram_.*} \
  -halo [list $halo_x $halo_y $halo_x $halo_y] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
