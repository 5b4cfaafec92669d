# Picture of a level's routed layout for runs/, from its final database:
#   PICTURE_DB=build/tlb_slice/final.odb PICTURE_OUT=runs/slice-routed.png \
#     openroad -exit -no_splash scripts/layout_picture.tcl   (QT_QPA_PLATFORM=offscreen)
read_db $::env(PICTURE_DB)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 700}]
# Fill and decap cells hide the logic, so they are left out of the drawing
save_image -width $width -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE_OUT)
puts "picture: $::env(PICTURE_OUT) from $::env(PICTURE_DB)"
