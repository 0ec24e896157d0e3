# ==============================================================================
# image.tcl
# Picture of the placed block, or of another stage with IMAGE_STAGE
# ==============================================================================

source flow/scripts/load.tcl
set stage place
set database 3_3_place
if {[info exists ::env(IMAGE_STAGE)]} {
  set stage    $::env(IMAGE_STAGE)
  set database $::env(IMAGE_STAGE)
}
read_db $build_dir/$database.odb

set name [expr {$stage eq "place" ? "ipe_placed" : "ipe_$stage"}]
save_image -web -width 2400 $build_dir/$name.png
