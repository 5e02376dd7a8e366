# ============================================================================
# picture.tcl -- layout picture of the open block, supplies hidden
# ============================================================================
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Without an area the off-screen view has no size and writes nothing
set die [[ord::get_db_block] getDieArea]
save_image -width 1600 \
  -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  $::picture_file
