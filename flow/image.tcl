# Layout picture

source flow/common.tcl
set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_db $build/$stage.odb
save_image -resolution 2.0 $build/$stage.png
