source flow/common.tcl

read_db $build_dir/9_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# routed layout, fill and pins hidden
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width 1600 $build_dir/9_final.png
