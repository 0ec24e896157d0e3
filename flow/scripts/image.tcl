# ==============================================================================
# image.tcl
# Picture of the placed block
# ==============================================================================

source flow/scripts/load.tcl
read_db $build_dir/3_3_place.odb

save_image -web -width 2400 $build_dir/ipe_placed.png
