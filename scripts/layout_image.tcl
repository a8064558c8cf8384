#==============================================================================
# layout_image.tcl    Picture of a stage database for the run records
#==============================================================================
# The layout view renders only inside a shown window, so the picture is
# taken by a command that gui::show runs (QT_QPA_PLATFORM=offscreen).

read_db $::env(STAGE_DB)

proc save_layout_image {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Placement pictures leave the wires out, routed ones keep the signal wires
  if {[info exists ::env(SHOW_ROUTING)] && $::env(SHOW_ROUTING)} {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  } else {
    gui::set_display_controls "Shape Types/Routing/*" visible false
  }

  save_image -resolution 0.25 $::env(IMAGE)
}

gui::show "save_layout_image" false
