# Layout picture of a placed database

# Show cells, macros and the top power layer only
proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/M6" visible true
  gui::fit
  save_image -resolution 0.25 $::env(PICTURE)
}

read_db $::env(DATABASE)
gui::show "draw_picture" false
exit
