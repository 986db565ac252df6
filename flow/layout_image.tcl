# placement picture of a database: IMAGE_ODB in, IMAGE_PNG out
read_db $::env(IMAGE_ODB)
gui::show "source [file dirname [info script]]/layout_image_view.tcl" false
