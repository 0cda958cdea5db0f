# Layout picture

source flow/common.tcl
read_db $build/place.odb
save_image -resolution 2.0 $build/place.png
