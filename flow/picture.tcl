# Layout picture for the README

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob [file join [file dirname [info script]] .. build flow sram *.lef]] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The view's settings need the GUI, which runs here without a screen
proc draw_picture {} {
  # Cells, macros and signal wires; supply nets, met5 and the physical cells (taps, fill) would hide them
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/met5" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # About 1,200 pixels across the die
  set die [ord::get_die_area]
  set width [expr {[lindex $die 2] - [lindex $die 0]}]
  save_image -resolution [expr {$width / 1200.0}] $::env(PICTURE)
}

gui::show draw_picture false
