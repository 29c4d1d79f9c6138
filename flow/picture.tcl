source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and banks only, without wires or fill, keep the picture small.
save_image -width 1000 \
    -display_option {Nets/* false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Shape\ Types/Routing/* false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE)
